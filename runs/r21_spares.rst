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

===================== ================== ==================
Figure                Lane               Top
===================== ================== ==================
Islands               24 (4 × 6)         57 (4 rows)
Spare cells           312                741
Spare area            31.84 um²          75.63 um²
Share of cell area    FIGLANESHARE       FIGTOPSHARE
Spare leakage, TT     31.8 nW            75.5 nW
Spare leakage, SS     360.6 nW           856.5 nW
Reach held            14.4 um, farthest  14.4 um (clk_core
                      FIGLANEREACH       of ``rgm_seq`` and
                                         the descriptor
                                         buffer), farthest
                                         FIGTOPCORE; 20 um,
                                         farthest FIGTOPREACH
===================== ================== ==================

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
clocked flop. No sign-off check needed an ``[[allow]]`` entry: structure,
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
the gates that take the term are repaired.

====================================== ================== ====================
Figure                                 Release 2.0        Release 2.1
====================================== ================== ====================
Flat setup at SS, top (own check)      +30.5 ps           FIGFLATTOP
Flat setup at SS, lane (own check)     +20.2 ps           FIGFLATLANE
Lane cell area                         2,927.1 um²        FIGLANEAREA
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
gap keeps its neighbours' implant. The lane swapped 2,596 cells and the top
1,456 in the run of record's build. The leakage sessions give, in uW (no
workload is read, so these are about 22% under the sign-off figures):

=================================== ========== ========== ==========
Level and corner                    1.3        2.0        2.1
=================================== ========== ========== ==========
Lane, TT                            20.59      31.57      18.14
Lane, SS                            150.90     220.82     134.25
Lane, FF                            12.96      19.86      11.53
Top's own cells, TT                 22.42      22.12      16.05
Top's own cells, SS                 176.57     190.40     138.73
Top's own cells, FF                 13.81      13.26      9.95
Whole top with lanes and SRAMs, TT  3,796.32   3,883.90   3,770.40
Whole top, SS                       4,992.96   5,566.11   4,821.91
Whole top, FF                       3,726.73   3,781.36   3,711.42
=================================== ========== ========== ==========

Every level's cell leakage at every corner is below release 1.3's. Sign-off
reads the lane's leakage at TT as FIGLANELEAK (release 2.0: 40.7 uW, 1.3:
26.5 uW), and the lane's SLVT share falls to FIGLANESLVT (2.0: 11.9%, 1.3:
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
clk_core spread                           67.0 ps    93.3 ps    FIGSKEW
Latest register                           400.9 ps   474.7 ps   FIGLATEST
========================================= ========== ========== ==========

The latest register stays about 20 ps after release 1.3's, because the
lanes' registers, on which the top's trees are delayed, arrive later in
the gated lane.

3.4 Routed hold margin
----------------------

Sign-off read 19 of release 2.0's lane scan-input ends at FF from 9.1 to
10.0 ps, under the routed margin of 10 ps, because its extraction gives
up to 0.9 ps less hold than the router's on these short wires. The lane's
routed margin of release 2.1 is 11.5 ps. Sign-off reads the lane's hold at
FF as FIGLANEHOLD.

3.5 ``scan_en``'s own transition
--------------------------------

``make checks-scan-enable`` (runs, "Release 2.0 scan_en transition") times
``scan_en`` at every scan flop's SE and every clock gate's test enable, and
is one of release 2.1's own checks. On the run of record it gave
FIGSCANEN.

4 Bench
=======

Release 2.1's lane bench drops the late pair and the ``cplane`` run, which
catch no mutant that the rest of the bench does not also catch, and keeps
lane 0's reference and the drop pair in the ``workload``, ``resets`` and
``irq`` runs. Release 2.0's bench stays as released.

============================================ ================= =================
Figure                                       Release 2.0       Release 2.1
============================================ ================= =================
Bench runs together (sign-off bench check)   36.4 s            FIGBENCH
Mutants caught, all                          27 of 30          FIGMUT
Mutants caught, control                      16 of 20          FIGMUTC
Survivors                                    6, 16, 21         FIGSURV
Lines and branches covered                   99.2%, 98.7%      FIGCOV
============================================ ================= =================

The 2.0 figure is that of a side build on this machine; the 2.1 figures are
those of the run of record. With ``R21_LANE_BENCH_FLAGS='--invert
drop.ifft_data'`` every 2.1 bench run fails at the drop pair's compare.

5 Run of record
===============

FIGRECORD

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
