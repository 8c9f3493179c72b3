.. ============================================================================
.. r20_scan_enable.rst: scan_en transition at scan and gate enables
.. ============================================================================

=================================
Release 2.0 scan_en transition
=================================

1 Check
=======

Both modes hold ``scan_en`` by case analysis, so no timing run had timed
its own transition at the scan flops' SE pins and at the clock gates' test
enables (design review, case G12). ``make checks-scan-enable`` times it on
each routed level, flat as the flat timing check opens it, with the top
holding its eight lanes' netlists and parasitics. Each level runs one
session at SS and one at FF. The shift constraints are read whole, and
then the case analysis on ``scan_en`` is taken off. The top keeps
``scan_mode`` at 1.

The tester drives ``scan_en`` with the chains, so it gets the budget of
the shift constraints' scan inputs: 2000 ps late and 0 ps early from the
clk_scan edge, counted from the registers' mean clock arrival as every
other input of the mode is. The capture check is the next clk_scan edge,
10,000 ps on, with the mode's uncertainty of 300 ps for setup and 10 ps
for hold. Setup is judged at SS and hold at FF. The other check of each
corner is printed for information.

Every SDFH and ICG cell of the linked netlist is counted, and each SE pin
must be reached by ``scan_en`` and have a check against clk_scan. The top's
two divider gates take ``scan_mode`` as test enable and are counted as
held, not timed. Each session writes its worst pins and a table by
module. ``SCAN_ENABLE_EXTRA_PS`` adds late delay on ``scan_en`` and
refuses a negative value.

2 Pins
======

The run at commit 0350258 on release 2.0's routed build (``make
TOP_RELEASE=2.0 checks-scan-enable TOOL_THREADS=4``, 34 s) found the pins
below. The top's counts hold its own cells and those of the eight lanes.

========== ============ ================== ============ ================== ==================
Level      SDFH cells   SE reached         ICG cells    TE reached         TE held by
                        by ``scan_en``                  by ``scan_en``     ``scan_mode``
========== ============ ================== ============ ================== ==================
rgm_lane   4,364        4,364              89           89                 0
rgm_top    38,253       38,253             745          743                2
========== ============ ================== ============ ================== ==================

Every reached pin had a setup and a hold check, and ``scan_en`` reached no
other endpoint.

3 Timing
========

The same run gave the figures below, in ps from the clk_scan edge.

================================== ============ ============
Figure (ps)                        rgm_lane     rgm_top
================================== ============ ============
``scan_en`` at the port, SS latest 2,150.7      2,414.1
SE latest arrival, SS              2,719.5      3,953.1
SE setup WNS, SS                   +7,026.8     +6,005.2
TE latest arrival, SS              2,546.3      3,777.8
TE setup WNS, SS                   +7,121.4     +6,101.5
``scan_en`` at the port, FF early  77.0         215.5
SE earliest arrival, FF            139.3        369.9
SE hold WNS, FF                    +31.2        +89.0
TE earliest arrival, FF            84.9         316.1
TE hold WNS, FF                    +30.5        +93.0
================================== ============ ============

The top's repair buffers feed the lanes' ``scan_en`` pins in chains, 3
buffers deep for u_lane0 and u_lane4 and 17 and 18 deep for u_lane7 and
u_lane3, so the later lanes see the latest arrival and the most hold
margin. The lanes' rows of the top's tables are listed below.

========= ============ ============ ============= ============
Lane      Latest, SS   Setup, SS    Earliest, FF  Hold, FF
========= ============ ============ ============= ============
u_lane0   3,208.4      +6,757.4     316.1         +93.0
u_lane1   3,550.1      +6,416.4     455.6         +233.0
u_lane2   3,685.5      +6,273.4     512.3         +300.9
u_lane3   3,953.1      +6,005.2     631.7         +415.3
u_lane4   3,224.6      +6,741.0     326.9         +103.8
u_lane5   3,440.6      +6,526.0     416.0         +193.8
u_lane6   3,571.2      +6,387.9     476.3         +262.0
u_lane7   3,909.4      +6,048.6     612.7         +396.4
========= ============ ============ ============= ============

The worst pins at the top were these:

.. code-block:: text

   rgm_top   shift  SS  flop      3953.1     6005.2  u_lane3/u_ssb_mult.part[1][3][15]$_SDFF_PP0_/SE
   rgm_top   shift  SS  gate      3777.8     6101.5  u_lane3/u_reorder.g_bank[0].u_data_gate.u_icg/SE
   rgm_top   shift  FF  flop       375.6       89.0  u_ssb.gold_x2[24]$_SDFFE_PP0P_/SE
   rgm_top   shift  FF  gate       316.1       93.0  u_lane0/u_desc_next_gate.u_icg/SE

The lane's own hold margin is smaller than in the top, because its port
takes ``scan_en`` at the budget's edge rather than behind the top's buffers.

4 Failing run
=============

With 7,500 ps added (``make TOP_RELEASE=2.0 checks-scan-enable
SCAN_ENABLE_EXTRA_PS=7500``, at the same commit), ``scan_en`` changes
9,500 ps after the edge and reaches every enable after the next one. Both
levels failed at SS and passed at FF, and the make call ended with exit
code 2. The lane's report gave:

.. code-block:: text

   rgm_lane  shift  SS  scan flop SE setup wns                             -473.2 ps  >= 0      miss
   rgm_lane  shift  SS  scan flop SE setup failing pins                      4364     = 0       miss
   rgm_lane  shift  SS  clock gate TE setup wns                            -378.6 ps  >= 0      miss
   rgm_lane  shift  SS  clock gate TE setup failing pins                       85     = 0       miss
   scan enable rgm_lane shift SS: FAIL (4 misses)
   scan enable rgm_lane shift FF: PASS
   scan enable rgm_lane: FAIL

The two runs compare as follows.

======================= ============ ============ ============ ============
Figure                  Lane, 0 ps   Lane, 7500   Top, 0 ps    Top, 7500
======================= ============ ============ ============ ============
SE setup WNS, SS (ps)   +7,026.8     -473.2       +6,005.2     -1,494.8
TE setup WNS, SS (ps)   +7,121.4     -378.6       +6,101.5     -1,398.5
Failing SE pins         0            4,364        0            38,253
Failing TE pins         0            85           0            743
Verdict                 PASS         FAIL         PASS         FAIL
======================= ============ ============ ============ ============

The check's tests (``make checks-test``) add five cases on a small lane:
a pass, a late ``scan_en``, a refused negative delay, a gate enable that
does not come from ``scan_en``, and constraints without the chain budget.
All five passed, and 57 of the 59 tests passed in 35 s. The other two, the
four-state tests of the top's RTL, failed on a missing macro model in the
test's build folder, as they do at commit ba410de without this check.

5 Not checked
=============

* The budget is the chain inputs' and not a tester figure. With the top's
  setup slack, ``scan_en`` may change up to about 8,000 ps after the
  clk_scan edge.
* The capture edge is taken as a clk_scan edge at the shift period. A
  capture at the functional clock, or one launched at speed, was not timed.
* Only SS and FF were run, not TT. The check counts no unannotated nets,
  which the flat timing check reads from the same files.
* Release 2.1's own checks run the check, but no release 2.1 layout was
  there to run it on. Release 2.0's own checks, which ``make signoff`` runs,
  do not include it, so on release 2.0 it runs by name only.
* The transition and capacitance limits of the ``scan_en`` buffers are
  not part of this check.
