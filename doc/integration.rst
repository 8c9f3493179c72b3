.. ============================================================================
.. integration.rst: what the SoC provides to Olney-RGM
.. ============================================================================

============================
Olney-RGM integration notes
============================

Olney-RGM merges the downlink resource grid of one 100 MHz carrier for 64
antennas, between the beamformer and the iFFTs of a radio unit SoC, and the
SoC carries two of them, one per carrier. The block is delivered as a
signed-off hard macro with its constraints for the modes ``func`` and
``shift``. Its ports, registers and protocols are specified in the interface
datasheet, and its sizes and clocking in the implementation plan. This
document states what the SoC must provide and what it may assume.

1 Clocks
========

1.1 Input clocks
----------------

clk_core comes from the radio unit's PLL and clk_fh from the 25GbE MAC, at
the rates of the interface datasheet, section 1.1. clk_fh is asynchronous to
clk_core. clk_scan is used in scan shift only. All three enter on the west
edge.

1.2 Divided clocks of the partners
----------------------------------

The block makes clk_div2 and clk_div4 by gating clk_core and drives the
phase of the current core cycle on ``div_phase``. The beamformer and the
AXI4-Lite fabric must take the phase of their clk_div4 and clk_div2 from
``div_phase``. Their launch edges are listed below.

=================== ========= ============================================
Partner             Clock     Launch edge
=================== ========= ============================================
Beamformer          clk_div4  the core edge that starts phase 0
AXI4-Lite fabric    clk_div2  the core edges that start phase 0 and phase 2
=================== ========= ============================================

The block's constraints define clk_div2 and clk_div4 by these edges, each
high for half a core period (section 3.3, E1 and E2), and its timing
assumes them. A beamformer one core cycle late launches at phase 1, and its
beat then has 2.44 ns to the lane's capture instead of 3.26 ns, which after
the 1.46 ns input budget leaves 0.98 ns against 1.2 ns of wiring inside the
block. Static timing of the block cannot see such an offset.

While ``rst_core_n`` is asserted the block's phase counter is held at 3, so
``div_phase`` reads 3 in every cycle. A partner must therefore keep its
divider running while ``div_phase`` is constant, or be reset with the block.
A partner that gated its clock from ``div_phase`` alone would pass every
core edge and run at the full core rate. After release, ``div_phase`` counts
0, 1, 2, 3 from the first core edge, and a partner brings its divider into
step with it before it launches its first transfer.

Each merger drives a separate ``div_phase``, and the two counters agree
only if both blocks leave reset in the same core cycle. Because the timing
of each block assumes partners aligned to its own phase, the SoC must do one
of the following.

* Keep each merger's beamformer bus and AXI4-Lite port on clocks aligned to
  that merger's ``div_phase``.
* Use one phase for both mergers. This requires both ``rst_core_n`` inputs to
  be released from one clk_core register, on a path that the SoC times to
  the first flop of each block's reset synchronizer, and neither merger to be
  reset alone.

1.3 Clock latency
-----------------

The block's constraints count the budgets of each port from the mean clock
arrival at the registers of the port's own clock. The SoC must clock the
partner registers that exchange data with the block's ports with the
latency of the port's clock below, measured from the block's clock pins,
within ±30 ps. An offset beyond the tolerance comes out of the SoC's side
of the port budgets.

The latencies are those of release 2.2, the release to integrate, for each
clock and corner (SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C). Each is
the mean clock arrival at the top's registers of that clock, as the
sign-off command's clocks check gives it, in release 2.2's run of record
(rgm_top-r22, commit 6f873ed; ``make clock-arrival`` prints them from the
report). clk_scan is timed in ``shift``, the others in ``func``.

=========== ===================== ========= ========= ========= ==========
Clock       Partners              SS        TT        FF        Tolerance
=========== ===================== ========= ========= ========= ==========
clk_core    timing unit, iFFTs    353.6 ps  265.0 ps  217.1 ps  ± 30 ps
clk_div2    AXI4-Lite fabric,     397.6 ps  294.6 ps  238.4 ps  ± 30 ps
            interrupt controller
clk_div4    beamformer            381.6 ps  287.4 ps  237.0 ps  ± 30 ps
clk_fh      C-plane MAC           392.6 ps  288.4 ps  230.7 ps  ± 30 ps
clk_scan    tester, in ``shift``  396.0 ps  290.6 ps  232.2 ps  ± 30 ps
=========== ===================== ========= ========= ========= ==========

The top's registers of clk_core, clk_div2, clk_div4 and clk_fh lie within
7.3 ps of their clock's mean at every corner in the sign-off timing sessions
of that run. Those of clk_scan lie from 39.4 ps before to 10.5 ps after its
mean at SS, because in ``shift`` clk_scan drives every tree of the top. The
planned latency of clk_core at SS is 560 ps, 380 ps from the clock port to
the lanes' clock pins and 180 ps inside the lane, against the block's
limit of 595 ps. Read flat with the lanes, the latest clk_core register
arrives at 425.9 ps at SS, every clock's registers lie within 50.3 ps of
each other, and the skew between registers of different clocks that
exchange data is 51.6 ps at worst (clk_core to clk_div2), within the
specification's 100 ps (own skew check of the run of record). The macros'
clock pins load the trees through their typical-only views.

2 Ports
=======

2.1 Port budgets
----------------

The budgets below are the delays outside the block in ``func``, counted from
the mean clock arrival of section 1.3. The window is the period of the
port's clock, and the time inside the block is what remains of it before
uncertainty. The minimum delay of every port is 0 in both modes.

============== ========= ========== ============ ============ ============
Prefix         Clock     Direction  Outside (ns) Window (ns)  Inside (ns)
============== ========= ========== ============ ============ ============
``bf_``        clk_div4  in         1.46         3.2552       1.795
``ifft_``      clk_core  out        0.325        0.8138       0.489
``div_phase``  clk_core  out        0.325        0.8138       0.489
``cp_``        clk_fh    in, out    1.02         2.56         1.54
``axil_``      clk_div2  in, out    0.85         1.6276       0.778
``irq``        clk_div2  out        0.85         1.6276       0.778
``sym_``       clk_core  in         0.445        0.8138       0.369
``scan_out``   clk_core  out        0.20         0.8138       0.614
============== ========= ========== ============ ============ ============

