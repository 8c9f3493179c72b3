.. ============================================================================
.. r20_leakage.rst: release 2.0 leakage against release 1.3
.. ============================================================================

===========================================
Release 2.0 leakage against release 1.3
===========================================

1 Method
========

Both releases were built at commit ba410de with ``make TOP_RELEASE=1.3
handoff`` and ``make TOP_RELEASE=2.0 handoff`` (PNR_THREADS=4), and then
split with ``make TOP_RELEASE=1.3 leakage-breakdown`` and ``make
TOP_RELEASE=2.0 leakage-breakdown LEAKAGE_AGAINST=build/r11/power``. The
target runs flow/leakage_report.tcl on each routed level, one session a
corner (TT, SS, FF), on the routed database with its SPEF, and
scripts/leakage_breakdown.py groups the instances as power-breakdown does
and splits each group by threshold voltage. The top's lanes count with the
lane's own tables, fill and tap cells left out, and the memories with their
typical-only views.

No workload is read, so the state-dependent leakage of each cell is
weighted with the timer's default input states. The figures are therefore
about 22% below those of power-breakdown (lane at TT 20.59 and 31.57 uW
here, 26.5 and 40.7 uW in the release records), while the ratio between
the releases is the same (1.53 here, 1.54 there). Every figure below is in
uW and comes from these two builds.

2 Lane
======

The lane's leakage rises by 10.98 uW at TT and 69.92 uW at SS (53% and
46%). The table below gives each group and threshold voltage.

============================  ==  =========  =========  =======  =======  ======  ======  ======  ======  ======  ======  =========
Group                         Vt  Cells 1.3  Cells 2.0  um2 1.3  um2 2.0  TT 1.3  TT 2.0  SS 1.3  SS 2.0  FF 1.3  FF 2.0  SS change
============================  ==  =========  =========  =======  =======  ======  ======  ======  ======  ======  ======  =========
Clock tree                    SL  163        257        33.8     49.7     5.81    8.52    37.43   55.35   3.63    5.30    +17.92
Clock gates                   R   72         89         19.9     24.7     0.02    0.03    0.33    0.40    0.01    0.02    +0.07
Registers                     R   4,169      4,156      1519.9   1515.3   1.16    1.17    15.44   15.51   0.78    0.78    +0.07
Registers                     L   133        130        49.3     48.1     0.38    0.37    3.56    3.50    0.21    0.20    -0.06
Registers                     SL  62         78         23.7     31.8     2.05    3.44    12.16   20.40   1.33    2.23    +8.24
Logic                         R   6,611      5,815      729.6    637.8    0.56    0.52    8.09    7.47    0.46    0.44    -0.62
Logic                         L   1,969      2,259      242.5    258.4    1.51    1.66    14.85   16.87   0.81    0.88    +2.02
Logic                         SL  826        1,236      67.1     136.0    5.47    10.25   34.46   64.26   3.44    6.46    +29.80
Repair, placement             R   77         49         4.9      3.3      0.01    0.00    0.08    0.05    0.01    0.00    -0.03
Repair, placement             L   114        47         10.3     3.7      0.15    0.06    1.47    0.55    0.08    0.03    -0.92
Repair, placement             SL  193        212        18.2     21.1     2.65    2.88    16.26   17.87   1.70    1.84    +1.61
Repair, tree and route        R   218        267        14.0     17.6     0.01    0.02    0.19    0.28    0.01    0.01    +0.09
Repair, tree and route        L   18         41         1.7      3.0      0.02    0.04    0.23    0.39    0.01    0.02    +0.16
Repair, tree and route        SL  45         206        4.2      17.1     0.57    2.24    3.59    13.88   0.36    1.43    +10.28
Hold, tree and route          R   1,046      1,192      84.4     95.7     0.10    0.10    1.44    1.53    0.06    0.06    +0.10
Hold, routed stage            R   0          29         0.0      2.1      0.00    0.00    0.00    0.03    0.00    0.00    +0.03
Port buffers                  R   669        523        53.8     40.0     0.06    0.04    0.79    0.55    0.03    0.02    -0.23
Port buffers                  L   34         159        2.5      11.6     0.03    0.11    0.26    1.14    0.01    0.06    +0.88
Port buffers                  SL  1          11         0.1      0.9      0.02    0.10    0.12    0.62    0.01    0.06    +0.49
Scan enable                   R   81         80         8.9      9.2      0.01    0.01    0.16    0.16    0.01    0.01    +0.01
Tie                           L   1          1          0.0      0.0      0.00    0.00    0.00    0.00    0.00    0.00    +0.00
Total, fill and tap left out      16,502     16,837     2888.9   2927.1   20.59   31.57   150.90  220.82  12.96   19.86   +69.92
============================  ==  =========  =========  =======  =======  ======  ======  ======  ======  ======  ======  =========

