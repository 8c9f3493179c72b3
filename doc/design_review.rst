.. ============================================================================
.. design_review.rst: review findings and their coverage
.. ============================================================================

=======================
Olney-RGM design review
=======================

The plan of Olney-RGM was reviewed against the requirements before design
work began, by working concrete cases through it and recomputing its
budgets. Each finding was fixed in the specification, or kept with a reason,
and each is covered by a testbench run, an assertion in the RTL, the
constraints or a sign-off check. Run names are those of the implementation
plan, section 7.

The states in the tables are defined below. The three testbench runs pass
both in the sign-off bench check and in the four-state simulator.

============================= ================================================
State                         Meaning
============================= ================================================
passes                        The runs and RTL assertions that cover the item
                              pass.
timing, at sign-off, open     The item is judged by the timing checks of the
                              sign-off runs of the routed levels, which have
                              not passed yet. No item is in this state since
                              the runs of record passed.
layout, at sign-off, open     The item is judged by the layout checks of the
                              same runs, which have not passed yet. No item
                              is in this state.
============================= ================================================

1 Findings
==========

The findings are listed below in the order of the review, serious ones
first.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
     - State
   * - R1
     - No port carried the divider phase, so a beamformer one core cycle late
       had 0.98 ns left after its 1.46 ns input budget against 1.2 ns of top
       wiring, and static timing passed it.
     - serious
     - ``div_phase`` is driven from a register, and the partners take their
       phase from it.
     - Every run, whose beamformer and AXI4-Lite models launch from
       ``div_phase``, with the testbench assertions ``beat_held``,
       ``request_held`` and ``phase_counts``. RTL phase assertions in
       ``rgm_lane_capture`` and ``rgm_clocks``. Strobes in phases 0 and 1
       (``workload``) and 2 and 3 (``resets``). Port budgets in the top's
       constraints, judged by the sign-off sdc and slack checks. No run has
       a partner that is a cycle late, because the models are correct
       partners.
     - passes
   * - R2
     - With the phase counter held at 0 in reset, neither divider gate
       opened. The divided domains were not reset and
       ``axil_awready`` came up unknown.
     - serious
     - The counter is held at 3 in reset, so both gates pass every core
       edge.
     - Power-on reset in every run and the core reset in ``resets``, with
       ``div_phase`` at 3, the ``ifft_`` outputs quiet and the AXI4-Lite
       readys low during reset. RTL assertion in ``rgm_clocks`` that the
       reset is released only in phase 3. Every run in the four-state
       simulator. The divided clocks are seen to toggle in reset only
       through their registers being reset, because the testbench cannot
       reach inside.
     - passes
   * - R3
     - Signals between the related clocks followed no phase rule, so an SSB
       start was missed in three of four start-ups, PBCH writes were lost and
       SSB tones changed within a bin.
     - serious
     - One phase rule for all such signals, the phase to each unit that
       needs it, the start on phase 0 and an SSB hold register at each
       lane's bin boundary.
     - RTL phase assertions in ``rgm_regs``, ``rgm_seq``, ``rgm_ssb``,
       ``rgm_lane`` and ``rgm_lane_capture``. Strobes in all four phases
       with SSB tones checked. PBCH bits loaded before their SSB symbol
       (index 2 in ``workload``, index 1 in ``resets``).
     - passes
   * - R4
     - The descriptor handover carried no symbol identity, so after a core
       reset in mid-symbol each later symbol took the previous symbol's
       descriptors, undetected.
     - serious
     - Buffers are handed over and returned with the 17-bit identity, a
       mismatch takes the default word and sets ``desc_mismatch``, and after
       either reset the parser waits for a fresh handover.
     - ``resets`` with a core reset in mid-symbol, after which the next
       symbol takes the default word and ``SEQ_STS.desc_mismatch`` is read.
       ``cplane`` with an identity jump that gives the default word and
       ``desc_mismatch``. RTL handshake assertions in ``rgm_seq`` and
       ``rgm_cplane``. In ``resets``, a clk_fh reset alone during a walk,
       which loses that walk's buffer.
     - passes
   * - R5
     - With one setting a descriptor, a section with reMask 0xEEE and gain
       index 2 and one with reMask 0x111 and gain index 9 on one PRB gave one
       of them the other's gain.
     - serious
     - Two RE groups a descriptor, each with a setting, merged in
       arrival order, and a third distinct setting counted in
       ``CP_CONFLICT``.
     - ``workload`` with these two sections on PRBs 100 and 101 in both
       orders, and a third setting on PRBs 102 and 103, checked by the tones
       and ``CP_CONFLICT``.
     - passes
   * - R6
     - With 0.5 ns of top wiring, grid-bank read data left the lane 49 ps for
       43 to 75 ps of need, and the iFFT output 114 ps for 93 to 147 ps.
     - serious
     - Top wiring of 0.15 ns for read data, 0.20 ns for the iFFT output and
       0.35 ns for the descriptor, with registers at the lane's pins.
     - The lane's budgets in its functional constraints, judged by the
       sign-off slack and sdc checks, and the flat timing script on the
       routed top.
     - passes
   * - R7
     - In ``shift`` the clk_fh and clk_core trees carry one clock, and they
       were about 360 ps apart against a skew limit of 100 ps.
     - serious
     - Every tree is balanced to the lanes' mean register arrival, and a
       chain that passes between the trees does so through a lockup latch.
     - The sign-off clocks check in ``shift``, the skew script and the scan
       shift simulation.
     - passes
   * - R8
     - C-plane settings held in two domains diverged after a reset of one
       domain alone.
     - serious
     - One copy in ``rgm_cplane``, reached by handshake, with SLVERR during
       the clk_fh reset.
     - ``resets`` with SLVERR during each clk_fh reset and for an access in
       flight as each reset starts. The settings read back at their reset
       values after the clk_fh reset and unchanged after the core reset, and
       act afterwards (a ``CP_MASK`` of 0 passes eAxC 0x7777, and the
       default setting with the add action shows in the third symbol).
     - passes
   * - R9
     - Each macro row puts 36 mW at about 3 W/mm² at the die edge, where a
       scaled estimate gives 2.4% of drop, and the drop along a lane's M6
       straps between sparse joins was seen by neither level's check.
     - serious
     - The limit is shared 0.5% lane and 2.5% top, every other M8 strap of
       the top joins the lanes' M6 straps along their length, and the grid
       over the macro rows was redesigned from the first drop check
       (implementation plan, section 5.3).
     - The sign-off drop and power checks at each level.
     - passes
   * - R10
     - Each macro input needs 50 ps of hold at FF, which a lane flop beside
       the pin does not meet.
     - minor
     - The lane's SDC gives its ``gb`` outputs a minimum output delay, and
       the lane carries the hold buffers.
     - A minimum output delay of −50 ps on the ``gb`` outputs in the lane's
       constraints, and hold at FF in the sign-off slack check.
     - passes
   * - R11
     - A descriptor can name a weight set that the lane does not hold, and
       with four sets an eight-beam burst needs reloads within the burst.
     - minor
     - Such a set gives a zero SSB term and sets ``bad_wset``, and software
       reloads a set between its SSB blocks.
     - ``resets`` with weight set 7, which no lane holds, giving a zero SSB
       term and ``bad_wset`` in ``LANE_STS``, and every weight word reloaded
       between two SSB blocks.
     - passes
   * - R12
     - Uplink symbols get a strobe but no beats, which would set the underrun
       flag every frame.
     - minor
     - Underrun is flagged only for REs whose action uses the PDSCH tone.
     - ``cplane`` with a symbol without beats and a zero default, which
       sets no underrun, and an identity jump with a pass default and no
       beats, which sets it. ``resets`` with beats that stop inside PRB 100,
       giving zeros and underrun.
     - passes
   * - R13
     - The bus has no start marker, and a lane released in mid-symbol could
       take a later beat as beat 0.
     - minor
     - The lane frames beats inside a window opened from the symbol start
       and resumes at the next symbol.
     - Every run, with valid beats of other data outside every window.
       ``resets`` with a core reset in the middle of output and beats.
     - passes
   * - R14
     - The ``axil_`` budgets of 0.85 ns in and out add to more than the
       1.63 ns period, which leaves no time for logic on an output.
     - minor
     - Every ``axil_`` output comes from a register.
     - The 850 ps budgets in the top's constraints, judged by the sign-off
       sdc and slack checks.
     - passes
   * - R15
     - numPrbc of 0 and a section that runs past PRB 272 were undefined.
     - minor
     - numPrbc of 0 runs to the end of the carrier, and an overrun is clamped
       and counted.
     - ``workload`` with numPrbc 0 from PRB 270, 40 PRBs from PRB 260 and a
       section of 13 symbols, checked by the tones. ``cplane`` with a
       startPrbc of 300 dropped and 3 PRBs from PRB 272 clamped, counted in
       ``CP_CLAMPED``.
     - passes
   * - R16
     - A throughput figure taken as the difference of the first and last
       cycle reads 32,767.
     - minor
     - ``symbol_cycles`` counts both ends.
     - ``workload``, which fails unless ``symbol_cycles`` is 32,768, and the
       sign-off goal ``bench_symbol_cycles`` that records it.
     - passes
   * - R17
     - A broadcast write bus cannot select one hardened lane, and weights had
       no read path.
     - minor
     - ``rgm_regs`` drives a write strobe per lane, and weights and gains do
       not read back.
     - ``resets`` with every weight and gain word, different in each lane,
       in both polarities. The case generator shows that each of the 33,344
       stuck-bit and lost-write faults changes a checked tone. Reads in the
       lane space return 0.
     - passes
   * - R18
     - The divided clocks have 25% and 12.5% duty, and a gate whose test
       enable is held at 1 passes no edge in the flow's timing, and shift
       paths of the divided domains went unrepaired.
     - minor
     - The clocks are defined by their edges, and the flow times ``shift``
       through the gates with ``scan_en`` free.
     - Generated clocks defined by their edges in the constraints of both
       modes, and the sign-off slack and corners checks in ``shift``.
     - passes
   * - R19
     - Port buffers, spine repeaters and hold cells take the placed top
       nearer 20,000 cells than 16,000.
     - minor
     - None, because the top's ceiling of 32,000 cells stands.
     - The sign-off size check and goals, and the cell counts of the
       synthesis run record and of the implementation plan, section 6.
     - passes
   * - R20
     - A write accepted just before ``rst_core_n`` gets no response.
     - minor
     - The integration notes require the fabric to be quiet or reset with
       the block.
     - ``resets`` with the AXI4-Lite readys low from the fourth core edge in
       reset, and an access in the first clk_div2 period after release. A
       write in flight at the core reset is not run, because the integration
       notes exclude it.
     - passes

