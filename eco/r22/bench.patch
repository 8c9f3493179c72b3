--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1358,6 +1358,9 @@
     ignored = next_id(first, 9)
     start(case)
 
+    # A C-plane settings read, so that the parser's read data is taken once
+    case.read(CP_CTRL)
+
     # Registers at reset, IRQ_STS read only, IRQ_EN read back, and writes
     # with partial strobes that change nothing
     case.read(IRQ_EN)
@@ -1514,12 +1517,86 @@
     return case
 
 
+# ============================================================================
+# Repeated identities
+# ============================================================================
+
+# A strobe at the earliest offset in a phase, with IRQ_STS polled from just
+# before it until desc_mismatch shows
+def strobe_polled(case, identity, phase):
+    at = case.earliest(phase=phase)
+    case.until(at - 24)
+    case.irq_poll(DESC_MISMATCH)
+    case.strobe(identity, at=at)
+
+
+# Four symbols of two identities, each strobed twice. The second symbol
+# repeats one whose buffer was never returned, the fourth one that took its
+# buffer in the third. Both repeats find no buffer and take the default word.
+def case_repeat():
+    case = Case("repeat", 21)
+    first = symbol_id(168, 2, 0, 3)
+    walked = next_id(first, 1)
+    start(case)
+
+    # Gain entry 3 at a quarter in every lane, so that the walked symbol's
+    # pass REs differ from those of the default word
+    for lane in range(LANES):
+        case.write(LANE_BASE + 0x400 * lane + 4 * (0x40 + 3), 0x1000)
+    case.irq_write(IRQ_EN, DESC_MISMATCH, LOW)
+
+    # The sections also cover the symbol after the walked one, so that they
+    # stay in the table when the repeat of the first symbol walks it again
+    case.send(message(walked, [section(0, 0, 0xFFF, setting(0, ZERO), symbols=2, ident=1),
+                               section(100, 40, 0xF0F, setting(3, PASS), symbols=2, ident=2),
+                               section(200, 8, 0x0FF, setting(3, PASS), symbols=2, ident=3)]))
+
+    # First symbol, with no buffer since the reset
+    case.irq_poll(DESC_MISMATCH)
+    case.strobe(first, phase=0)
+    case.until(200)
+    case.read(SEQ_STS)
+    case.irq_write(SEQ_STS, DESC_MISMATCH, FALLS)
+    case.until(WALK_DONE)
+    case.counters()
+
+    # Its repeat, which also hands the walked symbol's buffer over again
+    strobe_polled(case, first, phase=1)
+    case.until(200)
+    case.read(SEQ_STS)
+    case.irq_write(SEQ_STS, DESC_MISMATCH, FALLS)
+    case.until(WALK_DONE)
+    case.counters()
+
+    # The walked symbol takes its buffer, with irq low throughout
+    case.irq_hold(0)
+    case.strobe(walked, at=case.earliest(phase=2))
+    case.until(200)
+    case.read(SEQ_STS)
+    case.read(IRQ_STS)
+    case.after(case.output_offset(FIRST_BIN + SUBCARRIERS))
+    case.irq_hold(None)
+
+    # Its repeat finds that buffer empty
+    strobe_polled(case, walked, phase=3)
+    case.until(200)
+    case.read(SEQ_STS)
+    case.until(OUTPUT_CYCLES + 200)
+    case.read(SEQ_STS)
+    case.read(IRQ_STS)
+    case.lane_status()
+    case.irq_write(SEQ_STS, DESC_MISMATCH, FALLS)
+    case.read(SEQ_STS)
+    return case
+
+
 CASES = {
     "workload": case_workload,
     "resets": case_resets,
     "cplane": case_cplane,
     "irq": case_irq,
     "irq_lane": case_irq_lane,
+    "repeat": case_repeat,
 }
 
 
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -45,24 +45,31 @@
                    ignored strobe, an identity jump, empty symbols with zero
                    and pass defaults, an SSB occasion in an odd frame with
                    ``SSB_CFG.even_only`` set
-irq        5       ``IRQ_EN`` and ``IRQ_STS`` at reset, read back and written,
-                   also with partial strobes, desc_mismatch, strobe_ignored,
-                   underrun of every lane and bad_wset on four PRBs, each
-                   masked and enabled, ``irq`` against every clearing
-                   write's response, one of two causes cleared, writes of 0
-                   and a weight write to the lane that holds the last cause,
-                   the rise against polled reads at every alignment, ignored
-                   strobes swept across a clear of ``SEQ_STS``, clears of
-                   ``LANE_STS`` that meet a continuous underrun, clk_fh
-                   resets with ``irq`` high and low, core resets with
-                   ``irq`` high asserted in each phase, each followed by
-                   reads of ``IRQ_STS``, ``IRQ_EN`` and ``ID`` in the first
-                   clk_div2 period
+irq        5       ``CP_CTRL`` read back once, ``IRQ_EN`` and ``IRQ_STS`` at
+                   reset, read back and written, also with partial strobes,
+                   desc_mismatch, strobe_ignored, underrun of every lane and
+                   bad_wset on four PRBs, each masked and enabled, ``irq``
+                   against every clearing write's response, one of two causes
+                   cleared, writes of 0 and a weight write to the lane that
+                   holds the last cause, the rise against polled reads at every
+                   alignment, ignored strobes swept across a clear of
+                   ``SEQ_STS``, clears of ``LANE_STS`` that meet a continuous
+                   underrun, clk_fh resets with ``irq`` high and low, core
+                   resets with ``irq`` high asserted in each phase, each
+                   followed by reads of ``IRQ_STS``, ``IRQ_EN`` and ``ID`` in
+                   the first clk_div2 period
 irq_lane   0       idle, for the RTL-only wrapper ``tb/rgm_tb_irq_lane.sv``,
                    which forces overrun events inside lane 5: masked and
                    enabled, the rise 3 or 4 core cycles after the event, and
                    events from 4 core edges before to 6 after the clear's
                    response edge
+repeat     4       two identities, each strobed twice at the shortest spacing:
+                   the first, whose buffer was never returned, and its repeat,
+                   which hands the next symbol's buffer over again, then the
+                   walked symbol, which takes that buffer, and its repeat, which
+                   finds it empty. Both repeats take the default word and set
+                   desc_mismatch, with ``IRQ_STS`` polled from just before each
+                   strobe and ``irq`` held low while the walked symbol runs
 ========== ======= =============================================================
 
 The two interrupt cases are those of release 1.2. They come from the
@@ -71,6 +78,16 @@
 that expectation in the three cases above. Their folders are kept in
 ``eco/tests/cases`` and copied here by the ECO's build.
 
+Release 2.2 adds the read of ``CP_CTRL`` to ``irq``, because the held-data
+probes of the handshakes fail a run in which the parser's read data is never
+taken, and ``irq`` was the only run of the top's bench without a C-plane
+read. It also adds ``repeat``, for the rule of the interface datasheet,
+section 6.5, that a buffer serves one symbol only: the walked symbol's
+repeat takes the default word only in a sequencer that empties a buffer once
+a strobe takes it. Both cases come from the generator as
+``eco/r22/bench.patch`` changes it, and their folders are kept in
+``eco/r22/tests/cases``.
+
 The first symbol of ``resets`` is cut by the core reset and is not judged.
 The strobes of the cases fall in every phase of ``div_phase`` with SSB
 subcarriers present: phases 0 and 1 in ``workload`` and phases 2 and 3 in
