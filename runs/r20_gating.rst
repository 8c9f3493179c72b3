.. ============================================================================
.. r20_gating.rst: release 2.0 clock gating of both levels
.. ============================================================================

==============================
Release 2.0 clock gating
==============================

1 Duty on the workload
======================

Release 2.0 gates the memories' clocks and the lanes' rarely loaded
register groups. The duties below come from ``make sim-duty``, which runs
the enable probe (eco/r20/tb/rgm_tb_duty.sv) around the bench on release
1.3's RTL with the sustained workload of the run of record (``+test=workload
+weight_sets=7``, 100,162 clk_core edges, 31,848 clk_fh and 25,072
clk_div4). The probe counts, at each edge of a memory's clock, whether its
access enable is true, and at each core edge whether a register group's
load condition (reset included) is true. All 24 grid banks and all eight
lanes give the same duties.

===================================== ========== ====================== ===========
Memory                                Clock      Duty                   Pins
===================================== ========== ====================== ===========
Grid bank (each of 24)                clk_core   0.1744                 ``clk``
Descriptor file 0, 1, 2, write        clk_fh     0.0040, 0.0023, 0.0024
Descriptor file 0, 1, 2, read         clk_core   0.0000, 0.0013, 0.0042
PBCH memory                           clk_div4   0.0106                 ``clk``
===================================== ========== ====================== ===========

The probe lists 48 register groups of a lane and 55 of the top. The lane
groups that release 2.0 gates, each with 8 flops or more and a duty of 0.5
or less, are below. The flops are those of release 1.3's netlist that the
prediction (section 2) finds behind each gate. The lanes' weight words and
gain entries (2,048 flops behind 72 gates) were gated already and draw
about 0.6 nW a flop at their clock pins, so they are left out. Every other
group either loads at every edge or holds fewer than 8 flops, and the top's
groups are measured only (duties 0.0002 to 1.0 a core edge, listed by the
probe).

================================= ===== ===== ======= ===================================
Gate (each lane)                  Gates Flops Duty    Enable, with ``!rst_n``
================================= ===== ===== ======= ===================================
``u_ssb_gate``                    1     34    0.2503  SSB tone port, end of phase 3
``u_cfg_gate``                    1     41    0.5002  configuration port, phases 1 and 3
``u_head_gate``                   1     22    0.0822  bin counters, once a bin
``u_desc_next_gate``              1     31    0.0059  next descriptor
``u_desc_current_gate``           1     31    0.0059  current descriptor
``u_capture.u_bus_gate``          1     129   0.2503  beamformer beat, end of phase 3
``u_capture.u_count_gate``        1     14    0.1313  beat counters
``u_capture.u_stage_gate``        1     14    0.1312  beat staging
``u_reorder.u_accept_gate``       1     24    0.1312  accepted beat fields
``u_reorder.u_ring_gate``         1     54    0.0286  slot bookkeeping (sum of three)
``g_bank[K].u_address_gate``      3     24    0.1749  bank address, each access
``g_bank[K].u_data_gate``         3     192   0.0876  bank write data, each write
``u_ssb_mult.u_queue_gate``       1     192   0.0823  SSB tone queue, once a bin
================================= ===== ===== ======= ===================================

Release 1.3's breakdown gave clock gating of the lanes an upper estimate of
19 mW, from the 2,934 registers of a lane that change in under 1% of the
core cycles and the 754 that change in under 5%. Of the first, 2,048 are
the gated weight and gain flops, whose clock pins already drew next to
nothing, so the estimate counted them by number but not by power. Most of
the rest load at every edge with data that seldom changes, which no enable
can gate. The groups above save 0.977 mW a lane, 7.8 mW in all.

2 Prediction and goals
======================

``make r20-predict``, run on release 1.3's run of record (its build folder,
with the power sessions of ``make power-breakdown``), takes each clock
pin's power at TT from the session with every data pin held, times the
share of edges that its gate removes, and subtracts the gates' own power
(0.420 uW a gate, the mean of the lane's 72 gates, which are shut nearly
always). The descriptor files' two clock pins take the same energy an edge,
so each file's figure is split by the clocks' edge counts. The macro
figures rest on the macros' typical-only views, whose clock-pin energy
holds for every edge whatever ``ce_in`` is. A compiled macro draws less on
an edge that it ignores, so the real saving would be smaller and the
figures are estimates.

