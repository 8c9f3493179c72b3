.. ============================================================================
.. r13_power.rst: release 1.3 power recovery of the routed top
.. ============================================================================

=============================
Release 1.3 power recovery
=============================

1 Power breakdown of release 1.2
================================

Release 1.2's run of record (commit 5d4c72f, ``make signoff
SIGNOFF_ARGS=--record`` from a clean clone) gave the top 238.503 mW at TT
on the sustained workload. That figure and each instance's share come from
the sign-off run's own table (``power/instances.tsv`` of the whole top and
lane runs). The split into groups was made by ``make power-breakdown
TOP_RELEASE=1.2`` on that build. It runs the place-and-route tool's timer
(flow/power_report.tcl) on each level's routed database with the run's
extracted parasitics and the run's workload activity, one session a corner
(TT, SS, FF), and one more at TT with every data pin held, which leaves the
clock network and what the clock alone draws at register and SRAM clock
pins. scripts/power_breakdown.py groups the instances by name and cell and
fails unless the groups add up to the recorded total. An instance whose
output carries a clock counts to the clock network.

The lane's breakdown, for one of the eight, is below (mW at TT on the
workload, leakage in uW).

=============================================== ======= ======== ======== ======== ========
Group, ``rgm_lane``                             Cells   Workload Leak TT  Leak SS  Leak FF
=============================================== ======= ======== ======== ======== ========
Clock tree buffers                              163     1.529    8.0      53.1     4.9
Clock gates                                     72      0.030    0.0      0.4      0.0
Register clock pins                             (4,364) 3.323    n/a      n/a      n/a
Registers, data and leakage                     4,364   0.533    3.6      28.8     2.4
Combinational logic                             9,406   0.927    9.2      71.3     5.7
Repair buffers, placement stage                 384     0.156    4.3      26.8     2.7
Repair buffers, tree and route stages           281     0.045    1.0      6.6      0.6
Hold repair buffers                             1,046   0.058    0.1      1.7      0.1
Port buffers                                    704     0.070    0.1      1.5      0.1
Scan enable tree                                81      0.000    0.0      0.4      0.0
All (fill, tap and tie cells draw nothing)      65,798  6.671    26.5     190.5    16.6
=============================================== ======= ======== ======== ======== ========

The top's breakdown follows. The eight lanes count with their own run's
figures. Every SRAM figure rests on the macros' typical-only views and on
the fixed share per macro that the specification's limits add (3.0 mW for
``fakeram_256x64``, 2.0 mW for each of the other two), so it is an estimate.

=============================================== ======= ======== ======== ======== ========
Group, ``rgm_top``                              Cells   Workload Leak TT  Leak SS  Leak FF
=============================================== ======= ======== ======== ======== ========
Clock tree, root and balance cells              249     2.668    8.2      50.6     5.2
Clock gates                                     2       0.003    0.0      0.0      0.0
Register clock pins                             (3,359) 1.930    n/a      n/a      n/a
SRAM clock pins (estimate)                      (28)    93.205   n/a      n/a      n/a
Registers, data and leakage                     3,359   0.023    1.0      12.1     0.7
Combinational logic                             9,521   0.044    1.3      17.2     0.8
Repair buffers, placement stage                 9,762   2.786    27.7     202.3    16.8
Repair buffers, tree, route and ECO stages      262     0.008    0.1      1.3      0.1
Hold repair buffers                             2,127   0.124    0.3      4.0      0.2
Shift-mode hold stage                           3,655   0.338    0.3      4.0      0.2
Port buffers                                    460     0.147    1.4      10.1     0.8
Scan enable tree and repeaters                  237     0.000    0.1      0.9      0.0
SRAM macros, less clock pins (estimate)         28      3.859    3,609.2  3,609.2  3,609.2
SRAM fixed share of the limits (estimate)       n/a     80.000   n/a      n/a      n/a
Lanes, eight                                    8       53.366   211.6    1,523.6  132.9
All                                             690,647 238.503  3,861.2  5,435.2  3,767.0
=============================================== ======= ======== ======== ======== ========

