.. ============================================================================
.. signoff_record.rst: the sign-off run of record of both levels
.. ============================================================================

==========================
Sign-off run of record
==========================

1 Runs
======

The run of record is ``make signoff SIGNOFF_ARGS=--record`` from a clean
checkout of commit 4695cba (release 1.0), with ``build/`` on the project's
cache. It synthesized both levels again, found every later stage's inputs
unchanged, and took the GDS and views from the cache, then ran the lane's
whole sign-off, the top's whole sign-off and the own checks. It took
2 hours 12 minutes and ended with exit status 0. Its summary lines are
below.

::

    rgm_lane: SIGNOFF PASS rgm_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    rgm_top: SIGNOFF PASS rgm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both sign-off runs wrote their figures to runs/signoff.csv with
``--record``. The file they wrote is the same, byte for byte, as the one
that the earlier runs at 9495fa0 (lane) and fd16672 (top) had written.

The run's summary printed no verdict of the own checks, because it looked
for lines that begin with PASS or FAIL; commit 75d5888 mends that. The
verdicts are in its log of the own checks (section 4).

Each sign-off run writes its reports into a folder that the next run of the
same level empties. A dry run of ``make signoff`` (``make -n``) in the
working tree of commit c61129d, made after the run of record, executed the
recipe, because it calls make itself, and started a second run of both
levels without ``--record``. That tree differs from 4695cba in the
reset-window bench, the Makefile and two paragraphs of the interface
datasheet, which the design descriptions name as the specification. No RTL,
sign-off bench file, constraint, flow script or sign-off configuration
differs. Its lane run
replaced the record's lane reports, and its top run emptied the record's
top reports and was stopped before it ended. The top's whole sign-off was
then run again from the clean checkout of 4695cba into a folder of its own
(``signoff run signoff/rgm_top.toml -j 8 --out
build/signoff/rgm_top_repeat``). The verdict lines below come from these
two repeat runs. Without ``--record``, each repeat run compares its figures
with runs/signoff.csv in its record check, which passes only if they equal
the recorded ones.

2 Lane
======

The verdict lines of the lane's repeat run are below.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 32 s
    PASS  grid         7 of 7 items passed, 41 s
    PASS  size         2 of 2 items passed, 47 s
    PASS  structure    6 of 6 items passed, 54 s
    PASS  design       14 of 14 items passed, 86 s
    PASS  parasitics   3 of 3 items passed, 96 s
    PASS  electrical   13 of 13 items passed, 97 s
    PASS  slack        30 of 30 items passed, 98 s
    PASS  corners      11 of 11 items passed, 100 s
    PASS  equiv        5 of 5 items passed, 116 s
    PASS  crossings    2 of 2 items passed, 118 s
    PASS  lvs          7 of 7 items passed, 147 s
    PASS  routing      6 of 6 items passed, 181 s
    PASS  bench        6 of 6 items passed, 200 s
    PASS  coverage     3 of 3 items passed, 360 s
    PASS  exceptions   3 of 3 items passed, 453 s
    PASS  clocks       10 of 10 items passed, 454 s
    PASS  constrained  19 of 19 items passed, 454 s
    PASS  sdc          20 of 20 items passed, 455 s
    PASS  gatesim      6 of 6 items passed, 699 s
    PASS  rtl          6 of 6 items passed, 787 s
    PASS  drc          3 of 3 items passed, 832 s
    PASS  power        3 of 3 items passed, 956 s
    PASS  ir           2 of 2 items passed, 988 s
    PASS  mutants      2 of 2 items passed, 1141 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_symbol_cycles=32768 synth_cells=13815 die_area_um2=4438.4 core_area_um2=4263.9 cell_area_um2=2861.7 wire_length_um=81097 power_mw=6.6809 period_ns=0.8138 setup_slack_ns=0.029522 hold_slack_ns=0.00698 timed_endpoints=18130 exceptions=10 excepted_endpoints=412 multicycles=10
    SIGNOFF PASS rgm_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The record check found all 16 of its items equal to runs/signoff.csv. The
lane's worst setup slack is +29.5 ps and its worst hold slack +7.0 ps. Its
static drop is 0.32% against its share of 0.5%. Mutants are caught at 90%
(all) and 95% (control), and the bench covers 99.1% of lines and 98.0% of
branches.

3 Top
=====

The verdict lines of the top's repeat run (rgm_top_repeat) are below.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 100 s
    PASS  structure    7 of 7 items passed, 104 s
    PASS  design       14 of 14 items passed, 113 s
    PASS  equiv        6 of 6 items passed, 135 s
    PASS  bench        8 of 8 items passed, 149 s
    PASS  coverage     3 of 3 items passed, 159 s
    PASS  rtl          6 of 6 items passed, 244 s
    PASS  gatesim      6 of 6 items passed, 289 s
    PASS  mutants      2 of 2 items passed, 734 s
    PASS  lvs          7 of 7 items passed, 914 s
    PASS  drc          3 of 3 items passed, 2494 s
    PASS  electrical   13 of 13 items passed, 2829 s
    PASS  parasitics   3 of 3 items passed, 2830 s
    PASS  slack        42 of 42 items passed, 2831 s
    PASS  corners      11 of 11 items passed, 2831 s
    N/A   antenna      the kit has no antenna rules
    PASS  clocks       19 of 19 items passed, 4358 s
    PASS  constrained  19 of 19 items passed, 4358 s
    PASS  exceptions   3 of 3 items passed, 4359 s
    PASS  sdc          22 of 22 items passed, 4360 s
    PASS  power        4 of 4 items passed, 4585 s
    PASS  grid         7 of 7 items passed, 5156 s
    PASS  crossings    11 of 11 items passed, 5255 s
    PASS  placement    4 of 4 items passed, 5395 s
    PASS  macros       19 of 19 items passed, 5552 s
    PASS  ir           2 of 2 items passed, 6449 s
    PASS  routing      6 of 6 items passed, 6615 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_symbol_cycles=32768 synth_cells=12602 die_area_um2=1.2159e+05 core_area_um2=1.2058e+05 cell_area_um2=3839.1 wire_length_um=4.7881e+05 power_mw=238.17 period_ns=0.8138 setup_slack_ns=0.053988 hold_slack_ns=0.002077 timed_endpoints=24980 exceptions=35 excepted_endpoints=9604 max_delays_ns=8.4414 multicycles=10
    SIGNOFF PASS rgm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check found all 17 of its items equal to runs/signoff.csv. The
top's worst setup slack is +54.0 ps (func, SS) and its worst hold slack
+2.1 ps (shift, FF). Its static drop is 1.69% on VDD at g_grid[3].u_bank1
and 1.83% on VSS at a clock buffer of the memories' tree on the south edge,
against 2.5%. The workload run draws 238.2 mW at TT. Mutants are caught at
100% (all) and 90% (control), and the bench covers 99.2% of lines and 97.3%
of branches. The DRC deck ran on a sample of 252 of the die's 1,260
windows, as the check notes. The repeat run took 1 hour 50 minutes.

4 Own checks
============

The verdicts of the own checks in the run of record are below.

::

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

Their figures are those of the table in the README and of "Top, clock skew
and insertion".