The ``axil_`` budgets in and out add to 1.70 ns, more than the clk_div2
period. Every ``axil_`` output therefore comes straight from a register.
``div_phase`` also comes straight from a register on clk_core, and the SoC
samples it with a clk_core register. ``irq`` (release 1.2) goes to the
interrupt controller in the same control fabric, so it takes the AXI4-Lite
budget, and it comes from a register on clk_div2 through buffers only. ``scan_out`` carries no data in
``func`` and is bounded only so that no port is left untimed. Its bound
leaves the chains of the far lanes the 370 um along the band to the west
edge in release 1.1, where the chain ports moved from the south edge, and
``scan_in`` is held at 0 (section 8). In ``shift`` every data and chain
port has a budget of 2.0 ns against clk_scan.

2.2 Drivers and loads
---------------------

The constraints of both levels assume the port environment below in both
modes, and the sign-off configuration holds them to it.

=============== ================================ ===============================
Item            Value                            Ports
=============== ================================ ===============================
Input driver    BUFx4_ASAP7_75t_R, output Y      every input, clock inputs
                                                 included
Output load     4 fF                             every output
=============== ================================ ===============================

The SoC must drive the block's inputs at least as strongly and place a
buffer next to any output whose load is larger.

2.3 Pin sides
-------------

The ports stand on the edges that the interface datasheet gives, as placed
in release 1.1 and listed below. The east edge holds no port.

======= ===== ============================================================
Edge    Ports Contents
======= ===== ============================================================
North   1,025 ``bf_data`` over the column of the two lanes that take each
              slice, and ``bf_valid`` over the west column
South   288   ``ifft_data``, ``ifft_ant`` and ``ifft_valid`` under the
              column of the two lanes that drive them
West    288   clocks, resets, C-plane, AXI4-Lite, symbol timing,
              ``div_phase`` and every scan port, beside the central band,
              and ``irq`` from release 1.2 (289 ports)
======= ===== ============================================================

Release 1.2 puts ``irq`` on the free M4 track of the west edge nearest to
the middle of the AXI4-Lite pins, at y = 111.468 um, between
``axil_wdata[3]`` (110.988 um) and ``div_phase[1]`` (111.900 um). Every other
pin keeps its shape and place.

Release 1.0 placed the lanes' chain ports (``scan_in`` and ``scan_out``
0 to 31) on the south edge under the lane columns, and its west edge held
224 ports.

3 Constraints and exceptions
============================

The block is signed off with one constraint file for each level and each
mode, ``func`` and ``shift``, with times in ps and capacitances in fF. This
section gives the reference of the port budgets and every timing exception
of both levels, with its reason and the check that holds it.

3.1 Budget reference
--------------------

Each input and output delay of section 2.1 is set against a register clock
pin of the port's clock whose arrival lies nearest the mean arrival of that
clock at every corner (``-reference_pin`` of set_input_delay and
set_output_delay). The mean is taken over the clock's rising-edge
registers, midway between early and late arrival, with macros and clock
gates left out. At the top these are the top's own registers, which the
trees balance to the lanes' mean register arrival within the tolerance of
section 1.3. Before a level's trees are built, the same delays count from
the ideal clock edge.

The constraints set no clock latency of any kind. The budgets therefore
assume that the partner register on the far side of each port is clocked
with an external latency equal to the block's insertion delay, from the
block's clock pin to the mean register arrival, which is the latency of
section 1.3. For the beamformer's clk_div4 and the fabric's clk_div2 this
latency counts from the block's clk_core pin, because the block makes its
divided clocks from clk_core. The SoC sets the latency as follows.

* Before its own clock tree is built, the SoC's timing gives the partner
  registers an ideal clock latency (set_clock_latency) equal to the latency
  of section 1.3 at each corner, with the block's clock pins at 0.
* The SoC's tree brings the partner registers to the arrival at the block's
  clock pin plus that latency, within the tolerance of section 1.3, at
  every corner.
* The budgets of section 2.1 need no further correction, because they
  already count from the mean arrival.

3.2 Checks that hold the exceptions
-----------------------------------

