// ============================================================================
// rgm_tb_duty.sv: RTL-only wrapper measuring clock enable duty
// ============================================================================

// A group's enable is the condition under which any of its flops can load,
// reset included, written from the signals of the RTL that the group reads.
// Rows of the same enable may be counted over several gates (members), and
// their duty is then the mean.
module rgm_tb_duty;

  timeunit 1ns;
  timeprecision 1ps;

  rgm_tb bench ();

  localparam int LANES        = 8;
  localparam int LANE_GROUPS  = 48;
  localparam int TOP_GROUPS   = 55;
  localparam int WEIGHT_WORDS = 7 * 8;

  localparam int CLOCK_CORE = 0;
  localparam int CLOCK_FH   = 1;
  localparam int CLOCK_DIV2 = 2;
  localparam int CLOCK_DIV4 = 3;

  // Cost model at TT on the workload, per register clock pin and per gate
  localparam real FLOP_UW = 0.76;
  localparam real GATE_UW = 0.42;

  // ==========================================================================
  // Clock edges
  // ==========================================================================

  longint unsigned edges [4] = '{default: 0};

  always @(posedge bench.dut.clk_core_root) edges[CLOCK_CORE]++;
  always @(posedge bench.dut.clk_fh_root)   edges[CLOCK_FH]++;
  always @(posedge bench.dut.clk_div2)      edges[CLOCK_DIV2]++;
  always @(posedge bench.dut.clk_div4)      edges[CLOCK_DIV4]++;

  function automatic string clock_name(input int clock);
    case (clock)
      CLOCK_CORE: return "clk_core";
      CLOCK_FH:   return "clk_fh";
      CLOCK_DIV2: return "clk_div2";
      default:    return "clk_div4";
    endcase
  endfunction

  // ==========================================================================
  // Memory macros
  // ==========================================================================

  // Source edges with the access enable true or unknown, and edges at the
  // macro's own clock pin. A gated macro clock rises at the edges of both
  // kinds, and an unknown enable is seen only before the first reset.
  longint unsigned grid_enabled     [LANES][3] = '{default: '{default: 0}};
  longint unsigned grid_unknown     [LANES][3] = '{default: '{default: 0}};
  longint unsigned grid_pin_edges   [LANES][3] = '{default: '{default: 0}};
  longint unsigned write_enabled    [3]        = '{default: 0};
  longint unsigned write_unknown    [3]        = '{default: 0};
  longint unsigned write_pin_edges  [3]        = '{default: 0};
  longint unsigned read_enabled     [3]        = '{default: 0};
  longint unsigned read_unknown     [3]        = '{default: 0};
  longint unsigned read_pin_edges   [3]        = '{default: 0};
  longint unsigned pbch_enabled                = 0;
  longint unsigned pbch_unknown                = 0;
  longint unsigned pbch_pin_edges              = 0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_grid
    always @(posedge bench.dut.clk_core_root) begin
      grid_enabled[lane][0] += bench.dut.g_grid[lane].u_bank0.ce === 1'b1;
      grid_enabled[lane][1] += bench.dut.g_grid[lane].u_bank1.ce === 1'b1;
      grid_enabled[lane][2] += bench.dut.g_grid[lane].u_bank2.ce === 1'b1;
      grid_unknown[lane][0] += $isunknown(bench.dut.g_grid[lane].u_bank0.ce);
      grid_unknown[lane][1] += $isunknown(bench.dut.g_grid[lane].u_bank1.ce);
      grid_unknown[lane][2] += $isunknown(bench.dut.g_grid[lane].u_bank2.ce);
    end

    always @(posedge bench.dut.g_grid[lane].u_bank0.u_macro.clk) grid_pin_edges[lane][0]++;
    always @(posedge bench.dut.g_grid[lane].u_bank1.u_macro.clk) grid_pin_edges[lane][1]++;
    always @(posedge bench.dut.g_grid[lane].u_bank2.u_macro.clk) grid_pin_edges[lane][2]++;
  end

  for (genvar m = 0; m < 3; m++) begin : g_desc
    always @(posedge bench.dut.clk_fh_root) begin
      write_enabled[m] += bench.dut.u_sram_desc.macro_wen[m] === 1'b1;
      write_unknown[m] += $isunknown(bench.dut.u_sram_desc.macro_wen[m]);
    end

    always @(posedge bench.dut.clk_core_root) begin
      read_enabled[m] += bench.dut.u_sram_desc.macro_ren[m] === 1'b1;
      read_unknown[m] += $isunknown(bench.dut.u_sram_desc.macro_ren[m]);
    end

    always @(posedge bench.dut.u_sram_desc.g_macro[m].u_regfile.wclk) write_pin_edges[m]++;
    always @(posedge bench.dut.u_sram_desc.g_macro[m].u_regfile.rclk) read_pin_edges[m]++;
  end

  always @(posedge bench.dut.clk_div4) begin
    pbch_enabled += bench.dut.u_sram_pbch.ce === 1'b1;
    pbch_unknown += $isunknown(bench.dut.u_sram_pbch.ce);
  end

  always @(posedge bench.dut.u_sram_pbch.u_macro.clk) pbch_pin_edges++;

  // ==========================================================================
  // Lane register groups
  // ==========================================================================

  longint unsigned lane_loads [LANES][LANE_GROUPS] = '{default: '{default: 0}};

  // Every lane is counted, to show whether the lanes differ
  `define RGM_DUTY_LANE(index, inst) \
    always @(posedge bench.dut.clk_core_root) begin \
      lane_loads[index][0]  += 1; \
      lane_loads[index][1]  += 1; \
      lane_loads[index][2]  += (!bench.dut.inst.rst_n || bench.dut.inst.ssb_load) === 1'b1; \
      lane_loads[index][3]  += (!bench.dut.inst.rst_n || bench.dut.inst.cfg_load) === 1'b1; \
      lane_loads[index][4]  += (!bench.dut.inst.rst_n || bench.dut.inst.sym_restart \
                                || bench.dut.inst.symbol_running) === 1'b1; \
      lane_loads[index][5]  += (!bench.dut.inst.rst_n || bench.dut.inst.sym_restart || bench.dut.inst.head_begin \
                                || bench.dut.inst.head_valid) === 1'b1; \
      lane_loads[index][6]  += (!bench.dut.inst.rst_n || bench.dut.inst.sym_restart || bench.dut.inst.head_begin \
                                || (bench.dut.inst.head_valid && bench.dut.inst.head_ant == 3'd7)) === 1'b1; \
      lane_loads[index][7]  += (!bench.dut.inst.rst_n || bench.dut.inst.sym_restart \
                                || bench.dut.inst.desc_valid_pin) === 1'b1; \
      lane_loads[index][8]  += (!bench.dut.inst.rst_n || bench.dut.inst.sym_restart || bench.dut.inst.desc_valid_pin \
                                || bench.dut.inst.prb_begin) === 1'b1; \
      lane_loads[index][9]  += (!bench.dut.inst.rst_n || bench.dut.inst.sym_restart \
                                || bench.dut.inst.prb_begin) === 1'b1; \
      lane_loads[index][10] += 1; \
      lane_loads[index][11] += 1; \
      lane_loads[index][12] += 1; \
      lane_loads[index][13] += (!bench.dut.inst.rst_n || bench.dut.inst.status_load) === 1'b1; \
      lane_loads[index][14] += (!bench.dut.inst.rst_n || bench.dut.inst.u_capture.bus_load) === 1'b1; \
      lane_loads[index][15] += (!bench.dut.inst.rst_n || bench.dut.inst.sym_restart \
                                || bench.dut.inst.u_capture.window_close || bench.dut.inst.u_capture.window_open \
                                || (bench.dut.inst.u_capture.beat_take \
                                    && bench.dut.inst.u_capture.beat_final)) === 1'b1; \
      lane_loads[index][16] += (!bench.dut.inst.rst_n || bench.dut.inst.sym_restart \
                                || bench.dut.inst.u_capture.beat_take) === 1'b1; \
      lane_loads[index][17] += 1; \
      lane_loads[index][18] += (!bench.dut.inst.rst_n || bench.dut.inst.u_capture.beat_take) === 1'b1; \
      lane_loads[index][19] += 1; \
      lane_loads[index][20] += 1; \
      lane_loads[index][21] += (!bench.dut.inst.rst_n || bench.dut.inst.u_reorder.beat_valid) === 1'b1; \
      lane_loads[index][22] += (!bench.dut.inst.rst_n || bench.dut.inst.sym_restart \
                                || bench.dut.inst.u_reorder.plan_first) === 1'b1; \
      lane_loads[index][23] += (!bench.dut.inst.rst_n || bench.dut.inst.sym_restart \
                                || bench.dut.inst.u_reorder.plan_last) === 1'b1; \
      lane_loads[index][24] += (!bench.dut.inst.rst_n || bench.dut.inst.sym_restart \
                                || bench.dut.inst.u_reorder.plan_last \
                                || (bench.dut.inst.u_reorder.accept_valid \
                                    && (bench.dut.inst.u_reorder.accept_first \
                                        || bench.dut.inst.u_reorder.accept_last))) === 1'b1; \
      lane_loads[index][25] += 1; \
      for (int bank = 0; bank < 3; bank++) begin \
        lane_loads[index][26 + bank] += (!bench.dut.inst.rst_n || bench.dut.inst.u_reorder.read_request[bank] \
                                         || bench.dut.inst.u_reorder.write_request[bank]) === 1'b1; \
        lane_loads[index][29 + bank] += (!bench.dut.inst.rst_n || (!bench.dut.inst.u_reorder.read_request[bank] \
                                         && bench.dut.inst.u_reorder.write_request[bank])) === 1'b1; \
      end \
      lane_loads[index][32] += 1; \
      lane_loads[index][33] += 1; \
      lane_loads[index][34] += 1; \
      if (bench.dut.inst.rst_n === 1'b0) begin \
        lane_loads[index][35] += WEIGHT_WORDS; \
        lane_loads[index][36] += 16; \
      end else begin \
        lane_loads[index][35] += (bench.dut.inst.cfg_write && (bench.dut.inst.cfg_addr_pin < 8'(WEIGHT_WORDS))) === 1'b1; \
        lane_loads[index][36] += (bench.dut.inst.cfg_write && (bench.dut.inst.cfg_addr_pin[7:4] == 4'h4)) === 1'b1; \
      end \
      lane_loads[index][37] += 1; \
      lane_loads[index][38] += (!bench.dut.inst.rst_n || bench.dut.inst.bin_boundary) === 1'b1; \
      for (int group = 39; group < LANE_GROUPS; group++) begin \
        lane_loads[index][group] += 1; \
      end \
    end

  `RGM_DUTY_LANE(0, u_lane0)
  `RGM_DUTY_LANE(1, u_lane1)
  `RGM_DUTY_LANE(2, u_lane2)
  `RGM_DUTY_LANE(3, u_lane3)
  `RGM_DUTY_LANE(4, u_lane4)
  `RGM_DUTY_LANE(5, u_lane5)
  `RGM_DUTY_LANE(6, u_lane6)
  `RGM_DUTY_LANE(7, u_lane7)

  `undef RGM_DUTY_LANE

  // ==========================================================================
  // Top register groups
  // ==========================================================================

  longint unsigned top_loads [TOP_GROUPS] = '{default: 0};

  always @(posedge bench.dut.clk_core_root) begin
    top_loads[0]  += 1;
    top_loads[1]  += (!bench.dut.u_sram_desc.rrst_n || bench.dut.u_sram_desc.ren) === 1'b1;
    top_loads[2]  += 1;
    top_loads[3]  += (!bench.dut.u_seq.rst_n || bench.dut.u_seq.hand_issue
                      || (bench.dut.u_seq.hand_req && bench.dut.u_seq.hand_ack_sync)) === 1'b1;
    top_loads[4]  += (bench.dut.u_seq.rst_n && bench.dut.u_seq.hand_issue) === 1'b1;
    top_loads[5]  += (!bench.dut.u_seq.rst_n || bench.dut.u_seq.fill_take
                      || (!bench.dut.u_seq.fill_req_sync && bench.dut.u_seq.fill_ack)) === 1'b1;
    top_loads[6]  += (!bench.dut.u_seq.rst_n || bench.dut.u_seq.hand_issue || bench.dut.u_seq.fill_match) === 1'b1;
    top_loads[7]  += (!bench.dut.u_seq.rst_n || bench.dut.u_seq.accept) === 1'b1;
    top_loads[8]  += (!bench.dut.u_seq.rst_n || bench.dut.u_seq.accept || bench.dut.u_seq.waiting
                      || bench.dut.u_seq.running) === 1'b1;
    top_loads[9]  += (!bench.dut.u_seq.rst_n || bench.dut.u_seq.start_next || bench.dut.u_seq.running) === 1'b1;
    top_loads[10] += 1;
    top_loads[11] += (!bench.dut.u_seq.rst_n || bench.dut.u_seq.read_active
                      || (bench.dut.u_seq.running && bench.dut.u_seq.symbol_cycle == 16'd3276)) === 1'b1;
    top_loads[12] += 1;
    top_loads[13] += (!bench.dut.u_seq.rst_n || bench.dut.u_seq.read_issue) === 1'b1;
    top_loads[14] += (!bench.dut.u_seq.rst_n || bench.dut.u_seq.read_valid_data) === 1'b1;
    top_loads[15] += 1;
  end

  always @(posedge bench.dut.clk_div2) begin
    top_loads[16] += 1;
    top_loads[17] += (!bench.dut.u_regs.rst_n || bench.dut.u_regs.write_done) === 1'b1;
    top_loads[18] += (!bench.dut.u_regs.rst_n || bench.dut.u_regs.read_done) === 1'b1;
    top_loads[19] += (!bench.dut.u_regs.rst_n || bench.dut.u_regs.aw_take) === 1'b1;
    top_loads[20] += (!bench.dut.u_regs.rst_n || bench.dut.u_regs.w_take) === 1'b1;
    top_loads[21] += (!bench.dut.u_regs.rst_n || bench.dut.u_regs.ar_take) === 1'b1;
    top_loads[22] += 1;
    top_loads[23] += (bench.dut.u_regs.rst_n && bench.dut.u_regs.cps_launch) === 1'b1;
    top_loads[24] += (bench.dut.u_regs.rst_n && bench.dut.u_regs.w_take) === 1'b1;
    top_loads[25] += (!bench.dut.u_regs.rst_n || bench.dut.u_regs.ssb_load) === 1'b1;
    top_loads[26] += (!bench.dut.u_regs.rst_n || bench.dut.u_regs.pbch_low_load) === 1'b1;
    top_loads[27] += (!bench.dut.u_regs.rst_n || bench.dut.u_regs.pbch_load) === 1'b1;
    top_loads[28] += (!bench.dut.u_regs.rst_n || bench.dut.u_regs.lane_load || bench.dut.u_regs.seq_clear_load
                      || bench.dut.u_regs.pulse_end) === 1'b1;
    top_loads[29] += (!bench.dut.u_regs.rst_n || bench.dut.u_regs.lane_load) === 1'b1;
    top_loads[30] += 1;
  end

  always @(posedge bench.dut.clk_div4) begin
    top_loads[31] += (!bench.dut.u_ssb.rst_n || bench.dut.u_ssb.ssb_start || bench.dut.u_ssb.active) === 1'b1;
    top_loads[32] += (!bench.dut.u_ssb.rst_n || bench.dut.u_ssb.ssb_start) === 1'b1;
    top_loads[33] += (!bench.dut.u_ssb.rst_n || bench.dut.u_ssb.setup_state == 2'd0) === 1'b1;
    top_loads[34] += (!bench.dut.u_ssb.rst_n || bench.dut.u_ssb.ssb_start || bench.dut.u_ssb.setup_state != 2'd3
                      || (bench.dut.u_ssb.consume && (bench.dut.u_ssb.re_dmrs || bench.dut.u_ssb.re_sync
                                                      || bench.dut.u_ssb.re_pbch))) === 1'b1;
    top_loads[35] += 1;
    top_loads[36] += (!bench.dut.u_ssb.rst_n || (bench.dut.u_ssb.active && bench.dut.u_ssb.half)) === 1'b1;
  end

  always @(posedge bench.dut.clk_fh_root) begin
    top_loads[37] += (!bench.dut.u_cplane.rst_n || (bench.dut.u_cplane.cps_take && bench.dut.u_cplane.cps_we)) === 1'b1;
    top_loads[38] += 1;
    top_loads[39] += (bench.dut.u_cplane.rst_n && bench.dut.u_cplane.cps_take && !bench.dut.u_cplane.cps_we) === 1'b1;
    top_loads[40] += (!bench.dut.u_cplane.rst_n || bench.dut.u_cplane.cp_tvalid) === 1'b1;
    top_loads[41] += (!bench.dut.u_cplane.rst_n || bench.dut.u_cplane.common_load
                      || bench.dut.u_cplane.section_load) === 1'b1;
    top_loads[42] += (!bench.dut.u_cplane.rst_n || bench.dut.u_cplane.section_load) === 1'b1;
    if (bench.dut.u_cplane.rst_n === 1'b0) begin
      top_loads[43] += 32;
    end else begin
      top_loads[43] += bench.dut.u_cplane.insert === 1'b1;
    end
    top_loads[44] += (!bench.dut.u_cplane.rst_n || bench.dut.u_cplane.insert
                      || bench.dut.u_cplane.remove_pending) === 1'b1;
    top_loads[45] += (!bench.dut.u_cplane.rst_n || bench.dut.u_cplane.head_advance
                      || bench.dut.u_cplane.insert) === 1'b1;
    top_loads[46] += (bench.dut.u_cplane.rst_n && bench.dut.u_cplane.fill_start) === 1'b1;
    top_loads[47] += (!bench.dut.u_cplane.rst_n || (bench.dut.u_cplane.walk_state == 3'd0
                                                   && bench.dut.u_cplane.hand_take)) === 1'b1;
    top_loads[48] += (!bench.dut.u_cplane.rst_n || bench.dut.u_cplane.walk_state == 3'd1) === 1'b1;
    top_loads[49] += (!bench.dut.u_cplane.rst_n || bench.dut.u_cplane.walk_state != 3'd0
                      || bench.dut.u_cplane.hand_take) === 1'b1;
    top_loads[50] += 1;
    top_loads[51] += (!bench.dut.u_cplane.rst_n || bench.dut.u_cplane.visit_valid) === 1'b1;
    top_loads[52] += (!bench.dut.u_cplane.rst_n || (bench.dut.u_cplane.result_ready
                                                   && !bench.dut.u_cplane.result_prb[0])) === 1'b1;
    top_loads[53] += (!bench.dut.u_cplane.rst_n || bench.dut.u_cplane.walk_write
                      || bench.dut.u_cplane.default_write) === 1'b1;
    top_loads[54] += 1;
  end

  // ==========================================================================
  // Group table
  // ==========================================================================

  typedef struct {
    string unit;
    string registers;
    int    clock;
    int    flops;
    int    members;
    string enable;
  } group_t;

  group_t lane_group [LANE_GROUPS];
  group_t top_group  [TOP_GROUPS];

  function automatic group_t group(input string unit, input string registers, input int clock,
                                   input int flops, input int members, input string enable);
    group_t entry;
    entry.unit      = unit;
    entry.registers = registers;
    entry.clock     = clock;
    entry.flops     = flops;
    entry.members   = members;
    entry.enable    = enable;
    return entry;
  endfunction

  localparam string EVERY = "every edge";

  initial begin
    lane_group[0]  = group("lane", "phase_pin", CLOCK_CORE, 2, 1, EVERY);
    lane_group[1]  = group("lane", "desc_start_pin desc_valid_pin desc_data_pin", CLOCK_CORE, 33, 1, EVERY);
    lane_group[2]  = group("lane", "ssb_tone_pin ssb_valid_pin ssb_valid_last", CLOCK_CORE, 34, 1,
                           "!rst_n || ssb_load");
    lane_group[3]  = group("lane", "cfg_we_pin cfg_addr_pin cfg_data_pin", CLOCK_CORE, 41, 1,
                           "!rst_n || cfg_load");
    lane_group[4]  = group("lane", "symbol_running symbol_cycle", CLOCK_CORE, 17, 1,
                           "!rst_n || sym_restart || symbol_running");
    lane_group[5]  = group("lane", "head_ant", CLOCK_CORE, 3, 1,
                           "!rst_n || sym_restart || head_begin || head_valid");
    lane_group[6]  = group("lane", "head_valid head_bin head_active head_re head_prb", CLOCK_CORE, 27, 1,
                           "!rst_n || sym_restart || head_begin || head_valid && head_ant == 7");
    lane_group[7]  = group("lane", "desc_next", CLOCK_CORE, 31, 1,
                           "!rst_n || sym_restart || desc_valid_pin");
    lane_group[8]  = group("lane", "desc_next_full", CLOCK_CORE, 1, 1,
                           "!rst_n || sym_restart || desc_valid_pin || prb_begin");
    lane_group[9]  = group("lane", "desc_current", CLOCK_CORE, 31, 1,
                           "!rst_n || sym_restart || prb_begin");
    lane_group[10] = group("lane", "plan_valid plan_active plan_re plan_ant", CLOCK_CORE, 9, 1, EVERY);
    lane_group[11] = group("lane", "tone_* (4 stages), tone_bad_set", CLOCK_CORE, 57, 1, EVERY);
    lane_group[12] = group("lane", "sticky", CLOCK_CORE, 3, 1, EVERY);
    lane_group[13] = group("lane", "sts_flags", CLOCK_CORE, 3, 1, "!rst_n || status_load");
    lane_group[14] = group("capture", "beat_data bus_valid", CLOCK_CORE, 129, 1, "!rst_n || bus_load");
    lane_group[15] = group("capture", "window", CLOCK_CORE, 1, 1,
                           "!rst_n || sym_restart || window_close || window_open || beat_take && beat_final");
    lane_group[16] = group("capture", "beat_prb_count beat_ant_count beat_third_count", CLOCK_CORE, 14, 1,
                           "!rst_n || sym_restart || beat_take");
    lane_group[17] = group("capture", "beat_valid", CLOCK_CORE, 1, 1, EVERY);
    lane_group[18] = group("capture", "beat_prb beat_ant beat_third", CLOCK_CORE, 14, 1,
                           "!rst_n || beat_take");
    lane_group[19] = group("reorder", "plan_read plan_first plan_last plan_bank plan_addr plan_ok", CLOCK_CORE,
                           14, 1, EVERY);
    lane_group[20] = group("reorder", "overrun accept_valid", CLOCK_CORE, 2, 1, EVERY);
    lane_group[21] = group("reorder", "accept_first accept_last accept_slot accept_bank accept_addr_*", CLOCK_CORE,
                           24, 1, "!rst_n || beat_valid");
    lane_group[22] = group("reorder", "read_started", CLOCK_CORE, 9, 1, "!rst_n || sym_restart || plan_first");
    lane_group[23] = group("reorder", "read_done write_limit", CLOCK_CORE, 18, 1,
                           "!rst_n || sym_restart || plan_last");
    lane_group[24] = group("reorder", "slot_started slot_complete", CLOCK_CORE, 32, 1,
                           "!rst_n || sym_restart || plan_last || accept_valid && (accept_first || accept_last)");
    lane_group[25] = group("reorder", "write_pending bank_ce bank_we", CLOCK_CORE, 9, 1, EVERY);
    for (int bank = 0; bank < 3; bank++) begin
      lane_group[26 + bank] = group("reorder", $sformatf("bank_addr[%0d]", bank), CLOCK_CORE, 8, 1,
                                    $sformatf("!rst_n || read_request[%0d] || write_request[%0d]", bank, bank));
      lane_group[29 + bank] = group("reorder", $sformatf("bank_wd[%0d]", bank), CLOCK_CORE, 64, 1,
                                    $sformatf("!rst_n || !read_request[%0d] && write_request[%0d]", bank, bank));
    end
    lane_group[32] = group("reorder", "issue_* macro_* return_*", CLOCK_CORE, 12, 1, EVERY);
    lane_group[33] = group("reorder", "read_data", CLOCK_CORE, 192, 1, EVERY);
    lane_group[34] = group("reorder", "second_tone tone tone_ok", CLOCK_CORE, 297, 1, EVERY);
    lane_group[35] = group("weights", "weight words, gated", CLOCK_CORE, WEIGHT_WORDS * 32, WEIGHT_WORDS,
                           "!rst_n || cfg_write && cfg_addr == word");
    lane_group[36] = group("weights", "gain entries, gated", CLOCK_CORE, 16 * 16, 16,
                           "!rst_n || cfg_write && cfg_addr == 8'h40 + entry");
    lane_group[37] = group("weights", "weight gain", CLOCK_CORE, 48, 1, EVERY);
    lane_group[38] = group("ssb_mult", "tone_queue", CLOCK_CORE, 192, 1, "!rst_n || bin_boundary");
    lane_group[39] = group("ssb_mult", "part", CLOCK_CORE, 336, 1, EVERY);
    lane_group[40] = group("ssb_mult", "product_sum", CLOCK_CORE, 128, 1, EVERY);
    lane_group[41] = group("ssb_mult", "scaled_i scaled_q", CLOCK_CORE, 36, 1, EVERY);
    lane_group[42] = group("ssb_mult", "ssb_term", CLOCK_CORE, 32, 1, EVERY);
    lane_group[43] = group("merge", "control_* underrun bad_wset", CLOCK_CORE, 23, 1, EVERY);
    lane_group[44] = group("merge", "gain_part", CLOCK_CORE, 168, 1, EVERY);
    lane_group[45] = group("merge", "gain_scaled", CLOCK_CORE, 38, 1, EVERY);
    lane_group[46] = group("merge", "gained", CLOCK_CORE, 32, 1, EVERY);
    lane_group[47] = group("merge", "ifft_data ifft_ant ifft_valid", CLOCK_CORE, 36, 1, EVERY);

    top_group[0]  = group("u_clocks", "phase", CLOCK_CORE, 2, 1, EVERY);
    top_group[1]  = group("u_sram_desc", "read_select", CLOCK_CORE, 2, 1, "!rrst_n || ren");
    top_group[2]  = group("u_seq", "strobe_port id_port strobe_seen id_seen id_following", CLOCK_CORE, 53, 1,
                          EVERY);
    top_group[3]  = group("u_seq", "hand_req", CLOCK_CORE, 1, 1,
                          "!rst_n || hand_issue || hand_req && hand_ack_sync");
    top_group[4]  = group("u_seq", "hand_buf hand_id", CLOCK_CORE, 18, 1, "rst_n && hand_issue");
    top_group[5]  = group("u_seq", "fill_ack", CLOCK_CORE, 1, 1,
                          "!rst_n || fill_take || !fill_req_sync && fill_ack");
    top_group[6]  = group("u_seq", "buffer_id buffer_handed buffer_filled", CLOCK_CORE, 38, 1,
                          "!rst_n || hand_issue || fill_match");
    top_group[7]  = group("u_seq", "symbol_id use_default read_buffer", CLOCK_CORE, 19, 1, "!rst_n || accept");
    top_group[8]  = group("u_seq", "active waiting wait_count running", CLOCK_CORE, 7, 1,
                          "!rst_n || accept || waiting || running");
    top_group[9]  = group("u_seq", "cycle_low cycle_high cycle_carry", CLOCK_CORE, 17, 1,
                          "!rst_n || start_next || running");
    top_group[10] = group("u_seq", "ssb_start ssb_sym_id", CLOCK_CORE, 18, 1, EVERY);
    top_group[11] = group("u_seq", "read_active read_timer read_prb", CLOCK_CORE, 17, 1,
                          "!rst_n || read_active || running && symbol_cycle == 3276");
    top_group[12] = group("u_seq", "desc_ren read_*_data lane_desc_start/valid seq_sts status_pending",
                          CLOCK_CORE, 9, 1, EVERY);
    top_group[13] = group("u_seq", "desc_raddr read_half", CLOCK_CORE, 10, 1, "!rst_n || read_issue");
    top_group[14] = group("u_seq", "lane_desc_data", CLOCK_CORE, 31, 1, "!rst_n || read_valid_data");
    top_group[15] = group("u_seq", "u_hand_ack_sync u_fill_req_sync", CLOCK_CORE, 4, 1, EVERY);
    top_group[16] = group("u_regs", "phase_seen aw_full w_full read_pending ready/valid", CLOCK_DIV2, 9, 1, EVERY);
    top_group[17] = group("u_regs", "write_error", CLOCK_DIV2, 1, 1, "!rst_n || write_done");
    top_group[18] = group("u_regs", "read_error axil_rdata", CLOCK_DIV2, 33, 1, "!rst_n || read_done");
    top_group[19] = group("u_regs", "aw_addr", CLOCK_DIV2, 14, 1, "!rst_n || aw_take");
    top_group[20] = group("u_regs", "w_strobe_full", CLOCK_DIV2, 1, 1, "!rst_n || w_take");
    top_group[21] = group("u_regs", "read_addr", CLOCK_DIV2, 14, 1, "!rst_n || ar_take");
    top_group[22] = group("u_regs", "state cps_req pbch_we irq_en irq lane_clear_late", CLOCK_DIV2, 19, 1, EVERY);
    top_group[23] = group("u_regs", "cps_we cps_word", CLOCK_DIV2, 5, 1, "rst_n && cps_launch");
    top_group[24] = group("u_regs", "w_data", CLOCK_DIV2, 32, 1, "rst_n && w_take");
    top_group[25] = group("u_regs", "cfg_cell_id cfg_enable cfg_even_only cfg_offset occ", CLOCK_DIV2, 104, 1,
                          "!rst_n || ssb_load");
    top_group[26] = group("u_regs", "pbch_low", CLOCK_DIV2, 32, 1, "!rst_n || pbch_low_load");
    top_group[27] = group("u_regs", "pbch_addr pbch_wdata", CLOCK_DIV2, 71, 1, "!rst_n || pbch_load");
    top_group[28] = group("u_regs", "lane_cfg_we seq_sts_clr", CLOCK_DIV2, 10, 1,
                          "!rst_n || lane_load || seq_clear_load || pulse_end");
    top_group[29] = group("u_regs", "lane_cfg_addr lane_cfg_data", CLOCK_DIV2, 40, 1, "!rst_n || lane_load");
    top_group[30] = group("u_regs", "u_cp_sync, u_clocks rst_div2_n", CLOCK_DIV2, 5, 1, EVERY);
    top_group[31] = group("u_ssb", "active half bin", CLOCK_DIV4, 14, 1, "!rst_n || ssb_start || active");
    top_group[32] = group("u_ssb", "id_subframe id_slot id_symbol id_frame_odd", CLOCK_DIV4, 10, 1,
                          "!rst_n || ssb_start");
    top_group[33] = group("u_ssb", "ssb_here ssb_index ssb_symbol ssb_first_bin cell_group cell_sector",
                          CLOCK_DIV4, 30, 1, "!rst_n || setup_state == SETUP_LOOKUP");
    top_group[34] = group("u_ssb", "setup_state warm_count sync_steps_* gold_x* sync_* pbch_symbol", CLOCK_DIV4,
                          109, 1, "!rst_n || ssb_start || setup_state != SETUP_READY || consume && re_*");
    top_group[35] = group("u_ssb", "write_pending pbch_done ssb_valid, u_clocks rst_div4_n", CLOCK_DIV4, 4, 1,
                          EVERY);
    top_group[36] = group("u_ssb", "tone_sync tone_qpsk tone_*_negative", CLOCK_DIV4, 4, 1,
                          "!rst_n || active && half");
    top_group[37] = group("u_cplane", "cfg_accept cfg_eaxc cfg_mask cfg_default", CLOCK_FH, 42, 1,
                          "!rst_n || cps_take && cps_we");
    top_group[38] = group("u_cplane", "single-flop controls, result_prb, synchronizers", CLOCK_FH, 35, 1, EVERY);
    top_group[39] = group("u_cplane", "cps_rdata", CLOCK_FH, 32, 1, "rst_n && cps_take && !cps_we");
    top_group[40] = group("u_cplane", "beat_data beat_keep beat_last", CLOCK_FH, 73, 1, "!rst_n || cp_tvalid");
    top_group[41] = group("u_cplane", "sections_left message_slot message_symbol", CLOCK_FH, 25, 1,
                          "!rst_n || common_load || section_load");
    top_group[42] = group("u_cplane", "section_prb_* section_mask section_symbol_count section_setting section_bad",
                          CLOCK_FH, 44, 1, "!rst_n || section_load");
    top_group[43] = group("u_cplane", "entry_* fields, 32 entries", CLOCK_FH, 32 * 60, 32,
                          "!rst_n || insert && table_tail == entry");
    top_group[44] = group("u_cplane", "entry_valid", CLOCK_FH, 32, 1, "!rst_n || insert || remove_pending");
    top_group[45] = group("u_cplane", "table_head table_tail", CLOCK_FH, 12, 1,
                          "!rst_n || head_advance || insert");
    top_group[46] = group("u_cplane", "fill_buf fill_id", CLOCK_FH, 18, 1, "rst_n && fill_start");
    top_group[47] = group("u_cplane", "walk_buf walk_id", CLOCK_FH, 18, 1,
                          "!rst_n || walk_state == WALK_IDLE && hand_take");
    top_group[48] = group("u_cplane", "walked walk_slot walk_symbol", CLOCK_FH, 18, 1,
                          "!rst_n || walk_state == WALK_SETUP");
    top_group[49] = group("u_cplane", "walk_state walk_index walk_step walk_prb", CLOCK_FH, 22, 1,
                          "!rst_n || walk_state != WALK_IDLE || hand_take");
    top_group[50] = group("u_cplane", "visit_*", CLOCK_FH, 34, 1, EVERY);
    top_group[51] = group("u_cplane", "merge_a merge_b merge_group", CLOCK_FH, 30, 1, "!rst_n || visit_valid");
    top_group[52] = group("u_cplane", "even_descriptor", CLOCK_FH, 31, 1, "!rst_n || result_ready && !result_prb[0]");
    top_group[53] = group("u_cplane", "desc_waddr desc_wdata", CLOCK_FH, 73, 1,
                          "!rst_n || walk_write || default_write");
    top_group[54] = group("u_cplane", "count_*", CLOCK_FH, 112, 1, EVERY);
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  function automatic real ratio(input longint unsigned part, input longint unsigned whole);
    return (whole == 0) ? 0.0 : real'(part) / real'(whole);
  endfunction

  function automatic real lane_duty(input int lane, input int index);
    return ratio(lane_loads[lane][index], edges[CLOCK_CORE] * lane_group[index].members);
  endfunction

  // Left-aligned column
  function automatic string left(input string text, input int width);
    string padded;
    padded = text;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  function automatic void memory_row(input string name, input int clock, input longint unsigned enabled,
                                     input longint unsigned unknown, input longint unsigned pin_edges);
    $display("DUTY %s %s %9d %9d %7.4f %7d %9d", left(name, 24), left(clock_name(clock), 8), edges[clock], enabled,
             ratio(enabled, edges[clock]), unknown, pin_edges);
  endfunction

  final begin
    real   duty;
    real   spread;
    real   saving;
    string saving_text;
    int    lane_flops;

    $display("");
    $display("DUTY clock edges: clk_core %0d, clk_fh %0d, clk_div2 %0d, clk_div4 %0d",
             edges[CLOCK_CORE], edges[CLOCK_FH], edges[CLOCK_DIV2], edges[CLOCK_DIV4]);

    // Memories
    $display("");
    $display("DUTY %s %s %9s %9s %7s %7s %9s", left("memory", 24), left("clock", 8), "edges", "enabled", "duty",
             "unknown", "at macro");
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < 3; bank++) begin
        memory_row($sformatf("g_grid[%0d].u_bank%0d", lane, bank), CLOCK_CORE, grid_enabled[lane][bank],
                   grid_unknown[lane][bank], grid_pin_edges[lane][bank]);
      end
    end
    for (int m = 0; m < 3; m++) begin
      memory_row($sformatf("u_sram_desc[%0d] wclk", m), CLOCK_FH, write_enabled[m], write_unknown[m],
                 write_pin_edges[m]);
      memory_row($sformatf("u_sram_desc[%0d] rclk", m), CLOCK_CORE, read_enabled[m], read_unknown[m],
                 read_pin_edges[m]);
    end
    memory_row("u_sram_pbch", CLOCK_DIV4, pbch_enabled, pbch_unknown, pbch_pin_edges);

    // Lane groups, with the largest difference of any lane from u_lane0 and
    // the saving per lane by the cost model for 8 flops or more
    $display("");
    $display("DUTY %s %s %s %5s %7s %7s %8s  %s", left("row", 4), left("unit", 9), left("registers (u_lane0)", 62),
             "flops", "duty", "spread", "save uW", "enable");
    lane_flops = 0;
    for (int index = 0; index < LANE_GROUPS; index++) begin
      duty = lane_duty(0, index);
      spread = 0.0;
      for (int lane = 1; lane < LANES; lane++) begin
        if (lane_duty(lane, index) - duty > spread) spread = lane_duty(lane, index) - duty;
        if (duty - lane_duty(lane, index) > spread) spread = duty - lane_duty(lane, index);
      end
      saving = real'(lane_group[index].flops) * FLOP_UW * (1.0 - duty) - real'(lane_group[index].members) * GATE_UW;
      saving_text = (lane_group[index].enable == EVERY || lane_group[index].flops < 8) ? "-"
                                                                                     : $sformatf("%.1f", saving);
      lane_flops += lane_group[index].flops;
      $display("DUTY %s %s %s %5d %7.4f %7.4f %8s  %s", left($sformatf("L%0d", index), 4),
               left(lane_group[index].unit, 9), left(lane_group[index].registers, 62), lane_group[index].flops,
               duty, spread, saving_text, lane_group[index].enable);
    end
    $display("DUTY lane flops in the table: %0d", lane_flops);

    // Top groups, on their own clock and per clk_core edge
    $display("");
    $display("DUTY %s %s %s %s %5s %7s %7s  %s", left("row", 4), left("block", 11), left("registers", 70),
             left("clock", 8), "flops", "duty", "core", "enable");
    for (int index = 0; index < TOP_GROUPS; index++) begin
      $display("DUTY %s %s %s %s %5d %7.4f %7.4f  %s", left($sformatf("T%0d", index), 4),
               left(top_group[index].unit, 11), left(top_group[index].registers, 70),
               left(clock_name(top_group[index].clock), 8), top_group[index].flops,
               ratio(top_loads[index], edges[top_group[index].clock] * top_group[index].members),
               ratio(top_loads[index], edges[CLOCK_CORE] * top_group[index].members), top_group[index].enable);
    end

    $display("DUTY DONE");
  end

endmodule
