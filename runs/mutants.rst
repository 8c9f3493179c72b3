.. ============================================================================
.. mutants.rst: mutant checks of both levels and their survivors
.. ============================================================================

===============
Mutant checks
===============

1 Runs
======

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic, and the testbench must catch 85% and 70% of them. It
ran at both levels while the bench was strengthened. The table below gives
each run, with the bench at the commit named.

============ =================== ============ ============= =====================================
Level        Bench               All          Control       Verdict
============ =================== ============ ============= =====================================
rgm_top      four runs, 1166d59  28 of 30     17 of 20      pass, 5 survivors
rgm_lane     four runs, 1166d59  21 of 30     17 of 20      fail (70% against 85%)
rgm_top      three runs, 7b1c294 30 of 30     18 of 20      pass, 2 survivors
rgm_lane     three runs, 7b1c294 26 of 30     18 of 20      pass, 6 survivors
rgm_lane     three runs, 311512e 27 of 30     19 of 20      pass, 4 survivors
rgm_top      three runs, 3f38f6b 30 of 30     18 of 20      pass, 2 survivors
rgm_top-r12  four runs, 61d1d46  30 of 30     19 of 20      pass, 1 survivor
rgm_top-r13  record, be37239     30 of 30     19 of 20      pass, 1 survivor
============ =================== ============ ============= =====================================

The first runs left most weight registers untested, because the bench used
only weight sets 0, 1 and 7. The bench now gives every weight and gain word
of every lane a distinct value whose every stuck bit changes a checked tone.
The later lane run added the capture window's edges (beat 0 at exactly
t_s + 1,888 with a valid beat at t_s + 1,884) and a quiet tail of 65,800
cycles after a symbol, which caught two more survivors. The last top run
followed the RTL changes after the freeze (reset bypass in kit cells, held
words without reset) and found the same two survivors at their new lines.

2 Survivors
===========

Each survivor that remains was read, and no test at the top's ports can
show it under the inputs that the interface datasheet allows. Each is listed
below with the reason.

============================================== ==========================================================
Mutant                                         Why no port shows it
============================================== ==========================================================
rgm_cplane.sv:857, default word selected on    changes the descriptor memory's write address and data
an idle cycle                                  only while its write enable is 0
rgm_cplane.sv:530, acknowledge dropped after   the sequencer lowers its request on the acknowledge and
one cycle                                      looks at it again only at the next strobe
rgm_lane.sv:284, next-descriptor flag          differs only when a PRB's descriptor is missing, which
inverted                                       the sequencer never produces
rgm_lane.sv:290, next descriptor loaded when   the sequencer holds desc_data between descriptors, so the
not valid                                      value loaded is the same
rgm_lane_reorder.sv:306, completeness sampled  differs only if a PRB completes in the cycle between two
one cycle later for the odd RE                 reads of its own readout, which needs beat 0 after
                                               t_s + 3,200
rgm_lane_reorder.sv:196, bank 1 enabled while  adds reads of an idle bank whose data nothing uses; the
idle                                           cost is power only
============================================== ==========================================================

The run on release 1.2's patched copy (sign-off configuration
rgm_top-r12, the bench with the ``irq`` run, trial sign-off before the run
of record) drew mutants over the patched RTL. Its one survivor is the
``rgm_cplane.sv:530`` acknowledge above; none lies in the new logic of
``rgm_regs``. Release 1.3's run of record, on the same RTL, left the same
survivor.

The last four would be visible to a bench of the lane alone that drives its
pins outside what the top produces. The project tests the lane where it
stands, by the top's bench, so they stay listed here.
