--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -56,7 +56,9 @@
 
 # Register map
 ID = 0x0000
+IRQ_STS = 0x0004
 SEQ_STS = 0x0008
+IRQ_EN = 0x000C
 SSB_CFG = 0x0010
 SSB_OFFSET = 0x0014
 SSB_OCC = 0x0020
@@ -78,6 +80,18 @@
 SLVERR = 2
 EAXC = 0x0123
 
+# Bits of IRQ_STS and IRQ_EN
+DESC_MISMATCH = 0x01
+STROBE_IGNORED = 0x02
+OVERRUN = 0x04
+UNDERRUN = 0x08
+BAD_WSET = 0x10
+
+# Bits of LANE_STS
+LANE_OVERRUN = 0x1
+LANE_UNDERRUN = 0x2
+LANE_BAD_WSET = 0x4
+
 # Bench commands
 OP_END = 0
 OP_HEADER = 1
@@ -93,6 +107,10 @@
 OP_AFTER = 11
 OP_FH_ASSERT = 13
 OP_FH_RELEASE = 14
+OP_IRQ_WRITE = 15
+OP_IRQ_POLL = 16
+OP_IRQ_HOLD = 17
+OP_IRQ_MEET = 18
 
 CHECK_NONE = 0xFFFFFFFF
 CHECK_IGNORED = 0xFFFFFFFE
@@ -345,10 +363,11 @@
     def cost(self, address):
         return FH_ACCESS_CYCLES if 0x80 <= address < 0x100 else CORE_ACCESS_CYCLES
 
-    def write(self, address, data, strobes=0xF):
+    def write(self, address, data, strobes=0xF, background=False):
         response = self.model.axil_write(address, data, strobes)
-        self.command(OP_WRITE, address, data, strobes, response)
-        self.now += self.cost(address)
+        self.command(OP_WRITE, address, data, strobes, response, flags=1 if background else 0)
+        if not background:
+            self.now += self.cost(address)
 
     def read(self, address, mask=MASK32):
         data, response = self.model.axil_read(address)
@@ -393,6 +412,33 @@
             self.now += CORE_ACCESS_CYCLES
 
     # ------------------------------------------------------------------------
+    # Interrupt
+    # ------------------------------------------------------------------------
+
+    # levels: irq in the clk_div2 periods that start at edges r - 1, r, r + 1
+    # and r + 2, where r is the edge of the write's response; None for any
+    def irq_write(self, address, data, levels, strobes=0xF):
+        response = self.model.axil_write(address, data, strobes)
+        value = sum((level or 0) << index for index, level in enumerate(levels))
+        care = sum((level is not None) << index for index, level in enumerate(levels))
+        self.command(OP_IRQ_WRITE, address, data, response, care << 4 | value, strobes)
+        self.now += self.cost(address) + 8
+
+    # IRQ_STS is read in the background until a bit of mask shows. The polls
+    # of a sweep meet the rise at each alignment, and the bench counts them.
+    def irq_poll(self, mask, limit=40, sweep=False):
+        self.command(OP_IRQ_POLL, mask, limit, int(sweep))
+
+    # A level that irq must keep in every cycle from here, or None
+    def irq_hold(self, level):
+        self.command(OP_IRQ_HOLD, MASK32 if level is None else level)
+
+    # Judges the last ignored strobe against the last clear of SEQ_STS
+    def irq_meet(self):
+        self.command(OP_IRQ_MEET)
+        self.now += 32 + CORE_ACCESS_CYCLES
+
+    # ------------------------------------------------------------------------
     # C-plane
     # ------------------------------------------------------------------------
 
@@ -1261,10 +1307,219 @@
     return case
 
 