The top's own cells draw 8.07 mW. The rest is the SRAMs (177.1 mW, an
estimate) and the lanes (53.4 mW). In the own sessions, 640 pins of the
divided clocks' networks take their activity from the timer's clock
definitions rather than from the workload, and the kit's clock gate is
read with its Liberty as shipped. Both sessions' totals therefore differ
from the sign-off run by about 1%, which is why the workload column comes
from the sign-off run's table and only the clock-pin split and the leakage
come from the own sessions.

2 What each group is for
========================

The table below gives, for each group, what asks for it, what an ECO can
recover without moving a cell (sizing a cell down in place, another
threshold voltage with the same pins, or taking out a cell that no check
needs), and the predicted saving at TT.

================================= ====================================== ========================================= ============
Group                             Asked for by                           Recoverable without moving a cell         Predicted
================================= ====================================== ========================================= ============
Lanes                             the lane partition, eight copies       nothing without the lane's own ECO        0
                                                                         (section 3)
SRAMs                             grid, descriptor and PBCH storage      nothing by an ECO: the views charge the   0
                                                                         clock pins (93.2 mW) at every edge,
                                                                         whatever ``ce_in`` is, so only gating
                                                                         in the RTL recovers them (release 2.0)
Top clock tree                    skew and insertion targets             nothing: the tree stays as built, since   0
                                                                         a smaller leaf buffer moves insertion
                                                                         and skew, which only a new tree settles
Register clock pins               every register of the RTL              nothing without clock gating in the RTL   0
Repair buffers, placement stage   slew and wire length as the placement  sizing down to the smallest buffer that   0.757
                                  stage priced them                      keeps the setup guard and slews, RVT
                                                                         where the pins allow
Shift-mode hold stage, 3,447      none: hold checks at D inputs that     removal, with the shift-mode exception    0.327
cells                             ``scan_en`` deselects
Shift-mode hold stage, 208 cells  real shift paths and ``irq``           nothing                                   0
Hold repair buffers               functional hold                        nothing                                   0
Port buffers, scan enable tree    the port rules and scan_en's slew      nothing worth a reroute                   0
Combinational logic, registers    the RTL                                0.07 mW in all, not worth a reroute       0
================================= ====================================== ========================================= ============

The drivers of the removed pads and the nets of the smaller buffers draw
0.047 mW less as well, so the predicted saving is 1.132 mW.

The placement stage prices every wire with the kit's wire model, about 2.7
times as resistive as the routed upper layers that the bus uses, and so
drives the 1,032 bus wires from the north edge to the lanes with chains of
large buffers. The bus has a four-cycle setup multicycle into the lanes, so
of the 2,810 candidates (buffers of BUFx8 and larger, and smaller LVT and
SLVT ones), 1,614 large buffers can drop to BUFx2 to BUFx6f and still keep
50 ps of setup slack and slews under 150 ps at SS, and 665 smaller LVT and
SLVT buffers can move to RVT, which has the same pins.

3 Next candidates, not done here
================================

* Clock gating in the lanes. The lanes' register clock pins draw 3.32 mW
  a lane, half the lane's power. In the workload, 2,934 of a lane's 4,364
  registers change in under 1% of the core cycles and 754 more in under
  5%. Their clock pins draw 1.31 and 1.07 mW a lane, so gating their
  clocks could save up to 19 mW over the eight lanes, less the gates'
  own power (an upper estimate, since a register that changes rarely may
  still load often). It needs RTL and a new lane layout.
* The lane's own repair buffers. They are BUFx6f and smaller; moving the
  LVT and SLVT ones to RVT would save under 0.02 mW a lane, under 0.2 mW
  for the block, and needs the lane's own ECO, sign-off and new views, so
  the lane is not changed in release 1.3.