2 Review cases
==============

A second reading of the plan found the cases below open in it. Each is now
decided in the specification and covered as listed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 38 20 7

   * - No.
     - Case
     - Decision
     - Covered by
     - State
   * - C1
     - During ``rst_core_n`` the phase counter is held at 3, so a partner
       that gates its clock from ``div_phase`` runs at the full rate, and a
       reset of one merger alone shifts its phase against the other.
     - Partners keep taking their phase from ``div_phase``, keep their
       divider running during the block's reset or are reset with it, and
       the two mergers share one phase or keep their partners apart, because
       the block's timing assumes aligned phases (integration notes,
       section 1.2).
     - ``resets`` with ``div_phase`` at 3 throughout the core reset and in
       the first cycle after release, and 0 in the second. RTL assertion in
       ``rgm_clocks``. The rules for partners and for two mergers are
       integration rules that a testbench run cannot show.
     - passes
   * - C2
     - Two sections on one PRB that differ only in weight set shared one
       weight set.
     - Each RE group carries a 3-bit weight set in the 31-bit descriptor,
       and groups are told apart in all nine setting bits.
     - ``workload`` with reMask 0xFC0 on weight set 0 and 0x03F on set 1 on
       PRBs 105 to 107, both with the over action on SSB tones, checked by
       the tones.
     - passes
   * - C3
     - Port budgets count from the mean clock arrival at the registers, a
       latency that the plan did not state.
     - The integration notes, section 1.3, state the latency and its
       tolerance per corner as a clock requirement on the SoC, with the
       figures taken from the routed top.
     - Port budgets from the mean clock arrival in the constraints, judged
       by the sign-off sdc and clocks checks at SS and FF. The latency figure
       is entered in the integration notes from the first routed top.
     - passes
   * - C4
     - A section that arrives during the walk would apply to only part of
       its PRBs.
     - The set of sections for a symbol is fixed when its walk starts, and
       the walk's start relative to the strobe gives the arrival deadline
       (interface datasheet, section 6.3).
     - ``cplane`` with late sections (for the walked symbol, for the one
       before it and for a slot four ahead) counted in ``CP_LATE``, sections
       for three slots ahead and for the next symbol accepted, and a stale
       entry removed. In ``workload``, a section for the walked symbol that
       arrives while its walk runs.
     - passes
   * - C5
     - After a clk_fh reset in mid-message the parser could take payload as
       a header.
     - Beats are discarded through the first ``cp_tlast`` after release,
       which can lose one complete message (interface datasheet, section 9).
     - ``resets`` with a header-like message after a release between
       messages, which shows in the counters, and header-like payload after
       a reset in mid-message, which a parser that took it would show in
       147,724 checked tones and in the counters. A parser without the
       discard fails ``resets``.
     - passes
   * - C6
     - The section table had no capacity and no rule for a full table.
     - 32 entries in arrival order, a published limit, and a section that
       meets a full table counted in ``CP_FULL`` and dropped while
       ``cp_tready`` stays high (interface datasheet, section 6.3).
     - ``cplane`` with the table filled to 32 and two more sections, giving
       a ``CP_FULL`` of 2, the full table merged into one symbol and
       checked, and ``cp_tready`` checked high in every cycle after release.
     - passes