The sign-off command checks that every exception carries a written reason
and matches paths in some mode, but not that a multicycle or false path is
true. That is held by the checks below, which the table of section 3.3
names. The bench runs are ``workload``, ``resets`` and ``cplane`` of the
implementation plan, section 7, which every release takes, and from
release 1.2 on ``irq``, with ``repeat`` from release 2.2 on. CI runs the
bench, the held-data probes and the reset windows in the four-state
simulator twice: on the frozen RTL (release 1.1's, the first three runs)
and on the RTL of release 2.2, the release to integrate, which holds
``irq``, the clock gates of release 2.0 and the mended buffer tags (all
five runs).

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Check
     - What it holds
     - Last run and state
   * - Exceptions check
     - A reason written beside each exception, paths matched in some mode
       and no blanket exception, in both modes.
     - Passed in the whole sign-off runs of record of both levels
       (rgm_lane-r11 and rgm_top-r11 at 28980d1).
   * - Phase assertions
     - Assertions in the RTL that each register on a path between
       clk_core, clk_div2 and clk_div4 loads only at the edges that the
       phase rule of the interface datasheet, section 1.3, allows.
     - Evaluated in every bench run at both levels. The four-state runs of
       CI fail on the simulator's exit code, which a failing assertion in
       the RTL sets, as well as on the bench's last line. No recorded run
       shows a failure.
   * - Bench phase assertions
     - ``beat_held`` and ``request_held``, which hold the testbench's
       beamformer and AXI4-Lite partners to their launch edges, and
       ``phase_counts``, which checks that ``div_phase`` advances.
     - Pass in every bench run at both levels, in the sign-off bench check
       and in the four-state runs of CI. A failure counts against the
       run's verdict.
   * - Handshake assertions
     - Assertions in the RTL that the data of a clk_fh crossing stay
       stable while its request or acknowledge is high.
     - As the phase assertions.
   * - Held-data probes
     - A wrapper around the bench (``make sim-handshakes``) that fails if a
       word of the three handshakes changes while its request is high, or
       if a take sees another word than the one launched, and that counts
       each probe's handshakes and takes. A probe that saw none fails.
     - Pass in every probed run of CI on both RTLs, and every probed run
       takes a word on each probe (the ``irq`` run reads ``CP_CTRL`` for
       ``cps_rdata``). Each probe was seen to fail on a copy of the RTL that
       changes its word under the request, and the ``cps_rdata`` probe on
       the ``irq`` run without its read.
   * - Reset windows
     - A bench of its own (``make sim-reset-windows``) that resets the
       sending or the receiving side at each cycle of every handshake's
       window, with the held-data probes, and checks that each handshake
       returns to idle, that the answers to interrupted accesses follow
       the interface datasheet (section 8.2 and section 9), and that a
       symbol goes out afterwards. Every count must be non-zero.
     - Passes in CI on both RTLs. It failed with 50 failures on the RTL from before the
       held words lost their reset. It reads signals inside the design, so
       it runs on the RTL only, and fill_req is never taken after a parser
       reset at the nominal clock periods, so that window is not shown.
   * - Crossings check
     - Every crossing listed with its scheme, and each reset input reaching
       only its synchronizer.
     - The reset entry failed on the first routed top, whose synthesis had
       merged the synchronizer's scan bypass into an OA222 cell. With the
       bypass built from kept cells every entry passes in the top's run of
       record (rgm_top-r11 at 28980d1).
   * - Scan shift simulation
     - A pattern through each chain in ``shift``.
     - Lane, 4 of 4 chains. Top, 36 of 36 chains, in the own checks of
       the run of record at 28980d1.

No recorded run shows an assertion failing on a partner that breaks the
phase rule, because the testbench's partners keep it.

3.3 Exceptions
--------------

Every exception of both levels and both modes is listed below. No level
disables a timing arc or declares clock groups. Every false path applies to
hold alone, and none joins clk_core, clk_div2 and clk_div4, so every path
between these three clocks is timed for setup and hold. No exception is set
between clk_div4 and clk_fh, because the RTL joins no register of one to
the other. A gap marks an exception that no check beyond the exceptions
check holds.

.. list-table::
   :header-rows: 1
   :widths: 4 9 17 20 27 23

   * - No.
     - Level, mode
     - Command
     - Covers
     - Reason
     - Held by
   * - E1
     - top, func
     - create_generated_clock ``-edges {1 2 5}``
     - clk_div2 on the output of the clk_div2 gate, from clk_core
     - The gate passes the core edges that start phase 0 and phase 2, so
       the clock rises with clk_core there and is high for half a core
       period. The kit's gate has no arc from its enable to its output,
       so the latency is traced through its clock pin.
     - Phase assertions in ``rgm_clocks``, that each clk_div2 edge ends
       phase 1 or 3 and that the reset is released only in phase 3.
       ``phase_counts``.
   * - E2
     - top, func
     - create_generated_clock ``-edges {1 2 9}``
     - clk_div4 on the output of the clk_div4 gate, from clk_core
     - As E1, with the core edge that starts phase 0.
     - Phase assertion in ``rgm_clocks``, that each clk_div4 edge ends
       phase 3. ``phase_counts``.
   * - E3
     - top, func
     - set_case_analysis 0
     - ``scan_mode``, ``scan_en``
     - The root muxes pass clk_core and clk_fh, the reset synchronizers
       are in use and the flops take their functional data.
     - Gap. The SoC's settings of section 8 only, which the testbench
       keeps.
   * - E4
     - top, func
     - set_case_analysis 0
     - ``clk_scan``
     - The tester's clock is idle in the functional mode.
     - Gap. The SoC's settings of section 8 only, which the testbench
       keeps.
   * - E5
     - top, func
     - set_case_analysis 0
     - ``scan_in[35:0]``
     - The test controller holds the chain inputs at 0, and the chains
       are timed in ``shift``.
     - Gap. The SoC's settings of section 8 only, which the testbench
       keeps.
   * - E6
     - top, func
     - set_multicycle_path ``-setup 4 -end``, ``-hold 3 -end``
     - ``bf_data``, ``bf_valid`` to clk_core
     - The beamformer launches a beat at the start of phase 0 and holds it
       for a whole clk_div4 period. The lanes take it only at the core
       edge that ends phase 3.
     - ``beat_held``. Phase assertion in ``rgm_lane_capture``. The partner
       rule of section 1.2, which static timing cannot see and no run
       breaks.
   * - E7
     - top, func
     - set_multicycle_path ``-setup 4 -start``, ``-hold 3 -start``
     - ``u_seq.ssb_start``, ``u_seq.ssb_sym_id`` to clk_div4
     - Both change only at the core edge that ends phase 3, which is a
       clk_div4 edge, and hold for the whole clk_div4 period.
     - Phase assertions in ``rgm_seq`` and in ``rgm_ssb``.
   * - E8
     - top, func
     - set_multicycle_path ``-setup 4 -end``, ``-hold 3 -end``
     - tone registers of ``u_ssb`` (``tone_sync``, ``tone_qpsk``,
       ``tone_i_negative``, ``tone_q_negative``, ``ssb_valid``) to
       clk_core
     - The tone changes only on clk_div4 edges, and each lane takes it at
       the core edge that ends phase 3.
     - Phase assertions in ``rgm_ssb`` and at the lane's SSB hold register
       in ``rgm_lane``.
   * - E9
     - top, func
     - set_multicycle_path ``-setup 2 -end``, ``-hold 1 -end``
     - ``u_regs.lane_cfg_we``, ``lane_cfg_addr``, ``lane_cfg_data`` to
       clk_core
     - A lane write is launched by clk_div2 and held for one of its
       periods. Each lane takes it at the core edges that end phase 1 and
       phase 3.
     - Phase assertions in ``rgm_regs`` (a strobe lasts one clk_div2
       period), at the lane's configuration port and in ``rgm_clocks``.
   * - E10
     - top, func
     - set_multicycle_path ``-setup 2 -end``, ``-hold 1 -end``
     - ``u_regs.seq_sts_clr`` to ``u_seq.seq_sts``
     - The clear is a clk_div2 strobe, and ``seq_sts`` loads only at the
       core edges that end phase 1 and phase 3.
     - Phase assertions in ``rgm_regs`` and ``rgm_seq``.
   * - E11
     - top, func
     - set_multicycle_path ``-setup 2 -start``, ``-hold 1 -start``
     - ``u_seq.seq_sts`` to clk_div2
     - ``seq_sts`` changes only at clk_div2 edges, and ``rgm_regs`` reads it
       on clk_div2, also into ``irq`` from release 1.2.
     - Phase assertion in ``rgm_seq``.
   * - E12
     - top, func
     - set_multicycle_path ``-setup 2 -start``, ``-hold 1 -start``
     - through each lane's ``sts_flags`` pins to clk_div2
     - A lane's status register loads on the same edges as ``seq_sts``,
       whatever register of clk_div2 reads it, ``irq`` included.
     - Phase assertion at the lane's status register in ``rgm_lane``.
   * - E13
     - top, func
     - set_multicycle_path ``-setup 2 -start``, ``-hold 1 -start``
     - SSB settings and PBCH write of ``u_regs`` (``cfg_cell_id``,
       ``cfg_enable``, ``cfg_even_only``, ``cfg_offset``, ``occ``,
       ``pbch_we``, ``pbch_addr``, ``pbch_wdata``) to clk_div4
     - They load only at clk_div2 edges that are also clk_div4 edges, and
       hold for a whole clk_div4 period.
     - Phase assertion in ``rgm_regs``.
   * - E14
     - top, func
     - set_multicycle_path ``-setup 2 -end``, ``-hold 1 -end``
     - ``u_ssb.pbch_done`` to the registers of ``u_regs``
     - The flag holds for a whole clk_div4 period and is taken only at the
       clk_div2 edge that ends it. The capture side is named by its
       registers, because the timer merges multicycles of equal multiplier
       and target and then drops the ``-end`` of this one.
     - Phase assertion in ``rgm_regs``.
   * - E15
     - top, func
     - set_max_delay 1000 ``-ignore_clock_latency``
     - from ``rst_core_n``, ``rst_fh_n``
     - Both resets are asynchronous to every clock. Each reaches only the
       clear pins of its synchronizer, and the bound keeps that route
       short.
     - The crossings check's reset entry, which passes in the top's run of
       record (rgm_top-r11 at 28980d1), and the bench run ``resets``.
   * - E16
     - top, func
     - set_false_path ``-hold``
     - from ``rst_core_n``, ``rst_fh_n``
     - As E15. An asynchronous input has no hold requirement.
     - As E15.
   * - E17
     - top, func
     - set_max_delay 813.8 ``-ignore_clock_latency``
     - clk_core to clk_fh and back, with the paths from the last flops of
       the clk_fh chains to ``scan_out``
     - The descriptor handover and return cross through two-flop
       synchronizers, with their data held stable under the request. The
       bound is one period of the faster clock, so that the data settle
       before the request is seen.
     - Crossings check, data entries not yet judged, with the ``scan_out``
       paths listed as carrying no data. Handshake assertions in
       ``rgm_seq`` and ``rgm_cplane``.
   * - E18
     - top, func
     - set_max_delay 1627.6 ``-ignore_clock_latency``
     - clk_div2 to clk_fh and clk_fh to clk_div2
     - As E17, for the C-plane settings handshake and the parser's reset
       flag.
     - Crossings check, data entries not yet judged. Handshake assertion
       on ``cps_rdata`` in ``rgm_cplane``. Gap for ``cps_we``, ``cps_word``
       and ``w_data`` of ``rgm_regs``, which no assertion holds under
       ``cps_req``.
   * - E19
     - top, func
     - set_false_path ``-hold``
     - clk_fh to clk_core and clk_div2, and back
     - The synchronizers take the data only after the request has
       settled, so these crossings have no hold requirement.
     - As E17 and E18.
   * - E20
     - top, shift
     - set_case_analysis 1
     - ``scan_mode``
     - The root muxes select clk_scan, the divider gates are held open and
       the reset synchronizers are bypassed.
     - Scan shift simulation of the top, 36 of 36 chains.
   * - E21
     - top, shift
     - set_case_analysis 1
     - ``scan_en``
     - Every flop shifts.
     - As E20.
   * - E22
     - top, shift
     - set_case_analysis 0
     - ``clk_core``, ``clk_fh``
     - The root muxes shut out the functional clocks, which are taken as
       idle.
     - Gap. The SoC's settings of section 8 only.
   * - E23
     - top, shift
     - set_max_delay 5000 ``-ignore_clock_latency``
     - from ``rst_core_n``, ``rst_fh_n``
     - With the synchronizers bypassed each reset port reaches the reset
       logic of every flop in its domain. It stays asynchronous and is
       bounded to half the clk_scan period.
     - Gap. A crossing entry with its reason, and the SoC's settings of
       section 8. No run shifts with a reset moving.
   * - E24
     - top, shift
     - set_false_path ``-hold``
     - from ``rst_core_n``, ``rst_fh_n``
     - As E23.
     - As E23.
   * - E25
     - lane, func
     - set_case_analysis 0
     - ``scan_en``
     - Scan shift is off in the functional mode.
     - As E3, because the top drives the lane's ``scan_en`` from its own
       port.
   * - E26
     - lane, func
     - set_multicycle_path ``-setup 4``, ``-hold 3``
     - ``bf_data``, ``bf_valid`` to ``u_capture.beat_data`` and
       ``u_capture.bus_valid``
     - As E6, at the lane's pins.
     - ``beat_held`` and the phase assertion in ``rgm_lane_capture``, in
       the lane's sign-off runs of the same bench.
   * - E27
     - lane, func
     - set_multicycle_path ``-setup 4``, ``-hold 3``
     - ``ssb_tone``, ``ssb_valid`` to ``ssb_tone_pin`` and
       ``ssb_valid_pin``
     - The tone changes only on clk_div4 edges, and these registers load
       only at the core edge that ends phase 3.
     - Phase assertion at the lane's SSB hold register.
   * - E28
     - lane, func
     - set_multicycle_path ``-setup 2``, ``-hold 1``
     - ``cfg_we``, ``cfg_addr``, ``cfg_data`` to their pin registers
     - A write is launched by clk_div2 and held for its period, and the pin
       registers load only at the core edges that end phase 1 and phase 3.
     - Phase assertions at the lane's configuration port and in
       ``rgm_regs``.
   * - E29
     - lane, func
     - set_multicycle_path ``-setup 2``, ``-hold 1``
     - ``sts_flags`` registers to the ``sts_flags`` ports
     - The status register loads only at the core edges that start phase 0
       and phase 2, and ``rgm_regs`` takes it one clk_div2 period later.
     - Phase assertion at the lane's status register.
   * - E30
     - lane, shift
     - set_case_analysis 1
     - ``scan_en``
     - Every flop shifts.
     - Scan shift simulation of the lane, 4 of 4 chains.
   * - E31
     - top, shift, from release 1.3
     - set_multicycle_path ``-hold 1``
     - to the D input of every top scan flop (SDFH) and to each lane's
       ``bf_data`` and ``bf_valid`` pins
     - ``scan_en`` holds SE of every scan flop at 1, so no D input captures
       while the chains shift. The lanes' bus pins end at the D inputs of
       their capture flops, whose hold arc the lane's view carries without
       a condition. The check moves to the clk_scan edge before rather
       than being cut, so that a data port keeps a hold check.
     - The netlist proof (``make checks-exception``): each named pin
       reaches only D inputs of scan flops whose SE comes from ``scan_en``.
       The top's scan shift simulation with the bus driven at random
       (``make checks-scan-bus``).

E4, E5 and E22 rest only on the SoC's settings of section 8, and E23 and
E24 on a listed crossing. E15 and E16 are held by the crossings check, which
passes in the top's run of record.

4 Beamformer delivery
=====================

The beamformer delivers each symbol's 6,552 beats at one beat a clk_div4
period, with beat 0 inside the window of the interface datasheet, section
4.2, which counts from the block's start cycle *t*:sub:`s`. The start falls
16 to 19 core cycles after the accepted ``sym_strobe`` in cycle
*t*:sub:`0`, because it is the first phase 0 at or after *t*:sub:`0` + 16.
A beamformer timed from the strobe alone therefore presents beat 0 between
*t*:sub:`0` + 1,907 and *t*:sub:`0` + 3,216 core cycles (1.552 to 2.617 us),
which lies inside the window for every phase of the strobe. ``bf_valid`` is
common to all lanes, and all lanes take the same beat.

5 Resets
========

Both reset inputs may be asserted at any time, without a running clock, and
the block releases each internally after two cycles of its domain's clock.
The constraints treat them as below.

============== ==================== ========================== ==========================
Port           Domains              ``func``                   ``shift``
============== ==================== ========================== ==========================
``rst_core_n`` clk_core, clk_div2,  asynchronous, 1,000 ps at  synchronizer bypassed,
               clk_div4             most, no hold check        5,000 ps at most, held high
``rst_fh_n``   clk_fh               as ``rst_core_n``          as ``rst_core_n``
============== ==================== ========================== ==========================

The bound of 1,000 ps is longer than a core period and is not timed against
clk_core. An SoC that releases both mergers from one register (section 1.2)
must therefore time that path itself, with the route inside each block
included. The SoC must also meet the requirements below.

* The domain's clock runs for at least 8 of its cycles while its reset is
  asserted. Every flop outside the synchronizers takes a synchronous reset,
  and the divided domains are reset only after the phase counter has reached
  3 and their retimed reset has passed one register, three core edges in
  all. The remaining cycles cover the registers that carry the reset across
  the block.
* The ready outputs come from registers, so each falls at the first edge of
  its clock after its reset is asserted. A transfer that completes at that
  edge is lost with the rest of the domain's state.
* The AXI4-Lite fabric is quiet when ``rst_core_n`` is asserted, or is reset
  with the block, because a transaction in flight is lost.
* The beamformer and the fabric follow section 1.2 across ``rst_core_n``.
  Output resumes at the first strobe accepted after release, and that symbol
  takes the default descriptor.
* After ``rst_fh_n`` the C-plane MAC resynchronizes through message framing.
  The block discards beats through the first ``cp_tlast`` after release, so
  the MAC must keep ``cp_tlast`` on the last beat of every message, and it
  loses at most the message in flight or the first one after release. The
  section table is emptied, and the C-plane source must send again the
  sections of all symbols that have not yet been walked.

6 Supply
========

The block is fed at M9 from the SoC's bumps, with each rail's bumps on a
50 um pitch over the whole block. Its static IR drop is at most 3% per rail,
counted from those feed points and shared as 0.5% inside the lane and 2.5%
at the top. The drop in the package and bumps lies outside this budget.

The sign-off drop analysis places the bumps as below, on the release 1.1
die of 374.328 × 233.820 um. Both rails use the same seven columns, and
their rows alternate every 25 um. A bump stands at least 16 um inside each
edge. Positions are the bump centres from the die's south-west corner.

====== ============================== ==============================
Rail   Columns (um)                   Rows (um)
====== ============================== ==============================
VDD    25 to 325, every 50            25 to 175, every 50
VSS    25 to 325, every 50            50 to 200, every 50
====== ============================== ==============================

Each bump is taken as five points 4 um apart along the M9 strap of its rail
nearest to it, over the 16 um of its pad. The points are written into the
sign-off configuration by the project's bump script from the layout's
straps. The drop figures hold for bumps on this pattern. The release 1.0 die
of 441.072 × 275.670 um had nine columns from 25 to 425 um and rows up to
225 um (VDD) and 250 um (VSS). Its points were taken on the M9 straps of an
earlier grid with a third of the straps, so for 30 of its 45 VDD bumps and
36 of its 45 VSS bumps they lie on a strap of the bump's rail that is not
the nearest, up to 10.46 um from the bump's centre. For one VDD column
(425 um) and three VSS columns (25, 175 and 325 um), 20 bumps in all, that
strap does not reach under the 16 um pad, so the release 1.0 drop figures
were computed with those feed points up to 2.5 um beyond their pads.

The analysis takes each macro's power from its Liberty view under the
activity of the workload run at TT, and each lane's from the lane's own
run. The block drew 238.5 mW in the run of record of release 1.1
(rgm_top-r11, commit 28980d1), with each lane at 6.67 mW, within the
estimate of 220 to 340 mW in the implementation plan, section 5.3. The
macros' powers below are those of release 1.0's run of record (rgm_top_full,
commit fd16672), whose block drew 238.2 mW.

Release 1.3 draws 237.530 mW at TT on the sustained workload (run of
record at commit be37239, rgm_top-r13), against 238.503 mW in release 1.2.
The SoC should budget the figures below, which come from that run and from
the breakdown in the run records ("Release 1.3 power recovery"). The SRAM
figures rest on typical-only views and on the fixed share per macro of the
limits, so they are estimates, and so is the total. Leakage is the whole
block's at each corner, lanes included. The SRAMs' 3.61 mW of it is their
typical view's at every corner, an estimate.

======================================= ============= ============= =============
Part, release 1.3                       TT (mW)       SS (mW)       FF (mW)
======================================= ============= ============= =============
Whole block, workload                   237.53        n/a           n/a
Eight lanes, workload                   53.37         n/a           n/a
SRAMs, workload (estimate)              177.07        n/a           n/a
Top's own cells, workload               7.10          n/a           n/a
Leakage, whole block                    3.84          5.29          3.75
======================================= ============= ============= =============

==================== ===== ===============
Macro                Count Power each (mW)
==================== ===== ===============
fakeram_256x64       24    3.44
fakeregfile_128x64   3     4.48
fakeram7_128x64      1     0.96
==================== ===== ===============

7 Software
==========

7.1 C-plane timing
------------------

The sections of a symbol must have fully arrived before the strobe of the
symbol before it, as the late rule of the interface datasheet, section 6.3,
states. The C-plane source must therefore lead each symbol by at least one
symbol period at the block's port. The section table holds 32 sections in
arrival order and reuses an entry only when every older entry has been
removed, so no more than 32 sections may arrive from the oldest live one on.
An entry stays live until the walk of its last symbol.

7.2 Weights, gains and PBCH
---------------------------

Each lane holds ``SSB_WEIGHT_SETS`` weight sets. The value is planned at 4
and is fixed at trial synthesis, between 2 and 7, and the hand-off states the
value built. With fewer sets than SSB beams, software shares each set among
several SSB indices and reloads it between their blocks, as below.

* A set is reloaded only while no SSB RE names it, which is after the last
  output tone of the last symbol that names it and before the start of the
  next symbol that names it.
* A reload is 64 writes, eight antennas in each of the eight lanes, because
  each lane has a separate configuration space.
* A set that a descriptor names but the lane does not hold gives a zero SSB
  term and sets ``bad_wset``.
* A gain table entry is changed only while no RE names it, or a tone may use
  either value.
* Weights and gains do not read back, so software keeps a copy. After
  ``rst_core_n`` they return to their reset values and must be written again
  before the next SSB.

PBCH bits are loaded for an SSB index between its SSB blocks, as the
interface datasheet, section 8.4, states.

7.3 Interrupt
-------------

From release 1.2, ``irq`` is a level interrupt on clk_div2 (interface
datasheet, section 8.5). The SoC's interrupt controller samples it as a
level, through a synchronizer of its own if it runs on another clock, and
ignores it while ``scan_mode`` is 1. A handler reads ``IRQ_STS``, reads
``SEQ_STS`` or ``LANE_STS[i]`` for the causes that it shows, clears them by
writing 1s, and returns after the write response. ``irq`` is already low at
that response unless a cause is still set, so the handler never sees the
old level. An event that meets the clear raises ``irq`` again one or two
clk_div2 cycles later, which the handler takes as a new interrupt.
Software tells release 1.2 by the ``ID`` value 0x52474D32 before it enables
any cause in ``IRQ_EN``. After each core reset ``IRQ_EN`` is 0, and the
first symbol sets desc_mismatch, so a driver should clear ``SEQ_STS`` before
it enables that cause.

8 Scan
======

``scan_mode`` is static and is 0 in functional use. It changes only while
the clocks are stopped, because the root muxes have no glitch protection. In
``shift`` every flop of the block shifts on clk_scan through 36 chains of at
most 1,500 flops, so one load takes at most 1,500 clk_scan cycles.

The sign-off run times each mode with the test ports held as below, and the
SoC must hold them the same way.

============================= ============ ============================
Port                          ``func``     ``shift``
============================= ============ ============================
``scan_mode``                 0            1
``scan_en``                   0            1
``scan_in[35:0]``             0            chain data, 2.0 ns budget
``scan_out[35:0]``            no data      chain data, 2.0 ns budget
``clk_scan``                  low          100 MHz
``clk_core``, ``clk_fh``      running      low
``rst_core_n``, ``rst_fh_n``  section 5    high while the chains shift
============================= ============ ============================

No mode with ``scan_mode`` at 1 and ``scan_en`` at 0 is constrained, so
scan capture is not signed off.

9 Hand-off views
================

9.1 Views
---------

Each level's views are written from its routed database by ``make
handoff``. For release 2.2, the default and the release to integrate, the
lane's go to ``build/r21/rgm_lane/handoff/`` and the top's to
``build/r21/rgm_top_r22/handoff/``, where the table below names
``top-handoff`` or ``handoff`` for the top; ``r22-handoff`` builds them.
``TOP_RELEASE`` selects an earlier release: ``build/r21/rgm_top/handoff/``
for 2.1, ``build/r20/`` for 2.0, ``build/r11/rgm_top_r13/handoff/``,
``build/r11/rgm_top_eco/handoff/`` and ``build/r11/rgm_top/handoff/`` for
1.3, 1.2 and 1.1 with the lane in ``build/r11/rgm_lane/handoff/``, and
``build/`` for release 1.0 with ``FLOORPLAN=1.0``. None of them is
committed. The corners are those of the
kit's cells, SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, and FF at
0.77 V and 0 C. A view that needs a run of the layout tool is written
again only when the content of its inputs changes. The views of both
levels are listed below, with the make target that builds each. ``make
handoff`` builds all of them.

========= ====================== ====================================== ================== ================
Level     View                   File                                   Corner or mode     Target
========= ====================== ====================================== ================== ================
rgm_lane  GDS                    ``rgm_lane.gds``, a link to the        all                ``handoff``
                                 merged layout
rgm_lane  Abstract LEF           ``rgm_lane.lef``                       all                ``lane-handoff``
rgm_lane  Liberty                ``rgm_lane_SS.lib``, ``_TT``, ``_FF``  SS, TT, FF; func   ``lane-handoff``
rgm_lane  Netlist                ``rgm_lane.v``                         all                ``handoff``
rgm_lane  Netlist with supplies  ``rgm_lane.pg.v``                      all                ``handoff``
rgm_lane  SPEF                   ``rgm_lane_SS.spef``, ``_TT``, ``_FF`` SS, TT, FF         ``lane-handoff``
rgm_lane  SDC                    ``rgm_lane.func.sdc``,                 func, shift        ``handoff``
                                 ``rgm_lane.shift.sdc``
rgm_lane  Model SDC              ``rgm_lane_func.sdc``                  func               ``lane-handoff``
rgm_top   GDS                    ``rgm_top.gds``, a link to the layout  all                ``handoff``
                                 with lanes and macros merged
rgm_top   Abstract LEF           ``rgm_top.lef``                        all                ``handoff``
rgm_top   Liberty                ``rgm_top_SS.lib``, ``_TT``, ``_FF``   SS, TT, FF; func;  ``handoff``
                                                                        estimate
rgm_top   Netlist                ``rgm_top.v``                          all                ``top-handoff``
rgm_top   Netlist with supplies  ``rgm_top.pg.v``                       all                ``handoff``
rgm_top   DEF                    ``rgm_top.def``                        all                ``top-handoff``
rgm_top   SPEF                   ``rgm_top_SS.spef``, ``_TT``, ``_FF``  SS, TT, FF         ``handoff``
rgm_top   SDC                    ``rgm_top.func.sdc``,                  func, shift        ``top-handoff``
                                 ``rgm_top.shift.sdc``
rgm_top   Model SDC              ``rgm_top_func.sdc``                   func               ``handoff``
========= ====================== ====================================== ================== ================

Each abstract closes every layer that its level uses over the whole
outline, M1 to M9 at the top, except at the pins. The top's supply pins
are on M9 and the lane's on M6.

The netlist is the one written with the routed database. The netlist with
supplies also connects VDD and VSS of every cell, lane and macro, and both
keep the fill and tap cells. The mode SDC files are the committed
constraints, and they source the sign-off command's port-budget procedures
from ``/opt/signoff/sdc.tcl``, which the SoC must provide or replace.

ASAP7 has one set of extraction rules, so the three SPEF files of a level
are the same extraction. Each is written in its corner's run, and they
differ only in the rounding of a last digit (103 of 1.8 million lines at
the top).

The fakeram macros have a typical Liberty view only, which the flow reads
at every corner. The top's Liberty at every corner rests on it and is an
estimate, and so is any timing of the top's netlist. The top's LEF, netlist,
DEF, SPEF and SDC do not depend on it, and the lane holds no macro. The
macros have an abstract only, so they are empty cells in the top's GDS and
the SoC merges their layouts.

9.2 Timing models
-----------------

Each level's Liberty model is written in a tool run of its own, with only
that corner's Liberty loaded and, at the top, the lane's model of the same
corner. The run reads the functional SDC without its
``set_driving_cell`` lines (the model SDC), because the driving cell would
otherwise be counted into every arc. The models therefore describe the
``func`` mode, and shift is timed from the netlist, the SPEF and the shift
SDC.

The model leaves out path exceptions that are given with ``-through`` or
``-to``. At the top these are the multicycle paths of the ``bf_`` ports
and of the phase rule paths, and the model is pessimistic on them. The
divided clocks are generated inside the block, so the model relates every
port to ``clk_core`` or ``clk_fh``, and the SoC's constraints must carry
the multicycle of the ``bf_`` ports (setup 4 and hold 3 core cycles at the
capture end).

9.3 User check
--------------

``make handoff-check`` reads the views as the SoC would, in tool runs of
their own, and builds nothing, so a missing view fails it. The checks are
listed below. A run passes only when it exits with 0 and prints its
own PASS line, and a missing or empty file, a LEF or Liberty file that
does not parse, or a timing report without a figure fails it.

==================== ===================================================================
Part                 Check
==================== ===================================================================
Abstract and model   At each corner, the LEF and the Liberty file are read with the
                     kit's technology LEF only, and the level is linked as the one cell
                     of a wrapper. The LEF macro is a block with a size, at least two
                     supply pins and a shape on every pin. The Liberty cell has exactly the LEF's
                     signal pins, with the same directions, and setup, hold and
                     clock-to-output arcs. Its nominal voltage and temperature are those
                     of the kit's cells at the same corner.
Timing               For each mode at SS and FF, the level's netlist is linked with the
                     kit's Liberty of that corner and, at the top, the lane's hand-off
                     LEF and Liberty. The SPEF is read, the SDC is read with propagated
                     clocks, and every driver with a load must be annotated. The worst
                     setup and hold slack are printed and are not judged here.
==================== ===================================================================

The slack figures of the check's run on the views of the sign-off run of
record of release 1.1 (commit 28980d1, built from an empty folder) are
listed below, setup at SS and hold at FF. The top's figures rest on the typical-only macro views and on
the lane's Liberty view, so they are estimates, and they are not judged
here. Sign-off's own timing of the flat top is the one of record.

========= ====== ================ ===============
Level     Mode   Setup, SS (ps)   Hold, FF (ps)
========= ====== ================ ===============
rgm_lane  func   +22.1            +8.3
rgm_lane  shift  +7,374.0         +8.3
rgm_top   func   +66.3            +14.2
rgm_top   shift  +3,856.3         +11.4
========= ====== ================ ===============

10 Release 2.0
==============

Release 2.0 gates the clocks of the 28 memories and of 17 register groups
in each lane, with the same pins, budgets and exceptions as release 1.3
(E31 included). Its run of record at commit 00257a0 (Run records, "Release
2.0 clock gating", section 9) gave the block's workload power at TT below.
Releases 2.1 and 2.2 keep its pins, budgets and exceptions.

============================================ ============== ==============
Figure                                       Release 1.3    Release 2.0
============================================ ============== ==============
Workload power at TT, whole block            237.530 mW     149.165 mW
New exceptions                               n/a            none
============================================ ============== ==============

The memories' figures rest on typical-only views that charge their clock
pins at every edge, so the memory share of the saving is an estimate. In
release 2.0 the clk_div4 tree stood after the lanes' mean at SS, because
the tree builder balanced its registers to the PBCH memory's clock pin at
the east end of the band.

11 Release 2.1 spare cells
==========================

Release 2.1 lays release 2.0's RTL out again with spare cells for changes
in metal alone. Its pins, budgets, modes and exceptions are those of
release 2.0, and the spares change nothing at the ports or in the test
modes: they drive no net, their inputs are tied low, and the spare flops
stay off the scan chains. The plan's section 11 derives them.

11.1 Kinds, count and places
----------------------------

An island holds the RVT cells below in two abutting rows, centred on
their shared row boundary. Every input is on the island's one TIELOx1 and
every output is open.

=================== ===== ========================================
Cell                Count Use
=================== ===== ========================================
INVx1_ASAP7_75t_R   3     inversions, a constant 1 from the tie
BUFx2_ASAP7_75t_R   1     a leg longer than 30 um
NAND2x1_ASAP7_75t_R 3     added or changed terms
NOR2x1_ASAP7_75t_R  2     added or changed terms
SDFHx1_ASAP7_75t_R  1     one more register
ICGx2_ASAP7_75t_R   1     a register on a gated clock
TIELOx1_ASAP7_75t_R 1     ties the island's inputs
=================== ===== ========================================

Each lane holds 24 islands on a lattice of 4 columns by 6 rows, the same
in every copy, and the top holds 57 in the band between the lane rows.
Every name begins with ``spare_``, then the island's column and row and
the cell's kind and number (``spare_c2_r3_nand21``), and the island's tie
net is ``spare_c<i>_r<j>_tie``. The spares of a level are found by query
on its routed database, for example::

    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            puts "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
        }
    }