* The top's clock tree (2.67 mW, 146 of its leaf buffers BUFx12f SLVT).
  Smaller leaf buffers need a new tree, judged by the skew and insertion
  targets.
* SRAM access. The SRAM figures rest on the fixed share of the limits
  and on typical-only views, so no saving there can be measured here.

4 Prediction and goals
======================

The plan (``make eco13-plan``) comes from three timing sessions of release
1.2's routed top, at FF, TT and SS, each alone as sign-off times them,
with the flow's extracted parasitics (flow/eco13_plan.tcl). Each finds the
chains of the shift-mode stage that end at a pin of the new exception, with
the end's functional hold slack and each pad's delay (the larger of rise
and fall), and the SS session sizes the repair buffers, largest first.
scripts/eco13_plan.py then removes pads from the driver's side while the
end keeps its guard at every corner: 8 ps at a lane bus pin, since flat
timing reads hold inside a lane up to 6 ps worse than the lane's view, and
3 ps at a top flop's D, for the new wires.

``make eco13-predict`` applies the plan in memory to release 1.2's routed
top and times its power with the run of record's parasitics and workload,
before and after, at each corner. It prices the joined nets with their old
parasitics.

===================================== ============== ============== ==============
Predicted, ``rgm_top``                TT             SS             FF
===================================== ============== ============== ==============
Pads removed                          3,446          3,446          3,446
Buffers sized down or moved to RVT    2,279          2,279          2,279
Saving, pads (mW)                     0.327          0.259          0.426
Saving, buffers (mW)                  0.757          0.795          1.014
Saving, other cells (mW)              0.047          0.030          0.064
Leakage saving (uW)                   21.1           150.1          12.8
Workload power (mW)                   237.371        n/a            n/a
===================================== ============== ============== ==============

The plan keeps one pad, at ``u_regs.aw_addr[4]``'s D, whose end keeps
7.8 ps at FF without the others. The worst predicted hold of a lane bus pin
without its pads is +11.1 ps and of a top flop's D +7.8 ps, against the
flow's routed hold margin of 10 ps. The repair buffers' paths keep at least
50 ps of setup at SS.

The goals below stand in signoff/rgm_top-r13.toml and were committed with
this section, before the first trial of the ECO.

=================== ======== ========================================================
Goal                Max      Derivation
=================== ======== ========================================================
``power_mw``        237.6    238.503 less the predicted 1.132, with 0.2 mW for the
                             new wires of the joined nets, which the prediction
                             prices at their old parasitics
``cells_removed``   3,446    the plan's pads
``cells_resized``   2,279    the plan's buffers
``cells_added``     48       one delay cell at the end predicted under the routed
                             margin, and one at a tenth of the 472 ends for the
                             error of their new wires
``nets_rerouted``   5,500    3,666 nets lose their wires (472 joined by removed pads,
                             3,194 at buffers whose pins change shape), with half as
                             many again for neighbours that the router takes up,
                             against 1.23 times in release 1.2
=================== ======== ========================================================

5 Trials
========

Each trial below ran the plan and the ECO on release 1.2's routed top in
the session build, then ``signoff run`` on the result with the checks
named. Goals were not derived again after the first trial.

5.1 First trial
---------------

The ECO (flow/eco13_top.tcl) took out the 3,446 pads, gave the 2,279
buffers their new masters inside the router's incremental session and
routed the 3,455 nets whose wires it had removed, in 32 s, with no router
violation after fill and no end under 0 ps of hold at FF. Sign-off
(all checks but lock, bench, coverage, mutants, gate-level simulation,
DRC and LVS, and then power, IR drop and goals on their own) gave:

* ``frozen`` failed at first, because a buffer sized in place is no change
  of placement and its name in the except list matched nothing. The table
  now excepts the removed and added cells only.
* ``constrained`` failed: 1,176 data ports, in ``shift``, reached only the
  D inputs that the exception named, so their hold check was cut, and a
  clocked port must keep one. The exception became a one-cycle hold
  multicycle on the same pins, which moves the check to the clk_scan edge
  before (integration notes, E31).
