--- a/rtl/rgm_lane.sv
+++ b/rtl/rgm_lane.sv
@@ -125,18 +125,32 @@
   // ssb_valid in the first. It is taken at the ends of phase 3 only, and the
   // queue takes it in the second period, flagged by the previous capture.
   logic        ssb_load;
+  logic        ssb_enable;
+  logic        ssb_clk;
   logic [31:0] ssb_tone_pin;
   logic        ssb_valid_pin;
   logic        ssb_valid_last;
 
   assign ssb_load = phase_now == 2'd3;
 
-  always_ff @(posedge clk_core) begin
+  // Every gate of the lane is held open while rst_n is low, so that the
+  // synchronous reset reaches its flops. A gated flop loads at every edge
+  // that its gate passes, so the gate's enable is its load condition.
+  assign ssb_enable = !rst_n || ssb_load;
+
+  rgm_clock_gate u_ssb_gate (
+    .clk     (clk_core),
+    .en      (ssb_enable),
+    .test_en (scan_en),
+    .gclk    (ssb_clk)
+  );
+
+  always_ff @(posedge ssb_clk) begin
     if (!rst_n) begin
       ssb_tone_pin   <= 32'd0;
       ssb_valid_pin  <= 1'b0;
       ssb_valid_last <= 1'b0;
-    end else if (ssb_load) begin
+    end else begin
       ssb_tone_pin   <= ssb_tone;
       ssb_valid_pin  <= ssb_valid;
       ssb_valid_last <= ssb_valid_pin;
@@ -155,19 +169,29 @@
   // Writes are launched by clk_div2 and taken at the ends of phase 1 and 3.
   // A write acts once, in the cycle after it is taken.
   logic        cfg_load;
+  logic        cfg_enable;
+  logic        cfg_clk;
   logic        cfg_we_pin;
   logic [7:0]  cfg_addr_pin;
   logic [31:0] cfg_data_pin;
   logic        cfg_write;
 
-  assign cfg_load = phase_now[0];
+  assign cfg_load   = phase_now[0];
+  assign cfg_enable = !rst_n || cfg_load;
 
-  always_ff @(posedge clk_core) begin
+  rgm_clock_gate u_cfg_gate (
+    .clk     (clk_core),
+    .en      (cfg_enable),
+    .test_en (scan_en),
+    .gclk    (cfg_clk)
+  );
+
+  always_ff @(posedge cfg_clk) begin
     if (!rst_n) begin
       cfg_we_pin   <= 1'b0;
       cfg_addr_pin <= 8'd0;
       cfg_data_pin <= 32'd0;
-    end else if (cfg_load) begin
+    end else begin
       cfg_we_pin   <= cfg_we;
       cfg_addr_pin <= cfg_addr;
       cfg_data_pin <= cfg_data;
@@ -223,43 +247,60 @@
   logic [3:0]  head_re;
   logic [8:0]  head_prb;
   logic        head_read;
+  logic        head_bin_end;
+  logic        head_enable;
+  logic        head_clk;
 
   always_ff @(posedge clk_core) begin