3 Release 1.1 floorplan
=======================

The outline of release 1.1 (implementation plan, sections 5.4 and 5.5)
changes the top's arrangement, so it was reviewed in the same way before
layout, against the requirements and the revised plan alone. The findings
are listed below, serious ones first. Each state is that of the run of
record of release 1.1 at commit 28980d1, its sign-off runs and its own
checks (Run records, "Sign-off run of record").

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
     - State
   * - F1
     - The plan widened M8 to 2.0 um at its half pitch of 5.4 um. Two such
       straps leave 0.7 um between the rails, against 1.0 um for wide M8
       (rule M8.S.8), and 1.7 um is the widest legal strap, which cuts the
       sheet by 6%, not a fifth.
     - serious
     - M8 takes 1.7 um, the widest legal strap at its pitch, and M9 moves
       from 7.2 um to 6.0 um a rail at its maximum width, each with 1.0 um
       between the rails. The flow's grid stage stops on a spacing under
       1.0 um (plan, section 5.5).
     - Sign-off DRC and drop analysis of the release 1.1 top.
     - passes
   * - F2
     - A lane in MX or R180 moves its M4 memory pins by the distance
       between the rows, 51.3 um, which is not a multiple of the 0.048 um M4
       pitch, so the 1,656 ``gb`` pins of the south row would lie off the
       top's tracks.
     - serious
     - Each lane is moved by less than a pitch in each direction, so that
       its M4 pins and its M5 pins lie on the top's tracks (plan,
       section 5.4).
     - Detailed routing without pin access faults on the ``gb`` pins, and
       sign-off DRC.
     - passes
   * - F3
     - The lanes' chain ports stood on the south edge, while the
       specification puts the scan ports on the west edge. Release 1.0 has
       the same fault.
     - serious
     - The 64 chain ports move to the west edge, and the chain wires run
       west along the band (plan, section 5.4).
     - Floorplan check of pin sides, the sign-off port budgets of
       ``scan_*`` in both modes, and the scan shift simulation. The
       functional bound of the chain outputs, which carry no data in that
       mode, is a quarter period (integration notes, section 2.1).
     - passes
   * - F4
     - With 50 um between bumps and 7.2 um between M9 straps of a rail, a
       bump's centre lies up to 3.6 um from its rail's nearest strap, so
       the plan's claim that each bump lies on a strap centre of its own
       rail was false.
     - moderate
     - The plan states the rule that the analysis uses: the 16 um pad covers
       two or three straps of its rail, and the bump's points are taken on
       the nearest of them.
     - The bump points generated for the release 1.1 outline, each on the
       nearest strap of its own rail within 3.0 um of the bump's centre,
       read by the sign-off drop analysis.
     - passes
   * - F5
     - Between the eastern lanes the band is 51.3 um wide and would have
       held only wires and buffers, a plain channel over the 10 um limit.
     - moderate
     - Every stretch of the band between facing lanes holds units placed by
       their data flow: the C-plane parser and registers in the west, the
       sequencer and descriptor banks in the middle, the SSB generator and
       PBCH memory in the east (plan, section 5.4).
     - Floorplan check that each stretch of the band between facing lanes
       holds cells of an assigned unit.
     - passes
   * - F6
     - The plan said that the lane's M6 straps lie symmetric about its
       centre line. With an offset of 1.35 um on a 10.8 um pitch they do
       not, and a symmetric lane with the 51.3 um band would put the south
       row's straps 3.24 um off their M8 straps.
     - minor
     - The plan states the offset and the rule that aligns a mirrored row:
       the distance between the rows plus twice the offset is a multiple of
       the pitch.
     - The lane's strap positions as built, and the top's grid stage.
     - passes
   * - F7
     - The clk_core trunk to the farthest lane's clock pin is about 370 um,
       not 340 um.
     - minor
     - Figure corrected. It stays shorter than the 420 um of release 1.0,
       inside the insertion budget.
     - The own insertion check on the routed top.
     - passes

