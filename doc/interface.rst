.. ============================================================================
.. interface.rst: ports, registers and protocols of Olney-RGM
.. ============================================================================

=============================
Olney-RGM interface datasheet
=============================

Olney-RGM merges one 100 MHz downlink carrier for 64 antennas. It takes
beamformed PDSCH tones in PRB order, adds the SSB, applies per-PRB gain and
masking from O-RAN C-plane sections, and delivers every bin of every antenna
to the iFFTs in tone-interleaved order. This document gives everything that is
visible at the ports of ``rgm_top`` and of its lane partition ``rgm_lane``,
with the numbers that verification needs. All times are in core cycles
(clk_core, 1228.8 MHz) unless a unit is given.

1 Clocks and phase
==================

1.1 Clocks
----------

The block uses the clocks below. clk_div2 and clk_div4 are made inside the
block by clock gates on clk_core.

============ ================ =========== ==========================================
Clock        Source           Period (ns) Role
============ ================ =========== ==========================================
clk_core     port clk_core    0.8138      lanes, grid banks, sequencer, descriptor read
clk_div2     gate on clk_core 1.6276      AXI4-Lite and registers
clk_div4     gate on clk_core 3.2552      beamformer bus, SSB generator, PBCH memory
clk_fh       port clk_fh      2.56        C-plane stream, descriptor write
clk_scan     port clk_scan    10.0        every flop in scan shift
============ ================ =========== ==========================================

1.2 Phase counter
-----------------

A 2-bit counter on clk_core counts 0, 1, 2, 3 and drives ``div_phase[1:0]``.
``div_phase`` holds the phase of the current core cycle. clk_div4 rises at the
start of every phase 0 and clk_div2 at the start of every phase 0 and phase 2.
Both divided clocks are high for half a core period. While ``rst_core_n`` is
asserted the counter is held at 3, so both divided clocks pass every core edge
and their registers are reset with the core. The first core edge after the
internal reset is released starts phase 0.

The beamformer must launch its bus on its own clk_div4 edge, which must be
the core edge that starts phase 0 as seen on ``div_phase``. The AXI4-Lite
fabric must launch on the core edges that start phase 0 or phase 2.

1.3 Phase rule
--------------

One rule holds for every signal between clk_core, clk_div2 and clk_div4:

* A signal into a slower clock changes only on an edge of that clock and is
  then held for exactly one period of it.
* A signal out of a slower clock is taken once, at the core edge that ends
  the slower clock's period. For clk_div4 this is the edge at the end of
  phase 3. For clk_div2 it is the edge at the end of phase 1 or phase 3.

Every such path is a timed synchronous path with a multicycle of 4 (clk_div4)
or 2 (clk_div2) for setup.

2 Top-level ports
=================

The ports of ``rgm_top`` are listed below. Inputs are sampled on the rising
edge of their clock, and every output comes from a register.

============================ === ======== ===== ==================================
Port                         Dir Clock    Edge  Description
============================ === ======== ===== ==================================
clk_core                     in           west  core clock, 1228.8 MHz
clk_fh                       in           west  fronthaul clock, 390.625 MHz
clk_scan                     in           west  scan shift clock, 100 MHz
rst_core_n                   in  async    west  resets clk_core, clk_div2, clk_div4 logic
rst_fh_n                     in  async    west  resets clk_fh logic
bf_data[1023:0]              in  clk_div4 north beamformer beat, 128 bits a lane
bf_valid                     in  clk_div4 north beat valid, common to all lanes
ifft_data[255:0]             out clk_core south one tone a lane, bits 32i+31:32i
ifft_ant[23:0]               out clk_core south antenna tag, bits 3i+2:3i
ifft_valid[7:0]              out clk_core south tone valid, bit i
cp_tdata[63:0]               in  clk_fh   west  C-plane AXI4-Stream data
cp_tkeep[7:0]                in  clk_fh   west  byte enables
cp_tlast                     in  clk_fh   west  last beat of a message
cp_tvalid                    in  clk_fh   west  beat valid
cp_tready                    out clk_fh   west  beat accepted
axil_awaddr[15:0]            in  clk_div2 west  write address
axil_awvalid                 in  clk_div2 west
axil_awready                 out clk_div2 west
axil_wdata[31:0]             in  clk_div2 west  write data
axil_wstrb[3:0]              in  clk_div2 west  byte strobes
axil_wvalid                  in  clk_div2 west
axil_wready                  out clk_div2 west
axil_bresp[1:0]              out clk_div2 west  OKAY (0) or SLVERR (2)
axil_bvalid                  out clk_div2 west
axil_bready                  in  clk_div2 west
axil_araddr[15:0]            in  clk_div2 west  read address
axil_arvalid                 in  clk_div2 west
axil_arready                 out clk_div2 west
axil_rdata[31:0]             out clk_div2 west  read data
axil_rresp[1:0]              out clk_div2 west  OKAY (0) or SLVERR (2)
axil_rvalid                  out clk_div2 west
axil_rready                  in  clk_div2 west
sym_strobe                   in  clk_core west  symbol start, one cycle
sym_id[16:0]                 in  clk_core west  symbol identity, valid with sym_strobe
div_phase[1:0]               out clk_core west  phase of the current core cycle
irq                          out clk_div2 west  level interrupt (8.5), from release 1.2
scan_mode                    in  static   west  1 in scan shift
scan_en                      in  clk_scan west  1 in scan shift
scan_in[35:0]                in  clk_scan west  scan chain inputs
scan_out[35:0]               out clk_scan west  scan chain outputs
============================ === ======== ===== ==================================