=========================================== =========== ===========
Predicted at TT                             Before      Saving
=========================================== =========== ===========
Grid banks' clock pins, 24                  79.313      65.477
Descriptor files' clock pins, 3             13.065      13.040
PBCH memory's clock pin                     0.827       0.818
Memory gates, 31                            n/a         -0.013
Lane register clock pins behind the gates   1.138 each  0.977 each
Lanes, eight                                53.366      7.818
Top, workload power                         237.530     87.140
=========================================== =========== ===========

The prediction leaves out what the gates also save and what is hard to
price before layout: the hold multiplexers of the 802 gated flops, which
synthesis drops, the switching of the stubs between each memory's gate and
its pin, and any change of the trees and repair buffers in the new
layouts. The gates add 0.060 uW of leakage at TT, 0.813 at SS and 0.040 at
FF in all. The goals below stand in signoff/rgm_top-r20.toml and
signoff/rgm_lane-r20.toml, and were committed with this prediction (commit
dbe3369) before the first sign-off of a release 2.0 layout. Two runs of
the layout flow had been made by then, to bring up the clock tree with the
gates, and no power was read from them.

======================= ========= ========================================================
Goal                    Max (mW)  Derivation
======================= ========= ========================================================
``rgm_top`` power_mw    153.0     237.530 less 87.140 is 150.390, with 2.6 mW for the new
                                  layouts: 1% of the top's own cells and 3% of the lanes
``rgm_lane`` power_mw   5.9       6.671 less 0.977 is 5.694, with 3% for the new layout
======================= ========= ========================================================

3 Design review and tests
=========================

The change was reviewed from the specification, the plan's new section
and the RTL patch alone (design review, section 5), which found 25 cases.
The runs that answer them are listed there. Three bench additions came of
it, each seen failing on bad RTL:

* ``make sim-clock-gates`` runs the bench with a wrapper that counts each of
  the 31 memory clock pins' rising edges against the edges at which its
  access enable was true, and each grid bank's against its lane's read and
  write requests. It fails on release 1.3's RTL (every pin clocked at every
  edge), on a grid gate or a read gate whose enable is tied high, and on a
  lane's bank enable stuck high, which the plain bench passes.
* ``make sim-lane-gates`` counts the gated clock of each of the 17 gates of
  every lane against its group's load condition in release 1.3's RTL. It
  fails on a bus gate held open, a ring gate without ``plan_last`` and a
  queue gate without its reset term; the plain bench passes the last.
* ``make eq-lane-r12`` proves the synthesized release 2.0 lane equal to
  release 1.2's ungated lane RTL, each kit gate standing for the enable of
  the flops it clocks (EQUIVALENT, exit 0). The same comparison of the top
  fails by construction: the macros are compared at their pins, and 31 of
  their clock pins are gated in release 2.0 and free in release 1.2. For
  the memory gates the bench and the clock-pin count are therefore the
  proof of function.

4 Layout
========

Both levels were laid out again from the release 2.0 netlists with the
release 1.1 scripts and the flow files of release 2.0. The lane's scan cell
area is 2,642.2 um2 against 2,646.1 in release 1.1, a starting utilization
of 61.97% in release 1.1's outline of 296 rows by 988 sites, within the
floorplan check's point of 62%, so the outline, the top's arrangement and
its die of 374.328 x 233.820 um (87,525.4 um2) are release 1.1's, and the
bump sources of release 1.1 apply. Each stage of both levels takes about 5
minutes on 4 to 8 threads. The trials below ran in the session build, and
each one's routed timing is the flow's at SS and FF.

======= ============================================== ========= ========= ========================================
Trial   Clock tree                                     Setup SS  Hold FF   Finding
======= ============================================== ========= ========= ========================================
1       gates at their macros, stock divider gates     +61.2     +10.9     clk_div4 95 ps late: its gate sat by its
                                                                           enable's logic, and repair drove the
                                                                           root-to-gate wire with three buffers
                                                                           (120 ps); memories 32 ps after target
