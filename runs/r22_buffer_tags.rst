.. ============================================================================
.. r22_buffer_tags.rst: run record of release 2.2, buffer tags in metal
.. ============================================================================

=========================
Release 2.2 buffer tags
=========================

Release 2.2 mends the sequencer's descriptor buffer rule (interface
datasheet, section 6.5) in metal alone, with spare cells of release 2.1's
routed top. It builds with ``TOP_RELEASE=2.2``, the default, in
``build/r21``: the patched copy in ``build/r21/r22/src`` and the changed top
in ``build/r21/rgm_top_r22``. The lane is release 2.1's.

1 Fault
=======

In every release up to 2.1 an accepted strobe that takes a descriptor
buffer leaves the buffer's tag marked as returned. A later strobe with the
same identity, before that buffer is handed over again, finds the tag still
matching and takes the walked descriptors a second time, where the
datasheet gives the default word and ``SEQ_STS.desc_mismatch``. The
sequencer sets ``buffer_filled`` on a matching return and clears it only on
a new handover of that buffer. The reference model already empties a
buffer once it is used, so the bench's expectations were right, but no run
repeated an identity after a walked symbol.

``eco/r22/rtl.patch`` adds a third term to the tag register block, after
the handover and return terms: an accepted strobe that finds its buffer
ready clears that buffer's ``buffer_filled``. A handover and a use of the
same buffer never meet in one cycle, because the handover goes to the
buffer of the next identity, of the other parity.

2 Bench
=======

The release's bench adds the run ``repeat`` (generator patch
``eco/r22/bench.patch``, cases in ``eco/r22/tests/cases/repeat``). It takes
four checked symbols at the shortest strobe spacing, about 132,000 cycles:
an identity X with no buffer since the reset, X again, X + 1 (which takes
the buffer that both strobes handed over, filled with a zero setting on
most PRBs and gain entry 3 on two PRB ranges), and X + 1 again. Both
repeats must take the default word on every PRB and set desc_mismatch. The
run enables desc_mismatch in ``IRQ_EN``, polls ``IRQ_STS`` across each
default-word strobe, clears ``SEQ_STS`` and holds ``irq`` low through
X + 1. The second symbol, a repeat of an identity whose buffer was never
walked, passes on both RTLs and only guards the mend.

The run was made on a copy of release 2.2's sources with
``eco/r22/rtl.patch`` reversed, which is release 2.1's sequencer with
release 2.2's bench (23 s in the simulator)::

    FAIL IRQ_STS 00 after 40 reads, no bit of 01 at cycle 99105
    FAIL read 0008 at cycle 99113 expected 00000001 ... seen 00000000
    FAIL lane 0 symbol 3 bin 410 antenna 0 expected a9485adb seen 00000000 antenna 0
    FAIL read 0008 at cycle 131785 expected 00000001 ... seen 00000000
    FAIL read 0004 at cycle 131793 expected 00000001 ... seen 00000000
    FAIL write 0008 data 00000001 at cycle 131871: irq at edges r-1 to r+2 0000, expected 1000
    209669 failures: 209664 on tones, 5 others
    BENCH FAIL

Every one of the repeated symbol's 209,664 active REs (8 lanes × 3,276 ×
8 antennas) carries the walked zero in place of its beamformer tone. On
release 2.2's copy the run passes in 19 s::

    checked 1048576 tones (131072 per lane) in 4 symbols of 4 strobes
    checked irq against 26 register reads and 15 write responses
    BENCH PASS

The ``irq`` run of release 2.2's copy also reads ``CP_CTRL`` back after its
three settings writes (model value 0x01230001), so that the held-data
probe of ``cps_rdata`` takes a word. Release 1.2's ``irq`` case, which the
lock keeps, makes no ``CP_`` read: with it the probe gives ``held data
cps_rdata: 3 handshakes, 0 takes (0 after a sender reset), 0 failures`` and
``HANDSHAKES FAIL``, and with the read ``4 handshakes, 1 takes ... 0
failures`` and ``HANDSHAKES PASS``. ``make TOP_RELEASE=2.2 sim-bench
sim-handshakes sim-reset-windows`` passes every run (workload, resets,
cplane, irq, repeat, and the reset windows) in 4 min 19 s.

3 Goals
=======

The top's goals were committed at 41169a8, after the change's layout run
and before the first sign-off of the changed top. The lane's goals are
release 2.1's figures, since the lane is the same database. They were
committed at 41169a8 while the lane's first trial ran, and at 671dc11,
after that trial, the lane's frozen-figure goals went with its
``[frozen]`` table (below).

=================== ========== ==================================================
Goal                Value      Derivation
=================== ========== ==================================================
Top power, TT       148.0 mW   release 2.1's 147.823 mW; eight spares that
                               already leak and 14 rerouted nets, under 0.2 mW
Top leakage, TT     3.625 mW   release 2.1's goal; the spares already leak
cells_added,        0 each     metal alone
removed, resized,
moved
nets_rerouted       14         eight new nets, the two tags' QN nets, ready,
                               accept, id_seen[0]'s QN and island c4_r3's tie
