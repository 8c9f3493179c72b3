.. ============================================================================
.. r11_clock_latency.rst: clock latency of the release 1.1 top by corner
.. ============================================================================

===================================================
Release 1.1 top, clock latency by clock and corner
===================================================

1 Run
=====

The figures come from the release 1.1 build in ``build/r11``, whose routed
top is the layout of commit 28980d1 that the run of record signed off. The
records of that build stand at commit 6847384, and no constraint or flow
file that these sessions read has changed since 28980d1. Two sources were
read.

The sign-off timing sessions of that build
(``build/r11/signoff/top_slack``, sign-off 1.6d, ``rgm_top-r11``) list the
registers they count from, one session a mode and corner, at SS, TT and FF.
They time the lanes by their Liberty views, so they hold the top's own
registers only. Each arrival is the latency from the clock port to a
register's clock pin, midway between the early and the late arrival, and
the port budgets count from the register nearest their mean. Where the
integration notes (section 1.3) give a mean, these sessions give the same
figure.

Flat sessions of the place-and-route tool, set up as the own skew check
(``make checks-skew-top``) sets up its sessions, gave the lanes' registers
and the memories. They read the top's and the lanes' routed netlists, the
sign-off extraction of the top at each corner, the lanes' hand-off SPEF of
that corner and the mode's SDC, one mode and corner a session, and they
assign each register to a clock as the skew check does. Every driver with a
load was annotated. With the flow's SPEF in place of the sign-off
extraction, the SS session gave the check's own lines for clk_core (mean
389.0 ps, latest 400.7 ps, earliest 363.3 ps, late arrivals over every
register and memory), so the method is the check's.

2 Top registers
===============

The mean register arrival of each clock at the top's registers is below,
with the earliest and latest register, from the sign-off sessions.

========== ===== ======================= ======================= =======================
Clock      Regs  SS (ps)                 TT (ps)                 FF (ps)
========== ===== ======================= ======================= =======================
clk_core   235   359.4 (357.7 to 361.0)  261.1 (259.7 to 262.4)  207.3 (205.7 to 209.0)
clk_div2   376   352.6 (349.1 to 355.0)  255.2 (251.9 to 257.7)  202.1 (198.8 to 204.8)
clk_div4   171   395.4 (394.2 to 397.1)  288.9 (288.0 to 290.6)  230.3 (229.4 to 231.9)
clk_fh     2,563 368.9 (365.4 to 373.9)  267.0 (262.4 to 271.3)  210.5 (205.3 to 214.8)
clk_scan   3,345 366.2 (347.2 to 395.2)  265.1 (250.5 to 289.2)  209.3 (197.6 to 230.7)
========== ===== ======================= ======================= =======================

clk_scan is timed in ``shift``, the others in ``func``. Every register lies
within 30 ps of its own clock's mean at every corner. The widest are
clk_scan's, from -18.9 to +29.0 ps at SS, because in ``shift`` clk_scan
drives every tree of the top, clk_div4's included. The other clocks keep
within 5.2 ps of their means.

clk_div4 arrives after clk_core by the amounts below.

========================================== ========= ========= =========
Difference of means                        SS        TT        FF
========================================== ========= ========= =========
clk_div4 less clk_core, top registers      +36.0 ps  +27.8 ps  +23.0 ps
clk_div4 less the lanes' registers (flat)  +36.7 ps  +15.3 ps  +1.4 ps
========================================== ========= ========= =========

3 Lanes and memories
====================

The flat sessions give the lanes' 34,912 registers and the memories' clock
pins. The table gives their mean and range, and their offset from the mean
of the top's registers of the same clock in the same session.

===================== ====== ===================== ===================== =====================
Group                 Mode   SS (ps)               TT (ps)               FF (ps)
===================== ====== ===================== ===================== =====================
Lanes, clk_core       func   360.4 (352.5, 370.6)  274.8 (268.9, 282.7)  229.8 (222.4, 238.4)
Offset from the top   func   -8.7 to +9.3          +6.6 to +20.4         +14.1 to +30.1
Lanes, clk_scan       shift  358.5 (350.7, 368.7)  273.4 (267.6, 281.4)  228.7 (221.2, 237.2)
Offset from the top   shift  -16.9 to +1.1         +1.3 to +15.1         +11.0 to +27.0
Memories, clk_core    func   -23.3 to +3.4         -14.6 to +12.9        -12.9 to +19.2
Memories, clk_scan    shift  -31.6 to +32.5        -19.9 to +26.1        -16.0 to +22.7
===================== ====== ===================== ===================== =====================

The flat means of the top's registers read 0.9 to 1.8 ps above the sign-off
sessions', which load the tree with the lanes' views instead of their
netlists. The trees are balanced at SS, and at TT and FF the lanes'
registers arrive later than the top's, as the skew record of the routed top
explains for FF (Run records, "Top, clock skew and insertion", section 4).
At FF the latest lane register of clk_core arrives 30.1 ps after the top's
mean, and 29.0 ps after it with the flow's SPEF.

4 The late clk_div4 tree
========================

The balance step of the clock tree stage delays a tree at its root until
its mean comes within 8 ps of a target 10 ps before the lanes' mean, and it
never makes a tree earlier. The divided clocks share one root. The stage
logs read::

    7_cts, first pass:  divider: 1 delay buffers at the root, mean 394.7 ps against 402.7 ps
    7_cts, second pass: divider: 0 delay buffers at the root, mean 395.8 ps against 378.8 ps
    8_groute:           divider: 0 delay buffers at the root, mean 442.8 ps against 379.8 ps
    9_route balance:    clk_div4 registers              171     405.1     403.8     406.7      36.6

The delay cell that the first pass put at the divider root takes 35.2 ps at
SS on the routed clk_div4 launch path of a hold check, about as much as
clk_div4 arrives late. After the second pass lowered the target, the later
divided tree stood over it, and nothing could take the cell out. Whether
the trees would balance without it was not tried.

5 Finding
=========

One latency for the whole block cannot be given within ±30 ps, because
clk_div4 arrives 36.0 ps after clk_core at SS. Each clock's own latency
can. The port budgets already count from the mean of the port's own clock,
so the figures of section 2, with ±30 ps, are what the partners need. The
top's registers lie within that tolerance at every corner. Among the lanes'
registers only the latest of clk_core at FF falls outside it, by 0.1 ps.

6 Not checked
=============

The lanes' registers were read flat and not through the views that the
sign-off sessions time. The memories' clock pins are listed for
information and were not judged. The sign-off clocks check, which judges
registers on port paths, was not run here. TT has no own check, and its
figures come from these sessions alone.