The review also recomputed, without finding a fault, the die and channel
figures, the lane's pin lengths on its two edges, the pin counts of the
top's edges, the M7 tracks over the lanes, the strip current and the
boundary budgets. It could not check the memories' pin positions, the
lane's track offsets, the distance between the VDD and VSS bumps, or the
minimum input delays and port loads, which the two documents do not give.

4 Release 1.2 interrupt
=======================

The interrupt of release 1.2 changes the block's interface, so the new
section of the datasheet (8.5) and the ECO plan (implementation plan,
section 8) were reviewed before the RTL patch was run, against the
requirements alone, by working concrete cases through them cycle by cycle.
The findings are listed below, serious ones first. Each state is that of
the run of record of release 1.2 at commit 5d4c72f, its sign-off runs and
its own checks (Run records, "Sign-off run of record", section 7, and
"Release 1.2 ECO"). R12 is a change of text and passes by its reading.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
     - State
   * - R1
     - The plan's formula read as one mask a cause. Clearing overrun in
       ``LANE_STS[2]`` while ``LANE_STS[5]`` also holds it would drop
       ``irq`` for two cycles, and so would clearing one ``SEQ_STS`` bit
       of two, or writing 0.
     - serious
     - The masks are a lane and a bit each, taken from the write data
       (``seq_sts_clr`` holds the written bits, and the lane mask is the
       lane select and ``lane_cfg_data`` bits of a write to word 0x80).
       Plan 8.1 gives the formula, and datasheet 8.5 states that a cause
       held elsewhere keeps ``irq`` high.
     - Bench run ``irq``: two lanes with the same bit, one cleared; one of
       two ``SEQ_STS`` bits cleared; writes of 0; a WEIGHT write with data
       7 to a lane whose status is set.
     - passes
   * - R2
     - Scan flops invert, so inserting the new flops changes a chain's
       length and the inversions of every later flop, and nothing would
       rewrite the chain list or shift the ECO's chains.
     - serious
     - The ECO rewrites the chain list with each flop's inversions, and
       the scan shift check runs through all 36 chains of the ECO's
       netlist from that list.
     - Own check scan shift on the ECO top.
     - passes
   * - R3
     - All new flops on one leaf net load its buffer and move the release
       1.1 sinks on it, and the new clk_core to clk_div2 pairs (lane
       ``sts_flags`` and ``seq_sts`` into ``irq``) would not be measured.
     - serious
     - A leaf takes at most four new sinks, on the nearest ungated
       clk_div2 leaves. The skew check reads every exchanging pair of
       clk_core and clk_div2 on the ECO's top, the new ones included.
     - Own check clock skew on the ECO top; sign-off clocks check.
     - passes
   * - R4
     - ``irq`` leaves a flop in the band for a pin on the west edge inside
       the 0.85 ns budget, with no stated route, and its slot is known only
       after the run.
     - moderate
     - The slot is the free M4 track on the west edge nearest to the middle
       of the AXI4-Lite pins, and the integration notes give the one that
       the run of record took. Repair buffers the route, and sign-off's
       port budget of ``irq`` is 0.85 ns as for AXI4-Lite. The west edge
       is the side that the interface datasheet's port table gives
       ``irq`` (section 2), and the budget is the AXI4-Lite figure that
       the implementation plan gives it for the ECO's sign-off (section
       8.3).
     - Sign-off port timing of ``irq``; floorplan check of pin sides.
     - passes
   * - R5
     - With the registers' synchronous reset ``irq`` cannot be 0 at the
       first core edge after ``rst_core_n``, as 8.5 said.
     - moderate
     - 8.5 now gives the edge that the design takes: the second core edge
       after the assertion in every phase, since clk_div2 passes every core
       edge in reset (datasheet 1.2).
     - Bench run ``irq``: a core reset in mid-interrupt in each phase. It
       judges ``irq`` from the third core edge after an assertion in phase
       0 or 2, so the second edge in those phases is not checked.
     - passes
   * - R6
     - 8.5 said ``irq`` is high while a bit is set in both registers,
       which its own meeting case and the late ``LANE_STS`` read contradict,
       and gave no order between a set and a clear.
     - moderate
     - ``irq`` is defined as a register that follows the registers one
       clk_div2 cycle late, leaving out the bits being cleared. A bit set
       and cleared by the same write follows the clear, and the late read
       is stated.
     - Bench run ``irq``: the meeting sweep.
     - passes
   * - R7
     - Nothing showed that the multicycle paths of release 1.1 reach the
       new ``irq`` endpoint.
     - moderate
     - They do: the exceptions from ``seq_sts`` and through the lanes'
       ``sts_flags`` pins go to the clock clk_div2, so they take every
       new reader. Their reason, that the sources load only on clk_div2
       edges, is asserted in the RTL of release 1.1 for every reader.
     - Sign-off timing of the ECO top; the RTL assertions in every bench
       run.
     - passes
   * - R8
     - The cone of ``axil_rdata[4:0]`` is the read multiplexer of every
       register, including the C-plane read data from clk_fh, so the ECO
       rebuilds gates on a crossing.
     - moderate
     - Kept: the patch's synthesis decides the cones, and the qualified
       crossing of ``cps_rdata`` keeps its structure in the new gates. The
       size goals are derived from the synthesized cones themselves.
     - Sign-off crossings and equivalence on the ECO top; goals
       cells_added and nets_rerouted.
     - passes
   * - R9
     - The plan lacked the shift constraint of ``irq``, the hand-off views
       with ``irq``, CI on the patched copy and the review itself.
     - moderate
     - The ECO's shift SDC bounds ``irq`` with the other data outputs, its
       hand-off views are written from the ECO's database, CI runs the
       patched bench, and this section holds the review.
     - CI; hand-off check of the ECO's views.
     - passes
   * - R10
     - A write without all four strobes to ``IRQ_EN`` or ``IRQ_STS``, and
       word 0x80 of a lane's configuration space, were not stated.
     - minor
     - Such a write is not performed and answers SLVERR, as every write
       does (8.1), and the masks and the enable load come from performed
       writes only. Word 0x80 is the lane's status word, now stated in 8.3.
     - Bench run ``irq``: writes with partial strobes.
     - passes
   * - R11
     - The low byte of ``ID`` was called the release and the register map's
       revision, and 1.0's map at 0x0004 and 0x000C was not stated.
     - minor
     - It is the register map's revision, and both addresses are unmapped
       before release 1.2 (8.5).
     - Bench run ``irq``: ``ID`` in the first cycle after each reset.
     - passes
   * - R12
     - desc_mismatch is set after every core reset, and after a parser reset
       at each symbol until a handover, which 8.5 did not warn of.
     - minor
     - 8.5 states both.
     - None needed (text).
     - passes

