.. ============================================================================
.. signoff_record.rst: the sign-off run of record of both levels
.. ============================================================================

==========================
Sign-off run of record
==========================

1 Run
=====

The run of record of release 1.1 is ``make signoff SIGNOFF_ARGS=--record``
from a clean clone of commit 28980d1 with no build folder, so that it made
``build/r11`` itself. It synthesized both levels, laid out the lane and the
top to GDS with the lanes merged, wrote every hand-off view, ran the lane's
whole sign-off, the top's whole sign-off and the own checks. It started at
16:38 and ended at 18:02, 1 hour 24 minutes, with exit status 0. Its
summary lines are below.

::

    rgm_lane: SIGNOFF PASS rgm_lane-r11: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    rgm_top: SIGNOFF PASS rgm_top-r11: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    checks-timing-lane: PASS
    checks-timing-top: PASS
    checks-skew-lane: PASS
    checks-skew-top: PASS
    checks-slvt-lane: PASS
    checks-slvt-top: PASS
    checks-scan-lane: PASS
    checks-scan-top: PASS
    checks-xcheck: PASS
    checks-floorplan-lane: PASS
    checks-floorplan-top: PASS
    checks: every check passed

Both sign-off runs wrote their figures to runs/signoff.csv under the names
``rgm_lane-r11`` and ``rgm_top-r11``, beside the rows of release 1.0. The
routed DEF of the top is the same, byte for byte, as the one that the
working build of r11_top_third_route had made from the same inputs.
``make handoff-check`` on the clone's views then passed (doc/integration.rst,
section 9.3).

2 Lane
======

The verdict lines of the lane's run are below.

::

    PASS  lock         3 of 3 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 20 s
    PASS  grid         7 of 7 items passed, 40 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  size         2 of 2 items passed, 67 s
    PASS  structure    6 of 6 items passed, 71 s
    PASS  equiv        5 of 5 items passed, 136 s
    PASS  parasitics   3 of 3 items passed, 147 s
    PASS  electrical   13 of 13 items passed, 152 s
    PASS  corners      11 of 11 items passed, 157 s
    PASS  slack        30 of 30 items passed, 157 s
    PASS  crossings    2 of 2 items passed, 194 s
    PASS  routing      6 of 6 items passed, 202 s
    PASS  lvs          7 of 7 items passed, 227 s
    PASS  exceptions   3 of 3 items passed, 540 s
    PASS  constrained  19 of 19 items passed, 540 s
    PASS  clocks       10 of 10 items passed, 540 s
    PASS  sdc          20 of 20 items passed, 542 s
    PASS  bench        6 of 6 items passed, 830 s
    PASS  coverage     3 of 3 items passed, 935 s
    PASS  rtl          6 of 6 items passed, 1122 s
    PASS  power        3 of 3 items passed, 1149 s
    PASS  gatesim      6 of 6 items passed, 1216 s
    PASS  drc          3 of 3 items passed, 1228 s
    PASS  ir           2 of 2 items passed, 1245 s
    PASS  mutants      2 of 2 items passed, 1602 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rgm_lane-r11: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

3 Top
=====

The verdict lines of the top's run are below.

::

    PASS  lock         3 of 3 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 87 s
    PASS  design       14 of 14 items passed, 98 s
    PASS  structure    7 of 7 items passed, 102 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 206 s
    PASS  bench        8 of 8 items passed, 282 s
    PASS  parasitics   3 of 3 items passed, 332 s
    PASS  electrical   13 of 13 items passed, 334 s
    PASS  corners      11 of 11 items passed, 338 s
    PASS  slack        42 of 42 items passed, 338 s
    PASS  coverage     3 of 3 items passed, 345 s
    PASS  placement    4 of 4 items passed, 348 s
    PASS  crossings    11 of 11 items passed, 365 s
    PASS  grid         7 of 7 items passed, 448 s
    PASS  rtl          6 of 6 items passed, 494 s
    PASS  gatesim      6 of 6 items passed, 583 s
    PASS  power        4 of 4 items passed, 755 s
    PASS  lvs          7 of 7 items passed, 865 s
    PASS  routing      6 of 6 items passed, 899 s
    PASS  macros       19 of 19 items passed, 1071 s
    PASS  ir           2 of 2 items passed, 1265 s
    PASS  exceptions   3 of 3 items passed, 1362 s
    PASS  clocks       19 of 19 items passed, 1362 s
    PASS  constrained  19 of 19 items passed, 1362 s
    PASS  sdc          22 of 22 items passed, 1367 s
    PASS  mutants      2 of 2 items passed, 2153 s
    PASS  drc          3 of 3 items passed, 2626 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rgm_top-r11: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The drop check fed each rail at the 140 points of the 28 bumps of the
