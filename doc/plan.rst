.. ============================================================================
.. plan.rst: implementation plan, floorplan and clocking of Olney-RGM
.. ============================================================================

====================================
Olney-RGM implementation plan
====================================

Olney-RGM is built in ASAP7 as two levels. The lane partition ``rgm_lane`` is
hardened once and placed eight times, and each copy serves eight antennas. The
top ``rgm_top`` holds the C-plane parser, the sequencer, the SSB generator,
the register block, the clock and reset logic, the eight lanes and all 28
memories. Both levels are closed at 1228.8 MHz at the slow corner and signed
off in the modes ``func`` and ``shift``. The ports, registers and protocols
are specified in the interface datasheet, and the signals between the top's
units in the unit datasheet, which section 6 includes. This document derives
the sizes, latencies, floorplan and clocking that implement them.

1 Design
========

1.1 Data flow
-------------

A symbol passes through the block in five steps.

1. ``rgm_cplane`` (clk_fh) takes eCPRI section messages into its section
   table. During each symbol it walks PRB 0 to 272 for the next symbol and
   writes one 31-bit descriptor per PRB into the descriptor buffer.
2. ``rgm_seq`` (clk_core) takes ``sym_strobe`` and ``sym_id``, starts the
   lanes and the SSB generator together on phase 0, and broadcasts the
   descriptors PRB by PRB.
3. ``rgm_ssb`` (clk_div4) computes one SSB tone per bin of an SSB symbol and
   broadcasts it to the lanes.
4. Each lane captures its 128-bit slice of the beamformer bus, writes it
   into its grid bank in PRB order, reads it back in bin order, applies gain,
   weight and action, and drives its iFFT port.
5. ``rgm_regs`` (clk_div2) serves AXI4-Lite and writes each lane's weights
   and gains through a write strobe per lane.

1.2 Rates and order
-------------------

The rates below follow from the carrier and set the buffer sizes. The
carrier has 273 PRBs at 30 kHz (3GPP TS 38.101-1, table 5.3.2-1), and the
cyclic prefix lengths are those of 3GPP TS 38.211, section 5.3.1.

=================================== ======================= ==========================================
Quantity                            Value                   Derivation
=================================== ======================= ==========================================
Sample rate                         122.88 MHz              4,096 bins × 30 kHz
Core clock                          1228.8 MHz              10 × sample rate
Active subcarriers                  3,276                   273 × 12
Output tones per symbol, each lane  32,768                  4,096 bins × 8 antennas, one a cycle
Symbol period, normal prefix        43,840 cycles           (4,096 + 288) × 10, 35.68 us
Symbol period, long prefix          44,480 cycles           (4,096 + 352) × 10, once every half subframe
Idle cycles per symbol              11,072                  43,840 − 32,768
Shortest accepted strobe period     32,848 to 32,851 cycles 16 to 19 + 64 + 32,768, start delay and lead included
Input beats per symbol, each lane   6,552                   3,276 × 8 / 4 tones a beat
Input cycles per symbol             26,208                  6,552 × 4, equal to 3,276 × 8 active tones out
Grid window, each lane              16 PRBs                 3 × 256 words × 2 tones = 1,536 = 16 × 96
Descriptor words per symbol         137                     ⌈273 / 2⌉
Descriptor words, two symbols       274 of 384              3 macros × 128 words
PBCH words per SSB index            14 of 16                ⌈864 / 64⌉, 8 indices × 16 = 128 words
=================================== ======================= ==========================================

The input and the output move one active tone per core cycle on average, so
the grid window only has to absorb the difference in order between PRB order
and bin order, and not a difference in rate.

1.3 Memories
------------

All memories are ASAP7 fakeram macros placed at the top behind the wrappers
``rgm_sram_grid``, ``rgm_sram_desc`` and ``rgm_sram_pbch``. The kit gives them
a typical view only. Their paths therefore carry a 10% derate, and the
figures that rest on them are estimates. The groups are listed below.

============ ==================== ===== ============== ====================== ===========
Group        Macro                Count Size (um)      Clock                  Power each
============ ==================== ===== ============== ====================== ===========
Grid bank    fakeram_256x64       24    16.72 × 42.0   clk_core               3.0 mW
Descriptor   fakeregfile_128x64   3     8.36 × 33.6    write clk_fh, read     2.0 mW
                                                       clk_core
PBCH         fakeram7_128x64      1     16.72 × 21.6   clk_div4               2.0 mW
============ ==================== ===== ============== ====================== ===========

Each grid-bank word holds two tones (an RE pair *q* = 0 to 5, REs 2\ *q* and
2\ *q* + 1) of one antenna *a* of one PRB *p*. The PRB uses slot *p* mod 16
of the window. The word is placed in bank (*a* + *q*) mod 3 at address
16 × slot + 2\ *a* + ⌊*q* / 3⌋. Each antenna then has two words in each
bank, and a slot fills 16 words of each bank. The 16 slots fill all 256. A
beat carries pairs 2\ *k* and 2\ *k* + 1 of one antenna, which always lie in
different banks, and a read of one pair for antennas 0 to 7 visits the banks
in rotation. Each lane makes two writes and two reads every four cycles
against twelve access slots, and each cycle leaves at least two banks free
for writes. A write queue of two entries absorbs the remaining conflicts.
The odd RE of each pair waits in an eight-entry second-tone buffer for the
following bin.

The descriptor buffer is 384 words in three macros. Word *x* lies in macro
⌊*x* / 128⌋ at entry *x* mod 128, which places the ranges given for the
sequencer in section 6 as below.

========== ========== ======================================= =======
Range      Words      Macro and entries                       Count
========== ========== ======================================= =======
Buffer 0   0 to 136   macro 0 entries 0 to 127, macro 1       137
                      entries 0 to 8
Buffer 1   192 to 328 macro 1 entries 64 to 127, macro 2      137
                      entries 0 to 72
Default    383        macro 2 entry 127                       1
Unused     137 to 191 macro 1 entries 9 to 63, macro 2        109
           329 to 382 entries 73 to 126
========== ========== ======================================= =======

Each macro has a write port on clk_fh and a read port on clk_core, so
the parser can fill one buffer while the sequencer reads the other in the
same macro.

The PBCH memory holds 16 words for each of the eight SSB indices, of which
the 864 bits of an index fill 14.

2 Windows and latencies
=======================

2.1 Grid window and beamformer delivery
---------------------------------------

A lane reads PRB *p* only once all 96 of its tones are written, and the
writer may run at most 15 PRBs ahead of the reader. With the reader at one
tone a cycle and no back pressure on the bus, beat 0 must therefore arrive
between 15 × 96 = 1,440 and 96 cycles before the lane reads its first active
bin, less the lane's pipeline latency. The exact bounds are derived
below against the window of the interface datasheet, section 4.2.

Two lane latencies enter. The read latency *L*:sub:`r` runs from the edge
that launches a grid-bank address to the edge that loads the tone into the
``ifft_`` register. The write latency *L*:sub:`w` runs from the edge that
takes a beat to the edge that writes its last word. Times are counted in
core edges after *t*:sub:`s`, and beat 0 is launched at *t*:sub:`s` + *c*.

================================ =============================== ============================================
Event                            Edge after *t*:sub:`s`          Derivation
================================ =============================== ============================================
First output of PRB *p*          3,344 + 96 *p*                  64 + 8 × (410 + 12 *p*)
First read of PRB *p*            3,344 + 96 *p* − *L*:sub:`r`    first output less the read latency
Last read of PRB *p*             3,431 + 96 *p* − *L*:sub:`r`    pair 5 of antenna 7, 87 cycles later
Last beat of PRB *p* written     *c* + 96 *p* + 96 + *L*:sub:`w` beat 24 *p* + 23, taken at *c* + 96 *p* + 96
First beat of PRB *p* + 16 taken *c* + 96 *p* + 1,540            beat 24 *p* + 384
================================ =============================== ============================================

The two conditions and the lane latencies that they allow are listed below.

=========== ============================================ =========== ==============================
Condition   Inequality                                   Window edge Lane bound
=========== ============================================ =========== ==============================
No underrun *c* + 96 + *L*:sub:`w` < 3,344 − *L*:sub:`r` *c* ≤ 3,200 *L*:sub:`w` + *L*:sub:`r` ≤ 47
No overrun  *c* + 1,540 > 3,431 − *L*:sub:`r`            *c* ≥ 1,888 *L*:sub:`r` ≥ 4
=========== ============================================ =========== ==============================

The lane is planned with *L*:sub:`r` = 9 and *L*:sub:`w` ≤ 4, which leaves
34 cycles on the late side and 5 on the early side. The read pipeline is
planned as below.

===== ==========================================================
Edge  Stage
===== ==========================================================
0     grid-bank address register at the lane's pin
1     macro read
2     read data register at the lane's pin
3     tone select (second-tone buffer) and group select
4     gain partial products
5     gain sum
6     rounding and saturation of *G*
7     sum *G* + *W*
8     saturation and action select
9     ``ifft_`` output register
===== ==========================================================

With *L*:sub:`r` ≥ 4 no delivery that the interface datasheet allows can
overrun. The ``overrun`` flag therefore marks a fault inside the lane. A PRB slot is
released at its last read, not at its last output, because a release at
the output would make beats at the start of the window overrun.

The descriptor of PRB *p* reaches the lane at *t*:sub:`s` + 3,280 + 96 *p*,
which is 55 cycles ahead of the first read of PRB *p* and 57 cycles before
PRB *p* − 1 leaves the group select stage. The lane therefore holds two
descriptors, the current one and the next. The SSB tone of bin *b* is taken
at *t*:sub:`s` + 8 *b* + 12, 52 cycles before the first output of that bin,
and is delayed inside the lane by as many bins as its multiplier latency
requires before it enters the hold register.

2.2 Descriptor and grid-bank reads
----------------------------------

Two read latencies are fixed by symbol timing. A descriptor must reach all
eight lanes' merge registers within 4 core cycles of the edge that launches
its address, and a grid-bank read must return to its lane within 3. The
edges are listed below.

===== ======================================== ====================================
Edge  Descriptor                               Grid bank
===== ======================================== ====================================
0     ``rgm_seq`` address register             lane address register at its pin
1     macro read                               macro read
2     register beside the macros               register at the lane's pin
3     lane input register                      (none)
4     lane merge register                      (none)
===== ======================================== ====================================

The descriptor takes 4 cycles against a limit of 4, and no register may be
added. The hop from edge 2 to edge 3 crosses the spine in one cycle, about
250 um to the farthest lane. The grid bank takes 2 cycles against a limit of
3, which leaves one cycle spare.

2.3 Section table and walk
--------------------------

The section table holds 32 entries in flops, each of about 60 bits as below.

============================= ====
Field                         Bits
============================= ====
Slot (frame, subframe, slot)  13
First and last symbol         8
First and last PRB, clamped   18
reMask                        12
Setting                       9
Live                          1
Total                         61
============================= ====