+# ============================================================================
+# Interrupt cases
+# ============================================================================
+
+# irq at edges r - 1 to r + 2 of a write's response
+HIGH = (1, 1, 1, 1)
+FALLS = (1, 0, 0, 0)
+RISES = (0, 1, 1, 1)
+LOW = (0, 0, 0, 0)
+
+
+# Clears of every lane's status. Before the last, that lane alone holds the
+# bit, and neither a write of 0 nor a weight write with data 7 clears it.
+def clear_lanes(case, flag):
+    last = LANE_STS + 4 * (LANES - 1)
+    for lane in range(LANES - 1):
+        case.irq_write(LANE_STS + 4 * lane, flag, HIGH)
+    case.irq_write(last, 0, HIGH)
+    case.irq_write(LANE_BASE + 0x400 * (LANES - 1) + 4 * 8 * 6, 7, HIGH)
+    case.expect(last, flag)
+    case.irq_write(last, flag, FALLS)
+
+
+# Core resets with irq high, asserted in each phase, with IRQ_STS, IRQ_EN
+# and ID read in the first clk_div2 period after each release, each of them
+# first once. Each reset after the first meets the desc_mismatch of the
+# symbol after the reset before it, which keeps irq low until it is enabled.
+def core_resets(case, identity):
+    order = (IRQ_STS, IRQ_EN, ID)
+    for phase in range(4):
+        offset = case.now - case.base + 16
+        case.until(offset + (phase - case.base_phase - offset) % 4)
+        case.irq_hold(1)
+        case.reset_core()
+        for index in range(3):
+            case.read(order[(phase + index) % 3])
+        if phase < 3:
+            case.strobe(identity, phase=2, mode=MODE_NONE, check=False)
+            case.irq_poll(DESC_MISMATCH)
+            case.until(120)
+            case.read(SEQ_STS)
+            case.irq_write(IRQ_EN, DESC_MISMATCH, RISES)
+
+
+def case_irq():
+    case = Case("irq", 9)
+    first = symbol_id(17, 2, 0, 5)
+    second = next_id(first, 1)
+    ignored = next_id(first, 9)
+    start(case)
+
+    # Registers at reset, IRQ_STS read only, IRQ_EN read back, and writes
+    # with partial strobes that change nothing
+    case.read(IRQ_EN)
+    case.read(IRQ_STS)
+    case.irq_write(IRQ_STS, MASK32, LOW)
+    case.read(IRQ_STS)
+    case.read(IRQ_EN)
+    case.irq_write(IRQ_EN, MASK32, LOW)
+    case.read(IRQ_EN)
+    case.irq_write(IRQ_EN, 0, LOW, strobes=0x7)
+    case.read(IRQ_EN)
+    case.irq_write(IRQ_EN, DESC_MISMATCH, LOW)
+
+    # The second symbol is over with held set 0 everywhere, so that it never
+    # underruns, and names the set that no lane holds on four PRBs
+    bursts = (20, 40, 60, 80)
+    case.send(message(second, [section(0, 0, 0xFFF, setting(0, OVER, 0), ident=1)]
+                      + [section(prb, 1, 0xFFF, setting(0, OVER, ABSENT_SET), ident=2 + index)
+                         for index, prb in enumerate(bursts)]))
+
+    # The first symbol takes the default word, pass, and has no beats: it
+    # sets desc_mismatch at its start and underrun in every lane from its
+    # first carrier bin to its last
+    case.irq_poll(DESC_MISMATCH)
+    case.strobe(first, phase=0, mode=MODE_NONE)
+    case.until(200)
+    case.irq_write(IRQ_EN, MASK32 & ~DESC_MISMATCH, FALLS)
+    case.expect(IRQ_STS, DESC_MISMATCH)
+    case.irq_write(IRQ_EN, DESC_MISMATCH, RISES)
+    case.irq_write(IRQ_EN, 0, HIGH, strobes=0xE)
+    case.irq_write(IRQ_STS, MASK32, HIGH)
+    case.irq_write(IRQ_STS, MASK32, HIGH, strobes=0x3)
+    case.expect(IRQ_STS, DESC_MISMATCH)
+    case.read(IRQ_EN)
+    case.irq_write(SEQ_STS, DESC_MISMATCH, HIGH, strobes=0x1)
+    case.irq_write(SEQ_STS, 0, HIGH)
+    case.irq_write(SEQ_STS, STROBE_IGNORED, HIGH)
+    case.irq_write(LANE_STS + 4 * 2, 7, HIGH)
+
+    # One of two SEQ_STS bits cleared, then the other
+    case.irq_write(IRQ_EN, DESC_MISMATCH | STROBE_IGNORED, HIGH)
+    case.strobe(ignored, at=560, ignored=True)
+    case.until(600)
+    case.expect(SEQ_STS, DESC_MISMATCH | STROBE_IGNORED)
+    case.irq_write(SEQ_STS, DESC_MISMATCH, HIGH)
+    case.expect(SEQ_STS, STROBE_IGNORED)
+    case.irq_write(SEQ_STS, STROBE_IGNORED, FALLS)
+    case.expect(SEQ_STS, 0)
+    case.expect(IRQ_STS, 0)
+
+    # strobe_ignored in four polls, each strobe one clk_div2 period later
+    # against the reads than the one before
+    case.irq_write(IRQ_EN, STROBE_IGNORED, LOW)
+    for step in range(4):
+        begin = 900 + 300 * step
+        case.until(begin)
+        case.irq_poll(STROBE_IGNORED, limit=24, sweep=True)
+        case.strobe(ignored, at=begin + 24 + 2 * step, ignored=True)
+        case.until(begin + 200)
+        case.irq_write(SEQ_STS, STROBE_IGNORED, FALLS)
+
+    # Underrun: a clear of one lane meets the next event and keeps the bit,
+    # and IRQ_EN masks and unmasks it
+    case.irq_write(IRQ_EN, UNDERRUN, LOW)
+    case.until(case.output_offset(FIRST_BIN) - 120)
+    case.irq_poll(UNDERRUN)
+    case.until(case.output_offset(FIRST_BIN) + 400)
+    case.expect(IRQ_STS, UNDERRUN)
+    case.irq_write(LANE_STS + 4 * 3, LANE_UNDERRUN, HIGH)
+    case.expect(LANE_STS + 4 * 3, LANE_UNDERRUN)
+    case.irq_write(LANE_STS + 4 * 6, LANE_OVERRUN | LANE_BAD_WSET, HIGH)
+    case.expect(LANE_STS + 4 * 6, LANE_UNDERRUN)
+    case.irq_write(IRQ_EN, 0, FALLS)
+    case.irq_write(IRQ_EN, UNDERRUN, RISES)
+    case.irq_write(IRQ_EN, MASK32 & ~UNDERRUN, FALLS)
+    case.expect(IRQ_STS, UNDERRUN)
+    case.expect(IRQ_EN, 0x1F & ~UNDERRUN)
+
+    # An ignored strobe against a clear of SEQ_STS. Each trial sets the bit
+    # first, then moves the strobe one clk_div2 period later against the
+    # clear than the trial before, across the cycle that the clear meets.
+    case.irq_write(IRQ_EN, STROBE_IGNORED, LOW)
+    for index, offset in enumerate(range(-16, 26, 2)):
+        begin = 4400 + 240 * index
+        clear = begin + 80
+        case.until(begin)
+        case.strobe(ignored, at=begin + 4, ignored=True)
+        if offset <= 0:
+            case.strobe(ignored, at=clear + offset, ignored=True)
+        if offset != 0:
+            case.until(clear)
+        case.write(SEQ_STS, STROBE_IGNORED, background=True)
+        if offset > 0:
+            case.strobe(ignored, at=clear + offset, ignored=True)
+        case.until(begin + 160)
+        case.irq_meet()
+        case.write(SEQ_STS, STROBE_IGNORED)
+
+    # Once the last carrier bin is out, the clears of all lanes
+    case.until(case.output_offset(FIRST_BIN + SUBCARRIERS) + 200)
+    case.irq_write(IRQ_EN, UNDERRUN, RISES)
+    clear_lanes(case, LANE_UNDERRUN)
+    case.read(IRQ_STS)
+    case.lane_status()
+    case.read(SEQ_STS)
+
+    # bad_wset on one PRB at a time, polled from one clk_div2 period later
+    # against each burst than the one before, and cleared after it
+    case.irq_write(IRQ_EN, BAD_WSET, LOW)
+    case.strobe(second, at=case.earliest(phase=2), mode=MODE_NONE, check=False)
+    for step, prb in enumerate(bursts):
+        first_bin = FIRST_BIN + 12 * prb
+        case.until(case.output_offset(first_bin) - 100 + 2 * step)
+        case.irq_poll(BAD_WSET, sweep=True)
+        case.until(case.output_offset(first_bin + 12) + 100)
+        case.expect(IRQ_STS, BAD_WSET)
+        case.expect(LANE_STS + 4 * step, LANE_BAD_WSET)
+        clear_lanes(case, LANE_BAD_WSET)
+        case.expect(IRQ_STS, 0)
+
+    # An ignored strobe holds irq high through a clk_fh reset, and once it
+    # is cleared irq stays low through another. The accesses follow each
+    # release at once.
+    case.irq_write(IRQ_EN, STROBE_IGNORED, LOW)
+    for level in (1, 0):
+        if level:
+            case.strobe(ignored, at=case.now - case.base + 8, ignored=True)
+            case.wait(40)
+        case.irq_hold(level)
+        case.fh_assert()
+        case.wait(40)
+        case.fh_release()
+        case.read(ID)
+        case.expect(IRQ_STS, STROBE_IGNORED * level)
+        case.expect(IRQ_EN, STROBE_IGNORED)
+        case.irq_hold(None)
+        if level:
+            case.irq_write(SEQ_STS, STROBE_IGNORED, FALLS)
+
+    case.strobe(ignored, at=case.now - case.base + 8, ignored=True)
+    case.wait(40)
+    case.expect(IRQ_STS, STROBE_IGNORED)
+    core_resets(case, first)
+    return case
+
+
+# The RTL-only wrapper rgm_tb_irq_lane.sv makes overrun events inside one
+# lane, which no delivery at the ports can cause, and judges irq against
+# them while this program stays idle
+def case_irq_lane():
+    case = Case("irq_lane", 15)
+    start(case)
+    case.wait(12000)
+    return case
+
+
 CASES = {
     "workload": case_workload,
     "resets": case_resets,
     "cplane": case_cplane,
+    "irq": case_irq,
+    "irq_lane": case_irq_lane,
 }
 
 