In the functional mode ``scan_mode`` and ``scan_en`` are 0. Chains 0 to 31
run through the lanes (lane i holds chains 4i to 4i+3) and chains 32 to 35
through the top's own logic. Each chain holds at most 1,500 flops.

``sym_id`` is packed as frame (bits 16:9, the low 8 bits of the SFN),
subframe (bits 8:5, 0 to 9), slot (bit 4, 0 or 1 at 30 kHz) and symbol
(bits 3:0, 0 to 13).

3 Symbol timing
===============

3.1 Start and output
--------------------

The sequencer accepts ``sym_strobe`` when no symbol is active. A symbol is
active from the cycle of its accepted strobe to its last output tone. A strobe
during an active symbol is ignored and sets ``SEQ_STS.strobe_ignored``. The
nominal strobe period is 43,840 cycles, and the shortest accepted one is
32,848 cycles after a strobe in phase 0, and 32,851, 32,850 or 32,849 after
one in phase 1, 2 or 3.

For an accepted strobe in cycle *t*:sub:`0`, the start cycle *t*:sub:`s` is
the first cycle at or after *t*:sub:`0` + 16 in phase 0. Every lane then
drives bin *b* (0 to 4,095) of antenna *a* (0 to 7) in cycle

    *t*:sub:`s` + 64 + 8 *b* + *a*

with ``ifft_valid`` high, ``ifft_ant`` = *a*, and ``ifft_data`` = the tone,
I in bits 31:16 and Q in bits 15:0. All eight lanes are in lockstep. A symbol
therefore occupies 32,768 consecutive cycles at each port, and
``ifft_valid`` is low outside them, and ``ifft_data`` and ``ifft_ant`` are
then 0.

3.2 Bins and subcarriers
------------------------

Bins are in centred order: bin 0 is the lowest frequency. Carrier subcarrier
*k* (0 to 3,275) is bin 410 + *k*, and PRB *p* holds subcarriers 12 *p* to
12 *p* + 11, as RE 0 to RE 11. Bins 0 to 409 and 3,686 to 4,095 are guard
bins and are always output as zero.

4 Beamformer input
==================

4.1 Beat format
---------------

A beat carries four tones for each lane. Lane *i* takes bits 128 *i* + 127 to
128 *i*, and tone *j* of its slice is bits 32 *j* + 31 to 32 *j*, with I in
the upper half. Both parts are signed 16-bit values.

A symbol is 6,552 beats, in PRB order 0 to 272; within a PRB antenna 0 to 7;
within an antenna three beats of subcarriers 0 to 3, 4 to 7 and 8 to 11 of
that PRB. Beat *n* therefore holds PRB *n* / 24, antenna (*n* mod 24) / 3, and
REs 4 (*n* mod 3) to 4 (*n* mod 3) + 3 as tones 0 to 3.

4.2 Delivery window
-------------------

Beats are presented for one clk_div4 period, launched at the start of phase 0,
and taken at the end of phase 3. A beat with ``bf_valid`` low is not counted.
Each lane opens its capture window at *t*:sub:`s` + 1,888 and takes the first
valid beat presented at or after it as beat 0. Beat 0 must be presented no
later than *t*:sub:`s` + 3,200, and the beats must then follow at one beat a
clk_div4 period. The window closes after 6,552 beats or at the symbol's last
output tone, whichever is first. Beats outside the window are ignored, so a
lane that leaves reset in the middle of a symbol resumes at the next one.

4.3 Overrun and underrun
------------------------

Each lane holds a window of 16 PRBs. A beat that would overwrite a PRB that
has not yet been read out is dropped and sets the lane's sticky ``overrun``
flag. An RE whose PRB is not complete when it is output, and whose action uses
the PDSCH tone (pass or add), is output as zero and sets the sticky
``underrun`` flag. Beats delivered within the window never overrun or
underrun.

