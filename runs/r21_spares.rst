.. ============================================================================
.. r21_spares.rst: run record of release 2.1, spare cells
.. ============================================================================

==========================
Release 2.1 spare cells
==========================

Release 2.1 lays release 2.0's RTL out again at both levels with spare
cells for changes in metal alone (plan, section 11), and closes release
2.0's open points in its layout and its bench on that same layout. It
builds with ``TOP_RELEASE=2.1`` in ``build/r21``.

1 Spares
========

Each island holds 13 RVT cells in two abutting rows, all inputs on its
TIELOx1 and all outputs open (plan, section 11.3). The islands are placed
and fixed in the floorplan stage, before the placer, and every cell but
the flop and the clock gate is dont_touch, as are the tie nets. The
figures below are those of the floorplan check on the routed layouts of
the run of record (section 5); leakage is the plan's tied-state figure.

===================== ======================= ============================
Figure                Lane                    Top
===================== ======================= ============================
Islands               24 (4 × 6)              57 (4 rows)
Spare cells           312                     741
Spare area            31.84 um²               75.63 um²
Share of cell area    1.07%                   1.99%
Spare leakage, TT     31.8 nW                 75.5 nW
Spare leakage, SS     360.6 nW                856.5 nW
Reach, clk_core       14.4 um, farthest       14.4 um for ``rgm_seq`` and
                      13.1 um                 the descriptor buffer,
                                              farthest 12.6 um
Reach, other clocks   n/a                     20 um, farthest 17.6 um
===================== ======================= ============================

The lane's starting utilization is 62.71% with the spares (61.97% without),
inside the floorplan check's 62% ± 1 point, so the outline of release 1.1
stays at both levels. The top's first lattice of 50 sites, kept by release
2.0's register places, left a register of ``rgm_seq`` 15.6 um from an
island once the top was placed again. Seven sites half a pitch over between
the second and third rows, where the sequencer's clk_core registers gather,
bring them within reach, and the top's spares take 2.08% of its cell area.

The scan stitch skips spare flops, whose clocks are tied, so the chains
are those of release 2.0. Two own checks read the spares first as faults,
and were taught to count cells whose clock pin is on a tie cell apart,
since such a cell has no timing check: the proof of the shift-mode
exception (57 tie-clocked flops at the top) and the ``scan_en`` check (24
flops and 24 gates in the lane). Each still fails a tied enable on a
clocked flop. The flow's placement check, which runs in CI, then failed on
the lane's 24 spare flops that ``check_setup`` reports unclocked (CI's
trial of dc6898a); it now counts register clock pins on a tie cell apart,
and a spare flop's clock moved to a floating net still gives a finding. No sign-off check needed an ``[[allow]]`` entry: structure,
equivalence, RTL, constrained and clocks passed with the spares at both
levels.

``make TOP_RELEASE=2.1 checks-spares-fault`` takes island ``c1_r2`` out of
the placed lane's DEF, and the floorplan check then fails::

    MISS: spare islands 23 found, 24 planned
    MISS: 23 spare SDFHx1_ASAP7_75t_R, 24 planned

2 Goals
=======

The goals of ``rgm_lane-r21`` and ``rgm_top-r21`` were derived from release
2.0's run of record and committed at cdc3731, after layout trials of the
flow's new stages but before any sign-off or power run of a release 2.1
layout.

============================ ========== ===========================================
Goal                         Bound      Derivation
============================ ========== ===========================================
Lane workload power, TT      5.69 mW    5.587 mW less about half of the copy
                                        derate's 0.124 mW, less 0.009 mW of Vt
                                        recovery, plus 0.002 mW of hold cells,
                                        is 5.518 mW; 3% for a new layout
Lane leakage, TT             0.0280 mW  40.7 uW less the derate's share of the
                                        rise over release 1.3 and the Vt
                                        recovery, about 25 uW, with 10%
Top workload power, TT       151.2 mW   149.165 mW less eight lanes' 0.069 mW
                                        and 0.014 mW of the top's recovery,
                                        148.60 mW, with release 2.0's 2.6 mW
Top leakage, TT              3.625 mW   3.628 mW less 0.012 mW of recovery,
                                        with 9 uW for the layout