* The workload power was 237.43 mW (goal 237.6), and ``nets_rerouted`` was
  7,133 against the goal of 5,500, a miss.

The miss had two causes. The sign-off command counts every net of the
start that is gone as rerouted, and each removed pad takes one net with
it: 3,446 nets that the goal's derivation left out. The 472 nets that the
pads joined and the 3,194 nets of resized buffers came on top, and the
router's incremental session took the wires off 888 more nets, those of
the 665 threshold swaps, since it drops the wires of every net whose pins
change while it is open. Only 368 nets came from the router's neighbours.

5.2 Second trial
----------------

The fix keeps every wire that can stay. The plan reads the start layout's
M1 vias at each resized buffer's pins and keeps the wire of a net whose
vias still land on the new master's pin (with the cut inside the pin), so
only the other nets go to the router. Every new master is set before the
routing session opens. The pads stay as planned, so the 3,446 nets that
they take and the 472 that they join are fixed, and the buffers are taken
in the order of the internal power that their Liberty tables save per net
rerouted, up to 1,300 nets, which keeps about 280 for the router's
neighbours. A buffer left out keeps its size, and an LVT or SLVT one moves
to RVT at its size, since that is at least as strong as the smaller RVT
buffer that the SS session accepted.

The plan then sizes 1,901 buffers (1,223 to a smaller size, 678 to RVT
alone) and reroutes 1,297 of their nets, and leaves 391 at their size.
Its predicted power at TT is 237.487 mW, a saving of 1.016 mW. The ECO
routed 1,706 nets with no router violation after fill, and no end missed
hold at FF.

================================= ============= ============= ========
Figure                            First trial   Second trial  Goal
================================= ============= ============= ========
Cells removed                     3,446         3,446         3,446
Cells resized                     2,279         1,901         2,279
Cells added                       0             0             48
Nets rerouted (sign-off)          7,133         5,220         5,500
Workload power at TT (mW)         237.43        237.53        237.6
Setup, SS (ps)                    +51.9         +51.0         >= 0
Hold, worst corner and mode (ps)  +13.2         +12.8         >= 0
================================= ============= ============= ========

The second trial's sign-off ran frozen, constrained, slack, electrical,
power, goals, exceptions, sdc and routing, all of which passed but goals,
which had no bench or die figure in that partial run. That run gave
184.16 mW without the lanes, whose power a partial run did not take from
their own run, and 237.53 mW is that figure with the lanes' 53.37 mW added.

6 Run of record
===============

Release 1.3's run of record was ``make signoff SIGNOFF_ARGS=--record``
from a clean clone of commit be37239 (tag ``v1.3``) beside the locked
limits, with an empty build folder. It synthesized and laid out the lane
and the release 1.1 top, applied the release 1.2 ECO and then this one,
wrote every hand-off view, ran both whole sign-offs and the own checks, in
68 minutes 45 seconds with exit status 0. Its routed DEF of the release 1.3
top equals the second trial's. The verdict lines were::

    rgm_lane: SIGNOFF PASS rgm_lane-r11: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    rgm_top: SIGNOFF PASS rgm_top-r13: 30 passed; not applicable: antenna, rebuilt, faults, record
    checks-exception: PASS
    checks-scan-bus: PASS
    checks: every check passed

The netlist proof gave ``SHIFT DESELECT PASS: 4373 pins (3341 top D, 1032
lane), 3341 top flops, 1032 lane flops reached in 8 lanes``, and the shift
run toggled ``bf_data`` and ``bf_valid`` 4,396 times (2,253,263 bit
changes) while all 36 chains shifted out what went in. ``make
power-breakdown`` on that build gave the figures after the ECO, and
release 1.2's come from its own run of record (section 1).