5 Merge
=======

5.1 Descriptor
--------------

Each PRB has a 31-bit descriptor. Two descriptors share a 64-bit word of the
descriptor buffer, PRB 2 *w* in bits 30:0 and PRB 2 *w* + 1 in bits 62:32;
bits 31 and 63 are 0.

===== ============ ================================================
Bits  Field        Meaning
===== ============ ================================================
0     valid        1: the fields below apply; 0: every RE is zero
12:1  group        bit 1 + *r* is 1 when RE *r* is in group B
21:13 setting A    gain index (3:0), action (5:4), weight set (8:6)
30:22 setting B    same layout as setting A
===== ============ ================================================

A setting is nine bits, laid out as beamId bits 8:0 of a section: gain index
in bits 3:0, action in bits 5:4 and weight set in bits 8:6.

5.2 Output tone
---------------

Each RE of an active bin takes the setting of its group. The output tone is
formed as below, where *G* is the PDSCH tone times the gain and *W* is the
SSB tone times the antenna's weight.

====== ==== ==============================
Action Code Output
====== ==== ==============================
pass   0    *G*
over   1    *W*
add    2    sat(*G* + *W*)
zero   3    0
====== ==== ==============================

The arithmetic is exact as follows. All values are two's complement, and
sat() limits each part to -32,768 .. 32,767.

* Gain table entries are unsigned 16-bit values with 1.0 at 0x4000. Each part
  of *G* is sat((*x* · *g* + 2\ :sup:`13`) >> 14), with an arithmetic shift.
* Weights are signed 16-bit I and Q in Q1.15, scaled by 2\ :sup:`15` (0x7FFF
  is just under 1.0). With SSB tone
  *s* and weight *c*, *W* has I = sat((*s*\ :sub:`I` *c*\ :sub:`I` −
  *s*\ :sub:`Q` *c*\ :sub:`Q` + 2\ :sup:`14`) >> 15) and Q =
  sat((*s*\ :sub:`I` *c*\ :sub:`Q` + *s*\ :sub:`Q` *c*\ :sub:`I` +
  2\ :sup:`14`) >> 15).
* add takes each part as sat(*G* + *W*) of the two saturated terms.

A weight set that the lane does not hold (a set at or above
``SSB_WEIGHT_SETS``) gives *W* = 0 and sets the lane's sticky ``bad_wset``
flag for every over or add RE that names it. The SSB tone is zero outside the
SSB's REs. The weight used for antenna *a* of lane *i* is lane *i*'s entry
(set, *a*).

6 C-plane
=========

6.1 Message format
------------------

``cp_`` carries one eCPRI real-time control message per packet, starting at
the eCPRI common header and ending with ``cp_tlast``. Byte 0 of the message
is in ``cp_tdata[7:0]``, byte 7 in ``cp_tdata[63:56]``. Multi-byte fields are
in network byte order. Only section type 1 without extensions is accepted,
so every section is one 8-byte beat.

The beats of a message are laid out as below.

==== ================= ===================================================
Beat Content           Fields (byte: bits)
==== ================= ===================================================
0    eCPRI header      0[7:4] revision = 1, 1 message type = 2,
                       2-3 payload size (ignored), 4-5 eAxC ID,
                       6-7 sequence ID (ignored)
1    common header     0[7] dataDirection = 1, 0[6:4] payloadVersion,
                       0[3:0] filterIndex, 1 frameId, 2[7:4] subframeId,
                       2[3:0] and 3[7:6] slotId, 3[5:0] startSymbolId,
                       4 numberOfSections, 5 sectionType = 1,
                       6 udCompHdr, 7 reserved
2+n  section *n*       0 and 1[7:4] sectionId, 1[3] rb, 1[2] symInc,
                       1[1:0] and 2 startPrbc, 3 numPrbc,
                       4 and 5[7:4] reMask, 5[3:0] numSymbol,
                       6[7] ef, 6[6:0] and 7 beamId
==== ================= ===================================================

Bit (11 − *r*) of reMask covers RE *r*. The merger uses beamId bits 8:0 as
the section's setting and ignores the upper bits.

6.2 Message checks
------------------

``cp_tready`` is high whenever clk_fh is out of reset, so the stream never
stalls. A message is checked as it arrives.

* A message whose eAxC ID differs from ``CP_CTRL.eaxc`` in a bit that
  ``CP_MASK`` selects is ignored and counted in ``CP_FILTERED``. So is every
  message while ``CP_CTRL.accept`` is 0.