release 1.1 pattern and counted each lane with the 6.67 mW of the lane's own
run. The DRC deck ran on 183 of the top's 912 windows and 36 of the lane's
54, as the command samples a die of each size, so the other windows were
not checked.

4 Figures
=========

The main figures of both releases are listed below. Those of release 1.0
come from its run of record at 4695cba.

===================================== ================= =================
Figure                                Release 1.0       Release 1.1
===================================== ================= =================
Top die (um)                          441.072 × 275.670 374.328 × 233.820
Top die area (um²)                    121,590.3         87,525.4
Top setup slack, SS                   +54.0 ps          +67.2 ps
Top hold slack, worst corner and mode +2.1 ps           +11.9 ps
Top drop, VDD / VSS                   1.69% / 1.83%     1.49% / 1.42%
Block power at TT, workload           238.2 mW          238.5 mW
Top cells, own SLVT check             29,483            29,528
Lane setup / hold slack               +29.5 / +7.0 ps   +32.8 / +7.7 ps
Lane drop, VDD / VSS                  0.32% / 0.32%     0.45% / 0.26%
Lane routed cells                     16,158            16,502
===================================== ================= =================

5 Buffers on the beamformer bus
===============================

The buffers that stand on the ``bf_data`` nets between the ports and the
lane pins were counted in the placed and routed DEFs, by following each
bit from its port through every buffer and delay cell. The release 1.0
figures come from a build of commit 9588cb2 on the same machine, whose RTL,
constraints, flow scripts and sign-off configurations equal release 1.0's,
counted the same way.

=================================== ================== ==================
Count                               Release 1.0        Release 1.1
=================================== ================== ==================
Placement repair buffers, all       11,783             9,762
Repair buffers on ``bf_``           3,993              3,128
Functional hold buffers, all        3,342              2,127
Hold buffers on ``bf_``             1,646              118
Shift-mode delay cells, all         327                3,653
Shift-mode cells on ``bf_``         0                  3,120
All buffers and cells on ``bf_``    5,735              6,366
Routed cells without fill and taps  29,519             29,564
=================================== ================== ==================

The shorter distances of release 1.1 take a fifth off the repair buffers
on the bus. The bus still needs hold delay at FF at every bit in both
modes. In release 1.0 it took that delay at global route in the functional
mode, which covered the shift mode as well, and in release 1.1 mostly in
the shift-mode hold stage; the reason was not read (README, open points).

6 Release runs
==============

``signoff run --release`` was run on each level after the run of record, on
the clone's build, one after the other, each into a folder of its own
(``build/r11/signoff/rgm_lane_release`` and ``rgm_top_release``). With
``--release`` an open item fails; the pending list is empty. Without
``--record``, each run's record check compares its figures with the rows
that the run of record wrote. The lane's run took about 23 minutes and the
top's about 39. Their verdict lines and record checks are below.

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rgm_lane-r11: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rgm_top-r11: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every other check gave the same verdict as in the run of record, where the
record check wrote figures instead of comparing them. The DRC
deck again ran on 36 of the lane's 54 windows and 183 of the top's 912.


7 Release 1.2
=============

The run of record of release 1.2 is ``make signoff SIGNOFF_ARGS=--record``
from a clean clone of commit 5d4c72f (tag ``v1.2``) with no build folder.
It synthesized the lane and the release 1.1 top, laid both out to GDS,
applied the ECO (resynthesis of the patched copy, cone transfer, the ECO
stage and the shift-hold pads), wrote every hand-off view, ran the lane's
whole sign-off, the ECO top's whole sign-off and the own checks on the
ECO's top. It started at 21:22 and ended at 22:29, 67 minutes, with exit
status 0. Its summary lines are below.

::

    rgm_lane: SIGNOFF PASS rgm_lane-r11: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    rgm_top: SIGNOFF PASS rgm_top-r12: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    checks-timing-lane: PASS
    checks-timing-top: PASS
    checks-skew-lane: PASS
    checks-skew-top: PASS
    checks-slvt-lane: PASS
    checks-slvt-top: PASS
    checks-scan-lane: PASS
    checks-scan-top: PASS
    checks-xcheck: PASS
    checks-floorplan-lane: PASS
    checks-floorplan-top: PASS
    checks: every check passed