============================ ========== ===========================================

3 Release 2.0's points
======================

3.1 Copied tone bits
--------------------

Release 2.0's lane repairs derated the 2,600 to 2,800 gates behind the
copied ``ssb_tone`` registers by 1.05 × 1.15, because the router's timer
adds a term for inputs that switch together at the top, where several tone
pins share a net. Release 2.1 times the lane's setup repairs in the top's
context instead. ``scripts/copy_ports.py`` reads the top's netlist for the
lane pins that every lane instance has on one net (4 groups, 16 pins) and
those that the top ties to a constant (``ssb_tone[12:0]``, tied low). During
the tree and global-route setup repairs the loads of each group's pins move
onto one net and the tied pins are held at 0 by case analysis; hold is
repaired with the lane's own pins, and the loads move back before each
database is saved.

The constants matter. With the groups joined alone, the flat top's setup
at SS was −47.9 ps on 320 ends. The worst path's gates (for example
``_20336_``, a MAJx2 of the multiplier) took the term at the top and not in
the joined lane, and ``report_dcalc`` in a lane session gave the term, to
the hundredth of a ps, only once the 13 tied pins were held at 0, since
the gates' inputs then trace to the same registers of tied bits as at the
top. With both, the lane's repairs see what the top's timer sees, and only
the gates that take the term are repaired. The flat setup figures below
also carry the routed Vt swap (section 3.2), which spends the lane's slack
down to 15 ps in the top's view: on session builds the context repair
alone gave +24.1 ps at the top, and the swap +11.7 ps.

====================================== ================== ====================
Figure                                 Release 2.0        Release 2.1
====================================== ================== ====================
Flat setup at SS, top (own check)      +30.5 ps           +1.7 ps
Flat setup at SS, lane (own check)     +20.2 ps           +12.8 ps
Lane cell area                         2,927.1 um²        2,963.0 um² (spares included)
====================================== ================== ====================

3.2 Leakage
-----------

``make leakage-breakdown`` splits each level's leakage by group and
threshold voltage (runs, "Release 2.0 leakage against release 1.3"). Against
release 1.3, release 2.0's lane rose by 46% at SS, 68.3 of its 69.9 uW in
SLVT cells: 59% from the repairs behind the copied tone registers, which
the copy derate swapped to SLVT, and 26% from the gated lane's clock tree,
whose gated branches take SLVT buffers. The top's own cells rose by 13.8 uW
at SS, from placement repair buffers in LVT that release 1.3's ECO had
moved to RVT.

Release 2.1 removes the first cause with the context repair above, and a
third session of the routing stage (``flow/route_vt_r21.tcl``) swaps each
routed cell outside the clock network, registers, gates, ties and spares to
RVT, else LVT, where the cell and its drivers keep the setup margin at SS
(15 ps in the lane, judged as the top's timer reads it, 30 ps at the top)
and hold keeps its value or the routed margin. The flavours share footprint
and pins, so the swap needs no routing; fill is placed again so that each
gap keeps its neighbours' implant. The lane swapped 2,596 cells in the run
of record's build. The leakage sessions of ``make leakage-breakdown`` on
that build give, in uW, beside those of release 1.3's and 2.0's builds
(runs, "Release 2.0 leakage against release 1.3"); no workload is read, so
these are about 22% under the sign-off figures:

=================================== ========== ========== ==========
Level and corner                    1.3        2.0        2.1
=================================== ========== ========== ==========
Lane, TT                            20.59      31.57      18.14
Lane, SS                            150.90     220.82     134.25
Lane, FF                            12.96      19.86      11.53
Top's own cells, TT                 22.42      22.12      13.47
Top's own cells, SS                 176.57     190.40     123.59
Top's own cells, FF                 13.81      13.26      8.34
Whole top with lanes and SRAMs, TT  3,796.32   3,883.90   3,767.82
Whole top, SS                       4,992.96   5,566.11   4,806.77
Whole top, FF                       3,726.73   3,781.36   3,709.81
=================================== ========== ========== ==========

Every level's cell leakage at every corner is below release 1.3's. Sign-off
reads the lane's leakage at TT as 22.8 uW (release 2.0: 40.7 uW, 1.3:
26.5 uW), and the lane's SLVT share falls to 4.4% (2.0: 11.9%, 1.3:
7.8%).