* A message is malformed, counted once in ``CP_MALFORMED``, and its remaining
  beats are discarded through ``cp_tlast``, when beat 0 or beat 1 has a wrong
  revision, message type, dataDirection or sectionType, a subframeId over 9, a
  slotId over 1, a startSymbolId over 13, a numberOfSections of 0, when any
  beat has ``cp_tkeep`` other than 0xFF, when the message ends before its
  first section, or when a section has ef = 1.
* Sections are taken as they arrive. A message whose ``cp_tlast`` comes
  before or after its numberOfSections sections is counted as malformed, and
  keeps the sections already taken. Beats after the last section are
  ignored.

Each section is then checked alone.

* numPrbc = 0 means every PRB from startPrbc to 272. A section that runs past
  PRB 272 is clamped there and counted in ``CP_CLAMPED``. A section whose
  startPrbc is over 272 is dropped and counted in ``CP_CLAMPED``.
* A section with rb = 1, symInc = 1 or numSymbol = 0 is dropped and counted
  in ``CP_MALFORMED``. A symbol range past symbol 13 is clamped there and
  counted in ``CP_CLAMPED``.
* A late section (6.3) is dropped and counted in ``CP_LATE``.
* A section that finds the table full is dropped and counted in ``CP_FULL``.
* Every other section enters the table and is counted in ``CP_ACCEPTED``.

The checks apply in the order listed, and a section dropped by one meets no
later check. A section clamped in PRBs, symbols or both counts once in
``CP_CLAMPED``, and also in ``CP_LATE`` or ``CP_FULL`` when that check drops
it. A section dropped for rb, symInc or numSymbol is not counted as clamped,
and a filtered message meets no other check.

6.3 Section table and walk
--------------------------

The section table holds 32 sections in arrival order. An entry becomes free
when it is removed, and is reused only when every older entry has been
removed, so the table is full when 32 entries lie between the oldest live
entry and the next free one.

The descriptors of symbol *S* + 1 are written during symbol *S*. At each
accepted strobe for symbol *S*, the sequencer hands a descriptor buffer to the
parser with the identity of *S* + 1 (the next symbol in time: symbol 13 is
followed by symbol 0 of the next slot, and so on through subframe and frame).
The parser's walk for that identity starts within 16 clk_fh cycles of the
handover reaching it, which is within 24 clk_fh cycles of the strobe. A
handover that reaches the parser while it finishes a walk started before a
core reset waits for the end of that walk. The walk visits PRB 0 to 272 and,
for each, every table entry in arrival order, and it finishes within
273 × 32 + 512 clk_fh cycles (about 24 us). From the walk's start, its
identity is the newest walked identity *W*.

A section for slot *Y* and symbols *f* to *l* is late when a walk has started
since the last clk_fh reset and either *Y* is *W*'s slot and *f* is not after
*W*'s symbol, or *Y* is neither *W*'s slot nor one of the three slots that
follow it.
Sections for a symbol must therefore have fully arrived (their message's last
beat taken) before the strobe of the symbol before it. Before the first walk
after a reset every well-formed section is accepted.

At the end of each walk, entries of *W*'s slot whose last symbol is not after
*W*'s symbol are removed, and entries whose slot lies outside *W*'s slot and
the three that follow it are removed and counted in ``CP_LATE``.

6.4 Merging sections into a descriptor
--------------------------------------

For each PRB the walk starts from setting A = setting B = ``CP_DEFAULT``,
read as the walk reaches that PRB, and an all-zero group field. Every entry
that covers the PRB and the walked symbol is applied in arrival order, with
its setting *S* and the set *M* of REs that its reMask selects.

1. An entry with an empty *M* changes nothing.
2. The settings kept are A, if some RE outside *M* is in group A, and B, if
   some RE outside *M* is in group B. With *S* added, if these are three
   different values, the entry is not applied to this PRB, and
   ``CP_CONFLICT`` counts one.
3. Otherwise each RE in *M* takes *S* and the others keep their setting. The
   new setting A is that of RE 0, the new setting B is the other value present
   (or A when there is none), and the group bit of each RE is 1 when its
   setting differs from the new A.

Settings are compared in all nine bits, so two sections with the same action
and gain but different weight sets need both groups. The descriptor is
written with valid = 1.

6.5 Descriptor buffer handover
------------------------------

The buffer for symbol *S* is buffer 0 when *S*'s symbol number is even and
buffer 1 when it is odd. When the walk ends, the parser returns the buffer to
the sequencer tagged with the identity that it was handed. At the start of
symbol *S*, the sequencer uses the buffer only if it was returned with the tag
*S* and has not been used since. A buffer is used for one symbol only, so a
strobe that repeats an identity finds no buffer. Otherwise every PRB of *S*
takes the descriptor held in the default word
(valid = 1, all REs in group A with setting ``CP_DEFAULT``), and
``SEQ_STS.desc_mismatch`` is set. The parser writes the default word after
each clk_fh reset and whenever ``CP_DEFAULT`` is written. A read of the
default word that meets such a write returns an undefined descriptor, so
``CP_DEFAULT`` must be changed only while every symbol has its buffer.

