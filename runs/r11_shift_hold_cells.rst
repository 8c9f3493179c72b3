.. ============================================================================
.. r11_shift_hold_cells.rst: shift-mode delay cells of the release 1.1 top
.. ============================================================================

=============================================
Release 1.1 top, shift-mode delay cells
=============================================

1 Run
=====

The shift-mode hold stage of the top (stage 8_groute_shift) added 3,653
delay cells at 498 ends in the release 1.1 build of commit 28980d1, the
layout of the run of record. The stage's own log is gone, because the
top-timing target writes a log of the same name, so its figures were read
again from the routed database.

Two sessions of the place-and-route tool read the routed top
(``9_route.odb``) with the stage's own set-up, one for ``shift`` and one
for ``func``. Each loaded both corners' kit Liberty and the lane's hand-off
views of SS and FF, the flow's SPEF of the routed top and the mode's SDC,
read with the tree marked built. A third session read the routed lane with
its own shift constraints and its FF SPEF. The session scripts stand in a
scratch folder (``build/r11-analysis``) and are not part of the project. No
layout, constraint or flow file was changed.

2 Where the cells stand
=======================

Every cell is a BUFx2_ASAP7_75t_R named ``shift_hold_``, and each stands in
a chain in front of one pin, which the stage names as the end. The ends are
grouped below by the kind of pin and by whether the shift mode carries data
into it.

=============================================== ===== ===== =============
End                                             Ends  Cells Shift path
=============================================== ===== ===== =============
Lane ``bf_data`` pins, lanes 0 to 3             413   3,076 no
Lane ``bf_data`` pins, lanes 5 to 7             8     44    no
D of top scan flops (SDFH)                      51    327   no
``scan_in`` pins of lanes 0 and 4               8     70    yes
SI of the top chains' first flops               4     27    yes
D of synchronizer first stages (plain flops)    6     47    yes
Grid bank ``addr_in``, ``ce_in``, ``we_in``     8     62    yes
All                                             498   3,653
=============================================== ===== ===== =============

The 421 bus pins took 5 to 10 cells each, 7.4 on average, and ``bf_valid``
took none. Lanes 0 to 3 form the north row, next to the bus ports on the
north edge, so their bus wires are the shortest. The cells cover 266.3 um2.

3 What set the requirement
==========================

In ``shift`` the bus ports keep a minimum input delay of 0 against clk_scan
at its mean register arrival, and the capture is the lane's ``clk_core``
pin, which the root mux feeds from clk_scan. The check is the
``hold_rising`` arc from each ``bf_data`` pin to ``clk_core`` in the lane's
views. Every one of the 129 bus pins carries one, without a ``when`` or
``sdf_cond``, and at 20 ps of clock slew and 10 ps of data slew it asks
29.7 to 44.3 ps at FF and 8.2 to 42.6 ps at SS. It stands for the lane's
clock arrival at its capture flop, less the path from the pin to D, plus
the flop's own hold.