3.3 clk_core spread at the top
------------------------------

In release 2.0 the earliest clk_core pin at SS was
``g_grid[4].u_bank0.u_macro/clk`` (381.4 ps) and the latest
``g_grid[0].u_bank2.u_macro/clk`` (474.7 ps). The four bank-2 memories of
the even lanes were the latest pins, 36 to 63 ps after the mean. Their
gates stand beside macro pins that face a pin gap without rows, so they
sit in the die's edge rows, and the tree builder put them on branches up
to four levels deeper than the other memory gates. Release 2.1 gives the
top's tree builder a skew limit of 20 ps, and it balances those branches.

========================================= ========== ========== ==========
Figure at SS (own skew check)             1.3        2.0        2.1
========================================= ========== ========== ==========
clk_core spread                           67.0 ps    93.3 ps    50.3 ps
Latest register                           400.9 ps   474.7 ps   425.9 ps
========================================= ========== ========== ==========

With the skew limit and before the routed Vt swap, a session build read
29.8 ps;
the run of record, whose top also takes the stronger ``scan_en`` port
buffer (section 5), reads 50.3 ps, from ``u_lane4/u_reorder.tone[16]`` to
``g_grid[0].u_bank1.u_macro/clk``, under release 1.3's 67.0 ps. The latest
register stays about 25 ps after release 1.3's, because the lanes'
registers, on which the top's trees are delayed, arrive later in the gated
lane. The limit also raised the skew from clk_div2 to clk_core to 50.4 ps
at SS (release 2.0: 16.0 ps), within the 100 ps limit.

3.4 Routed hold margin
----------------------

Sign-off read 19 of release 2.0's lane scan-input ends at FF from 9.1 to
10.0 ps, under the routed margin of 10 ps, because its extraction gives
up to 0.9 ps less hold than the router's on these short wires. The lane's
routed margin of release 2.1 is 11.5 ps. Sign-off reads the lane's hold at
FF as +10.8 ps, and no end under 10 ps.

3.5 ``scan_en``'s own transition
--------------------------------

``make checks-scan-enable`` (runs, "Release 2.0 scan_en transition") times
``scan_en`` at every scan flop's SE and every clock gate's test enable, and
is one of release 2.1's own checks. On the run of record it gave, at SS
for setup and FF for hold against clk_scan:

=================== ==================== ====================
Pins                Lane                 Top
=================== ==================== ====================
Scan flop SE        +7,183.6, +30.1 ps   +6,279.9, +83.6 ps
Clock gate TE       +7,190.3, +36.2 ps   +6,314.0, +106.7 ps
=================== ==================== ====================

The lane's 24 spare flops and 24 spare gates, whose pins and clocks are on
their ties, are counted apart.

4 Bench
=======

Release 2.1's lane bench drops the late pair and the ``cplane`` run, which
catch no mutant that the rest of the bench does not also catch, and keeps
lane 0's reference and the drop pair in the ``workload``, ``resets`` and
``irq`` runs. Release 2.0's bench stays as released.

============================================ ================= =================
Figure                                       Release 2.0       Release 2.1
============================================ ================= =================
Bench runs together (sign-off bench check)   33.0 s            15.5 s
Mutants caught, all                          27 of 30          27 of 30
Mutants caught, control                      16 of 20          16 of 20
Survivors                                    6, 16, 21         6, 16, 21
Lines and branches covered                   99.2%, 98.7%      99.2%, 98.7%
============================================ ================= =================

Both columns are the runs of record of their releases on this machine; a
side build of release 2.0's bench under load took 36.4 s. With ``R21_LANE_BENCH_FLAGS='--invert
drop.ifft_data'`` every 2.1 bench run fails at the drop pair's compare.

5 Run of record
===============