7 SSB
=====

7.1 Placement
-------------

An SSB block spans four symbols and 240 subcarriers. Its subcarrier *k* (0 to
239) is carrier subcarrier ``SSB_OFFSET`` + *k*. An SSB symbol *l* (0 to 3)
is the symbol *f* + *l* of the slot named by an occasion entry ``SSB_OCC[i]``
with first symbol *f*, while ``SSB_CFG.enable`` is 1, and, when
``SSB_CFG.even_only`` is 1, only in frames of even SFN. The entry's index *i*
is the SSB index. Where two entries cover a symbol the lower index is used.
``SSB_CFG``, ``SSB_OFFSET`` and ``SSB_OCC`` are changed only while no symbol
is active, and a change applies from the next accepted strobe.

7.2 Content
-----------

The SSB follows 3GPP TS 38.211 (NR physical channels and modulation),
section 7.4.3 for the mapping and sections 7.4.2 and 7.4.1.4 for the
sequences, with *N*\ :sub:`ID` = ``SSB_CFG.cell_id``,
*N*\ :sub:`ID`:sup:`(1)` = ⌊*N*\ :sub:`ID` / 3⌋, *N*\ :sub:`ID`:sup:`(2)` =
*N*\ :sub:`ID` mod 3, *L*\ :sub:`max` = 8, and ī\ :sub:`SSB` = *i*.

======== ============================ ==============================
Symbol   Subcarriers *k*              Content
======== ============================ ==============================
0        56 to 182                    PSS, *d*\ (*k* − 56)
1, 3     0 to 239                     PBCH DMRS where *k* mod 4 = *v*, else PBCH
2        0 to 47 and 192 to 239       PBCH DMRS where *k* mod 4 = *v*, else PBCH
2        56 to 182                    SSS, *d*\ (*k* − 56)
======== ============================ ==============================

Here *v* = *N*\ :sub:`ID` mod 4. Every other RE of the block is zero. DMRS
symbols *m* = 0 to 143 and PBCH symbols 0 to 431 each run in order of *k*
first and then *l*.

Tone values are fixed. PSS and SSS give I = 11,585 · *d* and Q = 0. A DMRS or
PBCH QPSK symbol from bits *b*\ (2 *m*) and *b*\ (2 *m* + 1) gives I = 8,192 ·
(1 − 2 *b*\ (2 *m*)) and Q = 8,192 · (1 − 2 *b*\ (2 *m* + 1)). For the DMRS
the bits are the Gold sequence *c*\ (*n*) with *c*:sub:`init` = 2\ :sup:`11`
(*i* + 1)(⌊*N*\ :sub:`ID` / 4⌋ + 1) + 2\ :sup:`6` (*i* + 1) +
(*N*\ :sub:`ID` mod 4). For the PBCH they are the 864 scrambled bits of SSB
index *i*, loaded by software into the PBCH memory (8.4).

8 Registers
===========

8.1 Access
----------

The AXI4-Lite slave decodes 16-bit byte addresses, with 32-bit registers on
4-byte boundaries, and ignores address bits 1:0. A write must have
``axil_wstrb`` = 0xF; any other write is not performed and answers SLVERR.
Unmapped addresses read 0 and ignore writes, with OKAY. Write-only locations
read 0.

``axil_rdata`` and ``axil_rresp`` keep their values from the last read
response, and ``axil_bresp`` from the last write response, while their valid
is low. The slave takes a write when both its address and data have arrived and no
response is waiting, and a read when no read data is waiting. A write and a
read to one address taken in the same cycle return the value from before the
write. A write's response is sent only once the write has taken effect, so a
read issued after the response returns the new value.

8.2 Register map
----------------

The registers are listed below. RW1C bits are cleared by writing 1.

============= ================= ==== ===== ==============================================
Address       Name              Type Reset Fields
============= ================= ==== ===== ==============================================
0x0000        ID                RO   fixed 0x52474D32 (0x52474D31 before release 1.2)
0x0004        IRQ_STS           RO   0     0 desc_mismatch, 1 strobe_ignored, 2 overrun,
                                           3 underrun, 4 bad_wset (8.5)