+    if (!rst_n || sym_restart || head_begin) begin
+      head_ant <= 3'd0;
+    end else if (head_valid) begin
+      head_ant <= head_ant + 3'd1;
+    end
+  end
+
+  // The rest of the head moves once a bin
+  assign head_bin_end = head_valid && (head_ant == 3'd7);
+  assign head_enable  = !rst_n || sym_restart || head_begin || head_bin_end;
+
+  rgm_clock_gate u_head_gate (
+    .clk     (clk_core),
+    .en      (head_enable),
+    .test_en (scan_en),
+    .gclk    (head_clk)
+  );
+
+  always_ff @(posedge head_clk) begin
     if (!rst_n || sym_restart) begin
       head_valid  <= 1'b0;
       head_bin    <= 12'd0;
-      head_ant    <= 3'd0;
       head_active <= 1'b0;
       head_re     <= 4'd0;
       head_prb    <= 9'd0;
     end else if (head_begin) begin
       head_valid  <= 1'b1;
       head_bin    <= 12'd0;
-      head_ant    <= 3'd0;
       head_active <= 1'b0;
       head_re     <= 4'd0;
       head_prb    <= 9'd0;
-    end else if (head_valid) begin
-      head_ant <= head_ant + 3'd1;
-      if (head_ant == 3'd7) begin
-        head_bin <= head_bin + 12'd1;
-        if (head_bin == 12'd4095) begin
-          head_valid <= 1'b0;
-        end
+    end else begin
+      head_bin <= head_bin + 12'd1;
+      if (head_bin == 12'd4095) begin
+        head_valid <= 1'b0;
+      end
 
-        if (head_bin == FIRST_ACTIVE_BIN - 12'd1) begin
-          head_active <= 1'b1;
-        end else if (head_bin == LAST_ACTIVE_BIN) begin
-          head_active <= 1'b0;
-        end
+      if (head_bin == FIRST_ACTIVE_BIN - 12'd1) begin
+        head_active <= 1'b1;
+      end else if (head_bin == LAST_ACTIVE_BIN) begin
+        head_active <= 1'b0;
+      end
 
-        if (head_active) begin
-          if (head_re == 4'd11) begin
-            head_re  <= 4'd0;
-            head_prb <= head_prb + 9'd1;
-          end else begin
-            head_re <= head_re + 4'd1;
-          end
+      if (head_active) begin
+        if (head_re == 4'd11) begin
+          head_re  <= 4'd0;
+          head_prb <= head_prb + 9'd1;
+        end else begin
+          head_re <= head_re + 4'd1;
         end
       end
     end
@@ -278,25 +319,56 @@
   logic        desc_next_full;
   logic [30:0] desc_current;
   logic        prb_begin;
+  logic        desc_next_enable;
+  logic        desc_next_clk;
+  logic        desc_current_enable;
+  logic        desc_current_clk;
 
   assign prb_begin = head_valid && head_active && (head_re == 4'd0) && (head_ant == 3'd0);
 
   always_ff @(posedge clk_core) begin
     if (!rst_n || sym_restart) begin
-      desc_next      <= 31'd0;
       desc_next_full <= 1'b0;
-      desc_current   <= 31'd0;
+    end else if (desc_valid_pin) begin
+      desc_next_full <= 1'b1;
+    end else if (prb_begin) begin
+      desc_next_full <= 1'b0;
+    end
+  end
+
+  // Next descriptor
+  assign desc_next_enable = !rst_n || sym_restart || desc_valid_pin;
+
+  rgm_clock_gate u_desc_next_gate (
+    .clk     (clk_core),
+    .en      (desc_next_enable),
+    .test_en (scan_en),
+    .gclk    (desc_next_clk)
+  );
+
+  always_ff @(posedge desc_next_clk) begin
+    if (!rst_n || sym_restart) begin
+      desc_next <= 31'd0;
     end else begin
-      if (desc_valid_pin) begin
-        desc_next      <= desc_data_pin;
-        desc_next_full <= 1'b1;
-      end else if (prb_begin) begin
-        desc_next_full <= 1'b0;
-      end
+      desc_next <= desc_data_pin;
+    end
+  end
 
-      if (prb_begin) begin
-        desc_current <= desc_next_full ? desc_next : 31'd0;
-      end
+  // Current descriptor
+  assign desc_current_enable = !rst_n || sym_restart || prb_begin;
+
+  rgm_clock_gate u_desc_current_gate (
+    .clk     (clk_core),
+    .en      (desc_current_enable),
+    .test_en (scan_en),
+    .gclk    (desc_current_clk)
+  );
+
+  always_ff @(posedge desc_current_clk) begin
+    if (!rst_n || sym_restart) begin
+      desc_current <= 31'd0;
+    end else begin
+      desc_current <= desc_next_full ? desc_next : 31'd0;
     end
   end
 
@@ -385,6 +457,7 @@
   rgm_lane_capture u_capture (
     .clk          (clk_core),
     .rst_n        (rst_n),
+    .scan_en      (scan_en),
     .div_phase    (div_phase),
     .phase_now    (phase_now),
     .sym_restart  (sym_restart),
@@ -410,6 +483,7 @@
   rgm_lane_reorder u_reorder (
     .clk         (clk_core),
     .rst_n       (rst_n),
+    .scan_en     (scan_en),
     .sym_restart (sym_restart),
     .beat_valid  (beat_valid),
     .beat_prb    (beat_prb),
@@ -467,6 +541,7 @@
   rgm_lane_ssb_mult u_ssb_mult (
     .clk          (clk_core),
     .rst_n        (rst_n),
+    .scan_en      (scan_en),
     .ssb_tone     (ssb_tone_pin),
     .ssb_fresh    (ssb_valid_last),
     .bin_boundary (bin_boundary),
--- a/rtl/rgm_lane_capture.sv
+++ b/rtl/rgm_lane_capture.sv
@@ -5,6 +5,7 @@
 module rgm_lane_capture (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
   input  logic [1:0]   div_phase,
   input  logic [1:0]   phase_now,
   input  logic         sym_restart,
@@ -29,14 +30,24 @@
   // ends phase 3 (multicycle 4 for setup).
   logic bus_load;
   logic bus_valid;
+  logic bus_enable;
+  logic bus_clk;
 
-  assign bus_load = phase_now == 2'd3;
+  assign bus_load   = phase_now == 2'd3;
+  assign bus_enable = !rst_n || bus_load;
 
-  always_ff @(posedge clk) begin
+  rgm_clock_gate u_bus_gate (
+    .clk     (clk),
+    .en      (bus_enable),
+    .test_en (scan_en),
+    .gclk    (bus_clk)
+  );
+
+  always_ff @(posedge bus_clk) begin
     if (!rst_n) begin
       beat_data <= '0;
       bus_valid <= 1'b0;
-    end else if (bus_load) begin
+    end else begin
       beat_data <= bf_data;
       bus_valid <= bf_valid;
     end
@@ -76,12 +87,24 @@
   // Beat numbering
   // ==========================================================================
 
-  always_ff @(posedge clk) begin
+  logic count_enable;
+  logic count_clk;
+
+  assign count_enable = !rst_n || sym_restart || beat_take;
+
+  rgm_clock_gate u_count_gate (
+    .clk     (clk),
+    .en      (count_enable),
+    .test_en (scan_en),
+    .gclk    (count_clk)
+  );
+
+  always_ff @(posedge count_clk) begin
     if (!rst_n || sym_restart) begin
       beat_prb_count   <= 9'd0;
       beat_ant_count   <= 3'd0;
       beat_third_count <= 2'd0;
-    end else if (beat_take) begin
+    end else begin
       if (beat_third_count != 2'd2) begin
         beat_third_count <= beat_third_count + 2'd1;
       end else begin
@@ -98,19 +121,35 @@
   // Beat staging
   // ==========================================================================
 
+  logic stage_enable;
+  logic stage_clk;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       beat_valid <= 1'b0;
+    end else begin
+      beat_valid <= beat_take && !sym_restart;
+    end
+  end
+
+  assign stage_enable = !rst_n || beat_take;
+
+  rgm_clock_gate u_stage_gate (
+    .clk     (clk),
+    .en      (stage_enable),
+    .test_en (scan_en),
+    .gclk    (stage_clk)
+  );
+
+  always_ff @(posedge stage_clk) begin
+    if (!rst_n) begin
       beat_prb   <= 9'd0;
       beat_ant   <= 3'd0;
       beat_third <= 2'd0;
     end else begin
-      beat_valid <= beat_take && !sym_restart;
-      if (beat_take) begin
-        beat_prb   <= beat_prb_count;
-        beat_ant   <= beat_ant_count;
-        beat_third <= beat_third_count;
-      end
+      beat_prb   <= beat_prb_count;
+      beat_ant   <= beat_ant_count;
+      beat_third <= beat_third_count;
     end
   end
 
--- a/rtl/rgm_lane_reorder.sv
+++ b/rtl/rgm_lane_reorder.sv
@@ -5,6 +5,7 @@
 module rgm_lane_reorder (
   input  logic              clk,
   input  logic              rst_n,
+  input  logic              scan_en,
   input  logic              sym_restart,
 
   input  logic              beat_valid,
@@ -110,10 +111,30 @@
   logic [7:0] accept_addr_low;
   logic [7:0] accept_addr_high;
 
+  logic       accept_enable;
+  logic       accept_clk;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      overrun          <= 1'b0;
-      accept_valid     <= 1'b0;
+      overrun      <= 1'b0;
+      accept_valid <= 1'b0;
+    end else begin
+      overrun      <= beat_valid && !beat_late && beat_over && !sym_restart;
+      accept_valid <= beat_accept && !sym_restart;
+    end
+  end
+
+  assign accept_enable = !rst_n || beat_valid;
+
+  rgm_clock_gate u_accept_gate (
+    .clk     (clk),
+    .en      (accept_enable),
+    .test_en (scan_en),
+    .gclk    (accept_clk)
+  );
+
+  always_ff @(posedge accept_clk) begin
+    if (!rst_n) begin
       accept_first     <= 1'b0;
       accept_last      <= 1'b0;
       accept_slot      <= 4'd0;
@@ -121,16 +142,12 @@
       accept_addr_low  <= 8'd0;
       accept_addr_high <= 8'd0;
     end else begin
-      overrun      <= beat_valid && !beat_late && beat_over && !sym_restart;
-      accept_valid <= beat_accept && !sym_restart;
-      if (beat_valid) begin
-        accept_first     <= (beat_ant == 3'd0) && (beat_third == 2'd0);
-        accept_last      <= (beat_ant == 3'd7) && (beat_third == 2'd2);
-        accept_slot      <= beat_prb[3:0];
-        accept_bank      <= bank_of(beat_ant, {beat_third, 1'b0});
-        accept_addr_low  <= {beat_prb[3:0], beat_ant, beat_third == 2'd2};
-        accept_addr_high <= {beat_prb[3:0], beat_ant, beat_third != 2'd0};
-      end
+      accept_first     <= (beat_ant == 3'd0) && (beat_third == 2'd0);
+      accept_last      <= (beat_ant == 3'd7) && (beat_third == 2'd2);
+      accept_slot      <= beat_prb[3:0];
+      accept_bank      <= bank_of(beat_ant, {beat_third, 1'b0});
+      accept_addr_low  <= {beat_prb[3:0], beat_ant, beat_third == 2'd2};
+      accept_addr_high <= {beat_prb[3:0], beat_ant, beat_third != 2'd0};
     end
   end
 
@@ -141,7 +158,21 @@
   // A slot is freed at the edge that issues its last read. Completion is set
   // at the first edge that may issue the last beat's writes, and a read that
   // sees it leaves two edges later, so it follows even a write that waited.
-  always_ff @(posedge clk) begin
+  logic ring_enable;
+  logic ring_clk;
+
+  // One gate serves the counters and the slot flags
+  assign ring_enable = !rst_n || sym_restart || plan_first || plan_last
+                    || (accept_valid && (accept_first || accept_last));
+
+  rgm_clock_gate u_ring_gate (
+    .clk     (clk),
+    .en      (ring_enable),
+    .test_en (scan_en),
+    .gclk    (ring_clk)
+  );
+
+  always_ff @(posedge ring_clk) begin
     if (!rst_n || sym_restart) begin
       read_started  <= 9'd0;
       read_done     <= 9'd0;
@@ -198,26 +229,16 @@
       write_pending <= 3'd0;
       bank_ce       <= 3'd0;
       bank_we       <= 3'd0;
-      bank_addr     <= '0;
-      bank_wd       <= '0;
     end else begin
       for (int bank = 0; bank < 3; bank++) begin
         write_pending[bank] <= write_request[bank] && read_request[bank] && !sym_restart;
 
         if (read_request[bank]) begin
-          bank_ce[bank]   <= 1'b1;
-          bank_we[bank]   <= 1'b0;
-          bank_addr[bank] <= plan_addr;
+          bank_ce[bank] <= 1'b1;
+          bank_we[bank] <= 1'b0;
         end else if (write_request[bank]) begin
           bank_ce[bank] <= 1'b1;
           bank_we[bank] <= 1'b1;
-          if (accept_bank_high == 2'(bank)) begin
-            bank_addr[bank] <= accept_addr_high;
-            bank_wd[bank]   <= beat_data[127:64];
-          end else begin
-            bank_addr[bank] <= accept_addr_low;
-            bank_wd[bank]   <= beat_data[63:0];
-          end
         end else begin
           bank_ce[bank] <= 1'b0;
           bank_we[bank] <= 1'b0;
@@ -226,6 +247,54 @@
     end
   end
 
+  // Address and write data of each bank, loaded only with an access
+  for (genvar bank = 0; bank < 3; bank++) begin : g_bank
+    logic        address_enable;
+    logic        address_clk;
+    logic        data_enable;
+    logic        data_clk;
+    logic [7:0]  address;
+    logic [63:0] data;
+
+    assign address_enable = !rst_n || read_request[bank] || write_request[bank];
+    assign data_enable    = !rst_n || (!read_request[bank] && write_request[bank]);
+
+    rgm_clock_gate u_address_gate (
+      .clk     (clk),
+      .en      (address_enable),
+      .test_en (scan_en),
+      .gclk    (address_clk)
+    );
+
+    rgm_clock_gate u_data_gate (
+      .clk     (clk),
+      .en      (data_enable),
+      .test_en (scan_en),
+      .gclk    (data_clk)
+    );
+
+    always_ff @(posedge address_clk) begin
+      if (!rst_n) begin
+        address <= 8'd0;
+      end else if (read_request[bank]) begin
+        address <= plan_addr;
+      end else begin
+        address <= (accept_bank_high == 2'(bank)) ? accept_addr_high : accept_addr_low;
+      end
+    end
+
+    always_ff @(posedge data_clk) begin
+      if (!rst_n) begin
+        data <= 64'd0;
+      end else begin
+        data <= (accept_bank_high == 2'(bank)) ? beat_data[127:64] : beat_data[63:0];
+      end
+    end
+
+    assign bank_addr[bank] = address;
+    assign bank_wd[bank]   = data;
+  end
+
   // ==========================================================================
   // Read return
   // ==========================================================================
--- a/rtl/rgm_lane_ssb_mult.sv
+++ b/rtl/rgm_lane_ssb_mult.sv
@@ -5,6 +5,7 @@
 module rgm_lane_ssb_mult (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   input  logic [31:0] ssb_tone,
   input  logic        ssb_fresh,
@@ -23,15 +24,26 @@
   // feeds all eight antennas of the bin.
   logic [31:0] tone_queue [6];
   logic [31:0] tone_hold;
+  logic        queue_enable;
+  logic        queue_clk;
 
   assign tone_hold = tone_queue[5];
 
-  always_ff @(posedge clk) begin
+  assign queue_enable = !rst_n || bin_boundary;
+
+  rgm_clock_gate u_queue_gate (
+    .clk     (clk),
+    .en      (queue_enable),
+    .test_en (scan_en),
+    .gclk    (queue_clk)
+  );
+
+  always_ff @(posedge queue_clk) begin
     if (!rst_n) begin
       for (int stage = 0; stage < 6; stage++) begin
         tone_queue[stage] <= 32'd0;
       end
-    end else if (bin_boundary) begin
+    end else begin
       tone_queue[0] <= ssb_fresh ? ssb_tone : 32'd0;
       for (int stage = 1; stage < 6; stage++) begin
         tone_queue[stage] <= tone_queue[stage - 1];
--- a/rtl/rgm_sram_desc.sv
+++ b/rtl/rgm_sram_desc.sv
@@ -4,6 +4,7 @@
 
 module rgm_sram_desc (
   input  logic        wclk,
+  input  logic        scan_en,
   input  logic        wen,
   input  logic [8:0]  waddr,
   input  logic [63:0] wdata,
@@ -27,11 +28,30 @@
     end
   end
 
+  // Each port of a register file ignores an edge without its enable, so
+  // only its accesses are clocked. read_select stays on rclk.
   for (genvar m = 0; m < 3; m++) begin : g_macro
+    logic write_clk;
+    logic read_clk;
+
+    rgm_clock_gate u_write_gate (
+      .clk     (wclk),
+      .en      (macro_wen[m]),
+      .test_en (scan_en),
+      .gclk    (write_clk)
+    );
+
+    rgm_clock_gate u_read_gate (
+      .clk     (rclk),
+      .en      (macro_ren[m]),
+      .test_en (scan_en),
+      .gclk    (read_clk)
+    );
+
     fakeregfile_128x64 u_regfile (
       .rdata_out (macro_rdata[m]),
-      .rclk      (rclk),
-      .wclk      (wclk),
+      .rclk      (read_clk),
+      .wclk      (write_clk),
       .wen_in    (macro_wen[m]),
       .ren_in    (macro_ren[m]),
       .raddr_in  (raddr[6:0]),
--- a/rtl/rgm_sram_grid.sv
+++ b/rtl/rgm_sram_grid.sv
@@ -4,6 +4,7 @@
 
 module rgm_sram_grid (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        ce,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -11,8 +12,18 @@
   output logic [63:0] rd
 );
 
-  fakeram_256x64 u_macro (
+  // The macro ignores an edge without ce, so only its accesses are clocked
+  logic gated_clk;
+
+  rgm_clock_gate u_gate (
     .clk     (clk),
+    .en      (ce),
+    .test_en (scan_en),
+    .gclk    (gated_clk)
+  );
+
+  fakeram_256x64 u_macro (
+    .clk     (gated_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
--- a/rtl/rgm_sram_pbch.sv
+++ b/rtl/rgm_sram_pbch.sv
@@ -4,6 +4,7 @@
 
 module rgm_sram_pbch (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        ce,
   input  logic        we,
   input  logic [6:0]  addr,
@@ -11,8 +12,18 @@
   output logic [63:0] rd
 );
 
-  fakeram7_128x64 u_macro (
+  // The macro ignores an edge without ce, so only its accesses are clocked
+  logic gated_clk;
+
+  rgm_clock_gate u_gate (
     .clk     (clk),
+    .en      (ce),
+    .test_en (scan_en),
+    .gclk    (gated_clk)
+  );
+
+  fakeram7_128x64 u_macro (
+    .clk     (gated_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
--- a/rtl/rgm_top.sv
+++ b/rtl/rgm_top.sv
@@ -146,15 +146,16 @@
   );
 
   rgm_sram_desc u_sram_desc (
-    .wclk   (clk_fh_root),
-    .wen    (desc_wen),
-    .waddr  (desc_waddr),
-    .wdata  (desc_wdata),
-    .rclk   (clk_core_root),
-    .rrst_n (rst_core_sync_n),
-    .ren    (desc_ren),
-    .raddr  (desc_raddr),
-    .rdata  (desc_rdata)
+    .wclk    (clk_fh_root),
+    .scan_en (scan_en),
+    .wen     (desc_wen),
+    .waddr   (desc_waddr),
+    .wdata   (desc_wdata),
+    .rclk    (clk_core_root),
+    .rrst_n  (rst_core_sync_n),
+    .ren     (desc_ren),
+    .raddr   (desc_raddr),
+    .rdata   (desc_rdata)
   );
 
   // ==========================================================================
@@ -297,12 +298,13 @@
   );
 
   rgm_sram_pbch u_sram_pbch (
-    .clk  (clk_div4),
-    .ce   (pbch_mem_ce),
-    .we   (pbch_mem_we),
-    .addr (pbch_mem_addr),
-    .wd   (pbch_mem_wd),
-    .rd   (pbch_mem_rd)
+    .clk     (clk_div4),
+    .scan_en (scan_en),
+    .ce      (pbch_mem_ce),
+    .we      (pbch_mem_we),
+    .addr    (pbch_mem_addr),
+    .wd      (pbch_mem_wd),
+    .rd      (pbch_mem_rd)
   );
 
   // ==========================================================================
@@ -643,30 +645,33 @@
 
   for (genvar lane = 0; lane < 8; lane++) begin : g_grid
     rgm_sram_grid u_bank0 (
-      .clk  (clk_core_root),
-      .ce   (gb0_ce[lane]),
-      .we   (gb0_we[lane]),
-      .addr (gb0_addr[lane]),
-      .wd   (gb0_wd[lane]),
-      .rd   (gb0_rd[lane])
+      .clk     (clk_core_root),
+      .scan_en (scan_en),
+      .ce      (gb0_ce[lane]),
+      .we      (gb0_we[lane]),
+      .addr    (gb0_addr[lane]),
+      .wd      (gb0_wd[lane]),
+      .rd      (gb0_rd[lane])
     );
 
     rgm_sram_grid u_bank1 (
-      .clk  (clk_core_root),
-      .ce   (gb1_ce[lane]),
-      .we   (gb1_we[lane]),
-      .addr (gb1_addr[lane]),
-      .wd   (gb1_wd[lane]),
-      .rd   (gb1_rd[lane])
+      .clk     (clk_core_root),
+      .scan_en (scan_en),
+      .ce      (gb1_ce[lane]),
+      .we      (gb1_we[lane]),
+      .addr    (gb1_addr[lane]),
+      .wd      (gb1_wd[lane]),
+      .rd      (gb1_rd[lane])
     );
 
     rgm_sram_grid u_bank2 (
-      .clk  (clk_core_root),
-      .ce   (gb2_ce[lane]),
-      .we   (gb2_we[lane]),
-      .addr (gb2_addr[lane]),
-      .wd   (gb2_wd[lane]),
-      .rd   (gb2_rd[lane])
+      .clk     (clk_core_root),
+      .scan_en (scan_en),
+      .ce      (gb2_ce[lane]),
+      .we      (gb2_we[lane]),
+      .addr    (gb2_addr[lane]),
+      .wd      (gb2_wd[lane]),
+      .rd      (gb2_rd[lane])
     );
   end
 
