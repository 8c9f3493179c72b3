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
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -45,19 +45,19 @@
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
@@ -71,6 +71,12 @@
 that expectation in the three cases above. Their folders are kept in
 ``eco/tests/cases`` and copied here by the ECO's build.
 
+Release 2.2 adds the read of ``CP_CTRL`` to ``irq``, because the held-data
+probes of the handshakes fail a run in which the parser's read data is never
+taken, and ``irq`` was the only run of the top's bench without a C-plane
+read. The case comes from the generator as ``eco/r22/bench.patch`` changes
+it, and its folder is kept in ``eco/r22/tests/cases``.
+
 The first symbol of ``resets`` is cut by the core reset and is not judged.
 The strobes of the cases fall in every phase of ``div_phase`` with SSB
 subcarriers present: phases 0 and 1 in ``workload`` and phases 2 and 3 in