The table holds 32 × 61 = 1,952 flops. The walk visits each table entry once
per PRB at one entry per clk_fh cycle and takes 273 × 32 = 8,736 cycles,
or 22.4 us at 2.56 ns. The interface datasheet allows 273 × 32 + 512 =
9,248 cycles (23.7 us), which leaves 512 cycles for the descriptor writes
and the table clean-up. The walk starts within 24 clk_fh cycles (0.06 us) of
the strobe, unless its handover waits for a walk started before a core
reset, and must end, with its buffer returned, before the next symbol
starts. Against the nominal symbol period this leaves 35.68 − 0.06 − 23.67 =
11.9 us. The shortest accepted strobe period is 32,848 to 32,851 cycles by
the phase of the strobe, which is 26.73 us in every phase, and against it
the walk leaves 26.73 − 0.06 − 23.67 = 3.0 us.

The set of sections that a symbol takes is fixed when its walk starts. That
start lies within 24 clk_fh cycles of the strobe of the symbol before, so
the arrival deadline of a section is the strobe of the symbol before the
first symbol it covers, as the late rule of the interface datasheet, section 6.3, states. A
section that arrives during a walk is not applied to the part of the walk
that remains, because it is late for that symbol. A section that meets a
full table is counted in ``CP_FULL`` and dropped, and ``cp_tready`` stays
high.

3 Clocks, resets and modes
==========================

3.1 Clocks and phase
--------------------

The clocks and their phase counter are specified in the interface datasheet,
section 1. The counter and both divider gates are in ``rgm_clocks``. The
gates are the kit's ICGx2_ASAP7_75t_R behind ``rgm_clock_gate``, so
clk_div2 and clk_div4 are high for half a core period, with duties of 25%
and 12.5%. The constraints define both as generated clocks by their edges
on the gates' outputs, not by a divide ratio. Every path between clk_core,
clk_div2 and clk_div4 is a timed synchronous path with a multicycle of 4 or
2 for setup, each with its written reason, and none is declared false. Each
register that launches or captures such a path carries an assertion that its
enable obeys the phase rule of the interface datasheet, section 1.3.

Because ``rgm_seq`` starts the lanes and ``rgm_ssb`` together on phase 0, a
strobe in any of the four phases leads to the same relation between the SSB
tone and the lanes' bins.

3.2 Clock tree
--------------

The clk_core tree is built as a trunk from the root at mid-height of the
west band, east along the spine, with a tap at each lane's clock pin and
branches to the macro rows. The divided clocks, the grid banks, the top's
registers and the clk_fh tree are all balanced to the lanes' mean register
arrival. The budgets are derived below.

============================================ ========== ====== ====== ========================
Item                                         Plan (ps)  Limit  Margin Derivation
============================================ ========== ====== ====== ========================
clk_core, port to lane clock pins            380                      trunk along the spine
clk_core, lane clock pin to registers        180                      lane tree
clk_core insertion, port to lane registers   560        595    35     380 + 180
clk_div2 and clk_div4 insertion              560        714    154    balanced to the lanes
Each lane's mean about the block's mean      ± 30
Spread inside one lane                       40                       ± 20
Skew within clk_core                         100        100    0      2 × 30 + 40
Other trees about the lanes' mean            ± 30
Skew, clk_core to a divided clock            80         100    20     20 + 30 + 30
============================================ ========== ====== ====== ========================

The divided clocks reach few registers near the root, and their branches are
delayed on purpose to meet the lanes' mean. In ``shift`` the clk_core and
clk_fh trees carry the same clock, which is why clk_fh is balanced to the
same arrival. The block's port budgets count from this mean arrival, and the
integration notes state the figure that the SoC must match.

3.3 Resets
----------

Each domain has a reset synchronizer (``rgm_reset_sync``), with
asynchronous assertion and release after two flops. Every other flop takes
a synchronous reset from it, because ASAP7's scan flops have no reset pin.
``rst_div2_n`` and ``rst_div4_n`` are retimed by one register on the divided
clocks. While ``rst_core_sync_n`` is low the phase counter is held at 3, so
``div_phase`` reads 3 in every cycle, both gates pass every core edge, and
the divided domains are reset with the core. The first core edge after
release starts phase 0.

A reset of one domain alone, in mid-traffic, acts on the other domain as the
interface datasheet, section 9, states. The implementation keeps to it as
follows.

* The handover and return of descriptor buffers are four-phase handshakes
  with two-flop synchronizers, and each identity is held until it is
  acknowledged. After a reset of either side, each side acknowledges a
  request that it finds high, so no handshake is left open.
* After ``rst_core_n`` alone, ``rgm_seq`` has handed nothing over. It
  acknowledges and discards a buffer returned from a walk that started
  before its reset, and its first symbol takes the default word and sets
  ``desc_mismatch``.
* After ``rst_fh_n`` alone, ``rgm_cplane`` fills a buffer only for a handover
  whose request rises after its release, rewrites the default word, and
  discards beats through the first ``cp_tlast``. Payload that looks like a
  header is not parsed as one, and at most one complete message is lost.
* The C-plane settings exist once, in ``rgm_cplane``. ``rgm_regs`` reaches
  them through the ``cps_`` handshake, and ``cp_in_reset`` makes an access
  during the clk_fh reset complete with SLVERR.
* ``rgm_regs`` answers nothing while the core domain is in reset, and an
  AXI4-Lite transaction in flight is lost, so the fabric must be quiet or
  reset with the block.

3.4 Modes and scan
------------------

In ``func`` (``scan_mode`` = 0) the clocks run as in 3.1. In ``shift``
(``scan_mode`` = 1, ``scan_en`` = 1) the muxes at the roots of clk_core and
clk_fh select clk_scan, the divider gates are held open by their test enable,
the reset synchronizers are bypassed, and every flop, the dividers' included,
shifts on clk_scan. In the flow the divided domains of ``shift`` are timed
through the gates with ``scan_en`` left free, because a gate whose test
enable is held at 1 would pass no edge there.

The chains are sized as below. The flop counts are estimates from the
planned registers.

======== ====== ================ ============== ================
Level    Chains Estimated flops  Flops a chain  Limit a chain
======== ====== ================ ============== ================
Lane     4      3,600            900            1,500
Top      4      3,500            875            1,500
Block    36     32,300           900            1,500
======== ====== ================ ============== ================

Chains 0 to 31 run through the lanes and 32 to 35 through the top's
logic. The lane's largest register groups are the weight sets (1,024 flops
at four sets), the grid-bank port registers (about 500) and the gain table
(256). The top's are the section table (1,952) and the parser's registers.
The top's four chains are balanced to about 875 flops. One of them then passes
from the clk_fh logic to the clk_core logic, and it does so through a
lockup latch (DLLx1_ASAP7_75t_R, clocked from the launching tree) placed by
the stitching step.

4 Timing budgets
================

4.1 Corners
-----------

Setup is met at SS (0.63 V, 100 C) in both modes, and hold at SS and FF,
with 5% OCV on cells and nets and 10% more on the macros, which have a
typical view only. The setup uncertainty is 3% of each clock's period and
the hold uncertainty 10 ps. The block is pipelined for about 12 to 15 gate
levels between flops at SS, and SLVT cells are used only where a path
misses setup, up to 32% of the cells at each level.

4.2 Boundary budgets
--------------------

The paths between the levels are budgeted as below. The window is the setup
multicycle (MC, setup and hold) times the core period. The uncertainty is taken as 3% of the
slower clock's period, the larger of the two. The clock allowance covers the
balance of ±30 ps and the 5% derate on the unshared clock paths, which is
30 + 56 = 86 ps between two registers on different branches and 30 + 28 =
58 ps between a port and a register. The lane's share is what remains for
the lane's port buffer, clock-to-output or setup and internal wiring.

=================================== ======== ===== ======= ====== ===== =======
Path (launch to capture)            Window   Unc.  Outside Top    Clock Lane
=================================== ======== ===== ======= ====== ===== =======
``bf_data`` port to lane, clk_div4  3,255.2  97.7  1,460   1,200  58    439.5
to clk_core phase 3, MC 4 and 3
SSB tone, ``rgm_ssb`` to lane,      3,255.2  97.7  0       2,000  86    1,071.5
clk_div4 to clk_core, MC 4 and 3
Lane write, ``rgm_regs`` to lane,   1,627.6  48.8  0       1,000  86    492.8
clk_div2 to clk_core, MC 2 and 1
Descriptor, top register to lane    813.8    24.4  0       350    86    353.4
Grid-bank address and data, lane    813.8    24.4  55      450    86    198.4
to macro (macro setup)
Grid-bank read data, macro to lane  813.8    24.4  240     150    86    313.4
(macro clock to output)
Lane output to ``ifft_`` port       813.8    24.4  325     200    58    206.4
=================================== ======== ===== ======= ====== ===== =======

All figures are in ps. The macro figures are the Liberty's 50 ps setup and
218 ps clock to output with the 10% derate. The lane's SDC takes its port
delays from this table, and the top's SDC takes the port budgets of the
integration notes, section 2.1. Grid-bank read data goes straight to a
register at the lane's pin, and each lane output comes straight from a
register. The macros need 50 ps of hold at every corner, so the lane's SDC
gives its ``gb`` outputs a minimum output delay that covers it, and the lane
carries those hold buffers. Flat timing across both levels is run by the
project's timing script with each lane's parasitics.

5 Floorplan
===========

5.1 Lane
--------

The lane is a 2:3 rectangle at 62% starting utilization on M1 to M6. Its
outline is derived as below, and the exact figure is set from the first
synthesis.

============================== ================== ===================================
Quantity                       Value              Derivation
============================== ================== ===================================
Cells                          26,000             unit estimates, section 6 (14,000 after synthesis)
Scan-netlist cell area         3,440 um²          26,000 × 0.1323 um², scan flops included
Core area                      5,548 um²          3,440 / 0.62
Width (memory edge)            60.8 um            √(5,548 × 2 / 3)
Height                         91.2 um            1.5 × width
Outline                        61 × 91 um         rounded
============================== ================== ===================================

The first synthesis gave 13,815 cells and 2,646 um² of scan-netlist cell
area, so the core is 4,264 um² and the die 54.4 × 81.5 um (width to height
0.668) at 62.06% starting utilization. The pin and strap figures below are
for that outline.

The edge that faces the memories (north as placed in R0) carries the 414
``gb`` pins, 3 × (1 + 1 + 8 + 64 + 64), and each bank's pins stand under its
macro's gap. At two M5 tracks a pin (0.096 um) they take 39.7 um of the 61 um
edge. The opposite edge faces the spine and carries the other 288 pins, with
``clk_core`` at its centre, which take 27.6 um. The lane's grid has straps on
M5 and M6 and supply pins on M6. Its M6 straps keep a pitch of 10.8 um from
an offset of 1.35 um, under every other M8 strap of the top. A mirrored row
stays under the same M8 straps when the distance between the two lane rows
plus twice the offset is a multiple of the pitch.