3       lanes delayed to the memories                  +14.1     -18.5     every tree 20 to 50 ps before the lanes
                                                                           on extracted metal; 206 bus ends fail
4       no lane delay, divider gates at the root       +32.4     +4.3      balanced within 30 ps but clk_div4;
                                                                           hold under the routed margin
5, 9    as 4, with the routed hold pads                +48.1     +11.8     one pad in the top, 25 in the lane
6       PBCH gate on a branch of its own               +58.4     +9.7      clk_div4 -15 ps, but the branch had no
                                                                           buffers and the PBCH pin stood 216 ps
                                                                           late, padded by 2,700 more hold cells
======= ============================================== ========= ========= ========================================

Trial 2 stopped early: with the lanes' root delayed, the step that looks up
the core root found the lanes' delay net and put 40 cells on it to no
effect. Two more attempts at the PBCH branch (buffers along its path before
and after the tree) left the branch's root buffer as a sink of the
clk_div4 tree, clocked from one of its leaves, with the PBCH pin 300 ps
late or more. The flow therefore keeps trial 5's tree, whose clk_div4
stands about 31 ps after the lanes' mean because of the PBCH clock pin at
the east end of the band (section 10).

5 Sign-off
==========

Both levels of the session build were signed off with their release 2.0
configurations, each run whole (``signoff run -D build=build/r20
signoff/rgm_lane-r20.toml`` and ``... rgm_top-r20.toml``), and then once
more from a clean clone (section 6). The lane's run failed one check and
the top's one more that follows from it::

    rgm_lane-r20: 26 passed; failed: mutants, record
        fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 1 set aside)
    rgm_top-r20: 28 passed; failed: levels, record
        fail rgm_lane: build/r20/signoff/rgm_lane_full/report.json says FAIL

The record check fails in any run without ``--record`` until
runs/signoff.csv holds the configuration's rows. The top's mutants pass
(the survivors there are a clock mux input, a lane's configuration enable,
a lane's PRB counter bit and two C-plane conditions).

The lane's six survivors were each looked at:

========= ================================================= =========================================
Mutant    Change                                            Why no bench run sees it
========= ================================================= =========================================
16        ``cfg_load`` stuck at 1 in the configuration      the gate passes every edge, and the port
          gate's enable                                     registers reload the value that the bus
                                                            holds for a whole clk_div2 period
31        ``bank_ce[1]`` stuck at 1                         bank 1 reads at every edge, and no read is
                                                            taken but those that the lane asked for
6         reset of the SSB tone queue inverted              the queue is flushed within six bins, and
                                                            bins 0 to 409 are forced to zero
8, 13     ``desc_next_full`` inverted, and its set          every PRB's descriptor arrives 53 cycles
          condition inverted                                ahead of it (datasheet 10.2), so the flag
                                                            is 0 wherever it is read
21        an address bit of the second-tone read of         only a PRB completed while being read
          ``tone_ok``                                       would differ, and beats are taken in one
                                                            fixed phase
========= ================================================= =========================================

``make sim-lane-gates`` fails on mutant 16 (``LANE GATES FAIL u_cfg_gate:
400480 held open``), and ``make sim-clock-gates`` on mutant 31 (every run,
``g_grid[0].u_bank1 access: ... unrequested``), while the plain bench
passes both. As extra benches of the lane's sign-off they did not build in
the command's mutant runs, which take the RTL flattened (``Can't find
definition of 'phase_now' in dotted variable/method:
'bench.dut.u_lane0.phase_now'``), so they count nowhere in the command, and
an extra bench would not count at a release either. No case that the
model can generate reaches mutants 6, 8, 13 and 21 through the top's ports
(a late beat 0 either completes a PRB by its first read or drops it, in
scratch runs of both builds). signoff/pending lists the lane's mutants and
the top's levels check, and release 2.0 is not signed off.

