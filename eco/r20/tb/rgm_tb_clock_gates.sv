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

  // ==========================================================================
  // Grid bank access decisions
  // ==========================================================================

  // A fault that holds a lane's bank enable is followed by the gate and the
  // macro alike, so each grid bank is also counted against the access that
  // the lane decides, probed ahead of the enable register
  wire [GRID-1:0] request;
  wire [GRID-1:0] lane_reset;

  `define RGM_GRID_REQUEST(index, inst) \
    for (genvar b = 0; b < BANKS; b++) begin : g_request``index \
      assign request[BANKS*index + b]    = bench.dut.inst.u_reorder.read_request[b] \
                                           || bench.dut.inst.u_reorder.write_request[b]; \
      assign lane_reset[BANKS*index + b] = !bench.dut.inst.rst_n; \
    end

  `RGM_GRID_REQUEST(0, u_lane0)
  `RGM_GRID_REQUEST(1, u_lane1)
  `RGM_GRID_REQUEST(2, u_lane2)
  `RGM_GRID_REQUEST(3, u_lane3)
  `RGM_GRID_REQUEST(4, u_lane4)
  `RGM_GRID_REQUEST(5, u_lane5)
  `RGM_GRID_REQUEST(6, u_lane6)
  `RGM_GRID_REQUEST(7, u_lane7)

  `undef RGM_GRID_REQUEST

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
  // Access counts
  // ==========================================================================

  int unsigned access_edges    [GRID] = '{default: 0};
  int unsigned requested_edges [GRID] = '{default: 0};
  int unsigned access_rises    [GRID] = '{default: 0};
  int unsigned access_resets   [GRID] = '{default: 0};
  int unsigned access_scans    [GRID] = '{default: 0};
  int unsigned access_unknowns [GRID] = '{default: 0};
  int unsigned unasked_edges   [GRID] = '{default: 0};
  int unsigned missed_edges    [GRID] = '{default: 0};
  int unsigned doubled_edges   [GRID] = '{default: 0};
  realtime     first_mismatch  [GRID];

  for (genvar k = 0; k < GRID; k++) begin : g_access
    logic        latched;
    logic        asked;
    logic        reset_seen = 1'b0;
    logic        reset_last = 1'b1;
    logic        edge_asked;
    logic        edge_reset;
    logic        edge_scan;
    logic        armed = 1'b0;
    realtime     edge_time;
    realtime     pin_time;
    int unsigned pin_rises = 0;

    // The lane registers the bank enable from the request held just before
    // a rising edge, and the gate passes it at the next one
    always @(source[k], request[k]) begin
      if (source[k] === 1'b0) begin
        latched = request[k];
      end
    end

    // rst_n falls at any time and rises only after an edge, so a low level
    // is seen while the clock is low of the same cycle
    always @(source[k], lane_reset[k]) begin
      if (source[k] === 1'b0 && lane_reset[k] !== 1'b0) begin
        reset_seen = 1'b1;
      end
    end

    always @(posedge pin[k]) begin
      if (pin[k] === 1'b1) begin
        pin_rises++;
        pin_time = $realtime;
      end
    end

    // Edges in the lane's reset and one cycle after are not judged
    always @(posedge source[k]) begin
      if (source[k] === 1'b1) begin
        armed      = 1'b1;
        edge_time  = $realtime;
        edge_asked = asked;
        edge_reset = reset_last || reset_seen;
        edge_scan  = bench.dut.scan_en;
        asked      = latched;
        reset_last = reset_seen;
        reset_seen = 1'b0;
      end
    end

    // Judged at the next falling edge, as the gate counts are
    always @(negedge source[k]) begin
      if (armed) begin
        if (edge_scan !== 1'b0) begin
          access_scans[k]++;
        end else if (edge_reset) begin
          access_resets[k]++;
        end else if ($isunknown(edge_asked)) begin
          access_unknowns[k]++;
        end else begin
          logic rose;
          logic failed;
          rose   = (pin_rises > 0) && (pin_time == edge_time);
          failed = 1'b0;
          access_edges[k]++;
          access_rises[k] += pin_rises;
          if (edge_asked) begin
            requested_edges[k]++;
            if (!rose) begin
              missed_edges[k]++;
              failed = 1'b1;
            end else if (pin_rises > 1) begin
              doubled_edges[k]++;
              failed = 1'b1;
            end
          end else if (pin_rises > 0) begin
            unasked_edges[k]++;
            failed = 1'b1;
          end
          if (failed && unasked_edges[k] + missed_edges[k] + doubled_edges[k] == 1) begin
            first_mismatch[k] = edge_time;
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
    int unsigned failed_banks;
    int unsigned scan_total;
    int unsigned unknown_total;
    int unsigned reset_skipped;
    int unsigned scan_skipped;
    int unsigned unknown_skipped;
    failed_macros   = 0;
    failed_banks    = 0;
    scan_total      = 0;
    unknown_total   = 0;
    reset_skipped   = 0;
    scan_skipped    = 0;
    unknown_skipped = 0;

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

    // Access table of the grid banks
    $display("%s %10s %10s %10s %7s", padded("grid bank access", 30), "edges", "requested", "macro",
             "duty");
    for (int k = 0; k < GRID; k++) begin
      real duty;
      duty = (access_edges[k] == 0) ? 0.0 : 100.0 * requested_edges[k] / access_edges[k];
      $display("%s %10d %10d %10d %6.2f%%", padded(name[k], 30), access_edges[k], requested_edges[k],
               access_rises[k], duty);
      reset_skipped   += access_resets[k];
      scan_skipped    += access_scans[k];
      unknown_skipped += access_unknowns[k];
    end
    $display("access skipped %0d edges in or one cycle after a lane reset, %0d with scan_en high and %0d with the request unknown",
             reset_skipped, scan_skipped, unknown_skipped);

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

    // Access failures by grid bank
    for (int k = 0; k < GRID; k++) begin
      if (unasked_edges[k] + missed_edges[k] + doubled_edges[k] > 0) begin
        $display("CLOCK GATES FAIL %s access: %0d unrequested, %0d missed, %0d extra in %0d edges (%0d requested in u_lane%0d.u_reorder, %0d macro), first at %0.4f ns",
                 name[k], unasked_edges[k], missed_edges[k], doubled_edges[k], access_edges[k],
                 requested_edges[k], k / BANKS, access_rises[k], first_mismatch[k]);
        failed_banks++;
      end else if (access_edges[k] == 0) begin
        $display("CLOCK GATES FAIL %s access: no edge outside the lane's reset", name[k]);
        failed_banks++;
      end
    end

    passed = (failed_macros == 0) && (failed_banks == 0) && (failures == 0);
    if (failures != 0) begin
      $display("CLOCK GATES FAIL the bench reported %0d failures", failures);
    end
    if (!passed) begin
      if (failed_macros != 0 || failed_banks == 0) begin
        $error("%0d of %0d macro clocks failed the gate check", failed_macros, MACROS);
      end
      if (failed_banks != 0) begin
        $error("%0d of %0d grid banks failed the access check", failed_banks, GRID);
      end
      $display("CLOCK GATES FAIL");
    end else begin
      $display("CLOCK GATES PASS");
    end
  end

endmodule