SLVT cells carry 68.3 of the 69.92 uW at SS. Logic, the clock tree, the
tree and route repair and the registers take 66.2 uW of that. The routed
hold stage (29 RVT cells, 0.03 uW) and the clock gates themselves (0.07
uW) add next to nothing.

3 Top
=====

The top's own cells rise by 13.82 uW at SS. The table below gives its
groups.

============================  ==  =========  =========  =======  =======  ======  ======  ======  ======  ======  ======  =========
Group                         Vt  Cells 1.3  Cells 2.0  um2 1.3  um2 2.0  TT 1.3  TT 2.0  SS 1.3  SS 2.0  FF 1.3  FF 2.0  SS change
============================  ==  =========  =========  =======  =======  ======  ======  ======  ======  ======  ======  =========
Clock tree                    R   23         13         2.3      1.2      0.00    0.00    0.04    0.01    0.00    0.00    -0.02
Clock tree                    SL  226        193        51.1     37.1     8.26    5.74    52.52   37.31   5.19    3.57    -15.21
Clock gates                   R   2          33         0.6      9.1      0.00    0.01    0.01    0.16    0.00    0.01    +0.15
Registers                     R   3,355      3,352      1234.7   1233.2   0.98    0.97    12.92   12.88   0.66    0.66    -0.04
Registers                     L   2          5          0.9      2.1      0.01    0.02    0.12    0.23    0.01    0.01    +0.11
Registers                     SL  2          2          0.7      0.7      0.05    0.05    0.30    0.30    0.03    0.03    +0.00
Logic                         R   9,437      8,857      967.0    938.0    0.77    0.73    11.64   10.96   0.53    0.51    -0.69
Logic                         L   71         56         7.8      6.3      0.07    0.06    0.74    0.62    0.04    0.03    -0.12
Logic                         SL  13         2          1.0      0.1      0.07    0.01    0.45    0.06    0.05    0.01    -0.40
Repair, placement             R   9,228      8,780      846.4    1055.7   1.24    1.67    18.24   24.53   0.74    1.01    +6.29
Repair, placement             L   30         721        2.4      108.3    0.04    2.86    0.47    32.15   0.02    1.42    +31.68
Repair, placement             SL  504        305        40.9     33.3     8.49    8.43    58.28   57.75   5.11    5.08    -0.53
Repair, tree and route        R   259        47         21.8     4.0      0.03    0.00    0.46    0.06    0.02    0.00    -0.40
Repair, tree and route        L   1          2          0.1      0.2      0.00    0.00    0.01    0.02    0.00    0.00    +0.01
Repair, tree and route        SL  2          0          0.2      0.0      0.05    0.00    0.32    0.00    0.03    0.00    -0.32
Hold, tree and route          R   2,127      1,449      182.8    125.5    0.28    0.17    4.53    2.45    0.16    0.10    -2.08
Hold, routed stage            R   0          30         0.0      2.2      0.00    0.00    0.00    0.04    0.00    0.00    +0.04
Shift-mode hold               R   209        151        15.2     11.0     0.02    0.01    0.28    0.15    0.01    0.01    -0.13
Port buffers                  R   186        310        14.2     25.0     0.02    0.04    0.26    0.61    0.01    0.02    +0.35
Port buffers                  L   160        104        11.7     9.0      0.21    0.20    2.35    2.20    0.11    0.10    -0.15
Port buffers                  SL  114        50         9.0      4.8      1.80    1.11    12.28   7.54    1.08    0.67    -4.74
Scan enable                   R   237        237        23.6     23.7     0.03    0.03    0.36    0.36    0.02    0.02    +0.00
Tie                           L   302        302        13.2     13.2     0.00    0.00    0.00    0.00    0.00    0.00    +0.00
Total, fill and tap left out      26,490     25,001     3447.5   3643.5   22.42   22.12   176.57  190.40  13.81   13.26   +13.82
============================  ==  =========  =========  =======  =======  ======  ======  ======  ======  ======  ======  =========