5.2 Top
-------

The top is a 1.6:1 rectangle of about 474 × 296 um. Its height is set by the
column of two lanes and two macro rows, and its width follows from the
aspect ratio, as below.

============================== ========= =====================================
Item                           Size (um) Note
============================== ========= =====================================
Edge margin, south and north   2 × 4
Macro rows                     2 × 42.0  fakeram_256x64 height
Gap, macro row to lane         2 × 6     pin wiring to the lane's memory edge
Lane rows                      2 × 91
Spine channel                  10
Height                         296       sum
Width                          474       1.6 × 296 = 473.6
Lane columns                   4 × 71    lane 61 and the channel west of it
East margin                    10
West band                      180       474 − 284 − 10
============================== ========= =====================================

With the lane of the first synthesis the same construction gives a die of
429.0 × 268.1 um (1.600:1), with the lane columns at the lane's width plus
the channel and a spine channel of 8.1 um, which the strap alignment sets
(flow settings of the top).

The sketch below shows the plan, north up.

::

      north: bf_data over the lane columns
    +-----------+--+-------+--+-------+--+-------+--+-------+--+
    |           |  | 3 SRAM|  | 3 SRAM|  | 3 SRAM|  | 3 SRAM|  |
    |   west    |  | lane0 |  | lane1 |  | lane2 |  | lane3 |  |  R0
    |   band    |  +=======+==+=======+==+=======+==+=======+  |  spine, 10 um
    |  180 um   |  | lane4 |  | lane5 |  | lane6 |  | lane7 |  |  MX
    |           |  | 3 SRAM|  | 3 SRAM|  | 3 SRAM|  | 3 SRAM|  |
    +-----------+--+-------+--+-------+--+-------+--+-------+--+
      south: ifft ports under the lane columns

The north row of lanes is placed R0 and the south row MX, so each lane's
memory edge faces outward to its three macros and its spine edge faces the
channel. The three macros of a column take 3 × 16.72 = 50.2 um of the 71 um
pitch, which leaves three gaps of about 6.9 um. Each macro's pin edge faces
one gap, and the gap leads straight to the lane's memory edge. The west
band holds ``rgm_cplane`` and ``rgm_regs`` at their pins, the clock root at
mid-height, and ``rgm_seq``, ``rgm_ssb`` and the four small macros at the
spine's west end. Its logic and macros take about 3,800 um² of its
53,280 um², and the rest serves timing repair, decap and spare cells.

The area is used as below.

============================== =========== ==========================================
Content                        Area (um²)  Derivation
============================== =========== ==========================================
Lanes                          44,408      8 × 61 × 91
Grid-bank macros               16,854      24 × 16.72 × 42.0
Descriptor and PBCH macros     1,204       3 × 8.36 × 33.6 + 16.72 × 21.6
Top logic                      2,600       about 20,000 placed cells × 0.13 um²
Total                          65,066      46% of 140,304
============================== =========== ==========================================

The top routes signals up to M7, and M8 and M9 carry its power grid. The
beamformer bits of lanes *i* and *i* + 4 run on M7 over column *i* to their
spine-edge pins, 256 wires that take 16.4 um of the column's M7 tracks. The
``ifft_`` outputs leave the spine edge southward in the same way, and so do
the chain inputs and outputs of both lanes, whose ports stand on the south
edge under the column. From the west edge the chain outputs of the far
lanes took over 400 um of wire and missed their functional output budget by
up to 652 ps. Descriptor, SSB, configuration, phase, reset, status and the
top's own scan signals run east along the spine channel on M4 and M6, about
207 wires against 208 + 156 = 364 tracks in 10 um. At two tracks a pin, the
1,025 pins of the north edge take 131 um of the 284 um over the columns, the
352 pins of the south edge take 45 um and the 224 of the west edge 29 um.

5.3 Power grid and IR drop
--------------------------

The power of the block is estimated as below.

============================== ===== ============ ==============
Source                         Count Each (mW)    Total (mW)
============================== ===== ============ ==============
Lane logic                     8     15 to 30     120 to 240
fakeram_256x64                 24    3.0          72
fakeregfile_128x64             3     2.0          6
fakeram7_128x64                1     2.0          2
Top logic                      1     about 20     20
Block                                             220 to 340
============================== ===== ============ ==============

The static drop limit of 3% per rail is shared as 0.5% inside the lane and
2.5% at the top, because the two drops add. The top's share is 17.5 mV, and
its grid is designed for 14 mV (2.0%). The top is fed at M9 from the SoC's
bumps, each rail's bumps on a 50 um pitch, as points on the centre lines of
the M9 straps. A lane at its upper estimate draws 30 mW over 61 × 91 um,
about 5.4 W/mm². Each macro row holds 12 × 3.0 = 36 mW in a strip of
284 × 42 um, about 3.0 W/mm², which is 4.3 mA a bank and 51 mA a row on each
rail at 0.7 V. The sign-off power analysis puts each fakeram_256x64 at
6.4 mW (run ir_try2 of the record "Top, grid over the grid-bank rows"), so the straps over the rows are sized for 9.2 mA a
bank and 110 mA a row.

The first grid dropped 22.9 mV on VDD and 25.0 mV on VSS at sign-off (run
rgm_top_ir2 on top_second_route). Each peak lay in the middle of a bank in
the row farthest from its rail's bump rows, the north row for VDD and the
south row for VSS. The other row, with its rail's bump rows right above it,
still dropped 17 mV, so most of the drop lay between the banks' M4 pins and
M8. Each bank reached M6 through its three 0.12 um M5 stripes and 12 M5-M6
vias a rail, and its four 0.288 um M6 straps a rail led sideways to one M7
strap. The rest lay in the 1.6 um M8 and M9 straps, which carry a row's
current up to 40 um from the bump rows.

The grid over the rows is listed below. Resistance is given for the straps
of one rail as a sheet, in the direction of the straps, with the sheet
resistance that sign-off uses (0.463 ohm on M5, 0.38 on M6, 0.401 above).

======= =================== =========== ================== ============== ==============
Layer   Straps              Width (um)  Pitch of a rail    Ohm/sq, first  Ohm/sq, now
                                        (um)               grid
======= =================== =========== ================== ============== ==============
M5      core, on every bank 0.12        5.4                20.8           20.8
M6      memories' own       0.288       2.7                14.3           3.6
M7      core                0.544       10.8               8.0            8.0
M8      core                1.6         5.4                2.7            1.35
M9      core                2.0         7.2                5.4            1.44
======= =================== =========== ================== ============== ==============

The M6 straps over each memory give a bank 16 straps a rail, with 48 M5-M6
vias of two 11.8 ohm cuts and 16 vias up to its M7 strap. An M5-M6 via then
carries 0.19 mA and drops 1.1 mV, against 0.77 mA and 4.5 mV on the 12 vias
before, and no M5 run from a pin to M6 is longer than 1.35 um. The straps
are 0.288 um wide, the width of the kit's wide-cut V5 rule, because the deck
wants each V5 cut as long as the M6 strap is wide. The memories keep the
core's M5 stripes and M7 straps. Their own M7 gained 1.5 mV in the estimate
below, but it cut the core's M7 in the pin gaps, and the grid fed the
pieces with M7 straps that ran into a lane's routing. The grid halo of the
memories is 0.8 um for the same reason.

The kit allows M8 at most 2.0 um wide, so its pitch is halved, which halves its
resistance. The kit allows M9 at most 2.0 um wide as well (rule M9.W.5),
which the trial's 9.0 um straps broke in the sign-off DRC. M9 therefore
keeps 2.0 um straps at 7.2 um a rail, and its resistance falls by 3.75
against the first grid. The 50 um bump pitch is not a multiple of 7.2 um,
so a bump's centre can lie up to 3.6 um from the nearest strap of its own
rail. Its 16 um pad covers two or three straps of that rail, and the drop
analysis takes the bump's points on the nearest of them.

Each change was judged by the layout tool's static analysis of the grid
stage, with the bump points as sources and the macro and lane powers of run
rgm_top_ir2. The top's standard cells, about 7 mW, are left out of it. The
estimate reads higher than sign-off where a row is far from its bumps, so
it serves to compare grids, not to sign off. The worst drops of both are
listed below.

================================= ========= ========= ========= ========= =============
Grid                              Estimate  Estimate  Sign-off  Sign-off  Sign-off run
                                  VDD (mV)  VSS (mV)  VDD (mV)  VSS (mV)
================================= ========= ========= ========= ========= =============
First grid                        36.6      35.1      22.9      25.0      rgm_top_ir2
M9 at 9.0 um                      17.5      28.8
M6 straps over the memories       13.7      11.9      10.7      9.8       ir_try1
M8 at half pitch, grid halo 0.8   10.6      10.6      7.6       7.7       ir_try2
================================= ========= ========= ========= ========= =============

The trial grids of runs ir_try1 and ir_try2 had M9 at 9.0 um, and the
last of them dropped 1.08% (7.6 mV) on VDD and 1.10% (7.7 mV) on VSS. Those
runs found no run of the lane in their build folder and counted the lanes
at 0 mW, against 6.7 mW each in rgm_top_ir2; in the estimate the lanes'
power adds 0.2 mV to the worst drop of either rail. The final grid, with
M9 at 2.0 um, is judged by the whole sign-off run of record (Run records,
section 1).

5.4 Release 1.1 outline
-----------------------