--- a/model/rgm/merger.py
+++ b/model/rgm/merger.py
@@ -72,6 +72,8 @@
 
         if register == regs.SEQ_STS:
             self.core.seq_sts &= ~data & 3
+        elif register == regs.IRQ_EN:
+            self.core.irq_en = data & regs.IRQ_EN_MASK
         elif register == regs.SSB_CFG:
             self.core.ssb_cfg = data & regs.SSB_CFG_MASK
         elif register == regs.SSB_OFFSET:
@@ -97,6 +99,10 @@
         register, index = regs.decode(addr)
         if register == regs.ID:
             data = regs.ID_VALUE
+        elif register == regs.IRQ_STS:
+            data = self.irq_status
+        elif register == regs.IRQ_EN:
+            data = self.core.irq_en
         elif register == regs.SEQ_STS:
             data = self.core.seq_sts
         elif register == regs.SSB_CFG:
@@ -174,6 +180,18 @@
     # Status
     # ------------------------------------------------------------------------
 
+    # Sticky bits as IRQ_STS shows them, whatever IRQ_EN selects
+    @property
+    def irq_status(self):
+        lane_flags = 0
+        for lane in self.lanes:
+            lane_flags |= lane.flags
+        return self.core.seq_sts | lane_flags << 2
+
+    @property
+    def irq(self):
+        return bool(self.irq_status & self.core.irq_en)
+
     @property
     def counters(self):
         return dict(self.cplane.counters)