The run of record of release 2.1 is ``make signoff SIGNOFF_ARGS=--record``
on a clean clone of commit 0c88df5 (the release commit, tag ``v2.1``)
beside the locked limits, with an empty build folder. It synthesized both
levels, laid them out to GDS with their views, ran the sign-off command on
each and then the project's own checks. It took 40 minutes 3 seconds on
this machine, ended with exit status 0, and wrote the figures of
``rgm_lane-r21`` and ``rgm_top-r21`` to runs/signoff.csv::

    rgm_lane: SIGNOFF PASS rgm_lane-r21: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    rgm_top: SIGNOFF PASS rgm_top-r21: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    checks: every check passed

Every own check passed, the exception's proof included (``SHIFT DESELECT
PASS: 4430 pins``, 57 flops clocked by a tie cell), and ``make
handoff-check`` on that build then read back every view of both levels and
passed. Its routed netlists equal byte for byte those of the session build
on which the top's trial sign-off had failed only on the ``scan_en``
port's slew, once that port took a BUFx6f (commit 154e3d7). The figures
below come from the run of record and its own checks, against release
2.0's run of record.

=========================================== ================== ==================
Figure                                      Release 2.0        Release 2.1
=========================================== ================== ==================
Top, workload power at TT                   149.165 mW         147.823 mW
Lane, workload power at TT                  5.587 mW           5.406 mW
Lane, leakage at TT (sign-off)              40.7 uW            22.8 uW
Top with SRAMs, leakage at TT (sign-off)    3,627.8 uW         3,622.7 uW
Top, setup at SS, TT, FF (ps)               +59.6, +155.7,     +31.7, +145.5,
                                            +203.6             +198.3
Top, hold at SS, TT, FF (ps)                +30.5, +24.9,      +30.9, +20.9,
                                            +13.3              +12.9
Lane, setup at SS (ps)                      +34.7              +16.9
Lane, hold at SS, TT, FF (ps)               +28.0, +14.7, +9.1 +30.0, +17.9, +10.8
Shift mode, setup at SS, top and lane (ps)  +3,579.0, +7,375.6 +3,574.7, +7,347.6
Shift mode, hold at FF, top and lane (ps)   +13.3, +9.1        +12.9, +10.8
Top, static IR drop, VDD and VSS            0.96%, 0.85%       0.95%, 0.83%
Lane, static IR drop, VDD and VSS           0.27%, 0.30%       0.32%, 0.31%
Lane cell area                              2,927.1 um²        2,963.0 um²
Top cell area                               3,643.5 um²        3,801.4 um²
Top wire length                             463,335 um         472,837 um
Flat setup at SS, top and lane (own check)  +30.5, +20.2 ps    +1.7, +12.8 ps
Flat hold at FF, top and lane (own check)   +10.0, +10.0 ps    +11.5, +11.5 ps
Skew at SS, clk_core flat, top and lane     93.3, 17.8 ps      50.3, 20.9 ps
Insertion at SS, latest register, top       474.7 ps           425.9 ps
SLVT share, lane and top                    11.9%, 2.2%        4.4%, 1.0%
Lane mutants, all and control               90%, 80%           90%, 80%
Lane bench, all runs                        33.0 s             15.5 s
=========================================== ================== ==================

The lane's cell area grows by the 31.8 um² of its spares, and the top's by
75.6 um² of spares and the repair around them. Setup at both levels is
lower because the Vt swap spends it for leakage, down to its margins.

Release runs
------------

``signoff run --release`` was then run on each level in the clone's
build, one after the other, each into a folder of its own
(``build/r21/signoff/rgm_lane_release`` and ``rgm_top_release``). With
``--release`` an open item fails, and signoff/pending is empty. Each run's
record check compared its figures with the rows that the run of record
wrote::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rgm_lane-r21: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rgm_top-r21: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The two runs took 31 minutes 18 seconds together.

6 Not checked
=============

* The worked changes of plan 11.1 were not made: the next job makes one in
  metal alone, and repeats the names of the release 2.0 netlist on 2.1's.
  Review cases S2, S4, S5, S11 and S12 wait for it.
* The memory gates beside their macros stand in the bank rows and have no
  island within reach; a fix of their enables is made at the enable logic
  in the band.
* The Vt swap's hold guard allows a driver's hold to fall to the routed
  margin, and the swap was judged by the router's extraction before the
  final one.
* The sign-off command's timer has no term for inputs that switch
  together, so only the project's flat timing of the top judges the copied
  tone bits.