Release 1.3's top is the ECO whose plan moved 665 LVT and SLVT repair
buffers of the placement stage to RVT (Release 1.3 power recovery, section 2).
Release 2.0's top is placed anew and has 721 LVT ones again (+31.68 at
SS). Its tree has 33 fewer SLVT buffers (-15.21) and its ports 64 fewer
SLVT buffers (-4.74).

The whole top, with the memories and the eight lanes, is below.

============================  ==  =========  =========  =======  =======  =======  =======  =======  =======  =======  =======  =========
Group                         Vt  Cells 1.3  Cells 2.0  um2 1.3  um2 2.0  TT 1.3   TT 2.0   SS 1.3   SS 2.0   FF 1.3   FF 2.0   SS change
============================  ==  =========  =========  =======  =======  =======  =======  =======  =======  =======  =======  =========
Top's own cells                   26,490     25,001     3447.5   3643.5   22.42    22.12    176.57   190.40   13.81    13.26    +13.82
SRAM macros                       28         28         18057.6  18057.6  3609.20  3609.20  3609.20  3609.20  3609.20  3609.20  +0.00
Lanes, eight                  R   103,544    97,600     19483.8  18764.7  15.43    15.17    211.97   207.91   10.91    10.81    -4.06
Lanes, eight                  L   18,152     21,096     2450.8   2599.4   16.65    17.92    162.95   179.57   9.02     9.58     +16.61
Lanes, eight                  SL  10,320     16,000     1176.7   2052.9   132.62   219.48   832.27   1379.04  83.79    138.51   +546.77
Total, fill and tap left out      158,534    159,725    44616.4  45118.1  3796.32  3883.90  4992.96  5566.11  3726.73  3781.36  +573.15
============================  ==  =========  =========  =======  =======  =======  =======  =======  =======  =======  =======  =========

Of the rise of 573.15 uW at SS, the eight lanes give 559.32 and the top's
own cells 13.82. The record's rise of 736 uW comes from the workload
weighting and scales with the same ratio.

4 Cause
=======

The lane's cells were split into five parts by a scratch session on each
routed lane, with the cone of the copied tone registers traced as
``derate_copies`` traces it and the setup slack at SS read on the routed
SPEF. The table below gives the split.

=============================================== ========== ========== ====== ======
Part of the lane                                SLVT cells SLVT cells TT     SS
                                                1.3        2.0        change change
=============================================== ========== ========== ====== ======
Gates behind the copied tone registers (cone)   244        853        +5.82  +36.29
Copied tone registers themselves                15         24         +0.80  +4.72
Clock tree and gates                            163        257        +2.72  +17.99
Other registers                                 47         54         +0.59  +3.53
Other logic and buffers                         821        812        +1.06  +7.38
=============================================== ========== ========== ====== ======

The copy derate is the main cause, at 41.0 of the 69.92 uW at SS (59%).
The tree and global-route repairs of release 2.0 time the 2,836 gates of
the cone with a late derate of 1.05 × 1.15 (Release 2.0 clock gating, section 7),
and meet it by moving them to SLVT. In release 1.3, whose repair had no
such derate, 244 of the 2,915 gates of the same cone are SLVT. In release
2.0, 853 are. Under the constraints' own derates every one of the 853 has
90.8 ps or more of setup slack at SS (median 130.2 ps). Under the copy
derate the least is 24.1 ps (median 52.7 ps), so each was swapped for the
derate alone. Repair swapped 554 synthesized cells to SLVT in release 2.0
against 206 in release 1.3, and the tree and route stages added 206 SLVT
buffers against 45, 93 of them in the cone. Of the copied tone registers
themselves, 24 (``u_ssb_mult.tone_queue[5][*]``) are SLVT SDFHx1 to x4,
with 110 to 237 ps of slack without the derate and 24 to 170 ps with it.

Clock gating is the second cause, at 18.0 uW (26%). The lane has 17 more
gates, and the tree builder gives each gated branch its own SLVT buffers
(257 against 163, BUFx6f from 77 to 149). Synthesis is not a cause. Its
netlist has 1,091 SLVT cells of 13,757 against 1,041 of 13,815.

5 Recovery trial
================