11.2 A metal-only change
------------------------

A change takes the spares nearest the logic that it joins: a clk_core
register of either level has an island within 14.4 um, and every other
register of the top within 20 um. It cuts the tie's metal to each input
that it uses and wires the input to its new net, and wires the outputs
that it uses. A spare flop's CLK joins the leaf net of the clock tree that
clocks its neighbours, at most four new sinks on a leaf, and a spare clock
gate's SE joins ``scan_en``. A used spare flop stays off the chains unless
the change also rewires the chain and runs the scan shift check again. No
spare may be moved, sized or swapped to another threshold voltage, since
that changes the base layers.

A change of the lane alters, at the lane, its routed database, DEF, GDS,
netlist, SPEF of each corner and Liberty views, and at the top the merged
GDS and the flat netlist and SPEF that include the lane. The lane's LEF
abstract, its pins and outline do not change. A change of the top alters
the top's routed database, DEF, GDS, netlist and SPEF and its own views.

11.3 Sign-off of a change
-------------------------

A change is signed off at each level that it touches with the level's own
sign-off configuration and a ``[frozen]`` table that compares the new
layout with release 2.1's, so that only metal and vias may differ:

.. code-block:: toml

    [frozen]
    start = "build/r21/rgm_lane/9_route.def"
    keep  = ["base_layers", "pins", "outline"]