The lane's pending row first read this as a fault of the sign-off
command. It is not one: the bench rules forbid a bench to reach inside
the design, and mutant 31 changes the lane's own ``gb1_ce`` output at
every idle edge, which a bench of the lane's pins would compare ("an
output counts in every cycle"). The lane's bench is the top's, which sees
the lane only through the top's ports. A bench that drives the lane's own
pins, on and off the datasheet's schedule, and compares every output at
every edge with release 1.2's lane RTL (which ``make eq-lane-r12`` proves
equal to release 2.0's) would answer mutant 31 and could reach 6, 8, 13
and 21; mutant 16 reloads the pin registers only in the cycle after which
the write strobe is off, so it may change no output at all, and the
command's proof of that did not finish.

That bench is now the lane's (scripts/lane_reference.py, run by the
release's source step). Its copy of the top runs release 1.2's lane,
renamed, on lane 0's inputs and read data, and compares the two lanes'
pins at every core edge from eight cycles after reset (controls always,
address when the bank is enabled, write data on writes, IFFT data when
valid). A second lane and its reference see the descriptors 100 cycles
late. ``signoff run signoff/rgm_lane-r20.toml --only
design,bench,coverage,mutants`` gave bench PASS (4 runs, 16 s), coverage
99.2% of lines and 98.7% of branches, and mutants 25 of 30 (mutant 31
caught) and 15 of 20 in control logic; ``--only gatesim`` passed on both
netlists (8 of 8). With the reference's ``gb1_ce`` inverted
(``R20_LANE_BENCH_FLAGS='--invert gb1_ce'``) every run failed at its first
compared edge. The late pair does not reach mutants 8 and 13, because with
one descriptor a PRB each PRB still finds its slot full, and 6, 16 and 21
survive as before, so the lane stays open at 25 of 30. These runs were
made on a side build of this bench's commit, not in a whole sign-off.

The sign-off figures of both levels against release 1.3's run of record
are below.

========================================= ============== ==============
Figure                                    Release 1.3    Release 2.0
========================================= ============== ==============
Top, workload power at TT (mW)            237.530        148.102
Lane, workload power at TT (mW)           6.671          5.463
Top, leakage at TT (mW, macros included)  3.629          3.636
Top, clock power (mW, own cells)          2.672          1.803
Top, macro power (mW, estimate)           230.431        141.432
Top, setup at SS, TT, FF (ps)             +51.0, +160.9, +52.5, +149.6,
                                          +209.7         +201.0
Top, hold at SS, TT, FF (ps)              +35.1, +21.6,  +35.5, +26.3,
                                          +12.8          +13.2
Lane, setup at SS (ps)                    +32.8          +23.5
Lane, hold at SS, TT, FF (ps)             +24.0, +14.6,  +26.6, +17.1,
                                          +7.7           +9.8
Top, static IR drop (%)                   1.49           0.92
Lane, static IR drop (%)                  0.45           0.31
Top cell area (um2)                       3,447.5        3,663.1
Lane cell area (um2)                      2,888.9        2,902.7
Top cells synthesized, placed             12,265, 26,490 12,217, 26,512
Lane cells synthesized, placed            13,815, 16,502 13,757, 16,554
Top wire length (um)                      488,490        483,186
========================================= ============== ==============

6 Clean run
===========

``make TOP_RELEASE=2.0 signoff SIGNOFF_ARGS=--record`` ran on a clean clone
of commit dd87a0c beside the locked limits, with an empty build folder, so
that both levels were synthesized and laid out again from the committed
files and signed off. Its routed DEFs of both levels equal the session
build's, so its figures are those of section 5. It took 76 minutes and
ended with exit status 2, and runs/signoff.csv holds the rows that its
``--record`` wrote::

    rgm_lane: SIGNOFF OPEN rgm_lane-r20: 26 passed; open: mutants
    rgm_top:  SIGNOFF OPEN rgm_top-r20: 28 passed; open: levels

Every own check passed (the exception's proof on 4,373 pins, the shift run
with the bus toggling, skew and insertion, SLVT, scan shift, four-state run,
floorplans, the lane's flat timing) except one: ``checks-timing-top`` FAILS,
with a flat setup slack at SS of -47.8 ps on clk_core and 304 failing ends.
A later build of the same commit's files on a new machine (``make
TOP_RELEASE=2.0 signoff`` in the working tree at 769fdf0, 33 minutes) gave
the same verdicts, the same figures as the rows to their last digit, and
the same flat miss.