The launch reference differs by mode. The lines below are from the FF hold
path to ``u_lane2/bf_data[44]`` in each mode, with the cap and slew columns
and most pads left out::

    shift: Startpoint: bf_data[300] (input port clocked by clk_scan)
      190.62 ^ u_cplane.fill_id[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      190.62 v input external delay
      219.12 v shift_hold_3015876/A (BUFx2_ASAP7_75t_R)
      344.37 v u_lane2/bf_data[44] (rgm_lane)
      167.04 ^ u_lane2/clk_core (rgm_lane)
       42.67  219.71   library hold time
              124.66   slack (MET)

    func:  Startpoint: bf_data[300] (input port clocked by clk_div4)
      207.92 ^ u_ssb.gold_x1[4]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
      207.92 v input external delay
      361.67 v u_lane2/bf_data[44] (rgm_lane)
      167.37 ^ u_lane2/clk_core (rgm_lane)
       42.67  220.03   library hold time
              141.63   slack (MET)

The functional budget counts from a clk_div4 register, which arrives 17.3
ps later at FF and 24.2 ps later at SS than the clk_scan register of the
shift budget, against the same lane pin. This is the late arrival of
clk_div4 against the block's other trees that the integration notes name in
section 1.3. The bus therefore meets functional hold without pads, and the
functional repair at global route put only 118 hold buffers on it. Release
1.0 put 1,646 there, which also covered ``shift`` (Run records, "Sign-off
run of record", section 5). In release 1.1 the shift-mode stage is the
first to ask.

The stage then multiplies the cells. An end fed from an input port is
padded when its global-route slack is under 25 ps, and a padded end is
padded on, a cell a round, until 80 ps or ten rounds. Before its first
round the stage read 174 ends of every kind failing at FF, the worst at
-27.5 ps.

4 Whether the shift mode has the requirement
============================================

It does not. All 129 bus pins of the routed lane end at the D input of a
capture flop (``u_capture.beat_data[*]``, ``u_capture.bus_valid``), each an
SDFHx1 whose SE pin is driven from the lane's ``scan_en`` through buffers
and pairs of inverters. The kit gives the flop the next state of IQN as
``(!D * !SE) + (!D * !SI) + (SE * !SI)``, which with SE at 1 is ``!SI``,
so nothing on ``bf_data`` reaches a flop in ``shift``. The same holds for the
51 top flops whose D was padded.

Neither the views nor a flat session encode this. The lane's views were
written from its functional constraints, with ``scan_en`` at 0, and the
kit's SDFH has a hold check on D without a condition beside the two with
``!SE``. The timer therefore keeps the check with SE held at 1, as the
lane's own shift session shows::

    Endpoint                               Delay   Delay   Slack
    u_capture.beat_data[23]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  102.89  116.42   13.53 (MET)
    u_capture.beat_data[14]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  104.05  117.79   13.74 (MET)

The 3,120 cells on the bus and the 327 at top flops' D serve a check that
the shift constraints make and the shift mode does not have. They are a
candidate for a later power and area release. The 206 cells at chain links,
synchronizers and bank inputs serve real shift paths.

5 Without the pads
==================

The slack of each of the 1,032 bus pins without its pads was read as the
routed slack less the delay from the first pad's input to the pin. The
figures at the pins are below.

=========================================== ============ ============
Figure, 1,032 bus pins                      With pads    Without pads
=========================================== ============ ============
Shift hold, FF, worst                       +11.3 ps     -6.1 ps
Shift hold, FF, pins under 0 / 10 / 25 ps   0 / 0 / 28   29 / 156 / 332
Shift hold, SS, worst                       +81.4 ps     +80.6 ps
Func hold, FF, worst                        +28.3 ps     +10.9 ps
Func hold, SS, worst                        +105.1 ps    +104.4 ps
Delay cells on ``bf_``, shift stage         3,120        0
=========================================== ============ ============

Functional hold is met at both corners without the pads. As constrained,
``shift`` would miss by up to 6.1 ps on 29 bits, all in lanes 0, 2 and 3,
so the cells can go only with a shift-mode hold exception on the bus pins
of the lanes and on the padded D inputs. At 12.5 ps a cell at FF, the
routed bus would need about 29 cells to meet 0 and about 550 to meet the
stage's 25 ps, against the 3,120 placed.

The 51 top flops' D inputs meet functional hold without their 327 cells
as well, by 2.8 ps at FF at worst, which is under the flow's routed margin
of 10 ps.

6 Not checked
=============

The slack without pads leaves the pads' wires and loads in place, and no
layout without them was built or routed. Scan capture, with ``scan_mode``
at 1 and ``scan_en`` at 0, is not constrained (integration notes, section
8), and there the bus does reach the capture flops, against a launch that
no SDC defines. The release 1.0 database was not read, and its counts are
those of the run of record.
