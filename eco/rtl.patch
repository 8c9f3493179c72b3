--- a/rtl/rgm_regs.sv
+++ b/rtl/rgm_regs.sv
@@ -53,14 +53,16 @@
   output logic        pbch_we,
   output logic [6:0]  pbch_addr,
   output logic [63:0] pbch_wdata,
-  input  logic        pbch_done
+  input  logic        pbch_done,
+
+  output logic        irq
 );
 
   // ==========================================================================
   // Constants
   // ==========================================================================
 
-  localparam logic [31:0] ID_VALUE = 32'h5247_4D31;
+  localparam logic [31:0] ID_VALUE = 32'h5247_4D32;
   localparam logic        OKAY     = 1'b0;
   localparam logic        SLVERR   = 1'b1;
 
@@ -213,6 +215,7 @@
   endfunction
 
   logic write_to_seq_sts;
+  logic write_to_irq_en;
   logic write_to_ssb;
   logic write_to_lane_sts;
   logic write_to_cp;
@@ -221,6 +224,7 @@
   logic write_to_lane_cfg;
 
   assign write_to_seq_sts   = (aw_addr == 14'h0002);
+  assign write_to_irq_en    = (aw_addr == 14'h0003);
   assign write_to_ssb       = (aw_addr == 14'h0004) || (aw_addr == 14'h0005) || (aw_addr[15:5] == 11'h001);
   assign write_to_lane_sts  = (aw_addr[15:5] == 11'h002);
   assign write_to_cp        = is_cp_register(aw_addr);
@@ -233,6 +237,8 @@
   // ==========================================================================
 
   logic [9:0]  occ [8];
+  logic [4:0]  irq_sts;
+  logic [4:0]  irq_en;
   logic [31:0] local_read_data;
   logic [2:0]  read_index;
 
@@ -242,6 +248,10 @@
     local_read_data = '0;
     if (read_addr == 14'h0000) begin
       local_read_data = ID_VALUE;
+    end else if (read_addr == 14'h0001) begin
+      local_read_data[4:0] = irq_sts;
+    end else if (read_addr == 14'h0003) begin
+      local_read_data[4:0] = irq_en;
     end else if (read_addr == 14'h0002) begin
       local_read_data[1:0] = seq_sts;
     end else if (read_addr == 14'h0004) begin
@@ -278,6 +288,7 @@
   logic          pbch_done_take;
   logic          lane_load;
   logic          seq_clear_load;
+  logic          irq_en_load;
   logic          pulse_end;
   logic [31:0]   pbch_low;
   logic [3:0]    cps_word;
@@ -303,6 +314,7 @@
     pbch_done_take   = 1'b0;
     lane_load        = 1'b0;
     seq_clear_load   = 1'b0;
+    irq_en_load      = 1'b0;
     pulse_end        = 1'b0;
 
     case (state)
@@ -357,6 +369,9 @@
           end else if (write_to_seq_sts) begin
             seq_clear_load = 1'b1;
             state_next     = PULSE;
+          end else if (write_to_irq_en) begin
+            irq_en_load = 1'b1;
+            write_done  = 1'b1;
           end else begin
             write_done = 1'b1;
           end
@@ -528,6 +543,54 @@
     end
   end
 
+  // ==========================================================================
+  // Interrupt
+  // ==========================================================================
+
+  logic [4:0]  irq_en_next;
+  logic [4:0]  irq_cause;
+  logic [23:0] lane_clear;
+  logic [7:0]  lane_clear_late;
+
+  always_comb begin
+    irq_sts[1:0] = seq_sts;
+    irq_sts[4:2] = '0;
+    for (int i = 0; i < 8; i++) begin
+      irq_sts[4:2] = irq_sts[4:2] | lane_sts[3 * i +: 3];
+    end
+  end
+
+  // A clear reaches seq_sts at the edge of its write response, and a lane's
+  // sts_flags one clk_div2 cycle later, so the bits being cleared are kept
+  // out of irq until then. The late mask reads lane_cfg_data, which holds
+  // until the next lane write loads it, one cycle after the mask ends.
+  always_comb begin
+    for (int i = 0; i < 8; i++) begin
+      lane_clear[3 * i +: 3] = ((lane_cfg_we[i] || lane_clear_late[i]) && lane_cfg_addr == 8'h80)
+                             ? lane_cfg_data[2:0] : 3'd0;
+    end
+    irq_cause[1:0] = seq_sts & ~seq_sts_clr;
+    irq_cause[4:2] = '0;
+    for (int i = 0; i < 8; i++) begin
+      irq_cause[4:2] = irq_cause[4:2] | (lane_sts[3 * i +: 3] & ~lane_clear[3 * i +: 3]);
+    end
+  end
+
+  // The enable takes effect with its own write response
+  assign irq_en_next = irq_en_load ? w_data[4:0] : irq_en;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      irq_en          <= '0;
+      irq             <= 1'b0;
+      lane_clear_late <= '0;
+    end else begin
+      irq_en          <= irq_en_next;
+      irq             <= |(irq_cause & irq_en_next);
+      lane_clear_late <= lane_cfg_we;
+    end
+  end
+
   // ==========================================================================
   // Phase rule checks
   // ==========================================================================
--- a/rtl/rgm_top.sv
+++ b/rtl/rgm_top.sv
@@ -44,6 +44,7 @@
   input  logic [16:0]   sym_id,
 
   output logic [1:0]    div_phase,
+  output logic          irq,
 
   input  logic          scan_mode,
   input  logic          scan_en,
@@ -255,7 +256,8 @@
     .pbch_we       (pbch_we),
     .pbch_addr     (pbch_addr),
     .pbch_wdata    (pbch_wdata),
-    .pbch_done     (pbch_done)
+    .pbch_done     (pbch_done),
+    .irq           (irq)
   );
 
   // ==========================================================================