``make TOP_RELEASE=2.0 handoff-check`` on that build read back every
hand-off view of both levels and passed (views at SS, TT and FF, timing of
both modes at SS and FF: 14 of 14). ``signoff run --release`` was not run,
because the lane is open.

Every one of the 304 failing ends is a register of a lane's SSB
multiplier (``u_ssb_mult.part``); no top register fails. The worst path,
``u_lane6/u_weights.weight[19]`` to ``u_lane6/u_ssb_mult.part[3][0][12]``,
was read in both sessions with the same netlist and SPEF:

==================================== ============== ==============
Path part                            Lane's session Top's session
==================================== ============== ==============
Launch clock at the register         146.8 ps       413.4 ps
Data path, 20 cells                  689.8 ps       789.2 ps
Reconvergence pessimism removed      5.8 ps         49.4 ps
Slack                                +51.6 ps       -47.8 ps
==================================== ============== ==============

Wires, loads and input slews are equal to a tenth of a picosecond. The
carry-save cells (FAx1, MAJx2) are slower in the top's session by 8 to
12 ps each, because the timer's delay calculation adds a term for inputs
that switch together (``report_dcalc`` on ``_18269_``, A to Y: 28.5 ps from
the table in both sessions, plus 8.9 ps in the top's). Release 1.3's top,
built again with the same timer, passes the same check with +26.3 ps, and
its worst multiplier path has +32.3 ps in both sessions. Section 7 gives
the cause and the fix.

7 Copied tone bits
==================

The top drives the lanes' 32 ``ssb_tone`` pins from 20 nets, because the
upper bits of each tone are copies of its sign (``rgm_ssb.sv`` writes
whole positive or negative constants). Release 2.0's SSB tone queue sits
behind its own clock gate and loads its D inputs straight from those pins,
where release 1.3 held each register through a multiplexer on its own
output. With ``scan_en`` held at 0, the queue's registers behind one net
therefore hold one signal, and the timer slows every gate that two of
them reach as if both inputs switched together. In the lane's own session
each pin is a port of its own, so no such gate is found. On silicon the
copies switch together in both releases, so the top's reading is the one
to meet. That release 1.3's multiplexers are what keeps the timer from
adding the term there is the likely reason, and was not tested.

Scratch sessions on a rebuild of commit 71bb7c2 showed the cause. The
lane's gates of the kinds that can take the term were counted in each
session, and ``_18269_`` was read with ``report_dcalc``:

=============================================== ============= ===========
Session                                         Gates counted With term
=============================================== ============= ===========
Lane alone                                      7,208         475
Top, lane 6                                     7,208         740
Top, lane 6, ``scan_en`` not held at 0           n/a           none on ``_18269_``
Lane alone, ``scan_en`` held at 0 on its pins    n/a           none on ``_18269_``
=============================================== ============= ===========

On the lane laid out again (below), a wrapper that drives one lane's
``ssb_tone`` pins from the same 20 nets as the top found the term on 520
of 4,677 gates, against 474 with each pin a port of its own. Neither the
clocks (ideal or propagated), the derates, the clock uncertainty nor the
lanes' parasitics changed whether ``_18269_`` took the term.

The lane's settings of release 2.0 now name the registers that hold the
copies (``ssb_tone_pin*`` and ``u_ssb_mult.tone_queue*``), and the tree and
global-route repairs of the lane time the 2,600 to 2,800 gates behind
them (up to the next registers) with a late cell derate of 1.05 × 1.15 in
place of 1.05. The factor is the worst path's ratio in the table of
section 6 (789.2 over 689.8 ps). Routed timing, the hand-off views and
sign-off keep the constraints' own derates. The derate covers every gate
behind the copies, while the timer adds the term to about a tenth of
them, so it costs some area for margin. The figures of the first build
with it (``make TOP_RELEASE=2.0 signoff`` at commit 1c24fd5) are below.

=========================================== =================== ===================
Figure                                      Before (dd87a0c)    After (1c24fd5)
=========================================== =================== ===================
Flat setup at SS, top (own check)           -47.8 ps, 304 ends  +30.5 ps, none
Flat setup at SS, lane (own check)          passed              +20.2 ps
Lane setup at SS (sign-off)                 +23.5 ps            +34.7 ps
Lane cell area                              2,902.7 um2         2,927.1 um2
Lane workload power at TT                   5.463 mW            5.587 mW
Top workload power at TT                    148.102 mW          149.17 mW
Top setup at SS (sign-off)                  +52.5 ps            +59.6 ps
=========================================== =================== ===================

8 Lane bench with dropped descriptors
=====================================

The lane bench gained a third pair (``--drop-every 3`` of
scripts/lane_reference.py), again a lane and release 1.2's lane RTL fed
the same inputs and compared at every pin and edge. It never passes every
third descriptor of a symbol, so that PRB starts on an empty slot while
the previous descriptor is still held. Its descriptors come one cycle late,
so their lead to the PRB is odd where lane 0's is even, because a full
flag inverted at every cycle reads right by chance on an even lead. Its
``desc_data`` is inverted while ``desc_valid`` is low, against the hold
that the datasheet gives, so a lane that loads it without ``desc_valid``
shows. The pair drives the lane off the datasheet's schedule on purpose.

``make TOP_RELEASE=2.0 function-r20-lane`` on a side build of this bench
gave 27 of 30 mutants caught (90%, against 85%) and 16 of 20 in control
logic, where the bench without the pair gave 25 and 15. The pair caught
mutants 8 and 13 and control mutant 90 (the descriptor enable held in
reset). With the drop reference's ``ifft_data`` inverted
(``R20_LANE_BENCH_FLAGS='--invert drop.ifft_data'``) every bench run
failed on the first compared descriptor. The bench's runs took 40 and 41 s
together on the loaded side build, against the command's budget of 40 s,
and 21.5 s without the pair; on an idle machine the bench check took 35 s.
Mutants 6 (the tone queue's reset inverted, flushed before its first read)
and 16 (the configuration gate held open) are most likely equivalent, but
the command's proof of each did not finish. Mutant 21 needs a PRB whose
slot completes while its first RE is read, which only a symbol started off
the bus phase with beats delayed to land just before the read can give.
No such pair was run.

9 Run of record
===============

The run of record of release 2.0 is ``make signoff SIGNOFF_ARGS=--record``
on a clean clone of commit 00257a0 (the release commit, tag ``v2.0``)
beside the locked limits, with an empty build folder. It synthesized both
levels, laid them out to GDS with their views, ran the sign-off command on
each and then the project's own checks. It took 42 minutes 48 seconds on
this machine and ended with exit status 0, and it wrote the figures of
``rgm_lane-r20`` and ``rgm_top-r20`` to runs/signoff.csv::

    rgm_lane: SIGNOFF PASS rgm_lane-r20: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    rgm_top: SIGNOFF PASS rgm_top-r20: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    checks: every check passed

The lane's mutants check caught 27 of 30 and 16 of 20 in control logic,
with survivors 6, 16 and 21 (section 8). Every own check passed, the
exception's proof included (``SHIFT DESELECT PASS: 4373 pins``), and ``make
handoff-check`` on that build then read back every view of both levels and
passed. The figures below come from this run and its own checks, against
the clean run of commit dd87a0c (section 6).

=========================================== ================== ==================
Figure                                      dd87a0c            00257a0 (record)
=========================================== ================== ==================
Top, workload power at TT                   148.102 mW         149.165 mW
Lane, workload power at TT                  5.463 mW           5.587 mW
Top, setup at SS, TT, FF (ps)               +52.5, +149.6,     +59.6, +155.7,
                                            +201.0             +203.6
Top, hold at SS, TT, FF (ps)                +35.5, +26.3,      +30.5, +24.9,
                                            +13.2              +13.3
Lane, setup at SS (ps)                      +23.5              +34.7
Lane, hold at SS, TT, FF (ps)               +26.6, +17.1, +9.8 +28.0, +14.7, +9.1
Top, static IR drop, VDD and VSS            0.92%, n/a         0.96%, 0.85%
Lane, static IR drop, VDD and VSS           0.31%, n/a         0.27%, 0.30%
Lane cell area                              2,902.7 um2        2,927.1 um2
Top cell area                               3,663.1 um2        3,643.5 um2
Top wire length                             483,186 um         463,335 um
Flat setup at SS, top and lane (own check)  -47.8 ps, passed   +30.5, +20.2 ps
Flat hold at FF, top and lane (own check)   passed             +10.0, +10.0 ps
Skew at SS, clk_core flat, top and lane     n/a                93.3, 17.8 ps
Insertion at SS, latest register, top       n/a                474.7 ps (clk_core)
Lane mutants, all and control               80%, 95%           90%, 80%
=========================================== ================== ==================

The lane's sign-off reads 19 ends at FF under the flow's routed hold
margin of 10 ps, from 9.1 to 10.0 ps (read from the paths of the sign-off
command's FF session). Every one is the scan input (SI) of a flop whose
chain neighbour sits beside it, 17 in ``u_weights`` and two in
``u_reorder.g_bank[2]``, and the router's timer gives every end of the
lane 10.0 ps or more at FF (own check). The difference is the sign-off
command's own extraction, about 1 ps on these short wires.

``make power-breakdown`` on the same build (30 s) split the workload
power at TT and the leakage at each corner by group. The memories' figures
are estimates (section 11), and the top's lanes are taken from the lane's
own run.

========================================== ========== ================================
Group, release 2.0                         Workload   Leakage at TT, SS, FF (uW)
                                           TT (mW)
========================================== ========== ================================
Top, SRAM clock pins (estimate)            13.871     n/a
Top, SRAM macros less clock pins, fixed    83.860     3,609.2 at each corner
share included (estimate)
Top, clock tree, gates and register pins   3.744      5.8, 36.8, 3.7
Top, other cells                           2.996      12.8, 124.8, 7.7
Top, eight lanes                           44.696     325.4, 2,253.6, 204.0
Top, total                                 149.165    3,953.2, 6,024.4, 3,824.6
Release 1.3 top, total                     237.530    3,840, 5,288, 3,754
Lane, clock tree, gates and register pins  3.748      12.3, 82.8, 7.5
Lane, other cells                          1.839      28.4, 198.9, 18.0
Lane, total                                5.587      40.7, 281.7, 25.5
========================================== ========== ================================

The leakage rises from release 1.3's at each corner, most at SS (+736
uW), and was not broken down against release 1.3's groups. At TT the
block's workload power falls by 88.365 mW.

Release runs
------------

``signoff run --release`` was then run on each level in the clone's
build, one after the other, each into a folder of its own
(``build/r20/signoff/rgm_lane_release`` and ``rgm_top_release``). With
``--release`` an open item fails, and signoff/pending is empty. Each run's
record check compared its figures with the rows that the run of record
wrote. The lane's run took about 16 minutes and the top's about 24::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rgm_lane-r20: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rgm_top-r20: 30 passed; not applicable: frozen, antenna, rebuilt, faults

10 Clocks and power by group
============================

Every tree of the top but clk_div4's stands within 17 ps of the lanes' mean
register arrival at SS on the routed top (balance report of the routing
stage). clk_div4 stands 31 ps after it, because the tree builder balances
its 171 registers to the PBCH memory's clock pin at the east end of the
band and routes their branch out to it and back. The divider gate now
stands at the root, no first-pass delay cell stays at the divider root,
and the tree builder's branch is the one cause left. The grid banks' clock
pins, behind their gates, stand from 18 ps before to 17 ps after the lanes'
mean.

11 Not checked
==============

* The macros' figures rest on typical-only views that charge a clock pin at
  every edge; a compiled macro's idle edges draw less, so the memories'
  saving is an estimate and an upper bound.
* The fault coverage of the gated flops is not checked (design review
  G13). The timing of ``scan_en``'s own transition at the gates' test
  enables is checked since (Run records, "Release 2.0 scan_en
  transition").
* Mutants 6 and 16 of the lane's draw are taken as equivalent without a
  finished proof, and mutant 21 is unreached (section 8).
* The sign-off command's timer has no term for inputs that switch
  together, so only the project's flat timing of the top judges the
  copied tone bits (section 7).
* The equivalence of release 2.0's top with release 1.2's RTL cannot be
  shown by the equivalence tool (section 3).