``base_layers`` requires the same cells in the same places, fill included,
so a moved, sized, added or removed cell fails it. The change's own
equivalence run compares the layout with the changed RTL, and its timing,
power and drop checks run as for the release.

12 Release 2.2
==============

Release 2.2 is the release to integrate. It mends the descriptor buffer
rule of the interface datasheet, section 6.5, in metal alone on release
2.1's routed top, and keeps release 2.1's lane as it is. Its pins,
budgets, modes, exceptions and scan chains are those of release 2.1, and
only the top's views change (routed database, DEF, GDS, netlists, SPEF and
Liberty views). Its clock latencies are those of section 1.3.

The change takes eight cells of island ``c4_r3``, which stands 2 um from
the sequencer's two buffer tags, and adds, removes, sizes and moves no
cell. For each tag b the two hold terms of its next-state gate read
QN | use_b in place of the tag's QN, where use_b is the accepted strobe
that finds buffer b ready. The cells used are listed below. The island's
BUFx2, SDFHx1 and ICGx2 stay free and tied, as do the other 56 islands.

=================== ===== =========================================
Cell                Count Function
=================== ===== =========================================
NAND2x1_ASAP7_75t_R 3     !(accept & ready), !use_0, hold term of 0
NOR2x1_ASAP7_75t_R  2     use_1, !(hold term of 1)
INVx1_ASAP7_75t_R   3     accept & ready, tag 0, hold term of 1
=================== ===== =========================================

The change is ``eco/r22/edits.tcl`` on release 2.1's database, run by
``flow/eco_metal.tcl``, which stops if a cell is added, removed, sized or
moved and routes the 14 nets that the edits touch. Its sign-off
configuration compares the layout with release 2.1's in a ``[frozen]``
table that keeps ports, placement, base layers, clock tree, pins, pin
order and outline (section 11.3).
