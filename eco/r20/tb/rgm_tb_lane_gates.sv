// ============================================================================
// rgm_tb_lane_gates.sv: RTL-only wrapper checking lane register clock gates
// ============================================================================

// The sign-off bench must not reach inside dut, because it also runs on the
// netlists. This wrapper runs it on the RTL alone and compares each lane
// gate's clock with the load condition of its group in release 1.3.
module rgm_tb_lane_gates;

  timeunit 1ns;
  timeprecision 1ps;

  import rgm_tb_pkg::*;

  rgm_tb bench ();

  // Gate order inside a lane
  localparam int LANES        = 8;
  localparam int BANKS        = 3;
  localparam int SSB          = 0;
  localparam int CFG          = 1;
  localparam int HEAD         = 2;
  localparam int DESC_NEXT    = 3;
  localparam int DESC_CURRENT = 4;
  localparam int BUS          = 5;
  localparam int COUNT        = 6;
  localparam int STAGE        = 7;
  localparam int ACCEPT       = 8;
  localparam int RING         = 9;
  localparam int ADDRESS      = 10;
  localparam int DATA         = ADDRESS + BANKS;
  localparam int QUEUE        = DATA + BANKS;
  localparam int GATES        = QUEUE + 1;
  localparam int CHECKS       = LANES * GATES;

  wire [CHECKS-1:0] source;
  wire [CHECKS-1:0] reset;
  wire [CHECKS-1:0] load;
  wire [CHECKS-1:0] scan;
  wire [CHECKS-1:0] pin;
  string            gate_name [GATES];

  // ==========================================================================
  // Load conditions of release 1.3
  // ==========================================================================

  // Each load term is the union of the branches of the group's always_ff in
  // release 1.3 that assign any of its flops, the reset branch kept apart
  `define RGM_LANE_GATES(index, inst) \
    for (genvar g = 0; g < GATES; g++) begin : g_lane``index \
      assign source[GATES*index + g] = bench.dut.inst.clk_core; \
      assign reset[GATES*index + g]  = !bench.dut.inst.rst_n; \
      assign scan[GATES*index + g]   = bench.dut.inst.scan_en; \
    end \
    \
    assign load[GATES*index + SSB]          = bench.dut.inst.phase_now == 2'd3; \
    assign load[GATES*index + CFG]          = bench.dut.inst.phase_now[0]; \
    assign load[GATES*index + HEAD]         = bench.dut.inst.sym_restart || bench.dut.inst.head_begin \
                                              || (bench.dut.inst.head_valid && bench.dut.inst.head_ant == 3'd7); \
    assign load[GATES*index + DESC_NEXT]    = bench.dut.inst.sym_restart || bench.dut.inst.desc_valid_pin; \
    assign load[GATES*index + DESC_CURRENT] = bench.dut.inst.sym_restart || bench.dut.inst.prb_begin; \
    assign load[GATES*index + BUS]          = bench.dut.inst.u_capture.phase_now == 2'd3; \
    assign load[GATES*index + COUNT]        = bench.dut.inst.u_capture.sym_restart || bench.dut.inst.u_capture.beat_take; \
    assign load[GATES*index + STAGE]        = bench.dut.inst.u_capture.beat_take; \
    assign load[GATES*index + ACCEPT]       = bench.dut.inst.u_reorder.beat_valid; \
    assign load[GATES*index + RING]         = bench.dut.inst.u_reorder.sym_restart \
                                              || bench.dut.inst.u_reorder.plan_first \
                                              || bench.dut.inst.u_reorder.plan_last \
                                              || (bench.dut.inst.u_reorder.accept_valid \
                                                  && bench.dut.inst.u_reorder.accept_first) \
                                              || (bench.dut.inst.u_reorder.accept_valid \
                                                  && bench.dut.inst.u_reorder.accept_last \
                                                  && bench.dut.inst.u_reorder.slot_started[bench.dut.inst.u_reorder.accept_slot]); \
    for (genvar b = 0; b < BANKS; b++) begin : g_bank``index \
      assign load[GATES*index + ADDRESS + b] = bench.dut.inst.u_reorder.read_request[b] \
                                               || bench.dut.inst.u_reorder.write_request[b]; \
      assign load[GATES*index + DATA + b]    = !bench.dut.inst.u_reorder.read_request[b] \
                                               && bench.dut.inst.u_reorder.write_request[b]; \
    end \
    assign load[GATES*index + QUEUE]        = bench.dut.inst.u_ssb_mult.bin_boundary; \
    \
    assign pin[GATES*index + SSB]           = bench.dut.inst.u_ssb_gate.gclk; \
    assign pin[GATES*index + CFG]           = bench.dut.inst.u_cfg_gate.gclk; \
    assign pin[GATES*index + HEAD]          = bench.dut.inst.u_head_gate.gclk; \
    assign pin[GATES*index + DESC_NEXT]     = bench.dut.inst.u_desc_next_gate.gclk; \
    assign pin[GATES*index + DESC_CURRENT]  = bench.dut.inst.u_desc_current_gate.gclk; \
    assign pin[GATES*index + BUS]           = bench.dut.inst.u_capture.u_bus_gate.gclk; \
    assign pin[GATES*index + COUNT]         = bench.dut.inst.u_capture.u_count_gate.gclk; \
    assign pin[GATES*index + STAGE]         = bench.dut.inst.u_capture.u_stage_gate.gclk; \
    assign pin[GATES*index + ACCEPT]        = bench.dut.inst.u_reorder.u_accept_gate.gclk; \
    assign pin[GATES*index + RING]          = bench.dut.inst.u_reorder.u_ring_gate.gclk; \
    assign pin[GATES*index + ADDRESS]       = bench.dut.inst.u_reorder.g_bank[0].u_address_gate.gclk; \
    assign pin[GATES*index + ADDRESS + 1]   = bench.dut.inst.u_reorder.g_bank[1].u_address_gate.gclk; \
    assign pin[GATES*index + ADDRESS + 2]   = bench.dut.inst.u_reorder.g_bank[2].u_address_gate.gclk; \
    assign pin[GATES*index + DATA]          = bench.dut.inst.u_reorder.g_bank[0].u_data_gate.gclk; \
    assign pin[GATES*index + DATA + 1]      = bench.dut.inst.u_reorder.g_bank[1].u_data_gate.gclk; \
    assign pin[GATES*index + DATA + 2]      = bench.dut.inst.u_reorder.g_bank[2].u_data_gate.gclk; \
    assign pin[GATES*index + QUEUE]         = bench.dut.inst.u_ssb_mult.u_queue_gate.gclk;

  `RGM_LANE_GATES(0, u_lane0)
  `RGM_LANE_GATES(1, u_lane1)
  `RGM_LANE_GATES(2, u_lane2)
  `RGM_LANE_GATES(3, u_lane3)
  `RGM_LANE_GATES(4, u_lane4)
  `RGM_LANE_GATES(5, u_lane5)
  `RGM_LANE_GATES(6, u_lane6)
  `RGM_LANE_GATES(7, u_lane7)

  `undef RGM_LANE_GATES

  initial begin
    gate_name[SSB]          = "u_ssb_gate";
    gate_name[CFG]          = "u_cfg_gate";
    gate_name[HEAD]         = "u_head_gate";
    gate_name[DESC_NEXT]    = "u_desc_next_gate";
    gate_name[DESC_CURRENT] = "u_desc_current_gate";
    gate_name[BUS]          = "u_capture.u_bus_gate";
    gate_name[COUNT]        = "u_capture.u_count_gate";
    gate_name[STAGE]        = "u_capture.u_stage_gate";
    gate_name[ACCEPT]       = "u_reorder.u_accept_gate";
    gate_name[RING]         = "u_reorder.u_ring_gate";
    for (int b = 0; b < BANKS; b++) begin
      gate_name[ADDRESS + b] = $sformatf("u_reorder.g_bank[%0d].u_address_gate", b);
      gate_name[DATA + b]    = $sformatf("u_reorder.g_bank[%0d].u_data_gate", b);
    end
    gate_name[QUEUE]        = "u_ssb_mult.u_queue_gate";
  end

  // ==========================================================================
  // Edge counts
  // ==========================================================================

  int unsigned source_edges    [CHECKS] = '{default: 0};
  int unsigned condition_edges [CHECKS] = '{default: 0};
  int unsigned load_edges      [CHECKS] = '{default: 0};
  int unsigned gated_edges     [CHECKS] = '{default: 0};
  int unsigned scan_skips      [CHECKS] = '{default: 0};
  int unsigned unknown_skips   [CHECKS] = '{default: 0};
  int unsigned open_edges      [CHECKS] = '{default: 0};
  int unsigned shut_edges      [CHECKS] = '{default: 0};
  int unsigned extra_edges     [CHECKS] = '{default: 0};
  realtime     first_failure   [CHECKS];

  for (genvar k = 0; k < CHECKS; k++) begin : g_count
    logic        latched;
    logic        latched_reset;
    logic        edge_condition;
    logic        edge_reset;
    logic        edge_scan;
    logic        armed = 1'b0;
    realtime     edge_time;
    realtime     pin_time;
    int unsigned pin_rises = 0;

    // The kit gate latches its enable while the clock is low, so the
    // decision at a rising edge is the condition held just before it. A
    // change launched by that same edge lands after it and must not count.
    always @(source[k], reset[k], load[k]) begin
      if (source[k] === 1'b0) begin
        latched       = reset[k] || load[k];
        latched_reset = reset[k];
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
        armed          = 1'b1;
        edge_time      = $realtime;
        edge_condition = latched;
        edge_reset     = latched_reset;
        edge_scan      = scan[k];
      end
    end

    // Each edge is judged at the next falling edge, after every delta of the
    // rise has settled, and the gated rise is matched to it by time
    always @(negedge source[k]) begin
      if (armed) begin
        if (edge_scan !== 1'b0) begin
          scan_skips[k]++;
        end else if ($isunknown(edge_condition)) begin
          unknown_skips[k]++;
        end else begin
          logic rose;
          logic failed;
          rose   = (pin_rises > 0) && (pin_time == edge_time);
          failed = 1'b0;
          source_edges[k]++;
          gated_edges[k] += pin_rises;
          if (edge_condition) begin
            condition_edges[k]++;
            if (edge_reset !== 1'b1) begin
              load_edges[k]++;
            end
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
    int unsigned failed_gates;
    int unsigned scan_total;
    int unsigned unknown_total;
    failed_gates  = 0;
    scan_total    = 0;
    unknown_total = 0;

    // Summary table over the lanes
    $display("%s %10s %10s %10s %10s %7s", padded("gate", 36), "source", "condition", "load", "gated", "duty");
    for (int g = 0; g < GATES; g++) begin
      int unsigned sources;
      int unsigned conditions;
      int unsigned loads;
      int unsigned gated;
      real         duty;
      sources    = 0;
      conditions = 0;
      loads      = 0;
      gated      = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        sources       += source_edges[GATES*lane + g];
        conditions    += condition_edges[GATES*lane + g];
        loads         += load_edges[GATES*lane + g];
        gated         += gated_edges[GATES*lane + g];
        scan_total    += scan_skips[GATES*lane + g];
        unknown_total += unknown_skips[GATES*lane + g];
      end
      duty = (sources == 0) ? 0.0 : 100.0 * conditions / sources;
      $display("%s %10d %10d %10d %10d %6.2f%%", padded(gate_name[g], 36), sources, conditions, loads, gated, duty);
    end
    $display("skipped %0d source edges with scan_en high and %0d with the condition unknown",
             scan_total, unknown_total);

    // Failures by gate, summed over the lanes
    for (int g = 0; g < GATES; g++) begin
      int unsigned sources;
      int unsigned conditions;
      int unsigned opened;
      int unsigned shut;
      int unsigned extra;
      int          first_lane;
      string       unchecked;
      string       unloaded;
      sources    = 0;
      conditions = 0;
      opened     = 0;
      shut       = 0;
      extra      = 0;
      first_lane = -1;
      unchecked  = "";
      unloaded   = "";
      for (int lane = 0; lane < LANES; lane++) begin
        int k;
        k = GATES*lane + g;
        sources    += source_edges[k];
        conditions += condition_edges[k];
        opened     += open_edges[k];
        shut       += shut_edges[k];
        extra      += extra_edges[k];
        if (open_edges[k] + shut_edges[k] + extra_edges[k] > 0
            && (first_lane < 0 || first_failure[k] < first_failure[GATES*first_lane + g])) begin
          first_lane = lane;
        end
        if (condition_edges[k] == 0) begin
          unchecked = {unchecked, $sformatf(" u_lane%0d", lane)};
        end else if (load_edges[k] == 0) begin
          unloaded = {unloaded, $sformatf(" u_lane%0d", lane)};
        end
      end
      if (opened + shut + extra > 0) begin
        $display("LANE GATES FAIL %s: %0d held open, %0d held shut, %0d extra in %0d source edges (%0d condition), first in u_lane%0d at %0.4f ns",
                 gate_name[g], opened, shut, extra, sources, conditions, first_lane,
                 first_failure[GATES*first_lane + g]);
        failed_gates++;
      end else if (sources == 0) begin
        $display("LANE GATES FAIL %s: no source edge, so the gate was not exercised", gate_name[g]);
        failed_gates++;
      end else if (unchecked != "") begin
        $display("LANE GATES FAIL %s: no condition edge in%s", gate_name[g], unchecked);
        failed_gates++;
      end
      if (unloaded != "") begin
        // A run without beats in the window, such as irq, loads the beat
        // groups only in reset, which still checks that their gates stay
        // shut. The runs script requires a load in some run.
        $display("LANE GATES IDLE %s: no condition edge outside reset in%s", gate_name[g], unloaded);
      end
    end

    passed = (failed_gates == 0) && (failures == 0);
    if (failures != 0) begin
      $display("LANE GATES FAIL the bench reported %0d failures", failures);
    end
    if (!passed) begin
      $error("%0d of %0d lane gates failed the gate check", failed_gates, GATES);
      $display("LANE GATES FAIL");
    end else begin
      $display("LANE GATES PASS");
    end
  end

endmodule