0x0008        SEQ_STS           RW1C 0     0 desc_mismatch, 1 strobe_ignored
0x000C        IRQ_EN            RW   0     4:0 enables of the IRQ_STS bits (8.5)
0x0010        SSB_CFG           RW   0     9:0 cell_id, 16 enable, 17 even_only
0x0014        SSB_OFFSET        RW   0     11:0 first carrier subcarrier of the SSB
0x0020+4i     SSB_OCC[i], i<8   RW   0     0 valid, 5:1 slot in frame (0 to 19),
                                           9:6 first symbol (0 to 10)
0x0040+4i     LANE_STS[i], i<8  RW1C 0     0 overrun, 1 underrun, 2 bad_wset
0x0080        CP_CTRL           RW   0x1   0 accept, 31:16 eaxc
0x0084        CP_MASK           RW   0     15:0 eAxC bits compared
0x0088        CP_DEFAULT        RW   0     8:0 default setting
0x0090        CP_ACCEPTED       RO   0     15:0 sections taken into the table
0x0094        CP_LATE           RO   0     15:0 late or stale sections
0x0098        CP_CONFLICT       RO   0     15:0 entries not applied to a PRB
0x009C        CP_CLAMPED        RO   0     15:0 sections clamped or dropped at the carrier edge
0x00A0        CP_MALFORMED      RO   0     15:0 malformed messages and sections
0x00A4        CP_FULL           RO   0     15:0 sections dropped at a full table
0x00A8        CP_FILTERED       RO   0     15:0 messages for another eAxC or while not accepting
0x1000+8w     PBCH_LO[w], w<128 WO         31:0 of a PBCH word, staged (8.4)
0x1004+8w     PBCH_HI[w], w<128 WO         63:32 of PBCH word *w*; writes the word
0x2000+0x400L LANE_CFG[L], L<8  WO         lane *L*'s configuration space (8.3)
============= ================= ==== ===== ==============================================

Bits that the table does not list read 0 and ignore writes.

The ``CP_`` registers live in the clk_fh domain. An access to them takes a
few clk_fh cycles. An access while clk_fh is in reset, or one that the parser
has not taken when that reset starts, completes with SLVERR and read data 0.
An access that the parser took just before its reset completes either with
OKAY, a read then returning the value from before the reset, or with SLVERR
and read data 0, because the acknowledge and the reset reach clk_div2 through
separate synchronizers. The counters wrap at 16 bits and are cleared only
by ``rst_fh_n``.

8.3 Lane configuration
----------------------

Each lane has its own configuration space of 256 words. Address
0x2000 + 0x400 *L* + 4 *a* writes word *a* of lane *L*.

============== ========= ============ ==========================================
Word *a*       Name      Reset        Data
============== ========= ============ ==========================================
8 *s* + *n*    WEIGHT    0            31:16 I, 15:0 Q of set *s*, antenna *n*
0x40 + *g*     GAIN      0x4000       15:0 gain table entry *g* (0 to 15)
============== ========= ============ ==========================================

Word 0x80 is the lane's status word, which ``LANE_STS[L]`` also writes: a
write there clears status bits exactly as a write of ``LANE_STS[L]`` does.
Weights of a set at or above ``SSB_WEIGHT_SETS`` are not stored. A write to a
weight or gain changes every tone output from 8 cycles after its write
response, and a tone output earlier, once the write is taken, may use either
value. Software must therefore reload a weight set only while no SSB RE names
it. Weights and gains do not read back.

8.4 PBCH memory
---------------

The PBCH memory holds 128 words of 64 bits. The 864 bits of SSB index *i* are
words 16 *i* to 16 *i* + 13, bit *n* in word 16 *i* + *n* / 64 at bit *n* mod
64. ``PBCH_LO`` has one staging register for all *w*, so a write of
``PBCH_HI[w]`` writes the word from the last ``PBCH_LO`` value written,
whatever its *w*, and its own data. A write that meets a read by the SSB
generator waits for one clk_div4 cycle, and an SSB that is being sent may use
the word from before or after the write. Software must load an SSB index's
bits between its SSB blocks.

8.5 Interrupt
-------------

From release 1.2 the block raises a level interrupt, ``irq``, while an
enabled error status is set. ``IRQ_STS`` shows the sticky status bits that
the interrupt can report, and ``IRQ_EN`` selects them. ``irq`` is a register
on clk_div2. At each clk_div2 edge it takes the OR of the bits that are 1 in
both registers, leaving out the bits that a clearing write in progress is
about to clear, so it follows the registers one clk_div2 cycle late. The SoC
samples it as a level.

The bits of ``IRQ_STS`` are listed below. Each is the OR of sticky bits in
the status registers, unmasked by ``IRQ_EN``, so it is cleared only by
clearing those bits.