The clone stood outside the folder that holds the locked limits, so the
lock check found nothing to compare and was not applicable in both runs;
the release run below compared it. The lane's figures came out equal to
release 1.1's rows, and its routed DEF and the release 1.1 top's equal
those of the session's own build. The ECO's top gave these figures.

=============================== ==============================
Figure                          rgm_top-r12
=============================== ==============================
Setup slack, SS                 +67.2 ps
Hold slack, worst corner, mode  +12.1 ps (shift, FF)
Static drop, VDD and VSS        1.49%, 1.42%
Power of the workload           238.5 mW
Cells added, removed            537, 129
Cells resized, moved            0, 0
Nets rerouted                   1,124
Mutants caught, all, control    30 of 30, 19 of 20
Lines and branches covered      99.4%, 97.6%
DRC                             0 markers on 183 of 912 windows
=============================== ==============================

``make handoff-check`` then read back every view of the lane and the ECO's
top in that build and passed.

``signoff run --release`` was then run on the ECO's top from a clean clone
of commit f0a5715 beside the locked limits, reading the run of record's
build through a link (``build/r11/signoff/release_top``). It took about 37
minutes. It compared the lock, which passed, and its record check compared
its figures with the rows that the run of record wrote. Its verdict lines
are below.

::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rgm_top-r12: 31 passed; not applicable: antenna, rebuilt, faults

The lane was not run again with ``--release``: its build, figures and
verdicts are those of release 1.1, whose release run passed (section 6).


8 Release 1.3
=============

The run of record of release 1.3 is ``make signoff SIGNOFF_ARGS=--record``
from a clean clone of commit be37239 (tag ``v1.3``) beside the locked
limits, with an empty build folder. It synthesized the lane and the release
1.1 top, laid both out to GDS, applied the release 1.2 ECO and the release
1.3 plan and ECO, wrote every hand-off view, ran the lane's whole sign-off,
the release 1.3 top's whole sign-off and the own checks on that top. It
started at 02:41 and ended at 03:50, 68 minutes 45 seconds, with exit
status 0. Its summary lines are below.

::

    rgm_lane: SIGNOFF PASS rgm_lane-r11: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    rgm_top: SIGNOFF PASS rgm_top-r13: 30 passed; not applicable: antenna, rebuilt, faults, record
    checks-timing-lane: PASS
    checks-timing-top: PASS
    checks-skew-lane: PASS
    checks-skew-top: PASS
    checks-slvt-lane: PASS
    checks-slvt-top: PASS
    checks-scan-lane: PASS
    checks-scan-top: PASS
    checks-xcheck: PASS
    checks-floorplan-lane: PASS
    checks-floorplan-top: PASS
    checks-exception: PASS
    checks-scan-bus: PASS
    checks: every check passed

This clone stood beside the locked limits, so both runs compared the lock,
and it passed. The lane's figures came out equal to release 1.1's rows,
and the release 1.3 top's routed DEF equals the second trial's. The top
gave these figures.

=============================== ==============================
Figure                          rgm_top-r13
=============================== ==============================
Setup slack, SS                 +51.0 ps
Hold slack, worst corner, mode  +12.8 ps (func, FF)
Static drop, VDD and VSS        1.49%, 1.42%
Power of the workload           237.5 mW
Cells removed, resized          3,446, 1,901
Cells added, moved              0, 0
Nets rerouted                   5,220
Mutants caught, all, control    30 of 30, 19 of 20
Lines and branches covered      99.4%, 97.6%
DRC                             0 markers on 183 of 912 windows
=============================== ==============================

``make handoff-check`` then read back every view of the lane and the
release 1.3 top in that build and passed.

``signoff run --release`` was then run on the release 1.3 top in the same
clone and build (``build/r11/signoff/release_top``), from 03:57 to 04:34.
It compared the lock, which passed, and its record check compared its
figures with the rows that the run of record wrote. Its verdict lines are
below.

::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rgm_top-r13: 31 passed; not applicable: antenna, rebuilt, faults

The lane was not run again with ``--release``: it is release 1.1's lane,
unchanged, whose release run passed (section 6).
