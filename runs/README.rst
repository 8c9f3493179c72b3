.. ============================================================================
.. README.rst: placement and routing runs of rgm_lane and rgm_top
.. ============================================================================

=============
Run records
=============

1 Runs
======

The table below lists the runs that decided something. For placed runs,
timing is at SS (0.63 V, 100 C) with ideal clocks, the SDC's derates and
uncertainty, and wires estimated from placement, and overflow is the global
placer's density overflow at its end. From the clock tree on, clocks are
propagated, hold is read at FF, and overflow counts the global routes' edges
over capacity. Sign-off rows give the sign-off run's figures, with hold the
worst of both modes.

=========================== ========= ========== ========= ========= ======== ===== ==========
Run                         Stage     WNS (ps)   TNS (ps)  Hold (ps) Overflow DRC   Area (um2)
=========================== ========= ========== ========= ========= ======== ===== ==========
lane_first_placement        6 placed  +1.4       0         -10.2     0.100    n/a   2,383
top_first_placement         6 placed  -282.9     -352.7    +11.6     0.099    n/a   52,917
top_second_placement        6 placed  +26.2      0         +12.2     n/a      n/a   57,332
lane_clock_tree             7 tree    +25.3      0         +5.0      n/a      n/a   2,468
lane_first_route            9 routed  +23.6      0         +8.1      0        0     2,498
lane_first_signoff          sign-off  +28.6      0         -19.5     0        0     2,498
lane_second_route           9 routed  +24.4      0         +4.9      0        0     2,898
lane_second_signoff         sign-off  +34.4      0         -5.6      0        0     2,898
lane_third_route            9 routed  +9.5       0         +5.4      0        0     2,888
lane_third_signoff          sign-off  +29.5      0         +7.0      0        0     2,888
top_clock_tree              7 tree    +39.9      0         +6.9      n/a      n/a   57,353
top_first_route             9 routed  +73.5      0         +5.7      0        0     57,595
top_first_signoff           sign-off  +76.7      0         -59.8     0        0     57,595
top_second_route            9 routed  +42.5      0         +10.0     0        0     57,657
top_second_signoff          timing    +48.0      0         +4.7      0        0     57,657
top_third_route             9 routed  +44.3      0         +3.8      1        0     57,821
top_third_signoff           timing    +48.9      0         +4.1      1        0     57,821
top_fourth_route            9 routed  +49.0      0         +4.5      2        0     57,744
top_fourth_signoff          stopped   n/a        n/a       n/a       2        39    57,744
top_fifth_route             9 routed  +49.0      0         +4.5      2        0     57,744
lane_signoff_record         sign-off  +29.5      0         +7.0      0        0     2,888
top_signoff_record          sign-off  +54.0      0         +2.1      2        0     57,744
r11_lane_first_placement    6 placed  +17.9      0         +14.0     0.099    n/a   2,790
r11_lane_route              9 routed  +18.9      0         +8.5      5        0     2,922
r11_lane_signoff            sign-off  +33.4      0         +8.5      5        0     2,922
r11_top_placement           6 placed  +14.2      0         +11.5     0.099    n/a   56,951
r11_top_first_route         9 routed  n/a        n/a       n/a       3        998   57,590
r11_top_second_route        9 routed  +42.5      0         +9.5      1        0     57,643
r11_top_second_signoff      timing    +45.5      0         +10.5     1        0     57,643
r11_top_third_route         9 routed  +66.2      0         +11.3     4        0     57,642
r11_lane_signoff_record     sign-off  +32.8      0         +7.7      5        0     2,915
r11_top_signoff_record      sign-off  +67.2      0         +11.9     4        0     57,642
r13_top_first_trial         sign-off  +51.9      0         +13.2     n/a      0     n/a
r13_top_second_trial        sign-off  +51.0      0         +12.8     n/a      0     n/a
r13_top_signoff_record      sign-off  +51.0      0         +12.8     n/a      0     n/a
r20_top_trial_1             9 routed  +61.2      0         +10.9     0        0     n/a
r20_top_trial_3             9 routed  +14.1      0         -18.5     0        0     n/a
r20_top_trial_4             9 routed  +32.4      0         +4.3      0        0     n/a
r20_lane_route              9 routed  +17.1      0         +10.0     0        0     2,903
r20_top_route               9 routed  +48.1      0         +11.8     0        0     3,663
r20_top_trial_6             9 routed  +58.4      0         +9.7      0        0     n/a
r20_lane_signoff            sign-off  +23.5      0         +9.8      n/a      0     2,903
r20_top_signoff             sign-off  +52.5      0         +13.2     n/a      0     3,663
=========================== ========= ========== ========= ========= ======== ===== ==========

WNS and TNS are for clk_core, the worst clock of each run. Hold is the worst
of all clocks, before any hold repair in placed runs and after it from the
clock tree on. Area counts every placed cell, taps and macros included, and
no fillers.

Rows that start with ``r11_`` are runs of the release 1.1 outline
(``FLOORPLAN=1.1``). The lane's rows and r11_top_placement to
r11_top_second_signoff come from build folders of their own, in which the
lane kept its chain ports in one corner, and r11_top_second_signoff gives
the sign-off timing and electrical checks of that layout. The release 1.1
lane of r11_top_third_route places its chain ports under their chains, and
the two record rows are the run of record at 28980d1, which rebuilt both
levels from an empty folder and gave the same routed top.

Rows that start with ``r20_`` are release 2.0's layouts of both levels
(runs/r20_gating.rst, section 4). The route and sign-off rows are the
layout that the flow keeps, whose sign-off runs from the session build and
from a clean clone of dd87a0c agree; the trials are the top's clock tree
variants. Their timing is the flow's at SS and FF after the routed hold
pads, where the trial had them.

Rows that start with ``r13_`` are the release 1.3 ECO on release 1.2's
routed top (runs/r13_power.rst): its two trials, with partial sign-off
runs, and its run of record at be37239. Their WNS and hold are the
sign-off run's worst setup and hold of all clocks and modes. The ECO moves
no cell; the standard-cell area that sign-off reports fell from 3,986.2 to
3,447.5 um2.