=== ============== ==========================================================
Bit Name           Set while
=== ============== ==========================================================
0   desc_mismatch  ``SEQ_STS`` bit 0 is 1
1   strobe_ignored ``SEQ_STS`` bit 1 is 1
2   overrun        bit 0 of some ``LANE_STS[i]`` is 1
3   underrun       bit 1 of some ``LANE_STS[i]`` is 1
4   bad_wset       bit 2 of some ``LANE_STS[i]`` is 1
=== ============== ==========================================================

``IRQ_EN`` is reset to 0, so ``irq`` stays low after a reset until software
enables a cause. A write to ``IRQ_STS`` changes nothing and answers OKAY, or
SLVERR without all four byte strobes, as every write does (8.1). A write to
``IRQ_EN`` without them is not performed and leaves ``irq`` as it was.

The timing of ``irq`` is given below in clk_div2 edges. Edge *n* is the
clk_div2 edge at which a status register first holds a newly set bit, and
edge *r* is the one at which ``axil_bvalid`` rises for a write.

* Set. ``irq`` rises at edge *n* + 1 if the bit is enabled. This is the edge
  of the first read response that can return the bit. In the lanes the
  status register follows the event by 1 or 2 core cycles, so ``irq`` rises
  3 or 4 core cycles after a lane flags an overrun, underrun or bad weight
  set. In the sequencer the status register is loaded on clk_div2 edges, and
  ``irq`` rises one clk_div2 cycle after it.
* Clear. A write that leaves no bit set in both registers, by clearing status
  bits in ``SEQ_STS`` or ``LANE_STS[i]`` or by clearing bits of ``IRQ_EN``,
  makes ``irq`` fall at edge *r*. A handler that clears the last cause and
  waits for the write response therefore never sees the old level at the
  pin. A write to ``IRQ_EN`` that enables a bit that is set makes ``irq``
  rise at edge *r*. The clear applies to each lane and bit that it names
  alone: a cause that another lane still holds keeps ``irq`` high. A status
  read can show a cleared ``LANE_STS`` bit for one clk_div2 cycle after
  *r*, while ``irq`` is already low. A bit that is set and cleared by the
  same write follows the clear.
* Clear meeting a set. A status event that the sequencer registers in the
  clk_div2 cycle that ends at edge *r*, or that a lane registers after edge
  *r*, is kept: the bit stays set although the write cleared it. ``irq``
  still falls at edge *r*, and rises again at edge *r* + 1 for ``SEQ_STS``
  and at edge *r* + 2 for ``LANE_STS``. The handler then sees a new
  interrupt for the new event. An event registered earlier is cleared.
* Reset. clk_div2 passes every core edge during a core reset (1.2). ``irq``
  is 0 from the second core edge after ``rst_core_n`` is asserted, and it
  stays 0 after release until a cause is enabled and set. ``rst_fh_n`` does
  not change ``irq``.

The first symbol after every core reset takes the default descriptor and
sets desc_mismatch (section 9), which raises ``irq`` once that cause is
enabled. After ``rst_fh_n`` each symbol sets desc_mismatch again until the
parser has been handed a buffer, so a handler that enables desc_mismatch
should clear it once the parser is running again. ``irq`` toggles freely in
``shift``, and the SoC must ignore it while ``scan_mode`` is 1.

Software tells release 1.2 from earlier releases by the ``ID`` register.
Its low byte is the revision of the register map in ASCII: 0x31 for
releases 1.0 and 1.1, whose maps are equal, and 0x32 from release 1.2. In
releases 1.0 and 1.1 the addresses 0x0004 and 0x000C are unmapped, so they
read 0 and ignore writes, and the block has no ``irq``.

9 Resets
========

``rst_core_n`` and ``rst_fh_n`` are asserted asynchronously and released
synchronously inside the block, after two cycles of the domain's clock. In
``shift`` the synchronizers are bypassed.

A reset must be held for at least 8 cycles of its domain's clock. While a
domain is in reset its ports take nothing, from the first edge of its clock
after the reset is asserted. The ready outputs come from registers, so a
transfer that completes at that first edge is lost. With ``rst_core_n``
asserted, ``ifft_valid`` is low, beamformer beats are dropped, and
``axil_awready``, ``axil_wready`` and ``axil_arready`` are low. With
``rst_fh_n`` asserted, ``cp_tready`` is low.

The table below gives what a reset of one domain alone does, in the middle of
traffic, to the other.

