// ============================================================================
// rgm_tb_clock_gates.sv: RTL-only wrapper counting gated macro clock edges
// ============================================================================

// The sign-off bench must not reach inside dut, because it also runs on the
// netlists. This wrapper runs it on the RTL alone and compares each macro's
// clock pin with the access that the macro samples.
module rgm_tb_clock_gates;

  timeunit 1ns;
  timeprecision 1ps;

  import rgm_tb_pkg::*;

  rgm_tb bench ();

  // Pin order: grid banks (3 lane + bank), register file write clocks,
  // register file read clocks, PBCH memory
  localparam int LANES     = 8;
  localparam int BANKS     = 3;
  localparam int REGFILES  = 3;
  localparam int GRID      = LANES * BANKS;
  localparam int WRITES    = GRID;
  localparam int READS     = GRID + REGFILES;
  localparam int PBCH      = GRID + 2 * REGFILES;
  localparam int MACROS    = PBCH + 1;

  wire [MACROS-1:0] source;
  wire [MACROS-1:0] enable;
  wire [MACROS-1:0] pin;
  string            name [MACROS];

  // ==========================================================================
  // Grid banks
  // ==========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : g_grid
    assign source[BANKS*lane]     = bench.dut.g_grid[lane].u_bank0.clk;
    assign enable[BANKS*lane]     = bench.dut.g_grid[lane].u_bank0.ce;
    assign pin[BANKS*lane]        = bench.dut.g_grid[lane].u_bank0.u_macro.clk;

    assign source[BANKS*lane + 1] = bench.dut.g_grid[lane].u_bank1.clk;
    assign enable[BANKS*lane + 1] = bench.dut.g_grid[lane].u_bank1.ce;
    assign pin[BANKS*lane + 1]    = bench.dut.g_grid[lane].u_bank1.u_macro.clk;

    assign source[BANKS*lane + 2] = bench.dut.g_grid[lane].u_bank2.clk;
    assign enable[BANKS*lane + 2] = bench.dut.g_grid[lane].u_bank2.ce;
    assign pin[BANKS*lane + 2]    = bench.dut.g_grid[lane].u_bank2.u_macro.clk;
  end

  // ==========================================================================
  // Descriptor buffer
  // ==========================================================================

  // The register file enables are decoded here from the wrapper's inputs,
  // not taken from the wrapper's own decode, which the gates may share
  for (genvar m = 0; m < REGFILES; m++) begin : g_desc
    assign source[WRITES + m] = bench.dut.u_sram_desc.wclk;
    assign enable[WRITES + m] = bench.dut.u_sram_desc.wen && (bench.dut.u_sram_desc.waddr[8:7] == 2'(m));
    assign pin[WRITES + m]    = bench.dut.u_sram_desc.g_macro[m].u_regfile.wclk;

    assign source[READS + m]  = bench.dut.u_sram_desc.rclk;
    assign enable[READS + m]  = bench.dut.u_sram_desc.ren && (bench.dut.u_sram_desc.raddr[8:7] == 2'(m));
    assign pin[READS + m]     = bench.dut.u_sram_desc.g_macro[m].u_regfile.rclk;
  end

  // ==========================================================================
  // PBCH memory
  // ==========================================================================

  assign source[PBCH] = bench.dut.u_sram_pbch.clk;
  assign enable[PBCH] = bench.dut.u_sram_pbch.ce;
  assign pin[PBCH]    = bench.dut.u_sram_pbch.u_macro.clk;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        name[BANKS*lane + bank] = $sformatf("g_grid[%0d].u_bank%0d", lane, bank);
      end
    end
    for (int m = 0; m < REGFILES; m++) begin
      name[WRITES + m] = $sformatf("u_sram_desc.g_macro[%0d] wclk", m);
      name[READS + m]  = $sformatf("u_sram_desc.g_macro[%0d] rclk", m);
    end
    name[PBCH] = "u_sram_pbch";
  end

  // ==========================================================================
  // Edge counts
  // ==========================================================================

  int unsigned source_edges  [MACROS] = '{default: 0};
  int unsigned enabled_edges [MACROS] = '{default: 0};
  int unsigned macro_edges   [MACROS] = '{default: 0};
  int unsigned scan_skips    [MACROS] = '{default: 0};
  int unsigned unknown_skips [MACROS] = '{default: 0};
  int unsigned open_edges    [MACROS] = '{default: 0};
  int unsigned shut_edges    [MACROS] = '{default: 0};
  int unsigned extra_edges   [MACROS] = '{default: 0};
  realtime     first_failure [MACROS];

  for (genvar k = 0; k < MACROS; k++) begin : g_count
    logic        latched;
    logic        edge_enable;
    logic        edge_scan;
    logic        armed = 1'b0;
    realtime     edge_time;
    realtime     pin_time;
    int unsigned pin_rises = 0;

    // The kit gate latches its enable while the clock is low, so the
    // decision at a rising edge is the enable held just before it. A change
    // launched by that same edge lands after it and must not count.
    always @(source[k], enable[k]) begin
      if (source[k] === 1'b0) begin
        latched = enable[k];
      end
    end

    always @(posedge pin[k]) begin
      if (pin[k] === 1'b1) begin
        pin_rises++;
        pin_time = $realtime;
      end
    end

    always @(posedge source[k]) begin
      if (source[k] === 1'b1) begin
        armed       = 1'b1;
        edge_time   = $realtime;
        edge_enable = latched;
        edge_scan   = bench.dut.scan_en;
      end
    end

    // Each edge is judged at the next falling edge, after every delta of the
    // rise has settled. The pin can rise in the same delta as the source
    // when no gate is placed, so the two are matched by time, not by order.
    always @(negedge source[k]) begin
      if (armed) begin
        if (edge_scan !== 1'b0) begin
          scan_skips[k]++;
        end else if ($isunknown(edge_enable)) begin
          unknown_skips[k]++;
        end else begin
          logic rose;
          logic failed;
          rose   = (pin_rises > 0) && (pin_time == edge_time);
          failed = 1'b0;
          source_edges[k]++;
          macro_edges[k] += pin_rises;
          if (edge_enable) begin
            enabled_edges[k]++;
            if (!rose) begin
              shut_edges[k]++;
              failed = 1'b1;
            end else if (pin_rises > 1) begin
              extra_edges[k]++;
              failed = 1'b1;
            end
          end else if (pin_rises > 0) begin
            open_edges[k]++;
            failed = 1'b1;
          end
          if (failed && open_edges[k] + shut_edges[k] + extra_edges[k] == 1) begin
            first_failure[k] = edge_time;
          end
        end
      end
      armed     = 1'b0;
      pin_rises = 0;
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  function automatic string padded(string text, int width);
    string result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  // The bench prints its own verdict first, so this one is the last line
  final begin
    logic        passed;
    int unsigned failed_macros;
    int unsigned scan_total;
    int unsigned unknown_total;
    failed_macros = 0;
    scan_total    = 0;
    unknown_total = 0;

    // Summary table
    $display("%s %10s %10s %10s %7s", padded("macro", 30), "source", "enabled", "macro", "duty");
    for (int k = 0; k < MACROS; k++) begin
      real duty;
      duty = (source_edges[k] == 0) ? 0.0 : 100.0 * enabled_edges[k] / source_edges[k];
      $display("%s %10d %10d %10d %6.2f%%", padded(name[k], 30), source_edges[k], enabled_edges[k],
               macro_edges[k], duty);
      scan_total    += scan_skips[k];
      unknown_total += unknown_skips[k];
    end
    $display("skipped %0d source edges with scan_en high and %0d with the enable unknown",
             scan_total, unknown_total);

    // Failures by macro
    for (int k = 0; k < MACROS; k++) begin
      if (open_edges[k] + shut_edges[k] + extra_edges[k] > 0) begin
        $display("CLOCK GATES FAIL %s: %0d held open, %0d held shut, %0d extra in %0d source edges (%0d enabled, %0d macro), first at %0.4f ns",
                 name[k], open_edges[k], shut_edges[k], extra_edges[k], source_edges[k],
                 enabled_edges[k], macro_edges[k], first_failure[k]);
        failed_macros++;
      end else if (source_edges[k] == 0) begin
        $display("CLOCK GATES FAIL %s: no source edge, so the gate was not exercised", name[k]);
        failed_macros++;
      end else if (enabled_edges[k] == 0) begin
        // A run that never accesses a macro still checks that its gate stays
        // shut. The make target requires an access in some run.
        $display("CLOCK GATES IDLE %s: %0d source edges, none enabled", name[k], source_edges[k]);
      end
    end

    passed = (failed_macros == 0) && (failures == 0);
    if (failures != 0) begin
      $display("CLOCK GATES FAIL the bench reported %0d failures", failures);
    end
    if (!passed) begin
      $error("%0d of %0d macro clocks failed the gate check", failed_macros, MACROS);
      $display("CLOCK GATES FAIL");
    end else begin
      $display("CLOCK GATES PASS");
    end
  end

endmodule