--- a/model/rgm/regs.py
+++ b/model/rgm/regs.py
@@ -2,12 +2,14 @@
 # regs.py: register map and core-domain registers
 # ============================================================================
 
-ID_VALUE = 0x52474D31
+ID_VALUE = 0x52474D32
 OKAY     = 0
 SLVERR   = 2
 
 ID         = 0x0000
+IRQ_STS    = 0x0004
 SEQ_STS    = 0x0008
+IRQ_EN     = 0x000C
 SSB_CFG    = 0x0010
 SSB_OFFSET = 0x0014
 SSB_OCC    = 0x0020
@@ -32,6 +34,7 @@
 SSB_CFG_MASK    = 0x000303FF
 SSB_OFFSET_MASK = 0x00000FFF
 SSB_OCC_MASK    = 0x000003FF
+IRQ_EN_MASK     = 0x0000001F
 
 DESC_MISMATCH  = 1
 STROBE_IGNORED = 2
@@ -60,7 +63,7 @@
     if not 0 <= address <= 0xFFFF:
         raise ValueError(f"address 0x{address:x} outside 16 bits")
     address &= 0xFFFC
-    if address in (ID, SEQ_STS, SSB_CFG, SSB_OFFSET):
+    if address in (ID, IRQ_STS, SEQ_STS, IRQ_EN, SSB_CFG, SSB_OFFSET):
         return address, 0
     if SSB_OCC <= address < SSB_OCC + 32:
         return SSB_OCC, (address - SSB_OCC) // 4