============= ===================================================================
Reset         Effect
============= ===================================================================
rst_core_n    Lanes, sequencer, SSB generator and registers restart. Weights,
              gains, SSB settings and status return to their reset values, and
              the PBCH memory keeps its contents. An AXI4-Lite transaction in
              flight is lost, without a response. A write to a ``CP_``
              register in flight still takes effect if the parser sees its
              request, which it can do after the reset starts. Output
              resumes at the first strobe accepted after release, and that
              symbol takes the default descriptor and sets desc_mismatch,
              because no buffer has been handed over yet.
              The parser keeps its section table, counters and settings; a
              walk that it has started is finished and its buffer is
              discarded by the sequencer. A handover made after the
              release waits for that walk, so the second symbol can also
              take the default descriptor, and one still waiting at a
              further core reset is withdrawn.
rst_fh_n      The parser empties its section table and clears its counters
              and settings. A descriptor buffer that it was filling is never
              returned, so its symbol takes the default descriptor and sets
              desc_mismatch. After release the parser waits for a fresh
              handover, and it discards beats through the first cp_tlast,
              counting that message as malformed. Lanes and the sequencer
              continue.
============= ===================================================================

The first transfer after a reset ends is taken normally. An AXI4-Lite
address or a sym_strobe presented in the first core cycle after the internal
release is accepted. A C-plane message whose first beat is presented in the
first clk_fh cycle after release is discarded as above.

10 Lane partition
=================

10.1 Ports
----------

``rgm_lane`` is placed eight times. Its ports are listed below; all are on
clk_core.

================= === ============================================================
Port              Dir Description
================= === ============================================================
clk_core          in  core clock
rst_n             in  synchronous reset, active low, from the top's synchronizer
div_phase[1:0]    in  phase of the current core cycle
scan_en           in  scan shift enable
scan_in[3:0]      in  scan chain inputs
scan_out[3:0]     out scan chain outputs
bf_data[127:0]    in  the lane's slice of the beamformer bus
bf_valid          in  beat valid
ifft_data[31:0]   out tone
ifft_ant[2:0]     out antenna tag
ifft_valid        out tone valid
gbK_ce            out grid-bank macro K (0 to 2) chip enable
gbK_we            out write enable
gbK_addr[7:0]     out address
gbK_wd[63:0]      out write data
gbK_rd[63:0]      in  read data, two cycles after the address
desc_start        in  one-cycle pulse, two cycles after the symbol start
desc_valid        in  a descriptor is on desc_data
desc_data[30:0]   in  descriptor of the next PRB
ssb_tone[31:0]    in  SSB tone of the current bin
ssb_valid         in  first clk_div4 period of a new SSB tone
cfg_we            in  the lane's own configuration write strobe
cfg_addr[7:0]     in  configuration word
cfg_data[31:0]    in  configuration data
sts_flags[2:0]    out sticky overrun, underrun and bad_wset
================= === ============================================================

10.2 Timing at the lane's pins
------------------------------

With desc_start high in cycle *T* = *t*:sub:`s` + 2:

* ``ifft_`` carries bin *b*, antenna *a* in cycle *T* + 62 + 8 *b* + *a*.
* desc_valid is high for PRB *p* in cycle *T* + 3,278 + 96 *p*, and
  desc_data holds its value between these cycles.
* The SSB tone for bin *b* is on ssb_tone from the core edge *t*:sub:`s` +
  8 *b* + 8 for two clk_div4 periods, with ssb_valid high in the first. The
  lane takes it at the end of phase 3 while ssb_valid is high.
* cfg_we, cfg_addr and cfg_data are launched by clk_div2 and held one clk_div2
  period. The lane takes a write at the end of phase 1 or phase 3 while cfg_we
  is high.
* sts_flags changes only on clk_div2 edges.
* A grid-bank read returns on gbK_rd two cycles after the edge that
  launches its address.

The lane's parameter ``SSB_WEIGHT_SETS`` (2 to 7) sets the weight sets it
holds. Its value is set in the lane's RTL and is not overridden by the top.

10.3 Configuration writes and status
------------------------------------

The lane's configuration words are those of 8.3. A write of word 0x80 clears
the lane's sticky flags whose data bits 2:0 are 1. The registers block writes
it for a write of 1s to ``LANE_STS[i]``.

11 Release 2.1
==============

Release 2.1 adds spare cells to both levels for changes in metal alone.
The spares drive no net and their inputs are tied low, so every port,
register, budget and mode of this datasheet is unchanged. The spare flops
are not on the scan chains, and the chain lengths are those of release
2.0.

12 Release 2.2
==============

Release 2.2 mends the descriptor buffer rule of section 6.5 in metal alone,
with spare cells of the top. Its ports, registers, reset values and timing
are those of release 2.1, and the ``ID`` register reads 0x52474D32 as
before, so software cannot tell the two apart by a register. Every earlier
release breaks the rule: there an accepted strobe leaves the buffer that it
takes marked as returned, so a later strobe with the same identity, before
the next handover of that buffer, takes it again without setting
desc_mismatch.