5 Release 2.0 clock gating
==========================

The clock gates of release 2.0 change the clock structure of both levels,
so the change was reviewed from the interface datasheet, the plan's section
10 and the RTL patch alone, without the rest of the RTL or any tool run,
by working concrete failing cases through them. The cases are listed below,
serious ones first. Each state is that of the session build of release 2.0
and its runs (Run records, "Release 2.0 clock gating"), where the case
needed one.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
     - State
   * - G1
     - A grid bank's gate checks ``ce`` against its own clock pin, a gate
       delay ahead of the macro's, with the gate's setup and one more load
       on ``ce``, which the plan's margin left out.
     - serious
     - The kit's gate carries setup and hold checks on its enable, which
       sign-off times with every other check. The routing stage reports each
       gate's enable slack, and plan 10.3 now says so.
     - Sign-off timing; the routing stage's gate-enable report (grid gates
       +196.9 ps or more at SS, +130.6 ps or more at FF).
     - passes
   * - G2
     - The descriptor files' read gates take a decode of ``ren`` and the
       read address within one core cycle less the gate delay.
     - serious
     - As G1.
     - Same report: every descriptor gate +316 ps or more at SS.
     - passes
   * - G3
     - The PBCH gate's enable might fall outside the multicycle exceptions
       that cover the macro's own ``ce_in``.
     - serious
     - The gate's enable is timed like any other end. An end without the
       exception is timed in one clk_div4 cycle, which is stricter.
     - Sign-off timing; the gate-enable report.
     - passes
   * - G4
     - A lane gate's clock pin stands ahead of its group's registers by the
       group's own tree as well as the gate, and several enables come from
       logic.
     - serious
     - As G1; each lane gate's enable is checked against the gate's own
       clock pin.
     - Lane gate-enable report: worst +63.4 ps setup at SS, +69.4 ps hold
       at FF, of 89 gates.
     - passes
   * - G6
     - If the register file completed a read on the edge after its read
       enable, the gate would remove that edge.
     - serious
     - The project's model registers the read data at the enable's edge,
       and the macro's view gives its output one arc from that edge. The
       macros' models are the project's, which sign-off simulates.
     - Bench runs (every descriptor read checked through the tones);
       gate-level simulation of both netlists; clock-pin count.
     - passes
   * - G9
     - The bank address and data registers' reset, and where ``bank_ce``
       sits, cannot be seen in the patch.
     - serious
     - ``bank_ce``, ``bank_we`` and ``write_pending`` stay on the ungated
       clock; the address and data were reset by ``rst_n`` alone in
       release 1.3.
     - Equivalence of the gated lane with release 1.2's lane RTL; the grid
       banks' clock edges against their lanes' requests.
     - passes
   * - G12
     - ``scan_en`` must reach the test enables of the 136 new lane gates
       and 31 memory gates before the first shift edge and the first
       capture edge.
     - serious
     - The modes hold ``scan_en`` by case analysis, so its own transition
       is timed in neither. An own check takes that case analysis off the
       shift constraints and times ``scan_en`` from the chain budget at
       every scan flop SE and gate TE pin of both levels, with capture at
       the next clk_scan edge.
     - Own scan enable check (Run records, "Release 2.0 scan_en
       transition"): every pin reached, top setup +6,005.2 ps at SS and
       hold +89.0 ps at FF.
     - passes
   * - G13
     - Coverage of the gated flops' D logic in capture depends on a test
       model of the gate.
     - serious
     - The project runs no ATPG. The chains are flushed through every gate
       open (scan shift check).
     - Scan shift own check; no fault coverage figure.
     - open
   * - G15
     - A bench that left ``scan_en`` undriven would make every gate pass
       every edge.
     - serious
     - The bench drives ``scan_en`` and ``scan_mode`` low from the start.
     - Bench source; clock-pin and lane-gate counts skip no edge for an
       unknown ``scan_en``.
     - passes
   * - G18
     - Gate and buffer delays track the corners differently, so skew
       against the grid banks may appear at TT and FF.
     - serious
     - Hold and setup are signed off at every corner, and skew is read at
       SS and FF.
     - Sign-off timing at SS, TT and FF; own skew check.
     - passes
   * - G19
     - A capture, SSB or configuration gate held open captures a held value
       early, which neither a zero-delay bench nor timing with the
       multicycle exception sees.
     - serious
     - The lane-gate count compares each gate's edges with release 1.3's
       load condition.
     - ``make sim-lane-gates``, failing on a bus gate held open; an extra
       bench of the lane's sign-off.
     - passes
   * - G21
     - A gated macro holds its read data where a kit model would give X, so
       a lane reading one edge late passes.
     - serious
     - The project's models held their read data in release 1.3 too, so no
       check is lost. No X-on-idle wrapper was written.
     - Not covered.
     - open
   * - G24
     - The ring gate is safe only if every load condition of its unchanged
       body implies its enable.
     - serious
     - Proved by the equivalence of the gated lane with the ungated RTL.
     - ``make eq-lane-r12``; ``make sim-lane-gates``.
     - passes
   * - G25
     - Nothing compares release 2.0's RTL with release 1.3's.
     - serious
     - The lane is compared; the top cannot be, since its macros are
       compared at their pins and 31 clock pins differ by design.
     - ``make eq-lane-r12`` (lane); bench and clock-pin count (top).
     - passes
   * - G7
     - A kit model's ``rd_out`` goes X on an edge without ``ce``, so the
       plan's "an edge that the gate removes would have done nothing" fails.
     - minor
     - The project's models act on an enabled edge only, and sign-off uses
       them; plan 10.3 now says what the models and views do.
     - Macro models; bench.
     - passes
   * - G14
     - An unknown load condition now pulses the gated clock where the old
       flop held.
     - minor
     - The bench drives no unknown input after reset.
     - Four-state own check on both levels' netlists.
     - passes
   * - G17
     - Raising the clk_fh tree to the memories' target costs clk_fh
       insertion at the C-plane ports.
     - minor
     - The lanes are no longer delayed, so clk_fh is balanced to the lanes'
       mean as in release 1.1.
     - Sign-off port timing.
     - passes
   * - G20
     - A grid, descriptor or PBCH gate held open is invisible but for power.
     - minor
     - The clock-pin count fails on it.
     - ``make sim-clock-gates``; extra bench of both sign-offs.
     - passes
   * - G22
     - Dropping ``!rst_n`` from a gate enable shows only in four-state runs.
     - minor
     - The lane-gate count checks every gate at the reset edges.
     - ``make sim-lane-gates``, failing on a queue gate without its reset
       term.
     - passes
   * - G10, G11
     - An asynchronous reset edge may clip a gated pulse; the macros are
       clocked while the chains shift.
     - minor
     - Both as in release 1.3: the gates stay open for the reset cycles,
       and the memories' contents are not kept across scan.
     - None needed.
     - passes
   * - G5, G8, G16, G23
     - The review found no failing case in the grid read return, the lane
       gates' reset terms, the run before reset or the visible groups'
       equivalence.
     - none
     - None needed.
     - Bench; equivalence of the lane.
     - passes

6 Release 2.1 spare cells
=========================

Release 2.1 adds spare cells to the base layers of both levels, which no
RTL holds and which only a later metal fix will use. The change was reviewed
from the specification, the plan's section 11 and section 5 of this review
alone, without the RTL, the flow or any tool run. The plan's worked changes,
reach, island, lattice and checks were worked through with concrete failing
cases, and its figures were recomputed from its own tables. The cases are
listed below, serious ones first. Each state is that of release 2.1's run
of record and its own checks (run records, "Release 2.1 spare cells"), and
a case that the next job's metal-only change must settle stays open.
Release 2.2's change, which takes eight combinational spares of one top
island (run records, "Release 2.2 buffer tags"), settles the cases that it
exercises, and the states below say so.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
     - State
   * - S1
     - The clk_core reach of 15 um does not follow from plan 11.2. Two legs
       of 18 um less 20% give 14.4 um, and about 14.1 um once the wire's own
       RC, which the table names but leaves out of 1.12 ps/um, is added. A
       lane register at a lattice corner, such as (13.9, 14.2), is 13.3 um
       from four island centres and about 14.6 um from the far pins of the
       nearest island. The clk_core registers of ``rgm_seq`` lie up to
       14.9 um from a site centre, past the reach before the island's spread
       is counted.
     - serious
     - The reach is derived again with the wire RC, and the lattice is
       chosen from it. A lattice of 4 × 7 comes within 12.4 um of every
       point, which leaves room for the island, and puts the lane at 62.84%
       starting utilization (28 islands of 1.3268 um²). Top sites are added
       where ``rgm_seq`` lies past the new reach.
     - Floorplan check, spares part: reach of every lane and top register
       to the far edge of its nearest island, against the derived reach.
       Seen failing with an island removed.
     - passes: reach 14.4 um (plan 11.2), lane lattice within 13.5 um of every point; floorplan check on the routed levels; seen failing (checks-spares-fault)
   * - S2
     - Plans 11.1 and 11.4 work from release 2.0's routed layouts, but
       release 2.1 is synthesized and placed again, so instance names
       (``_16293_``, ``rebuffer6477``), branch points and register places
       will differ. The top's 50 sites were kept by release 2.0's register
       places. A 2.1 register placed at the bottom of the band between
       columns 11 and 12 (about (223.7, 92.0)) is 34 um from the nearest
       kept site, past the 25 um reach.
     - serious
     - Every site of the 20 × 3 lattice that is clear of a macro and its
       keep-out is kept (10 islands, 13.3 um² more). The worked changes are
       repeated on the 2.1 netlist and layout.
     - Floorplan check, spares part, on the placed and on the routed 2.1
       top. Trial ECO of changes A, B and C on the routed 2.1 databases.
     - reach passes on the routed 2.1 top with 57 sites (7 added, runs, "Release 2.1 spare cells"); the worked changes wait for the metal-only job
   * - S3
     - The memory gates beside their macros lie outside every top island's
       reach (plan 11.4). A fix to the enable of a grid-bank, descriptor or
       PBCH gate, the logic that cases G1 to G3 found most at risk in
       release 2.0, finds no spare.
     - serious
     - Islands are placed beside the memory gates, within reach of their
       enable logic. Otherwise plan 11.4 states that these enables cannot be
       fixed in metal.
     - Floorplan check, spares part: reach of every clock gate, the memory
       gates included.
     - open, stated in plan 11.4 and the run record: an enable fix is made at its logic in the band, within reach
   * - S4
     - Change C takes the status word's write condition (``cfg_write`` and
       ``cfg_addr_pin == STATUS_WORD``) as an existing net, but plan 11.1
       neither names nor places it, and it lists all eight ``cfg_addr_pin``
       registers among those joined. If the netlist holds the condition only
       inside other gates, it must be decoded again from nine inputs. That
       takes at least eight two-input gates, and the island at (33.9, 47.3)
       has one INVx1, one NAND2x1 and two NOR2x1 left after change C.
     - serious
     - The net and its place are given from the 2.1 netlist, as change A
       does for its decode, or the decode is counted in the island table.
       Where no such net exists, synthesis is told to keep the condition as
       a named net.
     - Trial ECO of change C on the routed 2.1 lane.
     - open: the metal-only job names the net on the 2.1 netlist
   * - S5
     - Plan 11.3 keeps the spares off the don't-use list so that the repair
       of a fix can size the gates, while plan 11.5 marks them don't-touch so
       that no stage sizes them. A metal-only fix can neither size, buffer
       nor move a cell, so any repair run by the ECO changes the base layers.
       No check compares an ECO's base layers with release 2.1's.
     - serious
     - The ECO on the 2.1 database runs no sizing, buffering, placement or
       hold repair, and meets slew and hold with spares alone. Its sign-off
       compares every layer below the first routing layer with the GDS of
       release 2.1.
     - Trial ECO of changes A, B and C with its own sign-off configuration
       and an XOR of the base layers against release 2.1's GDS, which must
       be empty. Seen failing on an ECO that sizes one gate.
     - passes in release 2.2: its change sizes, buffers and moves nothing, its sign-off ``[frozen]`` table keeps the base layers against release 2.1's top, and its stage was seen refusing a sized gate (``checks-r22-metal-fault``)
   * - S6
     - Each TIELOx1 drives 21 inputs (23 with three NOR2, case S13), and
       only the cells are marked don't-touch. A max-fanout repair would
       buffer the tie net, and a tie-fanout repair would give every input a
       tie cell of its own, which turns each later rewire into a base-layer
       change. A DEF or netlist carries no don't-touch mark into a stage
       that reads it. Plan 11.5 gives no fanout or load of the tie net
       against the flow's limits.
     - serious
     - The tie nets are marked don't-touch as well as the cells, and the
       marks are set again in every stage that reads a DEF or netlist. Plan
       11.5 states the tie net's fanout and load against the sign-off
       limits.
     - Floorplan check, spares part, on the routed database: each tie net
       holds its TIELOx1 and exactly the island's inputs. Sign-off slew,
       capacitance and fanout checks.
     - passes: tie nets and cells dont_touch; floorplan check holds every input on its island's tie on the routed DEFs; sign-off electrical passes in the lane
   * - S7
     - The floorplan check of plan 11.6 counts the islands and checks their
       sites at global placement only. Nothing checks on the routed database
       that every island is still there, fixed, of the listed kinds, tied
       and open, so a later stage that removed, moved or buffered a spare
       would pass.
     - serious
     - A spares part is added to the floorplan check and is run on the
       placed and routed databases of both levels.
     - Floorplan check, spares part: count, kinds, FIXED, inputs on the
       island's tie, outputs open, reach. Seen failing with an island
       removed.
     - passes: the spares part runs on the placed (CI) and routed (own checks) DEFs of both levels
   * - S8
     - Every spare flop and clock gate has its clock pin on the tie, 48
       clock pins in the lane and 100 at the top. Unless the tie's constant
       is propagated, timing finds them without a clock and their D, SI, SE
       and ENA pins as unconstrained endpoints, on which the CI flow fails.
       Plan 11.6 gives timing no row.
     - serious
     - Plan 11.6 states how timing sees the spares (constant from the tie,
       no clock, no endpoint). No false path or exclusion is written for
       them.
     - CI flow through global placement on the 2.1 lane and top. Sign-off
       timing of both levels.
     - passes: sign-off constrained, clocks and slack of both 2.1 levels, with no exception written for the spares; the flow's placement check, which failed on the 24 lane spares in CI's first trial, counts register clock pins on a tie cell apart and still fails any other
   * - S9
     - Plan 11.6 expects exactly the spare flops unmatched (24 and 50). The
       24 and 50 spare clock gates each hold a latch that matches nothing in
       the RTL, so they are unmatched too. A compare that removes
       registers with a constant clock and no load lists no spare at all.
       Either way the rule fails on a correct netlist.
     - serious
     - The expected unmatched list covers flops and clock gates, is taken
       from a first run, and is compared by name with the placed ``spare_``
       instances.
     - Sign-off equivalence of the 2.1 lane and top, and the CI equivalence
       run, each with that comparison.
     - passes: sign-off equiv and rtl of both 2.1 levels, with no ``[[allow]]`` entry
   * - S10
     - The 2.1 chains are stitched again. If stitching runs after the
       floorplan stage, it finds 24 more scan flops in each lane and 50 at
       the top, and a spare in a chain, with its clock on the tie, stops
       that chain's shift.
     - serious
     - The stitching leaves out every ``spare_`` flop, and chain count and
       lengths are held to release 2.0's. Chain order may differ.
     - CI scan target check: chain count and lengths, no ``spare_`` flop in
       the chain list. Scan shift own check on both levels.
     - passes: the stitch skips spare flops, the floorplan check fails a chained spare, scan shift passes
   * - S11
     - In change C the spare flop is clocked through a spare gate hung on a
       clk_core leaf, so its clock arrives one gate delay after the leaf's
       other sinks, which the tree builder balanced. The late clock takes
       hold margin from the path out of ``cfg_data_pin[3]`` (10.8 um and
       two x1 gates), adds to the flop's insertion against the 595 ps limit
       and to skew against the 100 ps limit, and is missing from the
       180 ps estimate. A metal-only hold fix has only the island's BUFx2
       and inverters.
     - serious
     - Plan 11.5 gives the gate's delay at SS and FF and requires a leaf
       with that much insertion margin. The new pairs are timed at both
       corners before a gated-clock spare is taken.
     - Trial ECO of change C: sign-off setup at SS, hold at FF, insertion
       and own skew check.
     - open: the metal-only job's sign-off
   * - S12
     - A leaf may take four new sinks, each with a clock leg as long as the
       reach (15 or 25 um), about 20 fF in all. That load slows the leaf's
       driver and moves every sink on the leaf, but the skew check reads
       only the new pairs.
     - serious
     - Plan 11.5 bounds the added clock wire and load per leaf, and every
       pair of a changed leaf is timed.
     - ECO sign-off timing with hold at FF. Own skew check over every sink
       of a changed leaf.
     - open: the metal-only job's sign-off
   * - S13
     - Plan 11.3 gives 13 cells an island, with two NOR2 more than the
       largest column needs (three in all), but its table lists two NOR2,
       and the widths, area and leakage sum to 12 cells. The row of "eight
       gates" holds nine by the table. The cell counts (312, 650, 3,146)
       and the lane's SLVT share of 11.66% follow from 13 cells, while area,
       leakage and the 62.71% follow from 12 (SLVT 11.68%).
     - minor
     - The content is settled. With three NOR2 the island is 5.238 um wide
       and 1.4143 um², and the lane starts at 62.76%, inside the band.
     - Floorplan check, spares part: kinds and count per island.
     - fixed in plan 11.3 (13 cells, nine gates)
   * - S14
     - Plan 11.2 budgets a change at 10% of the period, which is not the
       slack of any path. Port paths have less (the AXI4-Lite output delay
       takes 0.85 ns of 1,627.6 ps), and change C's AND adds two x1 gates
       and 4.1 um to the path from ``u_merge.bad_wset`` to ``sticky[2]``,
       whose slack is not quoted.
     - minor
     - Plan 11.1 quotes release 2.0's SS slack for each path that a worked
       change cuts, and plan 11.2 states what share of control endpoints
       has the 81 ps that the reach assumes.
     - Trial ECO sign-off timing of the cut paths.
     - open
   * - S15
     - The leg length rests on the NAND2x1 tables alone. The NOR2x1, with
       two p-transistors in series, and the flop's QN rise more slowly, and
       both drive legs in the worked changes (change A's QN over 18.3 um,
       its NOR2 into ``read_hold``).
     - minor
     - The leg is derived from the island's weakest driver.
     - Sign-off slew check (150 ps) on the trial ECO.
     - passes for release 2.2's change, whose spares drive only nets inside their island and to two gates about 2 um away (sign-off electrical); the worked changes' legs are not made
   * - S16
     - An island holds one flop and one clock gate. A fix that needs two
       registers (a two-bit field, or two stages) takes the second from an
       island 13.2 um away in the lane or 17.1 um at the top, and its clock
       leg, enable and reset gates lengthen every leg.
     - minor
     - Plan 11.3 states that such a fix uses neighbouring islands and is
       checked against the reach leg by leg.
     - None needed (text).
     - open
   * - S17
     - ``read_hold`` has no reset and is 0 only from the second clk_div2
       edge of a reset. A clk_div2 reset of one edge leaves it unknown for
       the first read after the reset, or high if the reset began in
       ``PULSE``. Plan 11.1 does not give the shortest reset.
     - minor
     - The shortest reset is stated in clk_div2 edges, or ``read_hold``
       takes the AND with ``rst_n`` from the NAND2x1 and INVx1 still free
       in its island.
     - ECO bench: the clk_div2 reset alone, asserted in ``PULSE``, then a
       read in the first cycle after. Four-state own check.
     - open
   * - S18
     - A fix cuts the tie to one pin, but the routed tie net may reach other
       inputs through that pin's access point, and those are then left
       floating.
     - minor
     - The ECO reconnects every input behind the cut to the tie.
     - ECO sign-off structure check and LVS.
     - passes in release 2.2: the change reroutes the island's whole tie net, and structure and LVS pass
   * - S19
     - A spare taken by a fix keeps its ``spare_`` name while the patched
       RTL names the register (``read_hold``, ``bad_wset_off``), so the
       compare cannot match it by name and the unmatched list changes.
     - minor
     - The ECO gives the compare a name map, and the expected unmatched list
       holds the unused spares only.
     - ECO equivalence run against the patched RTL.
     - open: release 2.2 takes no spare flop, and its equivalence with the patched RTL passes with no name map
   * - S20
     - Plan 11.6 claims no switching for the spares, which holds only if the
       power run sees their nets as constant. Activity from the RTL bench
       does not annotate them, and a default activity would give them
       switching power.
     - minor
     - The power run propagates the tie's constant, and its report shows no
       switching power for ``spare_`` instances.
     - Power run of the 2.1 lane and top.
     - open
   * - S21
     - The ``rgm_clocks`` registers lie up to 18.0 um from a site. A fix on
       a divider also moves the divided clocks' insertion, which the 100 ps
       limit between clk_core and each divided clock bounds, and plan 11.4
       asks only for the path's slack.
     - minor
     - A fix in ``rgm_clocks`` is also checked against the inter-clock
       skew report.
     - Inter-clock skew report of the ECO's routed top.
     - open
   * - S22
     - Plan 11.1 puts the state register 2.7 to 4.2 um from its island,
       where its table gives 2.7 to 3.8 um. Plan 11.4 moves two sites by
       0.5 um, which is not a whole number of 0.054 um sites.
     - minor
     - Text.
     - None needed (text).
     - fixed in plan 11.1
   * - S23, S24, S25
     - The review found no failing case in the lattice bound (every point
       of the lane's core lies within 13.28 um of an island centre, whatever
       the placement), the island's area and leakage sums and the level
       totals, or the starting utilization of 61.97% and 62.71%.
     - none
     - None needed.
     - Floorplan check, spares part.
     - open
   * - S26, S27
     - The review found no failing case in the logic of the worked changes
       (the decode of ``state`` 3'd1 from the QN outputs, the reset AND of
       ``cfg_accept``, the enable held open in reset).
     - none
     - None needed.
     - Trial ECO bench and equivalence against the patched RTL.
     - open
   * - S28, S29, S30, S31
     - The review found no failing case in the spares as clock sinks
       (clocked by the tie), the four-state run (every spare output but the
       unloaded QN is known), the SLVT share, or hold repair on the tie
       nets, which carry no timed path.
     - none
     - None needed.
     - Clock tree stage sink count; four-state own check; sign-off SLVT
       share.
     - open