@@ -83,6 +86,7 @@
     # The PBCH memory keeps its contents through a core reset
     def reset(self):
         self.seq_sts = 0
+        self.irq_en = 0
         self.ssb_cfg = 0
         self.ssb_offset = 0
         self.ssb_occ = [0] * 8
--- a/model/tests/test_merger.py
+++ b/model/tests/test_merger.py
@@ -44,14 +44,35 @@
 
 def test_identity_and_unmapped_addresses():
     m = Merger()
-    assert m.axil_read(regs.ID) == (0x52474D31, regs.OKAY)
+    assert m.axil_read(regs.ID) == (0x52474D32, regs.OKAY)
     assert m.axil_write(regs.ID, 0) == regs.OKAY
-    assert m.axil_read(regs.ID)[0] == 0x52474D31
-    for address in (0x0004, 0x000C, 0x0018, 0x0060, 0x0100, 0x0FFC, 0x1400, 0x4000, 0xFFFC):
+    assert m.axil_read(regs.ID)[0] == 0x52474D32
+    for address in (0x0018, 0x0060, 0x0100, 0x0FFC, 0x1400, 0x4000, 0xFFFC):
         assert m.axil_write(address, 0xFFFFFFFF) == regs.OKAY
         assert m.axil_read(address) == (0, regs.OKAY)
 
 
