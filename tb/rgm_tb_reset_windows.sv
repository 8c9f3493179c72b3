// ============================================================================
// rgm_tb_reset_windows.sv: one side reset inside each handshake
// ============================================================================

// RTL only, because the probes and triggers read signals inside dut
module rgm_tb_reset_windows;

  timeunit 1ns;
  timeprecision 1ps;

  import rgm_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam real FH_PERIOD_NS = 2.56;

  real core_period_ns;

  logic clk_core = 1'b0;
  logic clk_fh = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.8138;
    end
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #(0.37);
    forever begin
      #(FH_PERIOD_NS / 2.0);
      clk_fh = ~clk_fh;
    end
  end

  longint cycle = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic           rst_core_n = 1'b1;
  logic           rst_fh_n = 1'b1;
  logic [255:0]   ifft_data;
  logic [23:0]    ifft_ant;
  logic [7:0]     ifft_valid;
  logic [63:0]    cp_tdata;
  logic [7:0]     cp_tkeep;
  logic           cp_tlast;
  logic           cp_tvalid;
  logic           cp_tready;
  logic [15:0]    axil_awaddr;
  logic           axil_awvalid;
  logic           axil_awready;
  logic [31:0]    axil_wdata;
  logic [3:0]     axil_wstrb;
  logic           axil_wvalid;
  logic           axil_wready;
  logic [1:0]     axil_bresp;
  logic           axil_bvalid;
  logic           axil_bready;
  logic [15:0]    axil_araddr;
  logic           axil_arvalid;
  logic           axil_arready;
  logic [31:0]    axil_rdata;
  logic [1:0]     axil_rresp;
  logic           axil_rvalid;
  logic           axil_rready;
  logic           sym_strobe = 1'b0;
  logic [16:0]    sym_id = '0;
  logic [1:0]     div_phase;
  logic [35:0]    scan_out;

  // No beamformer beats: the lanes send their symbols from the descriptors
  // with the underrun rule, which is enough to see a symbol go out
  rgm_top dut (
    .clk_core     (clk_core),
    .clk_fh       (clk_fh),
    .clk_scan     (1'b0),
    .rst_core_n   (rst_core_n),
    .rst_fh_n     (rst_fh_n),
    .bf_data      (1024'd0),
    .bf_valid     (1'b0),
    .ifft_data    (ifft_data),
    .ifft_ant     (ifft_ant),
    .ifft_valid   (ifft_valid),
    .cp_tdata     (cp_tdata),
    .cp_tkeep     (cp_tkeep),
    .cp_tlast     (cp_tlast),
    .cp_tvalid    (cp_tvalid),
    .cp_tready    (cp_tready),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .sym_strobe   (sym_strobe),
    .sym_id       (sym_id),
    .div_phase    (div_phase),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (36'd0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Bench models
  // ==========================================================================

  rgm_tb_axil u_axil (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .div_phase    (div_phase),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready)
  );

  rgm_tb_cplane u_cplane (
    .clk_fh    (clk_fh),
    .cp_tdata  (cp_tdata),
    .cp_tkeep  (cp_tkeep),
    .cp_tlast  (cp_tlast),
    .cp_tvalid (cp_tvalid),
    .cp_tready (cp_tready)
  );

  // ==========================================================================
  // Held-data probes
  // ==========================================================================

  rgm_tb_held_data #(.NAME("hand_buf/hand_id"), .WIDTH(18)) u_hand (
    .send_clk (dut.u_seq.clk_core),
    .request  (dut.u_seq.hand_req),
    .data     ({dut.u_seq.hand_buf, dut.u_seq.hand_id}),
    .take_clk (dut.u_cplane.clk_fh),
    .take     (dut.u_cplane.rst_n && dut.u_cplane.hand_take)
  );

  rgm_tb_held_data #(.NAME("fill_buf/fill_id"), .WIDTH(18)) u_fill (
    .send_clk (dut.u_cplane.clk_fh),
    .request  (dut.u_cplane.fill_req),
    .data     ({dut.u_cplane.fill_buf, dut.u_cplane.fill_id}),
    .take_clk (dut.u_seq.clk_core),
    .take     (dut.u_seq.rst_n && dut.u_seq.fill_take)
  );

  rgm_tb_held_data #(.NAME("cps_we/cps_word"), .WIDTH(5)) u_access (
    .send_clk (dut.u_regs.clk),
    .request  (dut.u_regs.cps_req),
    .data     ({dut.u_regs.cps_we, dut.u_regs.cps_word}),
    .take_clk (dut.u_cplane.clk_fh),
    .take     (dut.u_cplane.rst_n && dut.u_cplane.cps_take)
  );

  rgm_tb_held_data #(.NAME("w_data"), .WIDTH(32)) u_write_data (
    .send_clk (dut.u_regs.clk),
    .request  (dut.u_regs.cps_req && dut.u_regs.cps_we),
    .data     (dut.u_regs.w_data),
    .take_clk (dut.u_cplane.clk_fh),
    .take     (dut.u_cplane.rst_n && dut.u_cplane.cps_take && dut.u_cplane.cps_we)
  );

  rgm_tb_held_data #(.NAME("cps_rdata"), .WIDTH(32)) u_read_data (
    .send_clk (dut.u_cplane.clk_fh),
    .request  (dut.u_cplane.cps_ack),
    .data     (dut.u_cplane.cps_rdata),
    .take_clk (dut.u_regs.clk),
    .take     (dut.u_regs.rst_n && dut.u_regs.cps_req && !dut.u_regs.cps_req_next
               && dut.u_regs.cps_ack_seen && !dut.u_regs.cp_reset_seen && !dut.u_regs.cps_we)
  );

  // ==========================================================================
  // Settings
  // ==========================================================================

  // Resets are held 10 cycles of their domain's clock, over the minimum of 8
  localparam int          CORE_HOLD         = 10;
  localparam int          FH_HOLD           = 10;

  // Offsets cover each cycle from the request's rise to past its fall
  localparam int          HAND_OFFSETS      = 14;
  localparam int          ACCESS_OFFSETS    = 18;
  localparam int          FILL_FH_OFFSETS   = 4;
  localparam int          FILL_CORE_OFFSETS = 10;

  // Parser resets stepped from the acknowledge's rise past the registers
  // block's take, half a step off the clk_fh edge itself, where the reset
  // would race the parser's registers
  localparam int          ACK_READS         = 3;
  localparam int          ACK_STEPS         = 20;
  localparam real         ACK_STEP_NS       = 0.32;

  // Wait limits: a handshake, a walk (273 x 32 clk_fh cycles and its
  // overhead), a symbol, a response, and the whole run
  localparam int          HANDSHAKE_LIMIT   = 64;
  localparam int          WALK_LIMIT        = 273 * 32 + 1024;
  localparam int          SYMBOL_LIMIT      = 34000;
  localparam int          RESPONSE_LIMIT    = 400;
  localparam longint      WATCHDOG_CYCLES   = 900000;

  // Core cycles without a response after an access lost to a core reset
  localparam int          LOST_WATCH        = 64;

  // First PRBs of the final symbol whose descriptors are compared
  localparam int          DESCRIPTOR_CHECKS = 16;

  localparam logic [15:0] ADDR_SEQ_STS      = 16'h0008;
  localparam logic [15:0] ADDR_CP_MASK      = 16'h0084;
  localparam logic [15:0] ADDR_CP_DEFAULT   = 16'h0088;
  localparam logic [15:0] ADDR_CP_ACCEPTED  = 16'h0090;
  localparam logic [15:0] ADDR_CP_MALFORMED = 16'h00A0;

  localparam logic [1:0]  OKAY              = 2'd0;
  localparam logic [1:0]  SLVERR            = 2'd2;

  // ==========================================================================
  // Watched signals
  // ==========================================================================

  typedef enum int {
    HAND_REQ,
    HAND_ACK,
    FILL_REQ,
    FILL_ACK,
    ACCESS_REQ,
    ACCESS_ACK,
    SYMBOL_ACTIVE,
    WALK_IDLE
  } watched_t;

  function automatic logic watched(input watched_t name);
    case (name)
      HAND_REQ:      return dut.u_seq.hand_req;
      HAND_ACK:      return dut.u_cplane.hand_ack;
      FILL_REQ:      return dut.u_cplane.fill_req;
      FILL_ACK:      return dut.u_seq.fill_ack;
      ACCESS_REQ:    return dut.u_regs.cps_req;
      ACCESS_ACK:    return dut.u_cplane.cps_ack;
      SYMBOL_ACTIVE: return dut.u_seq.active;
      default:       return dut.u_cplane.walk_state == 3'd0;
    endcase
  endfunction

  // Polled at falling edges, where both domains' registers have settled.
  // A signal of the other domain is seen at the first falling edge after it
  // changes.
  task automatic wait_until(input watched_t name, input logic value, input logic on_fh, input int limit);
    int edges;
    edges = 0;
    forever begin
      if (on_fh) begin
        @(negedge clk_fh);
      end else begin
        @(negedge clk_core);
      end
      if (watched(name) === value) begin
        return;
      end
      edges++;
      if (edges > limit) begin
        fail($sformatf("%s not %b after %0d %s cycles at cycle %0d", name.name(), value, limit,
                       on_fh ? "clk_fh" : "clk_core", cycle));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Probe counts
  // ==========================================================================

  typedef enum int {
    PROBE_HAND,
    PROBE_FILL,
    PROBE_ACCESS,
    PROBE_WRITE_DATA,
    PROBE_READ_DATA
  } probe_t;

  function automatic int unsigned probe_takes(input probe_t probe);
    case (probe)
      PROBE_HAND:       return u_hand.takes;
      PROBE_FILL:       return u_fill.takes;
      PROBE_ACCESS:     return u_access.takes;
      PROBE_WRITE_DATA: return u_write_data.takes;
      default:          return u_read_data.takes;
    endcase
  endfunction

  function automatic int unsigned probe_late(input probe_t probe);
    case (probe)
      PROBE_HAND:       return u_hand.late_takes;
      PROBE_FILL:       return u_fill.late_takes;
      PROBE_ACCESS:     return u_access.late_takes;
      PROBE_WRITE_DATA: return u_write_data.late_takes;
      default:          return u_read_data.late_takes;
    endcase
  endfunction

  // ==========================================================================
  // Scenarios and outcomes
  // ==========================================================================

  typedef enum int {
    HAND_CORE,
    HAND_FH,
    FILL_FH,
    FILL_CORE,
    READ_CORE,
    WRITE_CORE,
    READ_FH,
    WRITE_FH,
    ACK_FH,
    SCENARIOS
  } scenario_t;

  string scenario_text [SCENARIOS] = '{
    "hand_req    core reset, sender  ",
    "hand_req    fh reset, receiver  ",
    "fill_req    fh reset, sender    ",
    "fill_req    core reset, receiver",
    "cps_req rd  core reset, sender  ",
    "cps_req wr  core reset, sender  ",
    "cps_req rd  fh reset, receiver  ",
    "cps_req wr  fh reset, receiver  ",
    "cps_ack rd  fh reset, sender    "
  };

  // Where the reset fell, and what the receiver then did
  typedef enum int {
    BEFORE_TAKE,
    AFTER_TAKE,
    AFTER_FALL,
    MOMENTS
  } moment_t;

  typedef enum int {
    NOT_TAKEN,
    TAKEN,
    TAKEN_LATE,
    OUTCOMES
  } outcome_t;

  string moment_text [MOMENTS] = '{"before the take", "after the take with the request high",
                                   "after the request fell"};
  string outcome_text [OUTCOMES] = '{"not taken", "taken", "taken after the reset"};

  int unsigned trials [SCENARIOS];
  int unsigned moments [SCENARIOS][MOMENTS];
  int unsigned outcomes [SCENARIOS][OUTCOMES];

  probe_t      trial_probe;
  watched_t    trial_request;
  moment_t     trial_moment;
  int unsigned trial_takes;
  int unsigned trial_late;

  task automatic trial_start(input probe_t probe, input watched_t request);
    trial_probe = probe;
    trial_request = request;
    trial_takes = probe_takes(probe);
    trial_late = probe_late(probe);
  endtask

  // Called as the reset is asserted
  function automatic void trial_reset();
    if (watched(trial_request) !== 1'b1) begin
      trial_moment = AFTER_FALL;
    end else if (probe_takes(trial_probe) != trial_takes) begin
      trial_moment = AFTER_TAKE;
    end else begin
      trial_moment = BEFORE_TAKE;
    end
  endfunction

  // Returns whether the receiver took the word during the trial
  function automatic logic trial_end(input scenario_t scenario, input int offset, input string unit);
    outcome_t outcome;
    if (probe_late(trial_probe) != trial_late) begin
      outcome = TAKEN_LATE;
    end else if (probe_takes(trial_probe) != trial_takes) begin
      outcome = TAKEN;
    end else begin
      outcome = NOT_TAKEN;
    end
    trials[scenario]++;
    moments[scenario][trial_moment]++;
    outcomes[scenario][outcome]++;
    $display("%s at %2d %s: reset %s, %s", scenario_text[scenario], offset, unit, moment_text[trial_moment],
             outcome_text[outcome]);
    return outcome != NOT_TAKEN;
  endfunction

  // ==========================================================================
  // Check counts
  // ==========================================================================

  int unsigned core_resets = 0;
  int unsigned fh_resets = 0;
  int unsigned idle_checks = 0;
  int unsigned handover_checks = 0;
  int unsigned stale_checks = 0;
  int unsigned return_checks = 0;
  int unsigned discard_checks = 0;
  int unsigned register_checks = 0;
  int unsigned lost_checks = 0;
  int unsigned lost_write_checks = 0;
  int unsigned slverr_checks = 0;
  int unsigned taken_response_checks = 0;
  int unsigned taken_okay = 0;
  int unsigned taken_slverr = 0;
  int unsigned lost_writes = 0;
  int unsigned lost_writes_done = 0;
  int unsigned descriptor_checks = 0;
  int unsigned status_checks = 0;
  int unsigned output_checks = 0;
  int unsigned message_checks = 0;

  // ==========================================================================
  // Resets and strobe
  // ==========================================================================

  task automatic release_core();
    repeat (CORE_HOLD) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_core);
  endtask

  task automatic release_fh();
    repeat (FH_HOLD) @(posedge clk_fh);
    @(negedge clk_fh);
    rst_fh_n = 1'b1;
    repeat (4) @(posedge clk_fh);
  endtask

  task automatic reset_core();
    rst_core_n = 1'b0;
    core_resets++;
    release_core();
  endtask

  task automatic reset_fh();
    rst_fh_n = 1'b0;
    fh_resets++;
    release_fh();
  endtask

  // Both domains, outside any handshake, to start a trial from idle
  task automatic reset_both();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_fh_n = 1'b0;
    repeat (FH_HOLD) @(posedge clk_fh);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_fh_n = 1'b1;
    repeat (8) @(posedge clk_fh);
  endtask

  task automatic strobe(input logic [16:0] identity);
    @(posedge clk_core);
    #(DRIVE_NS);
    sym_strobe = 1'b1;
    sym_id = identity;
    @(posedge clk_core);
    #(DRIVE_NS);
    sym_strobe = 1'b0;
    sym_id = '0;
  endtask

  // ==========================================================================
  // Symbol identities
  // ==========================================================================

  function automatic logic [16:0] next_symbol(input logic [16:0] id);
    logic [7:0] frame;
    logic [3:0] subframe;
    logic       slot;
    logic [3:0] symbol;
    {frame, subframe, slot, symbol} = id;
    if (symbol < 4'd13) begin
      symbol++;
    end else begin
      symbol = 4'd0;
      if (!slot) begin
        slot = 1'b1;
      end else begin
        slot = 1'b0;
        if (subframe < 4'd9) begin
          subframe++;
        end else begin
          subframe = 4'd0;
          frame++;
        end
      end
    end
    return {frame, subframe, slot, symbol};
  endfunction

  // Every identity and the one after it are nonzero and differ from trial
  // to trial, so that a word cleared by a reset is told apart
  int unsigned identities = 0;

  function automatic logic [16:0] fresh_identity();
    identities++;
    return {8'(identities + 1), 4'(identities % 10), 1'(identities % 2), 4'(identities % 13)};
  endfunction

  // ==========================================================================
  // Handover
  // ==========================================================================

  // A strobe on an idle sequencer and parser must be taken with the
  // following symbol's identity
  task automatic check_handover();
    logic [16:0] identity;
    int unsigned takes;
    int edges;
    identity = fresh_identity();
    takes = u_hand.takes;
    strobe(identity);
    edges = 0;
    while (u_hand.takes == takes && edges <= HANDSHAKE_LIMIT) begin
      @(negedge clk_fh);
      edges++;
    end
    handover_checks++;
    if (u_hand.takes == takes) begin
      fail($sformatf("handover of %05x not taken after %0d clk_fh cycles at cycle %0d", identity, edges, cycle));
    end else if (dut.u_cplane.walk_id !== next_symbol(identity)) begin
      fail($sformatf("handover of %05x walked %05x, expected %05x", identity, dut.u_cplane.walk_id,
                     next_symbol(identity)));
    end
  endtask

  task automatic hand_core_trial(input int offset);
    reset_both();
    trial_start(PROBE_HAND, HAND_REQ);
    strobe(fresh_identity());
    wait_until(HAND_REQ, 1'b1, 1'b0, HANDSHAKE_LIMIT);
    repeat (offset) @(negedge clk_core);
    trial_reset();
    reset_core();
    wait_until(HAND_ACK, 1'b0, 1'b1, HANDSHAKE_LIMIT);
    idle_checks++;
    void'(trial_end(HAND_CORE, offset, "clk_core cycles"));

    // A walk holds the parser for a symbol, so it is reset before the next
    // handover, outside any handshake
    if (!watched(WALK_IDLE)) begin
      reset_fh();
    end
    check_handover();
  endtask

  task automatic hand_fh_trial(input int offset);
    int unsigned takes_after;
    reset_both();
    trial_start(PROBE_HAND, HAND_REQ);
    strobe(fresh_identity());
    wait_until(HAND_REQ, 1'b1, 1'b0, HANDSHAKE_LIMIT);
    repeat (offset) @(negedge clk_core);
    trial_reset();
    rst_fh_n = 1'b0;
    fh_resets++;
    repeat (FH_HOLD) @(posedge clk_fh);
    @(negedge clk_fh);
    rst_fh_n = 1'b1;
    takes_after = u_hand.takes;
    wait_until(HAND_REQ, 1'b0, 1'b1, HANDSHAKE_LIMIT);
    wait_until(HAND_ACK, 1'b0, 1'b1, HANDSHAKE_LIMIT);
    idle_checks++;

    // After its release the parser waits for a fresh handover
    stale_checks++;
    if (u_hand.takes != takes_after || !watched(WALK_IDLE)) begin
      fail($sformatf("parser walked a handover that was in flight over its reset, at cycle %0d", cycle));
    end
    void'(trial_end(HAND_FH, offset, "clk_core cycles"));

    // The sequencer runs its symbol, so it is reset before the next handover
    reset_core();
    check_handover();
  endtask

  // ==========================================================================
  // Buffer return
  // ==========================================================================

  // The fill trials run back to back, each one's walk from a fresh strobe,
  // so that each starts from what the one before left
  task automatic fill_trial(input logic core_side, input int offset);
    logic buffer;
    logic [16:0] identity;
    wait_until(SYMBOL_ACTIVE, 1'b0, 1'b0, SYMBOL_LIMIT);
    check_handover();
    identity = dut.u_cplane.walk_id;
    buffer = dut.u_cplane.walk_buf;
    trial_start(PROBE_FILL, FILL_REQ);
    wait_until(FILL_REQ, 1'b1, !core_side, core_side ? 4 * WALK_LIMIT : WALK_LIMIT);
    if (core_side) begin
      repeat (offset) @(negedge clk_core);
      trial_reset();
      reset_core();
    end else begin
      repeat (offset) @(negedge clk_fh);
      trial_reset();
      reset_fh();
    end
    wait_until(FILL_REQ, 1'b0, 1'b1, HANDSHAKE_LIMIT);
    wait_until(FILL_ACK, 1'b0, 1'b0, HANDSHAKE_LIMIT);
    idle_checks++;
    void'(trial_end(core_side ? FILL_CORE : FILL_FH, offset, core_side ? "clk_core cycles" : "clk_fh cycles"));

    // A core reset discards the returned buffer; otherwise it is the
    // symbol's own
    if (core_side) begin
      discard_checks++;
      if (dut.u_seq.buffer_filled !== 2'b00) begin
        fail($sformatf("sequencer kept buffer %b after its reset", dut.u_seq.buffer_filled));
      end
    end else begin
      return_checks++;
      if (dut.u_seq.buffer_filled[buffer] !== 1'b1 || dut.u_seq.buffer_id[buffer] !== identity) begin
        fail($sformatf("buffer %0d returned for %05x: filled %b, tag %05x", buffer, identity,
                       dut.u_seq.buffer_filled[buffer], dut.u_seq.buffer_id[buffer]));
      end

      // The symbol still runs for about 5,000 cycles, so the sequencer is
      // reset instead, to save the time
      reset_core();
    end
  endtask

  // ==========================================================================
  // Register accesses
  // ==========================================================================

  // CP_MASK as the parser holds it, 0 after each parser reset
  logic [15:0] mask_model = '0;
  logic [15:0] mask_value = 16'h1357;

  function automatic logic [15:0] fresh_mask();
    mask_value = mask_value * 16'd5 + 16'h3C1;
    if (mask_value == '0) begin
      mask_value = 16'h00A5;
    end
    return mask_value;
  endfunction

  task automatic check_write(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    u_axil.write(address, data, 4'hF, response);
    register_checks++;
    if (response !== OKAY) begin
      fail($sformatf("write %04x data %08x response %0d at cycle %0d", address, data, response, cycle));
    end
  endtask

  task automatic check_read(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0] response;
    u_axil.read(address, data, response);
    register_checks++;
    if (response !== OKAY || data !== expected) begin
      fail($sformatf("read %04x data %08x response %0d at cycle %0d, expected %08x", address, data,
                     response, cycle, expected));
    end
  endtask

  // The next accesses of both kinds after a trial
  task automatic check_mask_access();
    logic [15:0] value;
    check_read(ADDR_CP_MASK, {16'd0, mask_model});
    value = fresh_mask();
    check_write(ADDR_CP_MASK, {16'd0, value});
    mask_model = value;
    check_read(ADDR_CP_MASK, {16'd0, mask_model});
  endtask

  // One access in the background, so that a core reset can cut it
  process      access_worker;
  logic        access_done;
  logic [1:0]  access_response;
  logic [31:0] access_data;

  task automatic start_access(input logic write, input logic [15:0] address, input logic [31:0] data);
    access_done = 1'b0;
    fork
      begin
        logic [1:0] write_response;
        logic [31:0] read_data;
        logic [1:0] read_response;
        int write_edge;
        int read_edge;
        int response_edge;
        access_worker = process::self();
        u_axil.access(write, !write, address, data, 4'hF, write_response, read_data, read_response,
                      write_edge, read_edge, response_edge);
        access_response = write ? write_response : read_response;
        access_data = read_data;
        access_done = 1'b1;
      end
    join_none
    #0;
  endtask

  // The master's task stops with its process, so its outputs and lock are
  // put back here, inside the reset, where the ports take nothing
  task automatic abandon_access();
    access_worker.kill();
    @(posedge clk_core);
    #(DRIVE_NS);
    u_axil.axil_awvalid = 1'b0;
    u_axil.axil_wvalid = 1'b0;
    u_axil.axil_bready = 1'b0;
    u_axil.axil_arvalid = 1'b0;
    u_axil.axil_rready = 1'b0;
    u_axil.busy = 1'b0;
  endtask

  // A read of CP_MASK after a write of a fresh value, or a write of one
  task automatic access_setup(input logic write, output logic [15:0] value);
    value = fresh_mask();
    if (!write) begin
      check_write(ADDR_CP_MASK, {16'd0, value});
      mask_model = value;
    end
  endtask

  // Core reset: the registers block sends the request and takes the read
  // data. The transaction is lost, and a write is done exactly when the
  // parser took it.
  task automatic access_core_trial(input logic write, input int offset);
    logic [15:0] value;
    logic taken;
    logic lost;
    access_setup(write, value);
    trial_start(PROBE_ACCESS, ACCESS_REQ);
    start_access(write, ADDR_CP_MASK, {16'd0, value});
    wait_until(ACCESS_REQ, 1'b1, 1'b0, HANDSHAKE_LIMIT);
    repeat (offset) @(negedge clk_core);
    trial_reset();
    rst_core_n = 1'b0;
    core_resets++;
    lost = !access_done;
    if (lost) begin
      abandon_access();
    end
    release_core();
    taken = trial_end(write ? WRITE_CORE : READ_CORE, offset, "clk_core cycles");

    if (lost) begin
      lost_checks++;
      repeat (LOST_WATCH) begin
        @(posedge clk_core);
        if (axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0) begin
          fail($sformatf("response after an access lost to a core reset, at cycle %0d", cycle));
        end
      end
    end else if (access_response !== OKAY || (!write && access_data !== {16'd0, value})) begin
      fail($sformatf("access of CP_MASK before the core reset: response %0d data %08x", access_response,
                     access_data));
    end
    if (write && lost) begin
      lost_writes++;
      lost_writes_done += taken;
    end
    if (write && taken) begin
      mask_model = value;
    end
    wait_until(ACCESS_ACK, 1'b0, 1'b1, HANDSHAKE_LIMIT);
    idle_checks++;
    if (write) begin
      lost_write_checks++;
    end
    check_mask_access();
  endtask

  // Parser reset: the parser takes the request and sends the read data.
  // An access that the parser did not take answers SLVERR with read data 0.
  // One that it took may answer either way, which is recorded.
  task automatic judge_parser_reset(input logic write, input logic taken, input logic [15:0] value);
    int edges;
    edges = 0;
    while (!access_done && edges <= RESPONSE_LIMIT) begin
      @(posedge clk_core);
      edges++;
    end
    if (!access_done) begin
      fail($sformatf("no response %0d core cycles after a parser reset, at cycle %0d", edges, cycle));
      abandon_access();
      return;
    end
    if (!taken) begin
      slverr_checks++;
      if (access_response !== SLVERR || (!write && access_data !== '0)) begin
        fail($sformatf("%s not taken by the parser answered %0d with data %08x, expected SLVERR and 0",
                       write ? "write" : "read", access_response, access_data));
      end
    end else begin
      taken_response_checks++;
      if (access_response === OKAY && (write || access_data === {16'd0, value})) begin
        taken_okay++;
      end else if (access_response === SLVERR && (write || access_data === '0)) begin
        taken_slverr++;
      end else begin
        fail($sformatf("%s taken by the parser before its reset answered %0d with data %08x",
                       write ? "write" : "read", access_response, access_data));
      end
    end
  endtask

  task automatic access_fh_trial(input logic write, input int offset);
    logic [15:0] value;
    logic taken;
    access_setup(write, value);
    trial_start(PROBE_ACCESS, ACCESS_REQ);
    start_access(write, ADDR_CP_MASK, {16'd0, value});
    wait_until(ACCESS_REQ, 1'b1, 1'b0, HANDSHAKE_LIMIT);
    repeat (offset) @(negedge clk_core);
    trial_reset();
    reset_fh();
    mask_model = '0;
    taken = trial_end(write ? WRITE_FH : READ_FH, offset, "clk_core cycles");
    judge_parser_reset(write, taken, value);
    wait_until(ACCESS_ACK, 1'b0, 1'b1, HANDSHAKE_LIMIT);
    idle_checks++;
    check_mask_access();
  endtask

  // Parser reset stepped from the clk_fh edge that raises cps_ack, which
  // is the edge where the parser takes the read
  task automatic ack_fh_trial(input int step);
    logic [15:0] value;
    int edges;
    access_setup(1'b0, value);
    trial_start(PROBE_READ_DATA, ACCESS_ACK);
    start_access(1'b0, ADDR_CP_MASK, '0);
    edges = 0;
    do begin
      @(posedge clk_fh);
      edges++;
    end while (!(dut.u_cplane.cps_take === 1'b1 && dut.u_cplane.rst_n === 1'b1) && edges <= HANDSHAKE_LIMIT);
    if (edges > HANDSHAKE_LIMIT) begin
      fail($sformatf("parser did not take a read at cycle %0d", cycle));
    end
    #((step + 0.5) * ACK_STEP_NS);
    trial_reset();
    reset_fh();
    mask_model = '0;
    void'(trial_end(ACK_FH, step, "x 0.32 ns + 0.16 ns"));

    // The parser took the read. The response depends on whether the
    // registers block saw the acknowledge before the reset.
    judge_parser_reset(1'b0, 1'b1, value);
    wait_until(ACCESS_ACK, 1'b0, 1'b1, HANDSHAKE_LIMIT);
    idle_checks++;
    check_mask_access();
  endtask

  // Accesses while the parser is held in reset, after the registers block
  // has seen it
  task automatic access_in_parser_reset();
    rst_fh_n = 1'b0;
    fh_resets++;
    mask_model = '0;
    repeat (FH_HOLD) @(posedge clk_fh);
    for (int kind = 0; kind < 2; kind++) begin
      start_access(kind == 1, ADDR_CP_MASK, 32'h0000_5A5A);
      judge_parser_reset(kind == 1, 1'b0, '0);
    end
    release_fh();
    check_mask_access();
  endtask

  // ==========================================================================
  // Recovery of the whole path
  // ==========================================================================

  // One section for every PRB and RE of the walked symbol, with a setting
  // other than CP_DEFAULT so that the buffer is told from the default word
  localparam logic [8:0] SECTION_SETTING = 9'h15A;
  localparam logic [8:0] DEFAULT_SETTING = 9'h0C3;

  task automatic load_message(input logic [16:0] identity);
    logic [7:0] frame;
    logic [3:0] subframe;
    logic       slot;
    logic [3:0] symbol;
    logic [7:0] ecpri [8];
    logic [7:0] common [8];
    logic [7:0] section [8];
    {frame, subframe, slot, symbol} = identity;
    ecpri = '{8'h10, 8'h02, 8'h00, 8'h14, 8'h01, 8'h23, 8'h00, 8'h00};
    common = '{8'h90, frame, {subframe, 4'h0}, {1'b0, slot, 2'b00, symbol}, 8'h01, 8'h01, 8'h00, 8'h00};
    section = '{8'h00, 8'h00, 8'h00, 8'h00, 8'hFF, 8'hF1, {7'd0, SECTION_SETTING[8]}, SECTION_SETTING[7:0]};
    for (int n = 0; n < 8; n++) begin
      u_cplane.beats[0][8 * n +: 8] = ecpri[n];
      u_cplane.beats[1][8 * n +: 8] = common[n];
      u_cplane.beats[2][8 * n +: 8] = section[n];
    end
    u_cplane.beats[0][72:64] = {1'b0, 8'hFF};
    u_cplane.beats[1][72:64] = {1'b0, 8'hFF};
    u_cplane.beats[2][72:64] = {1'b1, 8'hFF};
    u_cplane.beats[3] = {1'b1, 8'hFF, 64'd0};
  endtask

  // After both sides have been reset: settings over AXI4-Lite, a C-plane
  // message into the table, a handover, its walk and return, and the next
  // symbol sent from the returned buffer
  task automatic check_recovery();
    logic [16:0] identity;
    logic [16:0] walked;
    logic [30:0] expected;
    logic [31:0] status;
    logic [1:0] response;
    int checked;
    int edges;

    reset_both();
    mask_model = '0;
    check_mask_access();
    check_write(ADDR_CP_MASK, 32'd0);
    mask_model = '0;
    check_write(ADDR_CP_DEFAULT, {23'd0, DEFAULT_SETTING});
    check_read(ADDR_CP_DEFAULT, {23'd0, DEFAULT_SETTING});
    check_read(ADDR_CP_ACCEPTED, 32'd0);

    identity = fresh_identity();
    walked = next_symbol(identity);
    load_message(walked);

    // After its reset the parser drops beats through the first cp_tlast
    u_cplane.send(3, 1);
    u_cplane.send(0, 3);
    message_checks++;
    check_read(ADDR_CP_ACCEPTED, 32'd1);
    check_read(ADDR_CP_MALFORMED, 32'd1);

    strobe(identity);
    wait_until(HAND_REQ, 1'b1, 1'b0, HANDSHAKE_LIMIT);
    wait_until(FILL_REQ, 1'b1, 1'b1, WALK_LIMIT);
    wait_until(FILL_REQ, 1'b0, 1'b1, HANDSHAKE_LIMIT);
    wait_until(FILL_ACK, 1'b0, 1'b0, HANDSHAKE_LIMIT);
    return_checks++;
    if (dut.u_seq.buffer_filled[walked[0]] !== 1'b1 || dut.u_seq.buffer_id[walked[0]] !== walked) begin
      fail($sformatf("buffer for %05x not returned: filled %b, tag %05x", walked, dut.u_seq.buffer_filled,
                     dut.u_seq.buffer_id[walked[0]]));
    end

    // The first symbol had no buffer and set desc_mismatch
    check_write(ADDR_SEQ_STS, 32'd3);
    wait_until(SYMBOL_ACTIVE, 1'b0, 1'b0, SYMBOL_LIMIT);

    // The walked symbol reads its buffer
    strobe(walked);
    repeat (16) @(posedge clk_core);
    u_axil.read(ADDR_SEQ_STS, status, response);
    status_checks++;
    if (response !== OKAY || status[1:0] !== 2'b00) begin
      fail($sformatf("SEQ_STS %08x response %0d after the strobe of %05x, expected 0", status, response, walked));
    end
    expected = {SECTION_SETTING, SECTION_SETTING, 12'd0, 1'b1};
    checked = 0;
    edges = 0;
    while (checked < DESCRIPTOR_CHECKS && edges < SYMBOL_LIMIT) begin
      @(negedge clk_core);
      edges++;
      if (dut.lane_desc_valid === 1'b1) begin
        checked++;
        descriptor_checks++;
        if (dut.lane_desc_data !== expected) begin
          fail($sformatf("descriptor %0d of %05x is %08x, expected %08x", checked - 1, walked,
                         dut.lane_desc_data, expected));
        end
      end
    end
    if (checked < DESCRIPTOR_CHECKS) begin
      fail($sformatf("%0d of %0d descriptors of %05x broadcast", checked, DESCRIPTOR_CHECKS, walked));
    end

    edges = 0;
    while (ifft_valid !== 8'hFF && edges < SYMBOL_LIMIT) begin
      @(negedge clk_core);
      edges++;
    end
    output_checks++;
    if (ifft_valid !== 8'hFF) begin
      fail($sformatf("no tone of %05x on every lane after %0d cycles", walked, edges));
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    for (int scenario = 0; scenario < SCENARIOS; scenario++) begin
      trials[scenario] = 0;
      for (int moment = 0; moment < MOMENTS; moment++) begin
        moments[scenario][moment] = 0;
      end
      for (int outcome = 0; outcome < OUTCOMES; outcome++) begin
        outcomes[scenario][outcome] = 0;
      end
    end

    #(0.1);
    rst_core_n = 1'b0;
    rst_fh_n = 1'b0;
    repeat (40) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_fh_n = 1'b1;
    repeat (8) @(posedge clk_fh);

    for (int offset = 0; offset < HAND_OFFSETS; offset++) begin
      hand_core_trial(offset);
    end
    for (int offset = 0; offset < HAND_OFFSETS; offset++) begin
      hand_fh_trial(offset);
    end

    reset_both();
    mask_model = '0;
    for (int offset = 0; offset < ACCESS_OFFSETS; offset++) begin
      access_core_trial(1'b0, offset);
      access_core_trial(1'b1, offset);
    end
    for (int offset = 0; offset < ACCESS_OFFSETS; offset++) begin
      access_fh_trial(1'b0, offset);
      access_fh_trial(1'b1, offset);
    end

    // Core cycles of idle between reads move the clk_div2 phase against clk_fh
    for (int read = 0; read < ACK_READS; read++) begin
      for (int step = 0; step < ACK_STEPS; step++) begin
        repeat (read + step) @(posedge clk_core);
        ack_fh_trial(step);
      end
    end
    access_in_parser_reset();

    reset_both();
    for (int offset = 0; offset < FILL_FH_OFFSETS; offset++) begin
      fill_trial(1'b0, offset);
    end
    for (int offset = 0; offset < FILL_CORE_OFFSETS; offset++) begin
      fill_trial(1'b1, offset);
    end

    check_recovery();
    finish_run();
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  task automatic require(input string what, input int unsigned count);
    if (count == 0) begin
      fail($sformatf("no %s", what));
    end
  endtask

  task automatic finish_run();
    logic probes_passed;

    $display("");
    $display("                                            reset fell                 receiver");
    $display("scenario                        trials  before  taken,  request   not   taken  taken");
    $display("                                        take    req high fallen   taken        late");
    for (int scenario = 0; scenario < SCENARIOS; scenario++) begin
      $display("%s %6d %6d %7d %7d %7d %6d %6d", scenario_text[scenario], trials[scenario],
               moments[scenario][BEFORE_TAKE], moments[scenario][AFTER_TAKE], moments[scenario][AFTER_FALL],
               outcomes[scenario][NOT_TAKEN], outcomes[scenario][TAKEN], outcomes[scenario][TAKEN_LATE]);
    end
    $display("");
    probes_passed = u_hand.passed();
    probes_passed &= u_fill.passed();
    probes_passed &= u_access.passed();
    probes_passed &= u_write_data.passed();
    probes_passed &= u_read_data.passed();
    $display("ran %0d core and %0d fh resets", core_resets, fh_resets);
    $display("checked %0d handshakes back to idle, %0d handovers after a trial, %0d stale handovers not walked",
             idle_checks, handover_checks, stale_checks);
    $display("checked %0d buffers returned and %0d discarded", return_checks, discard_checks);
    $display("checked %0d register accesses and %0d accesses lost to a core reset", register_checks, lost_checks);
    $display("checked CP_MASK after %0d writes met by a core reset: %0d lost, %0d of those done by the parser",
             lost_write_checks, lost_writes, lost_writes_done);
    $display("checked %0d SLVERR answers to accesses the parser did not take", slverr_checks);
    $display("recorded %0d answers to accesses the parser took before its reset: %0d OKAY, %0d SLVERR",
             taken_response_checks, taken_okay, taken_slverr);
    $display("checked %0d C-plane message, %0d descriptors, %0d SEQ_STS reads, %0d symbol outputs",
             message_checks, descriptor_checks, status_checks, output_checks);
    $display("finished at cycle %0d", cycle);

    // A check that saw nothing fails the run. fill_req has no late take at
    // these periods: clk_core takes it within three of its edges (2.44 ns),
    // before the next clk_fh edge can clear it.
    for (int scenario = 0; scenario < SCENARIOS; scenario++) begin
      require($sformatf("reset before the take in %s", scenario_text[scenario]),
              moments[scenario][BEFORE_TAKE]);
      require($sformatf("reset after the take with the request high in %s", scenario_text[scenario]),
              moments[scenario][AFTER_TAKE]);
    end
    require("take of hand_buf/hand_id after a core reset", u_hand.late_takes);
    require("take of cps_we/cps_word after a core reset", u_access.late_takes);
    require("take of w_data after a core reset", u_write_data.late_takes);
    require("take of cps_rdata after a parser reset", u_read_data.late_takes);
    require("handshake back to idle", idle_checks);
    require("handover after a trial", handover_checks);
    require("stale handover check", stale_checks);
    require("buffer return check", return_checks);
    require("buffer discard check", discard_checks);
    require("register check", register_checks);
    require("access lost to a core reset", lost_checks);
    require("lost write check", lost_write_checks);
    require("SLVERR check", slverr_checks);
    require("answer to an access taken before a parser reset", taken_response_checks);
    require("C-plane message", message_checks);
    require("descriptor check", descriptor_checks);
    require("SEQ_STS check", status_checks);
    require("symbol output check", output_checks);
    require("AXI4-Lite idle read response check", u_axil.read_hold_checks);
    require("AXI4-Lite idle write response check", u_axil.write_hold_checks);

    if (probes_passed && failures == 0) begin
      $display("RESET WINDOWS PASS");
    end else begin
      $display("%0d failures", failures);
      $display("RESET WINDOWS FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  longint watchdog_cycles;

  initial begin
    if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles)) begin
      watchdog_cycles = WATCHDOG_CYCLES;
    end
    while (cycle < watchdog_cycles) begin
      @(posedge clk_core);
    end
    fail($sformatf("watchdog: run still going at cycle %0d", cycle));
    finish_run();
  end

endmodule