Release 1.1 keeps the RTL, the lane's outline and every target, and shrinks
the top. At release 1.0 the top's contents took about 57,400 um² of its
121,590 um² (eight lanes 35,507, 24 grid banks 16,854, the four small
memories 1,204 and the top's cells 3,839 um² of cell area at sign-off). Its
height was set by one column of two lanes with a bank row at each end, and
the 1.6:1 ratio then gave a west band of 180 × 268 um that holds under
5,000 um² of cells and memories. The release 1.1 outline must be at most
100,000 um², a 1.6:1 rectangle with plain channels of 10 um or less
between partitions. It is built as the make variable ``FLOORPLAN=1.1``
until it is signed off.

Three arrangements were compared. All keep the lane at 54.432 × 81.540 um
and the pin sides of the interface datasheet, and count the grid bank as
16.72 × 42.0 um with its pins on its west edge.

A. Release 1.0: each lane's memory edge is a short side, with its three
   banks in a row beyond it, four lane columns east of the west band.

B. Paired lanes, logic band at the south edge: each lane's memory edge is a
   long side, and each pair of lanes shares a strip of six banks in three
   columns of two between them. Two pairs stand side by side in each row,
   the rows meet at a narrow spine as at release 1.0, and the height that
   the 1.6:1 ratio leaves over becomes a band of logic along the south
   edge.

C. Paired lanes, logic band as the spine: the pairs and strips of B, with
   the north row placed R0 and MY and the south row MX and R180, so that
   every lane's short spine edge faces a central band that holds the top's
   logic, the descriptor banks and the PBCH memory.

The width of B and C follows from the pairs. With 4.86 um between a lane
and its strip and between bank columns, a strip is 3 × 16.72 + 2 × 4.86 =
59.9 um wide and a pair 2 × 54.43 + 59.9 + 2 × 4.86 = 178.5 um. Two pairs,
a channel of about 8.6 um and margins of about 4.3 um give a width of about
375 um, and the ratio a height of about 234.5 um. The two strip rows need
2 × (2 × 42.0 + 2.16) = 172.3 um of it. The figures of each arrangement are
listed below.

============================================ ================= ================= =================
Figure                                       A (release 1.0)   B                 C (chosen)
============================================ ================= ================= =================
Die (um)                                     441.1 × 275.7     about 375 × 234.5 about 375 × 234.5
Die area (um²)                               121,590           about 88,000      about 88,000
Area not under lanes or memories (um²)       68,000            34,800            34,800
Beamformer wires on M7 over a north lane     256 of 756        256 of 756        256 of 756
Pins, north / south / west edge              1,025 / 352 / 224 same              same
North edge taken at two M7 tracks a pin      131 of 441 um     131 of 375 um     131 of 375 um
Descriptor hop, macro register to lane pin   about 250 um      about 300 um      about 180 um
Grid-bank wire, lane pin to bank pin         up to about 65 um up to about 70 um up to about 70 um
Bank power density, 3.0 mW a bank            3.0 W/mm²         3.5 W/mm²         3.5 W/mm²
Bank power density, 6.4 mW a bank (sign-off) 6.4 W/mm²         7.4 W/mm²         7.4 W/mm²
clk_core trunk, root to farthest lane pin    about 420 um      about 400 um      about 370 um
Lane chain wires, lane pin to west edge      about 400 um      about 400 um      about 370 um
============================================ ================= ================= =================

The tracks over a lane count the M7 tracks of 0.064 um over its 54.43 um,
less the two 0.544 um supply straps of each 10.8 um. Over a north-row lane
run the beamformer bits of that lane and of the lane under it, and over a
south-row lane the iFFT outputs and chain wires of both, 88 wires. The
descriptor hop runs from the register beside the descriptor banks to the
farthest lane's spine-edge pin, with the banks in the middle of the band
in C and in the middle of the south band in B. In B the north row's spine
edges face the narrow spine, so the hop climbs the south row as well. The
grid-bank wire reaches the middle column's bank across the neighbouring
column, and the read keeps its two cycles against the limit of 3. The bank
power density counts a strip of 59.9 × 86.2 um, against a 1.0 bank row of
284 × 42 um.

C is chosen. As built, its die is 374.328 × 233.820 um (87,525.4 um²,
1.6009:1), with pairs of 178.524 um, a channel of 8.64 um between them,
margins of 4.32 um east and west and 7.41 um north and south, and a band of
51.3 um. It takes 28% off the die, as B does, and it is the only one
that shortens the one-cycle descriptor hop, because all eight spine edges
face the band where ``rgm_seq`` and the descriptor banks stand. Its clock
trunk runs along that band from the root at mid-height of the west edge,
with every lane's clock pin on the band. The cost is a denser bank strip,
so the grid over the strips is derived again (section 5.5).

The lanes' chain ports move to the west edge, where the specification puts
the scan ports. At release 1.0 they stood on the south edge under the lane
columns, because from the west edge the chain outputs of the far lanes, routed
over the lanes, missed their functional budget by up to 652 ps. In C every
lane's chain pins face the band, so the 64 chain wires run west along it,
through the band's repeater rows, about 370 um for the farthest lane. The
band carries no lane's beamformer or iFFT wires, which cross it north to
south on M7. The chain outputs carry no data in ``func`` and are bounded
there only so that every port is timed. A bound of 0.40 ns outside left
the far lanes' outputs 87 ps short at global route, so it is 0.20 ns, a
quarter period (integration notes, section 2.1).

The arrangement is sketched below, north up.

::

      north: bf_data over the lane columns
    +----------------------------------------------------------------+
    | +------+ +--+--+--+ +------+  +------+ +--+--+--+ +------+     |
    | |lane 0| |b |b |b | |lane 1|  |lane 2| |b |b |b | |lane 3|     |
    | |  R0  | |  strip | |  MY  |  |  R0  | |  strip | |  MY  |     |
    | +------+ +--+--+--+ +------+  +------+ +--+--+--+ +------+     |
    |      band: rgm_seq, descriptor and PBCH memories, control       |
    | +------+ +--+--+--+ +------+  +------+ +--+--+--+ +------+     |
    | |lane 4| |  strip | |lane 5|  |lane 6| |  strip | |lane 7|     |
    | |  MX  | |b |b |b | | R180 |  |  MX  | |b |b |b | | R180 |     |
    | +------+ +--+--+--+ +------+  +------+ +--+--+--+ +------+     |
    +----------------------------------------------------------------+
      south: ifft ports under the lane columns; west: control, clocks, scan

The lane's memory edge moves to its east long side (as placed in R0), with
the 414 ``gb`` pins on M4 in thirds: ``gb0`` low, ``gb2`` in the middle and
``gb1`` high. The column beside the lane holds its ``gb0`` bank in the lower
row and its ``gb1`` bank in the upper row, and the middle column its
``gb2`` bank, in the upper row for the west lane of a pair and the lower row
for the east lane. The east lane is the same lane mirrored, so a pair shares
the pin heights. Each bank's pin edge faces the gap that leads to its lane.
The spine edge stays the south short side with the other 288 pins and
``clk_core`` at its centre. Each chain is stitched up one quarter of the
lane's flops from the west and back down, and its input and output pins
stand under the first and third eighth of that quarter of the spine edge,
where the chain starts and ends.

The memory pins are on M4 and the spine-edge pins on M5. A mirrored lane's
M4 pins move with the distance between the rows, which is not a multiple of
the M4 pitch, and a lane mirrored about the Y axis moves its M5 pins the same
way. The top therefore moves each lane by less than one track pitch in each
direction, vertically so that its M4 pins lie on the top's M4 tracks and
horizontally so that its M5 pins lie on the M5 tracks. The two moves are
independent, because all pins of one layer share that layer's pitch.

The band between the lane rows is chosen so that the south row's M6 lane
straps lie under the same M8 straps as the north row's, which at a strap
offset of 1.35 um and a pitch of 10.8 um needs a band of 10.8 *k* − 2.7 um.
With *k* = 5 it is 51.3 um, and the rest of the height goes to the north and
south margins. The track moves of the lanes change it by less than one M4
pitch, which leaves the straps within 0.05 um of their M8 straps.

The beamformer bus enters on the north edge over the column of the two lanes
that take each slice, and runs on M7 over the north lane to its spine edge,
and on across the band to the south lane's. Its repeaters and hold delay
cells therefore stand in the north margin and in the band, beside the lane
pins. The bus has a minimum input delay of 0 and reaches registers behind
the lanes' clock insertion, so each bit needs hold delay at FF in both
modes, which the flow adds at global route (functional hold) and in the
shift-mode hold stage. The placement and clock tree stages keep the kit's
wire model: at release 1.0 a trial with the M7 model removed most placement
buffers but added as many hold cells and missed setup (run record "Top:
repair buffers on the beamformer bus"). The counts of release 1.1 are given
with its run of record.

The band holds about 19,000 um² against about 5,000 um² of the top's cells
and small memories, and it is a placement area of the top, not a plain
channel. Its units are placed along its whole length, so that the band
between every pair of facing lanes holds logic of its own. The units are
placed by their data flow as below.

============================ ============================= ====================================
Stretch of the band          Units                         Reason
============================ ============================= ====================================
West, lanes 0 and 4          ``rgm_cplane``, ``rgm_regs``, C-plane, AXI4-Lite, strobe, reset
                             ``rgm_clocks``                and clock ports on the west edge
Middle, lanes 1, 2, 5 and 6  ``rgm_seq``, descriptor banks shortest descriptor hop to all lanes
East, lanes 3 and 7          ``rgm_ssb``, PBCH memory      the SSB generator reads the PBCH
                                                           memory, and its tones go to every
                                                           lane alike
============================ ============================= ====================================

5.5 Release 1.1 power grid
--------------------------

The strips of section 5.4 hold six banks in about 59.9 × 86.2 um. At the
sign-off power of 6.4 mW a bank a strip draws 38.4 mW, 54.9 mA on each rail
at 0.7 V, which is 10.6 mA per 1,000 um² against 9.2 mA in a bank row of
release 1.0. The bumps keep their pattern, each rail on a 50 um grid, so
each bump over a strip feeds about 2,500 um², or 26.6 mA against 23.0 mA at
release 1.0. The figures are listed below.

================================= =================== ===================
Figure                            Release 1.0 row     Release 1.1 strip
================================= =================== ===================
Banks                             12                  6
Area (um)                         284 × 42            59.9 × 86.2
Current a rail, 6.4 mW a bank     110 mA              54.9 mA
Current per 1,000 um²             9.2 mA              10.6 mA
Current of one bump over banks    23.0 mA             26.6 mA
Worst static drop at sign-off     1.69% VDD, 1.83%    about 2.1% at the
                                  VSS                 1.0 grid
================================= =================== ===================

At release 1.0 the worst drop lay over the bank rows, and most of it in the
M8 and M9 mesh between the bumps and the banks, since each bank's own M6
straps and vias drop about 1.1 mV. The mesh's drop grows with the current a
bump feeds at the same bump pitch, so the 1.0 grid would drop about
1.83% × 26.6 / 23.0 = 2.1% over a strip, inside the top's share of 2.5% but
over the design figure of 2.0%. The straps over the strips are therefore
widened as far as the kit's spacing allows. The kit wants 1.0 um between
M8 or M9 shapes that are 1.0 um wide or more (rules M8.S.8 and M9.S.8), so
a VDD and a VSS strap need their two widths plus 1.0 um in each half pitch
of a rail. The grid is listed below, with each rail's sheet resistance in
the direction of its straps at 0.401 ohm/sq.

======= ======================= =========== ============ ============== ==============
Layer   Straps                  Width (um)  Pitch of a   Ohm/sq,        Ohm/sq,
                                            rail (um)    release 1.0    release 1.1
======= ======================= =========== ============ ============== ==============
M8      core, half pitch        1.6 to 1.7  5.4          1.35           1.27
M9      core                    2.0         7.2 to 6.0   1.44           1.20
======= ======================= =========== ============ ============== ==============

M8 keeps the half pitch of 5.4 um that puts its straps over the lanes' M6
straps, so 1.7 um is its widest legal strap, 6% less resistance. M9 is
already at the kit's maximum width (rule M9.W.5), so its pitch falls from
7.2 um to 6.0 um a rail, 17% less resistance. The other layers and the
memories' own M6 straps are those of section 5.3, and the drop is judged
by the sign-off drop analysis of the routed top against the top's share of
2.5%. In the run of record of release 1.1 (Run records, "Sign-off run of
record") the top dropped 1.49% on VDD and 1.42% on VSS, each worst at a
grid bank.

6 Units
=======

The cell estimates of the units are listed below with the first synthesis
at the slow corner, with ``SSB_WEIGHT_SETS`` at 7. A unit's figure comes from
synthesizing it alone, and a total from synthesizing its level whole, so the
units do not add up to their total exactly.

=================== ===== ======== ========= ================ ===========
Unit                Level Clock    Planned   First synthesis  Corrected
=================== ===== ======== ========= ================ ===========
rgm_lane_capture    lane  clk_core 1,000     515
rgm_lane_reorder    lane  clk_core 4,500     2,228
rgm_lane_weights    lane  clk_core 5,500     3,432
rgm_lane_ssb_mult   lane  clk_core 6,000     4,025
rgm_lane_merge      lane  clk_core 5,000     1,862
rgm_lane            lane  clk_core 4,000     about 1,750
Lane total                         26,000    13,815           14,000
rgm_cplane          top   clk_fh   6,500     9,593
rgm_seq             top   clk_core 2,500     922
rgm_ssb             top   clk_div4 3,500     1,207
rgm_regs            top   clk_div2 3,000     1,409
rgm_clocks          top   all      300       28
Top total                          16,000    11,928           12,000
Block                              224,000   122,448          124,000
=================== ===== ======== ========= ================ ===========

The planned block figure was 8 × 26,000 + 16,000. ``SSB_WEIGHT_SETS`` may be
set from 2 to 7 to bring the lane nearest its planned size. Each set costs
about 400 cells rather than the planned 800, so the lane is 11,830 cells at 2
sets and 13,815 at 7, and 7 is the value nearest 26,000. The lane is
therefore far from its plan, and its corrected planned size is 14,000 cells
at synthesis. The weight registers, multipliers and merge took half of the
planned logic. The top's parser is larger than planned, because its section
table of 32 entries of 61 bits is built from flops with a synchronous reset,
while the other top units are smaller, so the corrected planned size of the
top logic is 12,000 cells at synthesis. Scan flops, hold buffers, port
buffers and the clock tree take the routed lane to about 16,300 cells, and
design repair on the long beamformer nets added about 13,000 buffers at the
placed top. The hardest unit is ``rgm_lane_reorder`` and was written first.

The signals between the top's units follow, numbered as in the unit
datasheet.

.. include:: units.rst
   :start-line: 7

6.1 RTL freeze
--------------

The RTL is frozen at commit c64a014, whose last change joined the lanes'
chains to the top's scan outputs after the scan shift simulation found them
unobservable. A later RTL change needs a reason from a report, a review or a
failing test. The frozen floorplans give the die areas below.

One change followed the freeze. The crossing check of the first routed top
saw ``rst_core_n`` reach 2,781 registers and lane pins behind its
synchronizer in the functional mode. Synthesis had merged the bypass select
``scan_mode ? rst_in_n : sync_out`` with the synchronizer's reset into one
OA222x2 cell (``_15666_``), whose pins A2 and C1 took the inverted raw reset.
With ``scan_mode`` at 0 the cell's output still depends on C1, so case
analysis could not cut the path. ``rgm_reset_bypass`` now builds the select
from instantiated kit cells, and its AND gate gives a constant under case
analysis. The change alters no function, and the top's floorplan and die
area are unchanged.

A second change followed from the bench's held-data checks. The words that
cross with the three handshakes were cleared by their sender's reset,
while the receiver's synchronized request could still be high for two of its
clocks. A core reset then handed the parser identity 0 or a cleared settings
access, and a parser reset handed the registers block read data of 0. The
words (``hand_buf``, ``hand_id``, ``fill_buf``, ``fill_id``, ``cps_we``,
``cps_word``, ``w_data`` and ``cps_rdata``) now have no reset. Each is loaded
only when its request is launched, and a launch waits until the previous
acknowledge has fallen, so each word holds from its launch until the
receiver has taken it.

========= ================= ================
Level     Die (um)          die_area_um2
========= ================= ================
rgm_lane  54.432 × 81.540   4,438.4
rgm_top   441.072 × 275.670 121,590.3
========= ================= ================

7 Verification plan
===================

The specification and a Python reference model come before the RTL. The
case generator builds the stimulus and the expectations of every testbench
run from the model, and checks every stored tone against the model before
it writes a block. The self-checking top-level testbench is written from the
specification, apart from the RTL, and it drives the beamformer and the
AXI4-Lite fabric from ``div_phase`` as a partner in the SoC would. The lane
is tested where it stands, by the top's testbench, and the lane's sign-off
takes the same runs with ``u_lane0`` as the instance under test.

Every run checks each output tone of every lane against the expectations,
and checks the outputs between transfers in every cycle. It checks that no
port takes a transfer while the logic behind it is in reset, that
``div_phase`` reads 3 during the core reset and that ``cp_tready`` is high
from the fourth clk_fh edge after each release. The testbench assertions
``beat_held`` and ``request_held`` keep the beamformer bus and the AXI4-Lite
requests to the edges that the phase rule allows, and ``phase_counts``
checks that ``div_phase`` advances. Assertions in the RTL check the phase
rule at every register on a path between the related clocks, and the
descriptor handshakes, in all runs. A run is selected with ``+test=NAME``
and ``+weight_sets=7``, and it fails at once if the design's number of
weight sets differs from that of the cases.

The testbench runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Run
     - Symbols
     - What it covers
   * - ``workload``
     - 2
     - SSB symbols 2 and 3 on every lane, two occasion entries on one
       symbol, and PBCH bits loaded before their symbol. Two sections on
       PRBs 100 and 101 in both orders, a third setting on PRBs 102 and 103,
       two sections that differ only in weight set on PRBs 105 to 107, an
       empty mask, sections to the carrier end, past it and past symbol 13,
       random sections and masks, and a section for the walked symbol sent
       while its walk runs. Strobes in phases 0 and 1, the second at the
       shortest spacing, with beat 0 at the earliest and at the latest cycle
       of the delivery window. The run prints ``FIGURE symbol_cycles N``,
       where N counts the cycles from the first to the last output tone of a
       symbol at one lane, both included, and fails unless N is 32,768. It
       stays idle for two symbol lengths after the last start, and gives the
       activity for power.
   * - ``resets``
     - 5
     - Strobes in phases 2 and 3. The register map and masks, SLVERR on
       partial strobes, a write and a read of one address together, and
       reads in the lane space, which return 0. Three clk_fh resets, between messages,
       within one and during the walk for the fourth symbol, each followed
       by header-like payload or a malformed message. The fourth symbol
       takes the default word and the fifth its own buffer. SLVERR during
       each clk_fh reset and for an access in flight as each reset starts. A
       core reset in the middle of output and beats, and accesses in the
       first cycle after each release. Settings read back and acting, every
       weight and gain word in both polarities and different in each lane,
       weights and gains reloaded between SSB blocks, weight set 7, which no
       lane holds, beats that stop inside PRB 100, and symbol identities
       across a frame boundary. The first symbol is cut by the core reset
       and is not judged.
   * - ``cplane``
     - 3
     - Every kind of malformed message, filtered eAxC IDs, a startPrbc of
       300 dropped and a section from PRB 272 clamped. Late sections counted
       in ``CP_LATE`` against sections three slots ahead and for the next
       symbol, which are taken, and a stale entry removed. The table filled
       to 32 and two more sections counted in ``CP_FULL`` while
       ``cp_tready`` stays high, and the full table merged into one symbol.
       An ignored strobe, an identity jump that gives the default word and
       ``desc_mismatch``, empty symbols with zero and pass defaults, and an
       SSB occasion in an odd frame with ``SSB_CFG.even_only`` set.

The checks below run beside the testbench.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - What it covers
   * - Four-state runs
     - Every testbench run in the four-state simulator in CI, where only a
       last line of ``BENCH PASS`` passes.
   * - Four-state run after reset
     - No control output is unknown after reset, AXI4-Lite outputs included.
   * - Mutants
     - The sign-off bench and mutant checks at both levels in CI.
   * - Coverage
     - The sign-off coverage check of the testbench at both levels.
   * - Gate-level runs
     - The testbench on the synthesized and the final netlist of each level,
       in the sign-off gate-level check.
   * - Scan shift simulation
     - A pattern through each chain of both levels in ``shift``.
   * - Flat timing script
     - Both levels with each lane's parasitics, in both modes at SS and FF.
   * - Skew script
     - Skew within each clock, skew between each pair of trees that exchange
       data, and insertion delay, in both modes on the routed top, flat.
   * - SLVT share script
     - The share of SLVT cells at each level against the limit of
       section 4.1.
   * - Floorplan script
     - Utilization, keep-outs, pin sides, macro orientation, chains and
       routing layers against this plan.
   * - Sign-off timing
     - Setup and hold in ``func`` and ``shift`` at SS and FF, port budgets
       at SS and FF, clocks, slew, capacitance and fanout, at each level.
   * - Clock latency
     - The mean register arrival and its spread per corner on the routed
       top, entered in the integration notes, section 1.3.
   * - Sign-off drop
     - Power and static IR drop of each level against its share, with the
       macro powers of section 1.3.
   * - Sign-off decks
     - DRC and LVS of each level's GDS with the kit's decks.
   * - Cell count
     - Each level's cells against the estimates of section 6 at each
       synthesis and placement, and the sign-off size check.

The results of each run are recorded in the run records under ``runs/``.

8 Release 1.2 interrupt
=======================

Release 1.2 adds the level interrupt ``irq`` and the registers ``IRQ_STS``
and ``IRQ_EN`` of the datasheet, section 8.5, to the signed-off release 1.1
top as a functional ECO. The lane, the floorplan, the grid and the clock
tree of release 1.1 stay. Release 1.1's RTL, constraints, bench and scripts
stay as they are, so that the build still makes its database, and the change
is a patch in ``eco/`` that the build applies to a copy of the sources.

8.1 Logic
---------

The change lies in ``rgm_regs`` (clk_div2) and in the port list of
``rgm_top``. ``irq`` is the output of a register. Its next state is the OR
over the five causes *c* of the enable *e*\ :sub:`c` and, over the sources
*s* of the cause (the ``SEQ_STS`` bit, or the bit of each of the eight
lanes), of the status *s*\ :sub:`c` and the inverse of its own clear mask.
A mask is one source's bit of one write, taken from the write data, so a
clear never hides a cause that another lane or bit still holds. The masks make ``irq`` fall at the edge of the clearing write's
response, although the status registers fall later. The figures follow the
sequence of a clear in release 1.1, counted in clk_div2 edges from the edge
*E*\ :sub:`0` at which the engine starts the write.

============== ============================================================== ==============
Register       Timing of a clear in release 1.1                               Response
============== ============================================================== ==============
``SEQ_STS``    ``seq_sts_clr`` high from *E*\ :sub:`1` to *E*\ :sub:`2`,      *E*\ :sub:`2`
               ``seq_sts`` falls at *E*\ :sub:`2`
``LANE_STS``   ``lane_cfg_we`` high from *E*\ :sub:`1` to *E*\ :sub:`2`,      *E*\ :sub:`2`
               the lane's sticky bit falls one core cycle after
               *E*\ :sub:`2`, ``sts_flags`` at *E*\ :sub:`3`
``IRQ_EN``     loads at *E*\ :sub:`1`                                         *E*\ :sub:`1`
============== ============================================================== ==============

``irq`` samples its next state at each clk_div2 edge, so a status bit must be
masked for every edge at which the status register still shows the cleared
value. For ``SEQ_STS`` that is the edge *E*\ :sub:`2`, and ``seq_sts_clr``
itself serves as the mask. For ``LANE_STS`` it is *E*\ :sub:`2` and
*E*\ :sub:`3`. At *E*\ :sub:`2` the mask is decoded from ``lane_cfg_we``,
``lane_cfg_addr`` (the status word, 0x80) and ``lane_cfg_data``, and at
*E*\ :sub:`3` from a copy of the lane select taken at *E*\ :sub:`2` (8 new
flops) and ``lane_cfg_data``, which holds until the next lane write loads it
at *E*\ :sub:`3` at the earliest. For ``IRQ_EN`` the next state takes the write
data in the cycle of the load. An event that meets the clear is kept by the
status registers as in release 1.1, so the bit shows again once the mask
ends, which gives the datasheet's edges *r* + 1 and *r* + 2. The ``ID``
value changes to 0x52474D32.

The new registers are ``irq`` (1 flop), ``irq_en`` (5) and the late lane
clear (8), 14 flops on clk_div2 with the registers' synchronous reset. The
read data register ``axil_rdata`` gains the two new words, and the new
reads change its bits 4:0 only. Both paths of the new cone from the status
ports into clk_div2 fall under the multicycle paths that release 1.1
already gives ``seq_sts`` and the lanes' ``sts_flags``, whose reason (the
sources load only on clk_div2 edges) does not depend on the reader.

8.2 Layout
----------

A functional ECO on the routed release 1.1 top, in the order below, as one
scripted stage that starts from the database that the build makes.

1. Synthesize the patched RTL with the settings of the release 1.1 top.
2. Take from that netlist the fan-in cone of every new or changed register
   into the routed database, by register, port and macro pin names, and
   remove the gates of the old cones that then drive nothing.
3. Place the new cells at the centre of the pins they connect to, in the
   registers' stretch of the central band, and legalize only them. Every
   cell of release 1.1 stays where it is.
4. Put ``irq`` on the west edge, in the free slot nearest to the AXI4-Lite
   pins, on the layer and track pitch of its neighbours.
5. Swap the new flops to their scan twins and insert them into the top's
   own chain whose flops lie nearest, at the link that adds the least
   wire. The top's chains hold 851, 852, 852 and 772 flops, so the longest
   stays far below 1,500.
6. Connect each new flop's clock to the clk_div2 leaf net of its nearest
   register of ``rgm_regs``. The tree keeps its buffers and gains 14 sinks.
7. Repair slew, capacitance, setup and hold of both modes on the new and
   touched nets only, with the cells of release 1.1 held in place.
8. Route the touched nets incrementally, fill, and write the database, the
   GDS with the lanes merged, the parasitics and the top's hand-off views.

8.3 Sign-off
------------

The ECO's top has a sign-off configuration of its own that includes the
locked limits of ``rgm_top`` and names its start database. It keeps the
placement, the outline, the pins and their order (``irq`` excepted) and the
clock tree (the new sinks and the swept cells excepted, each by name).
Its goals bound the cells added and the nets rerouted, derived from the
synthesized size of the patch in the run record. Equivalence is proved
against the resynthesized patched RTL. The port budget of ``irq`` is the
AXI4-Lite figure, 0.85 ns of output delay against clk_div2 in ``func``, in
that configuration and in the ECO's copy of the SDC.

The patched bench checks each cause raising ``irq`` when enabled and not
when masked, ``irq`` against the clearing write's response, the clear that
meets a set, a reset of each domain in the middle of an interrupt, an
access in the first cycle after each reset, and ``irq`` known after reset in
the four-state run. Mutants run on the patched copy.

9 Release 1.3 power recovery
============================

Release 1.3 recovers power from release 1.2's routed top by an ECO, with
the function unchanged. The lane, the floorplan, the clock tree and every
cell's place stay. Release 1.2's patches, scripts and build stay as they
are. Release 1.3 adds a constraints patch in ``eco/r13/``, which the build
applies to a copy of release 1.2's patched sources, and its own scripts.

9.1 Changes
-----------

The changes follow a power breakdown of release 1.2's run of record by
level and group (run records, "Release 1.3 power recovery").

1. The shift-mode constraints of the top gain a hold exception on the D
   input of every top scan flop and on the lanes' ``bf_data`` and
   ``bf_valid`` pins (integration notes, E31), because ``scan_en``
   deselects those inputs in shift. Release 1.1's shift-mode hold stage
   had put 3,447 delay cells there.
2. Each of those delay cells is removed where its end keeps functional
   hold at FF, TT and SS without it, with 8 ps left at a lane bus pin and
   3 ps at a top flop's D.
3. Repair buffers of the placement stage of BUFx8 and larger are sized
   down in place to the smallest buffer that keeps 50 ps of setup slack at
   SS on their paths and slews under 150 ps. Smaller LVT and SLVT repair
   buffers move to RVT, which has the same pins. Buffers on the clock
   network stay.
4. The nets that a removed cell joined and those of a buffer whose pins
   changed shape are routed again, the rest of the wires in place. An end
   that then misses hold at FF gets one delay cell back.

The clock tree is not changed, since its leaf buffers set the skew and
insertion that the targets bound, and the lane is not changed, since its
own ECO would recover under 0.2 mW.

9.2 Sign-off
------------

The release 1.3 top has a sign-off configuration of its own that includes
the locked limits of ``rgm_top`` and starts from release 1.2's routed top.
It keeps the placement, the outline, the clock tree, the pins and their
order, with the removed cells excepted by name. Its goals bound the
workload power at TT, the cells removed, resized and added, and the nets
rerouted, each derived in the run record from the plan before the first
trial. Equivalence is proved against release 1.2's synthesis of the same
RTL. The exception is proved on the routed netlists: every pin that it names
reaches only D inputs of scan flops whose SE comes from ``scan_en``. The
top's scan shift simulation runs a second time with the beamformer bus
driven at random.

10 Release 2.0 clock gating
===========================

Release 2.0 keeps the function, the pins and the targets of release 1.3 and
adds clock gates to the RTL, so that a memory or a lane register group is
clocked only at the edges where it is accessed or loaded. Both levels are
laid out again from the new netlists with the release 1.1 scripts and
arrangement. Release 2.0's RTL patch, its bench additions and its flow
files are its own (``eco/r20/`` and the flow's ``*_r20.tcl`` files), and
the build applies the patch to a copy of release 1.3's sources in a folder
of its own.

10.1 Memory gates
-----------------

The macros' views charge their clock pins on every edge, whatever the
access enable is, and on the sustained workload the 28 clock pins draw
93.2 mW of the block's 238.5 mW (run records, "Release 1.3 power recovery",
section 1). Every macro clock pin therefore gets a gate of its own inside
its memory wrapper, enabled by the access that the macro samples at that
edge. The macro's own enable pins stay connected, so an accessed edge acts
as before and an edge that the gate removes would have done nothing. The
gates are listed below.

=================== ========= ========== ============================== =========
Wrapper             Instances Clock      Gate enable                    Gates
=================== ========= ========== ============================== =========
``rgm_sram_grid``   24        clk_core   ``ce``                         24
``rgm_sram_desc``   1         clk_fh     ``wen`` decoded to the macro   3
``rgm_sram_desc``   1         clk_core   ``ren`` decoded to the macro   3
``rgm_sram_pbch``   1         clk_div4   ``ce``                         1
=================== ========= ========== ============================== =========

Every gate is the project's ``rgm_clock_gate`` (a latch-based gate of the
kit). Its test enable is ``scan_en``, so every gate is open while the
chains shift. The descriptor buffer's read-select register stays on the
ungated read clock.

10.2 Lane register gates
------------------------

A lane register group is gated where its gate costs less than it saves. At
TT on the workload a register's clock pin draws about 0.76 uW when clocked
at every edge, and a gate about 0.42 uW. A group is gated when it holds 8
flops or more, loads at no more than half of the edges, and its load
condition reaches the gate early in the cycle. Each lane gains 17 gates on
812 flops (the capture register, the SSB tone queue, the grid banks'
address and write data registers, the descriptors, the accept and
bookkeeping registers, the head counters and the port registers of the
SSB and configuration inputs). The 72 gates of the weight words and gain
entries stay as they were.

Every lane gate is held open while ``rst_n`` is low, so that the
synchronous reset reaches its flops. A gated flop loads at every edge that
its gate passes, so the gate's enable is its load condition and no hold
multiplexer stays behind it.

10.3 Timing of the gates
------------------------

A gate's enable is timed to the gate's clock pin, which lies one gate
delay (about 35 ps at SS) ahead of its macro's clock pin, and for a lane
group the group's own tree further ahead of its registers. The kit's gate
checks its enable for setup and hold against that pin, and sign-off times
those checks with the rest. A grid bank's ``ce`` leaves the lane inside the
500 ps output budget of the bank pins and reaches the bank's gate beside the
macro. The routing stage reports every gate's enable slack at SS and FF.
The read and write latencies of section 2.2 are unchanged, because the
gates add no register and every macro completes an access at the edge that
its enable passes (the models act on that edge alone, and the views give
each output an arc from that edge).

The grid banks' gates stand beside their macros' clock pins, and their
clock pins hang on the memory tree. The descriptor buffer's read gates stay
on the register tree and its write gates on the clk_fh tree, and the PBCH
gate on the clk_div4 tree. The balance step measures each tree at the
macros' own clock pins, behind the gates, and every tree is delayed at its
root to the lanes' mean less 10 ps, as in release 1.1. Trees are never made
earlier, so the memory tree can stand later than that target by up to a gate
delay at the tree stage. On extracted metal it reads about 30 ps faster than
there, against about 20 ps for the lanes' tree, so the grid banks end within
about 20 ps of the lanes' registers. Delaying the lanes' tree to the
memories instead left every other tree 20 to 50 ps early on extracted metal
and 206 lane bus ends short of hold at FF.

The divider gates stand at the clock root. In release 1.1 the clk_div4
gate was placed by its enable's logic far from the root, so that its clock
ran through three repair buffers. A delay cell of the balance step's first
pass also stayed at the divider root after the second pass had lowered the
target, and release 2.0 takes out first-pass delay cells of a tree that then
stands late. The clk_div4 tree still stands latest, about 30 ps after the
lanes' mean, because the tree builder balances its 171 registers to the
PBCH memory's clock pin at the east end of the band (section 5.4), and so
routes their branch out to that end and back.

Detailed routing takes a few ps of hold from the repair at global route.
Each functional end left under the flow's routed margin of 10 ps at FF or
SS then gets a delay cell in front of its pin, where its setup slack at SS
is 40 ps or more, and only those cells and their nets are placed and routed
again.

10.4 Sign-off
-------------

Each level has a sign-off configuration of its own, ``rgm_lane-r20`` and
``rgm_top-r20``, that includes the locked limits, with a goal on the
workload power at TT derived from the committed prediction. Equivalence
is proved against the release 2.0 RTL. The own checks run on both levels
as for release 1.1, with release 1.3's shift-mode exception (E31) in the
top's shift constraints from the start. The lane has no shift-mode hold
stage, so it needs no such exception.

A gate held open, or a gated register's enable stuck, reloads a value that
its input still holds, so a zero-delay bench that reads only the block's
ports cannot see it. Release 2.0's own checks count, inside the RTL, each
memory clock pin's edges against its accesses and its lane's requests, and
each lane gate's edges against its group's load condition of release 1.3,
and the equivalence tool compares the gated lane with release 1.2's lane
RTL. The sign-off command's mutant runs take the RTL flattened, so those
counts cannot stand in its mutants check.

11 Release 2.1 spare cells
==========================

Release 2.1 keeps the function, the pins, the outlines and the targets of
release 2.0 and adds spare cells to the base layers of both levels, so that
a functional fix found after tape-in can be made by changing metal and vias
alone. Both levels are laid out again from release 2.0's RTL with the spares
placed in the floorplan stage. The spares are derived below from the changes
that such a fix must make: an inverted or added term in a condition, an
enable or status bit, one more register on a control signal and a register
on a gated clock. The register places and cell areas quoted are those of
release 2.0's routed layouts (run of record of release 2.0), and the cell
figures come from the kit's LEF and NLDM Liberty views.

11.1 Worked changes
-------------------

Three candidate fixes, one for each kind of change, are worked through the
netlist and the routed layouts. They are listed below with the release 2.0
place of each register that they join (cell origin in the routed DEF).

====== ===== ========== =============================================== ====================================
Change Level Clock      Function                                        Registers joined (x, y in um)
====== ===== ========== =============================================== ====================================
A      top   clk_div2   a ``LANE_STS`` read taken in the cycle after a  ``u_regs.state[2:0]`` (106.7, 132.0
                        clear's response returns the cleared value      to 133.1), ``u_regs.read_pending``
                                                                        (36.5, 133.7)
B      top   clk_fh     ``CP_CTRL.accept`` resets to 0, so that the     ``u_cplane.cfg_accept`` (89.4,
                        parser drops sections until software enables it 128.5)
C      lane  clk_core   a write-only bit ``bad_wset_off`` in the status ``u_merge.bad_wset`` (33.4, 6.8),
                        word (bit 3 of 0x80 and of ``LANE_STS[i]``)     ``sticky[2]`` (32.2, 6.5),
                        keeps ``bad_wset`` out of the sticky status     ``cfg_data_pin[3]`` (24.1, 46.2),
                                                                        ``cfg_addr_pin[7:0]`` (27.6 to 30.7,
                                                                        40.0 to 41.0)
====== ===== ========== =============================================== ====================================

**Change A.** The interface datasheet (section 8.5) allows a status read to
show a cleared ``LANE_STS`` bit for one clk_div2 cycle after the clear's
response, because a lane's ``sts_flags`` falls one clk_div2 edge after that
response (section 8.1). The fix holds the access engine of ``rgm_regs`` for that
one cycle after every ``PULSE`` state, so that the read is taken one edge
later and returns the new value. In the RTL a register ``read_hold`` takes
``pulse_end`` at each clk_div2 edge, and the engine sees
``read_pending && !read_hold`` wherever it now sees ``read_pending``
(``start_read`` and ``start_write``). ``read_pending``'s own next state and
``axil_arready`` keep the register's output. ``axil_bvalid`` is high in
every held cycle, since the ``PULSE`` state ends with the write's response,
so no write can start in place of the held read, and the datasheet's order
of reads before writes stands. ``read_hold`` needs no reset, because the
engine's state is ``IDLE`` from the first edge of a reset and the register
is 0 from the second.

After mapping, ``pulse_end`` is the decode of ``state == PULSE`` (3'd1) from
the QN outputs of ``u_regs.state[2:0]``, one NAND2x1_ASAP7_75t_R of the QN of
bits 1 and 2 and one NOR2x1_ASAP7_75t_R of that and the QN of bit 0. Where
the netlist already holds that decode as a net, it is tapped and the two
gates stay free. ``read_hold`` is a spare SDFHx1_ASAP7_75t_R on the clk_div2
leaf net of ``u_regs.state``, and its QN is ``!read_hold``. The AND with
``read_pending`` is a NAND2x1_ASAP7_75t_R and an INVx1_ASAP7_75t_R cut into
the branch of ``read_pending``'s net that feeds the engine. In release 2.0
that branch leaves the register's inverter (``_16293_``) through the repair
buffer ``rebuffer6477`` at (80.2, 133.4), while ``read_pending``'s own
next-state gate and the ``axil_arready`` gate stay on the inverter's other
loads. The decode and ``read_hold`` take the top island at (104.9, 134.0),
2.7 to 3.8 um from the state register, and the AND takes the island at
(86.6, 134.0), 7.0 um from the branch point. ``read_hold``'s QN runs 18.3 um
between them.

**Change B.** ``cfg_accept`` is mapped as a register whose D logic forces
1 while ``rst_n`` of ``rgm_cplane`` (``rst_fh_sync_n``) is low. The new
reset value is the AND of that D input with ``rst_fh_sync_n``, a
NAND2x1_ASAP7_75t_R and an INVx1_ASAP7_75t_R, and the register itself is
unchanged. The gates take the top island at (86.6, 134.0), 8.3 um from the
register, beside change A's, and ``rst_fh_sync_n`` is taken from its nearest
branch. The datasheet's reset value of ``CP_CTRL`` becomes 0x0.

**Change C.** The lane gains one register, ``bad_wset_off``, loaded from
``cfg_data_pin[3]`` by every write of the status word, with the condition
that already selects ``sticky_clear`` (``cfg_write`` and ``cfg_addr_pin ==
STATUS_WORD``), and reset to 0. The sticky term becomes ``bad_wset &&
!bad_wset_off``. The register sits on a gated clock, as the lane's other
configuration registers do, so it needs no hold multiplexer. Every clear of
the status word also writes bit 3, and the bit does not read back.

After mapping, the register is a spare SDFHx1_ASAP7_75t_R clocked by a
spare ICGx2_ASAP7_75t_R (the cell of ``rgm_clock_gate``), whose CLK joins
the nearest clk_core leaf net and whose SE joins ``scan_en``. As for every
lane gate, the enable is held open in reset: ENA is the write condition OR
``!rst_n``, an INVx1_ASAP7_75t_R on the condition and a NAND2x1_ASAP7_75t_R
with ``rst_n``. D is ``cfg_data_pin[3]`` AND ``rst_n``, a
NAND2x1_ASAP7_75t_R and an INVx1_ASAP7_75t_R. These take the lane island at
(33.9, 47.3), 10.8 um from ``cfg_data_pin[3]`` and 12.0 um from
``cfg_addr_pin[7]``. The AND of ``u_merge.bad_wset`` with the register's QN
is a NAND2x1_ASAP7_75t_R and an INVx1_ASAP7_75t_R in the island at (33.9,
7.6), 1.3 um from ``u_merge.bad_wset`` and 2.8 um from ``sticky[2]``. The
QN runs 13.2 um to the BUFx2_ASAP7_75t_R of the island at (33.9, 34.0), and
the buffer drives the remaining 26.5 um. The path from the new register to
``sticky[2]`` is timed in one clk_core cycle, and the cell tables put it at
about 180 ps at SS (an estimate, not a timing run).

The cells that each change takes from each island are summed below. The
island content of section 11.3 must cover the largest column.

================================ ======= ======= ======= ======= ======= =======
Cell (RVT)                       A, at   A and B A, at   C, at   C, at   C, at
                                 (104.9, at      (86.6,  (33.9,  (33.9,  (33.9,
                                 134.0)  (86.6,  134.0)  47.3)   34.0)   7.6)
                                         134.0)  alone
================================ ======= ======= ======= ======= ======= =======
INVx1_ASAP7_75t_R                0       2       1       2       0       1
BUFx2_ASAP7_75t_R                0       0       0       0       1       0
NAND2x1_ASAP7_75t_R              1       2       1       2       0       1
NOR2x1_ASAP7_75t_R               1       0       0       0       0       0
SDFHx1_ASAP7_75t_R               1       0       0       1       0       0
ICGx2_ASAP7_75t_R                0       0       0       1       0       0
================================ ======= ======= ======= ======= ======= =======

11.2 Reach
----------

A spare joins a path through two new metal legs, one from the net that it
taps to the island and one from the island to the pin that it drives. The
reach, the Manhattan distance from a register to the centre of its nearest
island, is derived from the slew and delay of those legs at SS, with the
flow's signal wire model (0.173 fF and 32.3 ohm per um). The figures below
are read from the kit's RVT tables at SS for an input slew of 20 ps.

============================================= ============ ======================================================
Figure                                        Value        Derivation
============================================= ============ ======================================================
NAND2x1 output slew, per fF of load           14.1 ps      rise transition 51.7 ps at 2.88 fF, 92.2 ps at 5.76 fF
NAND2x1 delay, per fF of load                 6.5 ps       cell rise 34.5 ps at 2.88 fF, 53.1 ps at 5.76 fF
Slew allowed on a spare leg                   100 ps       50 ps under the flow's limit of 150 ps
Load at 100 ps                                6.3 fF       5.76 + (100 − 92.2) / 14.1
Wire on a leg driven by an x1 cell            30 um        (6.3 − 0.9 fF of the receiving pin) / 0.173
Delay of wire driven by an x1 cell            1.12 ps/um   6.5 × 0.173, plus RC of 2.5 ps at 30 um
Budget of a change on clk_core                81 ps        10% of 813.8 ps
Two x1 gates (NAND2x1 and INVx1, light load)  40 ps        cell tables
Wire of a change on clk_core                  36 um        (81 − 40) / 1.12, two legs of 18 um
Reach, clk_core registers                     14.4 um      18 um less 20% for the detours of metal-only routes
Reach, clk_div2, clk_div4 and clk_fh          25 um        30 um slew leg less 20%, the delay budget (163 ps or
registers                                                  more) allowing over 100 um
============================================= ============ ======================================================

A leg that must run further takes the island's BUFx2, which drives about
70 um at the same slew (7.0 ps per fF), as change C does. The lane's
registers all run on clk_core, so the lane's reach is 14.4 um. At the top the
registers of ``rgm_seq`` and the descriptor buffer run on clk_core and must
have an island within 14.4 um, and every other top register within 20 um,
which keeps 5 um of the 25 um for the island's own spread and for a change
whose registers lie on both sides of an island.

11.3 Island
-----------

One island holds the cells below. It covers the largest column of the table
in section 11.1 with one more inverter and NAND2 and two NOR2, so that two
small changes can meet at one island, as A and B do, or a change can take
a decode of three bits. Every cell is an RVT cell outside the flow's
don't-use list except the clock gate, which is the cell of
``rgm_clock_gate``, so that the timing run of a fix accepts them. A
metal-only fix cannot size a spare, so each drive is the one that the
worked changes need. Areas
are the kit's LEF sizes, and the leakage is the Liberty figure in the tied
state (every input low, the flop's state taken as the worse of the two).

=================== ===== ========== ========== =============== ===============
Cell                Count Width (um) Area (um²) Leakage TT (pW) Leakage SS (pW)
=================== ===== ========== ========== =============== ===============
INVx1_ASAP7_75t_R   3     0.486      0.1312     159.9           1,359.6
BUFx2_ASAP7_75t_R   1     0.270      0.0729     133.5           2,224.5
NAND2x1_ASAP7_75t_R 3     0.972      0.2624     162.0           1,083.3
NOR2x1_ASAP7_75t_R  2     0.648      0.1750     214.8           1,815.4
SDFHx1_ASAP7_75t_R  1     1.350      0.3645     303.9           3,995.3
ICGx2_ASAP7_75t_R   1     1.026      0.2770     348.2           4,546.6
TIELOx1_ASAP7_75t_R 1     0.162      0.0437     1.7             1.8
Island              13    4.914      1.3268     1,324.0         15,026.5
=================== ===== ========== ========== =============== ===============

The island stands in two abutting rows, about 2.6 um wide: the flop, the
clock gate and the tie cell in one, the nine gates in the other. Its
centre is on the boundary between the two rows.

The spares are RVT. A spare's threshold voltage is set by the base layers
and cannot change in a metal fix, and most spares never switch, so their
leakage is the whole of their cost. In the tied state an SLVT island leaks
about 681 nW at SS and an LVT island about 106 nW, against 15.0 nW for RVT.
The worked changes join control paths that have room in their cycle, and
RVT is the flavour of 12,200 of the lane's 16,837 cells. A fix that needs
a faster cell on a critical path is outside what spares can do in any
flavour.

11.4 Pattern and count
----------------------

The lane's islands stand in a lattice of 4 columns and 6 rows. Column *i*
(0 to 3) is centred at x = 7.209 + 13.338 *i* um (site 123.5 + 247 *i*), and
row *j* (0 to 5) uses rows 24 + 49 *j* and 25 + 49 *j*, with its centre at
y = 7.56 + 13.23 *j* um. No point of the core lies farther than 13.5 um
from an island's centre (a corner of the core, 6.67 + 6.75 um from the
nearest centre), so every register of any placement of the lane is within
the 14.4 um reach. A lattice of 4 × 5 leaves a corner 14.7 um away and
one of 3 × 7 14.6 um.

The top's islands stand only in the band between the lane rows, which
holds all of the top's logic. A lattice of 20 columns at a pitch of
18.284 um (centres at x = 13.46 + 18.284 *i* um) and 3 rows at a pitch of
17.10 um (centres at y = 99.82, 116.92 and 134.01 um, each on the nearest
row boundary) is laid over the band.
A site within 2 um of a descriptor bank or the PBCH memory moves by whole
sites along its row until it is clear, by at most 3 um, and a site with no
top register within 20 um on release 2.0's routed top is left out. The
islands are placed before the top's registers, which therefore move. On
the first release 2.1 top, a register of ``rgm_seq`` stood 15.6 um from
the nearest of those 50 sites, between the second and third rows where the
sequencer's clk_core registers gather. A fourth row of 7 sites half a pitch
over (centres at x = 13.46 + 18.284 (*i* + 0.5) um) stands there. Its
eighth site, over the first descriptor bank, finds no room within 3 um
and is left out. The 57 sites are listed below.

====== =========== ===== ===================================================
Row    Centre y    Sites Columns *i*
====== =========== ===== ===================================================
0      99.82 um    14    0, 2 to 10, 13, 15 to 17
1      116.92 um   17    0 to 14, 16, 17
2      134.01 um   19    0 to 18
3      125.55 um   7     1 to 7, half a pitch over
====== =========== ===== ===================================================

The floorplan check holds these reaches on every routed layout of release
2.1 (run records, "Release 2.1 spare cells"). On release 2.0's routed top,
every top register, and every clock gate but the memory gates beside their
macros, lies within 18.1 um of one of the first 50 sites. The clk_core registers of ``rgm_seq`` lie within 14.9 um and those of
the descriptor buffer within 9.0 um. The ten registers of ``rgm_clocks``
(dividers and reset synchronizers, on clk_core) lie up to 18.0 um away,
3 um past the clk_core reach, so a fix there must be checked against its
path's slack. A lattice of two rows reaches no better than 21.8 um even at
30 columns, and 3 rows of 18 columns leave ``rgm_seq`` at 17.9 um.

The spare area and leakage of each level are given below, with the cell
area of release 2.0's routed layouts and the leakage of its power breakdown
(run records, "Release 2.0 clock gating", section 9).

================================ ============= ============= =================
Figure                           Lane          Top           Block
================================ ============= ============= =================
Islands                          24            57            249
Spare cells                      312           741           3,237
Spare area (um²)                 31.84         75.63         330.4
Routed standard-cell area (um²)  2,927.1       3,643.5
Spare share of that area         1.09%         2.08%
Spare leakage at TT (nW)         31.8          75.5          329.9
Spare leakage at SS (nW)         360.6         856.5         3,741
Share of the level's leakage     0.08% at TT,  0.41% at TT,  0.06% at SS
                                 0.13% at SS   0.52% at SS
                                 (lane total)  (top's cells)
================================ ============= ============= =================

The lane's floorplan holds 2,642.2 um² of scan cells at 61.97% of its
4,263.9 um² core. With the spares it holds 2,674.0 um² at 62.71%, inside the
floorplan check's 62% ± 1 point, so the outline stays. The band of the top
holds about 5,000 um² of cells and small memories in about 19,000 um², and
its spares fit without a change of outline.

11.5 Connection, names and placement
------------------------------------

Every input of an island (gate inputs, the flop's D, SI, SE and CLK, the
clock gate's CLK, ENA and SE) is tied low by the island's one TIELOx1, and
every output is left open. A fix frees an input by cutting the tie net's
metal to that pin and connecting the pin to its new net, so the tie cell
and the other inputs stay as they were. A shared tie therefore never needs a
base-layer change, and a tie for each input would add 0.044 um² an input
for nothing. A fix that needs a constant 1 takes a spare inverter on the
tie.

The spare flop and clock gate are clocked by the tie, so they are not sinks
of any tree, add no load to it and draw no clock power. A fix connects a
spare's CLK to a leaf net of its register's clock tree, the one that clocks
the neighbouring register of the same domain and gate (a ``clknet_leaf_``
net of the tree builder), which gains one sink. As in release 1.2, a leaf
takes at most four new sinks, and the skew check reads the new pairs. ASAP7's
scan flop has no asynchronous reset and gives QN only, so a spare flop that
must be reset takes a spare gate on its D (an AND with ``rst_n`` for 0, an
OR with ``!rst_n`` for 1), and a spare clock gate in the lane takes one on
its enable so that it is open in reset.

Every spare instance is named with the prefix ``spare_``, the island and the
kind, for example ``spare_c2_r3_sdfh0`` for the flop of the lane island in
column 2 and row 3, and the scripts find spares by that prefix. The islands
are placed in the floorplan stage after the tap cells, on legal sites that
keep clear of the taps, with each island moved by whole sites where a tap
stands in its way. They are placed as fixed and marked don't-touch, before
global placement and the clock tree, so that no later stage moves, sizes,
buffers or removes them. Synthesis never sees them. The lane's pattern is
the same in each of the eight copies.

11.6 Checks
-----------

The spare flops stay off the scan chains. A flop whose clock is tied low
cannot shift, so a chained spare would break its chain. The stitching skips
every ``spare_`` flop, and the chains keep their lengths. A fix that uses a
spare flop leaves it off the chains unless it also rewrites the chain list
with the flop's inversion, as release 1.2 did, and runs the scan shift check
again. Otherwise the fix records the flop as untested.

The other checks treat the spares as follows.

================================== ===============================================================
Check                              Treatment of the spares
================================== ===============================================================
Sign-off, netlist and layout       The spares are in the routed netlist and the GDS, with inputs
structure, LVS                     on tie nets and outputs open. The flow's netlist keeps them.
Equivalence with the RTL           No compare point depends on a spare. The unmatched registers
                                   must be exactly the ``spare_`` flops and clock gates (24 of
                                   each in the lane, 57 at the top).
RTL bench, mutants, coverage       Unchanged, since the RTL holds no spare.
Netlist bench                      The spares drive nothing, so no port sees them.
Scan shift check                   Every chain as in release 2.0, with no ``spare_`` flop in the
                                   chain list.
Four-state run                     Spare flops stay unknown, since they are never clocked, and
                                   reach no output. The check's list of unknown control outputs
                                   stays empty.
Power and leakage                  No switching. Leakage as in section 11.4.
SLVT share                         The spares are RVT and lower the share, in the lane from
                                   11.88% (2,000 of 16,837 cells) to 11.66%, at the top from
                                   2.21% to 2.15%, against 32%.
Floorplan check                    The lane at 62.71% starting utilization, inside 62% ± 1
                                   point. The islands count in the placed cells, and no island
                                   stands on a macro site, in a channel or in a grid-bank row.
Placement and tap rules            The islands sit on legal sites of the rows, clear of the tap
                                   cells, which keep their 25 um distance.
================================== ===============================================================

The next release that uses a spare does so as an ECO on the release 2.1
database, with its own sign-off configuration, as in sections 8 and 9. Its
equivalence run then compares against the patched RTL, in which the worked
changes above are written as given.