========================================= ============== ==============
Figure, ``rgm_top``                       Release 1.2    Release 1.3
========================================= ============== ==============
Workload power at TT (mW)                 238.503        237.530
Top's own cells, workload (mW)            8.072          7.098
Repair buffers, placement stage (mW)      2.786          2.139
Shift-mode hold stage (mW)                0.338          0.011
Leakage, TT (uW)                          3,861.2        3,840.3
Leakage, SS (uW)                          5,435.2        5,287.6
Leakage, FF (uW)                          3,767.0        3,754.3
Standard-cell area (um2)                  3,986.2        3,447.5
Signal wire (um)                          491,167        488,490
Cells removed, resized, added, moved      129 removed,   3,446, 1,901,
                                          537 added      0, 0
Nets rerouted                             1,124          5,220
Setup, func, SS / TT / FF (ps)            +67.2 / +160.4 +51.0 / +160.9
                                          / +209.6       / +209.7
Hold, func, SS / TT / FF (ps)             +47.0 / +26.5  +35.1 / +21.6
                                          / +13.3        / +12.8
Setup, shift, SS (ps)                     +3,865.7       +3,932.2
Hold, shift, SS / TT / FF (ps)            +45.9 / +26.5  +47.0 / +26.5
                                          / +12.1        / +13.4
Static drop, VDD and VSS                  1.49%, 1.42%   1.49%, 1.42%
Flat timing, setup SS, hold FF (ps)       +26.3, +8.3    +26.3, +8.3
========================================= ============== ==============

The saving is 0.973 mW at TT on the workload, against the 1.132 mW
predicted for the first plan and 1.016 mW for the plan that the record
carried out; the goal was 237.6 mW. Of the leakage, 147.6 uW goes at SS,
nearly all of it from the repair buffers moved to RVT or made smaller.
The ECO keeps 51.0 ps of setup at SS against 67.2 ps in release 1.2,
because the plan sized the bus buffers down to a 50 ps guard, and the
uncertainty and derates of the specification stay in the constraints.

The hold of the removed pads' ends after the ECO is judged by the sign-off
run above: +12.8 ps at worst over both modes and all corners. Figures for
those ends alone, which this record gave earlier from timer sessions that
are not part of the project, were removed. The plan's prediction for them
stands in section 4, from ``make eco13-plan``.

The lane was not changed, and its figures and rows equal release 1.2's.

The sign-off power check and the groups that changed, from the run of
record and from ``make power-breakdown`` on its build::

    PASS  power        4 of 4 items passed, 520 s
            note: each rgm_lane counts with the 6.671 mW of its own run
    power rgm_top: 237.530 mW at TT on the workload, recorded 237.530 mW
      Group                                   Cells        mW    leak TT uW    leak SS uW    leak FF uW
      Repair buffers, placement stage          9762    2.1388         7.151        58.570         4.369
      Shift-mode hold stage                     209    0.0108         0.025         0.416         0.013

By kind, the pads removed saved 0.327 mW at TT (shift-mode stage, 0.338 to
0.011 mW) and the resized buffers 0.647 mW (placement stage's buffers,
2.786 to 2.139 mW), against 0.327 and 0.650 mW predicted for the plan that
was carried out.

7 Not checked
=============

* The breakdown's split of the clock network and its leakage come from
  own timer sessions that read the kit's clock gate as shipped and give
  640 divided-clock pins the clock's activity, about 1% off sign-off's
  totals. The SRAM figures rest on typical-only views and the limits'
  fixed share, and are estimates.
* The prediction prices the joined nets with their old parasitics, and
  the lane's own ECO and clock gating were only estimated.
* The first trial's plan, which also sized the 391 buffers left out, was
  predicted to save 0.116 mW more. It was not routed again once the
  rerouted nets had ruled it out.
* The proof of E31 covers the pins that the top's query names with the
  lanes as blocks. In flat timing the query also names the scan flops'
  D inputs inside the lanes, which the proof does not trace.
* Scan capture, with ``scan_mode`` at 1 and ``scan_en`` at 0, is still not
  constrained (integration notes, section 8).