Lane power, TT      5.41 mW    release 2.1's 5.406 mW
Lane leakage, TT    0.0229 mW  release 2.1's 22.8 uW
=================== ========== ==================================================

The lane's configuration first carried a ``[frozen]`` table with release
2.1's lane as its start, and the sign-off command refused it ("frozen.start
is the final layout itself"), so the lane has none: nothing in it changes.

4 Change
========

In release 2.1's routed top each tag's next state is the inverse of an
AO221 whose two product terms both read the tag's own QN, which is the hold
term. The edits (``eco/r22/edits.tcl``) find the two tags, their AO221s,
and ``ready`` and ``accept`` ahead of the repair buffers of
``use_default``'s next-state AO32, check each cell's kind, and feed both
hold pins of tag b with QN | use_b, where use_1 = accept & ready &
id_seen[0] and use_0 = accept & ready & !id_seen[0]. This is the patched
RTL's next state exactly, whatever the tags' other inputs. Island ``c4_r3``
stands 2.2 um from ``buffer_filled[0]`` and beside both AO221s and the
ready gate, and one island's three NAND2, two NOR2 and three inverters
give the logic. The spares' don't-touch is cleared for the edits and set
again after them.

``flow/eco_metal.tcl`` loads release 2.1's routed database, makes the
edits, stops if any cell is added, removed, resized or moved, removes the
wires of every net that gained or lost a pin and routes them. Its run took
about three minutes, most of it reading the database::

    ECO: 8 spare cells used, 14 nets touched
    ECO: 14 nets to route
    ECO: 0 nets without wires
    Router violations: 0

The flow's own timing after the change equals release 2.1's routed
figures: setup +30.05 ps at SS and hold +10.42 ps at FF. ``make
checks-r22-metal-fault`` runs the stage on the edits with one AO221 sized
up, and it stops with ``ECO: not a metal-only change: {changed _23711_}``
before it routes or writes a database.

5 Sign-off
==========

The run of record is ``make signoff SIGNOFF_ARGS=--record`` on a clean
clone of 6f873ed with an empty build folder.

It took 79 min 39 s on a machine that other runs shared, and exited 0.
The lane's whole sign-off gave SIGNOFF PASS with 27 checks passed (not
applicable: frozen, macros, antenna, rebuilt, levels, faults, record), the
top's SIGNOFF PASS with 30 passed (not applicable: antenna, rebuilt,
faults, record), and every own check passed. Lines of the top's run::

    PASS  equiv        6 of 6 items passed, 235 s
    PASS  bench        10 of 10 items passed, 261 s
    PASS  frozen       7 of 7 items passed, 359 s
    PASS  rtl          6 of 6 items passed, 577 s
    PASS  gatesim      10 of 10 items passed, 580 s
    PASS  lvs          7 of 7 items passed, 756 s
    PASS  drc          3 of 3 items passed, 2628 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS rgm_top-r22: 30 passed; not applicable: antenna, rebuilt, faults, record

The bench and gatesim checks ran the five runs, ``repeat`` included, on
the RTL and on the synthesized and routed netlists. The figures below come
from both reports and the own checks' log.

====================================== ================== ==================
Figure                                 Release 2.2        Release 2.1
====================================== ================== ==================
Workload power at TT, block            147.823 mW         147.823 mW
Leakage at TT, top with SRAMs          3.6227 mW          3.6227 mW
cells added, removed, resized, moved   0, 0, 0, 0         n/a
Nets rerouted                          14                 n/a
Top setup at SS, hold at FF            +31.7, +12.9 ps    +31.7, +12.9 ps
Flat top setup at SS (own check)       +1.6 ps            +1.7 ps
Top bench, five runs                   39.4 s             four runs
Top mutants, all and control           90%, 90%           90%, 90%
Top lines and branches                 99.4%, 97.6%       99.4%, 97.6%
====================================== ================== ==================

The top's mutants left alive are 16 (the descriptor memory's write gate
clock inverted), 35 (lane 0's ``cfg_enable`` inverted), 36 (a bit of lane
7's ``head_prb``), 104 (``u_cplane.hand_ack`` stuck at 0) and 106
(``u_cplane.default_write`` stuck at 1), as in the bench's own run of the
release's function check. The top's bench takes 39.4 s of its 40 s
budget. ``signoff run --release`` was not run on release 2.2.

The mean register clock arrival of each clock at SS, TT and FF, from the
top's report (``make clock-arrival``), stands in the integration notes,
section 1.3.

6 Not checked
=============

* The change's new paths are the sequencer's tag terms only. Plan 11.1's
  worked changes (a status read hold, a reset value, a status mask bit on a
  gated clock) were not made, so no spare flop or clock gate is used and
  the review cases on them stay open.
* The repeat run is judged on the RTL and, through the sign-off command's
  bench, on the synthesized and routed netlists; the simulator's runs are
  on the RTL only.
* The flat top's setup at SS is +1.6 ps in the own checks, 0.1 ps below
  release 2.1's, and rests, as there, on the lane's context repair.