+def test_interrupt_registers():
+    m = Merger()
+    assert m.axil_read(regs.IRQ_EN) == (0, regs.OKAY)
+    assert m.axil_write(regs.IRQ_EN, 0xFFFFFFFF) == regs.OKAY
+    assert m.axil_read(regs.IRQ_EN) == (0x1F, regs.OKAY)
+    assert not m.irq
+    m.ignore_strobe()
+    m.lanes[5].flags = UNDERRUN
+    assert m.axil_read(regs.IRQ_STS) == (0x0A, regs.OKAY)
+    assert m.axil_write(regs.IRQ_STS, 0xFFFFFFFF) == regs.OKAY
+    assert m.axil_read(regs.IRQ_STS)[0] == 0x0A
+    m.axil_write(regs.IRQ_EN, 0x15)
+    assert not m.irq and m.axil_read(regs.IRQ_STS)[0] == 0x0A
+    m.axil_write(regs.IRQ_EN, 0x08)
+    assert m.irq
+    m.axil_write(regs.LANE_STS + 4 * 5, 2)
+    assert not m.irq and m.axil_read(regs.IRQ_STS)[0] == 0x02
+    m.reset_core()
+    assert m.axil_read(regs.IRQ_EN)[0] == 0 and m.axil_read(regs.IRQ_STS)[0] == 0
+
+
 def test_read_write_fields():
     m = Merger()
     cases = [(regs.SSB_CFG, 0x303FF), (regs.SSB_OFFSET, 0xFFF), (regs.SSB_OCC + 28, 0x3FF),
--- a/tb/rgm_tb.sv
+++ b/tb/rgm_tb.sv
@@ -81,6 +81,7 @@
   logic           sym_strobe = 1'b0;
   logic [16:0]    sym_id = '0;
   logic [1:0]     div_phase;
+  logic           irq;
   logic [35:0]    scan_out;
 
   rgm_top dut (
@@ -119,6 +120,7 @@
     .sym_strobe   (sym_strobe),
     .sym_id       (sym_id),
     .div_phase    (div_phase),
+    .irq          (irq),
     .scan_mode    (1'b0),
     .scan_en      (1'b0),
     .scan_in      (36'd0),
@@ -178,6 +180,30 @@
     .ifft_valid (ifft_valid)
   );
 
+  rgm_tb_irq u_irq (
+    .clk_core     (clk_core),
+    .rst_core_n   (rst_core_n),
+    .cycle        (cycle),
+    .div_phase    (div_phase),
+    .irq          (irq),
+    .sym_strobe   (sym_strobe),
+    .axil_awaddr  (axil_awaddr),
+    .axil_awvalid (axil_awvalid),
+    .axil_awready (axil_awready),
+    .axil_wdata   (axil_wdata),
+    .axil_wstrb   (axil_wstrb),
+    .axil_wvalid  (axil_wvalid),
+    .axil_wready  (axil_wready),
+    .axil_bresp   (axil_bresp),
+    .axil_bvalid  (axil_bvalid),
+    .axil_araddr  (axil_araddr),
+    .axil_arvalid (axil_arvalid),
+    .axil_arready (axil_arready),
+    .axil_rdata   (axil_rdata),
+    .axil_rresp   (axil_rresp),
+    .axil_rvalid  (axil_rvalid)
+  );
+
   // ==========================================================================
   // Phase rule and reset checks
   // ==========================================================================
@@ -298,12 +324,17 @@
   localparam int OP_AFTER = 11;
   localparam int OP_FH_ASSERT = 13;
   localparam int OP_FH_RELEASE = 14;
+  localparam int OP_IRQ_WRITE = 15;
+  localparam int OP_IRQ_POLL = 16;
+  localparam int OP_IRQ_HOLD = 17;
+  localparam int OP_IRQ_MEET = 18;
 
   localparam int CHECK_IGNORED = -2;
 
   logic [31:0] program_words [PROGRAM_WORDS];
 
   string test_name;
+  string cases;
   string folder;
   logic [31:0] seed;
   longint watchdog_cycles;
@@ -473,6 +504,80 @@
   endtask
 
   // ==========================================================================
+  // Interrupt checks
+  // ==========================================================================
+
+  localparam logic [15:0] IRQ_STS = 16'h0004;
+  localparam logic [15:0] SEQ_STS = 16'h0008;
+
+  logic irq_polling = 1'b0;
+
+  // A write judged by irq in the periods that start at edges r - 1 to r + 2,
+  // where r is the edge of its response. Bit i of levels is the period at
+  // r - 1 + i, and only the bits set in care are judged.
+  task automatic irq_write(input logic [15:0] address, input logic [31:0] data,
+                           input logic [3:0] strobes_in, input logic [1:0] expected,
+                           input logic [3:0] levels, input logic [3:0] care);
+    logic [3:0] seen;
+    while (irq_polling) begin
+      @(posedge clk_core);
+    end
+    check_write(address, data, strobes_in, expected);
+    while (u_irq.period <= u_irq.response_period + 2) begin
+      @(posedge clk_core);
+    end
+    seen = u_irq.around_response();
+    if (((seen ^ levels) & care) != 4'd0) begin
+      fail($sformatf("write %04x data %08x at cycle %0d: irq at edges r-1 to r+2 %b%b%b%b, expected %b%b%b%b",
+                     address, data, cycle, seen[0], seen[1], seen[2], seen[3],
+                     care[0] ? levels[0] : 1'bx, care[1] ? levels[1] : 1'bx,
+                     care[2] ? levels[2] : 1'bx, care[3] ? levels[3] : 1'bx));
+    end
+  endtask
+
+  // IRQ_STS read back to back until a bit of mask shows, in the background
+  // of the program. The polls of a sweep must meet the rise of irq at
+  // every alignment.
+  task automatic irq_poll(input logic [4:0] mask, input int unsigned limit, input logic sweep);
+    logic [31:0] data;
+    logic [1:0] response;
+    int unsigned count;
+    irq_polling = 1'b1;
+    u_irq.poll_begin();
+    count = 0;
+    do begin
+      u_axil.read(IRQ_STS, data, response);
+      count++;
+    end while ((data[4:0] & mask) == 5'd0 && response == 2'd0 && count < limit);
+    registers_checked++;
+    if (response != 2'd0) begin
+      fail($sformatf("IRQ_STS read response %0d at cycle %0d", response, cycle));
+    end else if ((data[4:0] & mask) == 5'd0) begin
+      fail($sformatf("IRQ_STS %02x after %0d reads, no bit of %02x at cycle %0d", data[4:0], count, mask, cycle));
+    end else begin
+      u_irq.poll_end(mask, sweep);
+    end
+    irq_polling = 1'b0;
+  endtask
+
+  // An ignored strobe and a clear of SEQ_STS close together, judged once
+  // the outcome has settled
+  task automatic irq_meet();
+    logic [31:0] data;
+    logic [1:0] response;
+    while (irq_polling) begin
+      @(posedge clk_core);
+    end
+    repeat (32) @(posedge clk_core);
+    u_axil.read(SEQ_STS, data, response);
+    registers_checked++;
+    if (response != 2'd0) begin
+      fail($sformatf("SEQ_STS read response %0d at cycle %0d", response, cycle));
+    end
+    u_irq.meeting(data[1]);
+  endtask
+
+  // ==========================================================================
   // Run
   // ==========================================================================
 
@@ -486,7 +591,10 @@
       $display("BENCH FAIL");
       $finish;
     end
-    folder = {"tests/cases/", test_name};
+    if (!$value$plusargs("cases=%s", cases)) begin
+      cases = "tests/cases/";
+    end
+    folder = {cases, test_name};
     $display("test %s from %s", test_name, folder);
     program_words[0] = 32'hFFFFFFFF;
     $readmemh({folder, "/program.hex"}, program_words);
@@ -604,6 +712,24 @@
         OP_FH_RELEASE: begin
           release_fh();
         end
+        OP_IRQ_WRITE: begin
+          irq_write(command[1][15:0], command[2], command[5][3:0], command[3][1:0], command[4][3:0],
+                    command[4][7:4]);
+        end
+        OP_IRQ_POLL: begin
+          fork
+            automatic logic [4:0] poll_mask = command[1][4:0];
+            automatic int unsigned poll_limit = command[2];
+            automatic logic poll_sweep = command[3][0];
+            irq_poll(poll_mask, poll_limit, poll_sweep);
+          join_none
+        end
+        OP_IRQ_HOLD: begin
+          u_irq.hold_level(int'(command[1]));
+        end
+        OP_IRQ_MEET: begin
+          irq_meet();
+        end
         default: begin
           fail($sformatf("unknown command %0d at word %0d", op, position - 6));
           op = OP_END;
@@ -636,6 +762,7 @@
     $display("checked cp_tready high in %0d clk_fh cycles out of reset", ready_checks);
     $display("checked idle outputs: %0d lane cycles of ifft_, %0d cycles of read and %0d of write responses",
              u_checker.idle_checks, u_axil.read_hold_checks, u_axil.write_hold_checks);
+    u_irq.finish();
     $display("finished at cycle %0d", cycle);
     if (u_checker.symbols_checked != symbols_expected) begin
       fail($sformatf("checked %0d symbols, expected %0d", u_checker.symbols_checked, symbols_expected));
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -45,8 +45,32 @@
                    ignored strobe, an identity jump, empty symbols with zero
                    and pass defaults, an SSB occasion in an odd frame with
                    ``SSB_CFG.even_only`` set
+irq        5       ``IRQ_EN`` and ``IRQ_STS`` at reset, read back and written,
+                   also with partial strobes, desc_mismatch, strobe_ignored,
+                   underrun of every lane and bad_wset on four PRBs, each
+                   masked and enabled, ``irq`` against every clearing
+                   write's response, one of two causes cleared, writes of 0
+                   and a weight write to the lane that holds the last cause,
+                   the rise against polled reads at every alignment, ignored
+                   strobes swept across a clear of ``SEQ_STS``, clears of
+                   ``LANE_STS`` that meet a continuous underrun, clk_fh
+                   resets with ``irq`` high and low, core resets with
+                   ``irq`` high asserted in each phase, each followed by
+                   reads of ``IRQ_STS``, ``IRQ_EN`` and ``ID`` in the first
+                   clk_div2 period
+irq_lane   0       idle, for the RTL-only wrapper ``tb/rgm_tb_irq_lane.sv``,
+                   which forces overrun events inside lane 5: masked and
+                   enabled, the rise 3 or 4 core cycles after the event, and
+                   events from 4 core edges before to 6 after the clear's
+                   response edge
 ========== ======= =============================================================
 
+The two interrupt cases are those of release 1.2. They come from the
+generator as ``eco/bench.patch`` changes it, which also gives the model the
+two registers and the ``ID`` value 0x52474D32 of release 1.2 and so changes
+that expectation in the three cases above. Their folders are kept in
+``eco/tests/cases`` and copied here by the ECO's build.
+
 The first symbol of ``resets`` is cut by the core reset and is not judged.
 The strobes of the cases fall in every phase of ``div_phase`` with SSB
 subcarriers present: phases 0 and 1 in ``workload`` and phases 2 and 3 in
@@ -59,6 +83,14 @@
 response while their valid is low. ``cp_tready`` is checked high from the
 fourth clk_fh edge after each release of ``rst_fh_n``.
 
+From release 1.2 every run also watches ``irq``: it is 0 or 1 in every
+cycle after the power-on reset, 0 in each later core reset from the second
+core edge after an assertion in phase 1 or 3 and from the third after one
+in phase 0 or 2, and 0 in every clk_div2 period in which ``IRQ_EN`` is 0.
+At each read response of ``IRQ_STS`` it equals the OR of the bits returned
+and enabled, ``IRQ_EN`` reads back the last value written, and a status
+read that returns an enabled bit finds ``irq`` high.
+
 2 Weight and gain coverage
 ==========================
 
--- a/tests/cases/cplane/program.hex
+++ b/tests/cases/cplane/program.hex
@@ -13,7 +13,7 @@
 00000000
 00000007
 00000000
-52474d31
+52474d32
 ffffffff
 00000000
 00000000
--- a/tests/cases/resets/program.hex
+++ b/tests/cases/resets/program.hex
@@ -13,7 +13,7 @@
 00000000
 00000007
 00000000
-52474d31
+52474d32
 ffffffff
 00000000
 00000000
@@ -49,7 +49,7 @@
 00000000
 00000007
 00000000
-52474d31
+52474d32
 ffffffff
 00000000
 00000000
--- a/tests/cases/workload/program.hex
+++ b/tests/cases/workload/program.hex
@@ -13,7 +13,7 @@
 00000000
 00000007
 00000000
-52474d31
+52474d32
 ffffffff
 00000000
 00000000