A scratch swap-by-slack session was run on each routed level of release
2.0. It holds the clock network, the clock gates and the registers, visits
every other LVT and SLVT cell from the most setup slack down, and tries
RVT, then LVT for an SLVT cell, with ``replace_cell``. A swap is kept when
the cell's output keeps its slack margin at SS and the setup and hold of
its output and of its drivers stay at or above their old value or the
margin (10 ps for hold). The kit's three flavours of a cell share one
footprint, so nothing is placed or routed again. The lane session keeps
the copy derate. Each result was written as a netlist and judged by the
project's flat timing (``make checks-timing-top checks-timing-lane`` with
TOP_FINAL and LANE_FINAL set to the trial's netlists).

``repair_timing -recover_power 100 -setup_margin 10
-match_cell_footprint -skip_buffer_removal`` (and ``-recover_power 50
-setup_margin 20``), with the clock network and the registers held, was
tried first on the lane. The router's repair resized 1,217 gates, reached
7.4 ps on its own pessimistic wires and took the whole repair back, so it
changed no cell.

The swap margins were set by the top's flat timing. The table below lists
the trials.

========================================= ======= ========== ==========
Trial (lane margin, top margin)           Swaps   Lane SS    Top flat
                                          lane    leakage    setup at SS
========================================= ======= ========== ==========
Release 2.0 as built                      0       220.82     +30.5 ps
Lane 10 ps without copy derate, top 10 ps 3,367   141.99     -96.4 ps
Lane 10 ps, top 10 ps                     3,077   154.87     -16.6 ps
Lane 10 ps, cone cells held, top 10 ps    2,160   n/a        -9.8 ps
Lane 45 ps (cone 47 ps), top 10 ps        2,184   173.85     -4.1 ps
Lane 45 ps, top as built                  2,184   173.85     +21.6 ps
Lane 45 ps, top 30 ps                     2,184   173.85     +11.6 ps
========================================= ======= ========== ==========

The lane alone gives back most of its rise at a 10 ps margin, but the
misses then sit in lane 6 of the top, whose paths the top's session reads
slower than the lane's own session does. Why was not traced here. The last
row is the one that holds. The table below gives its figures.

================================= =============== =============== ===========
Figure                            Release 2.0     Trial           Release 1.3
================================= =============== =============== ===========
Lane leakage at TT (uW)           31.57           24.47           20.59
Lane leakage at SS (uW)           220.82          173.85          150.90
Lane leakage at FF (uW)           19.86           15.50           12.96
Top's own cells at TT (uW)        22.12           10.47           22.42
Top's own cells at SS (uW)        190.40          101.65          176.57
Top's own cells at FF (uW)        13.26           6.51            13.81
Whole top at TT (uW)              3,883.90        3,815.46        3,796.32
Whole top at SS (uW)              5,566.11        5,101.63        4,992.96
Whole top at FF (uW)              3,781.36        3,739.71        3,726.73
Lane swaps L>R, SL>R, SL>L        n/a             1,519, 451, 214 n/a
Top swaps L>R, SL>R, SL>L         n/a             828, 308, 29    n/a
Lane setup at SS, own session     +19.47 ps       +19.47 ps       n/a
Top setup at SS, own session      +58.31 ps       +32.03 ps       n/a
Flat setup at SS, top and lane    +30.5, +20.2 ps +11.6, +20.2 ps n/a
Flat hold at SS, top and lane     +28.6, +27.0 ps +28.5, +28.5 ps n/a
Flat hold at FF, top and lane     +10.0, +10.0 ps +10.0, +10.0 ps n/a
Slew, capacitance, fan-out limits 0 misses        0 misses        n/a
================================= =============== =============== ===========

The trial recovers 464.5 of the 573.2 uW rise at SS (81%) and 68.4 of
87.6 uW at TT. The 108.7 uW left at SS is less than the extra SLVT tree of
the eight gated lanes (8 × 18.0 uW), which the trial holds. The top's flat hold at SS moved
by 0.1 ps (28.6 to 28.5 ps). The swap keeps hold at the cells it touches
but lets a driver's hold fall to the margin where it stood above it.

6 Not checked
=============

* The trial's lane needs its hand-off views written again, and its top
  was timed against the old lane views in its own session, so the two
  levels would be swapped one after the other in a real ECO, the lane
  first.
* The sign-off command was not run on the trial, nor on either build. The
  routed SPEF was reused without a new extraction, which a footprint swap
  should not change, and the router's DRC was not run again.
* The workload was not read, so no figure here replaces the records'
  leakage figures. The SLVT tree of the gated lane was not tried at a
  higher threshold voltage, because that moves insertion and skew.
* A copy derate that covers only the gates that the timer slows (about a
  tenth of the cone) was not tried.
