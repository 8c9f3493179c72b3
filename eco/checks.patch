--- a/tests/checks/rgm_xcheck_tb.sv
+++ b/tests/checks/rgm_xcheck_tb.sv
@@ -10,7 +10,7 @@
   localparam real FH_PERIOD   = 2.56;
   localparam int  RESET_CYCLES = 16;
   localparam int  CHECK_CYCLES = 600;
-  localparam logic [31:0] ID_VALUE = 32'h52474D31;
+  localparam logic [31:0] ID_VALUE = 32'h52474D32;
 
   logic          clk_core = 1'b0;
   logic          clk_fh = 1'b0;
@@ -47,6 +47,7 @@
   logic          sym_strobe = 1'b0;
   logic [16:0]   sym_id = '0;
   logic [1:0]    div_phase;
+  logic          irq;
   logic          scan_mode = 1'b0;
   logic          scan_en = 1'b0;
   logic [35:0]   scan_in = '0;
@@ -66,7 +67,7 @@
     int    unknown;
   } output_count_t;
 
-  output_count_t counts [11];
+  output_count_t counts [12];
   int            checked = 0;
   logic          checking = 1'b0;
 
@@ -94,6 +95,7 @@
       count(8,  "ifft_valid   ", 64'(ifft_valid),   8);
       count(9,  "div_phase    ", 64'(div_phase),    2);
       count(10, "scan_out     ", 64'(scan_out),     36);
+      count(11, "irq          ", 64'(irq),          1);
       checked++;
     end
   end
@@ -144,7 +146,7 @@
   int failed = 0;
 
   initial begin
-    for (int index = 0; index < 11; index++) begin
+    for (int index = 0; index < 12; index++) begin
       counts[index].unknown = 0;
     end
 
@@ -167,7 +169,7 @@
     checking = 1'b0;
 
     // One line an output
-    for (int index = 0; index < 11; index++) begin
+    for (int index = 0; index < 12; index++) begin
       $display("xcheck rgm_top %s unknown in %4d of %4d cycles  %s", counts[index].name,
                counts[index].unknown, checked, counts[index].unknown == 0 ? "pass" : "miss");
       if (counts[index].unknown != 0) begin
