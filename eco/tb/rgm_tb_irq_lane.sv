// ============================================================================
// rgm_tb_irq_lane.sv: RTL-only overrun events of one lane against irq
// ============================================================================

// No delivery that the ports allow overruns a lane, so this wrapper forces
// the overrun event inside lane 5 for one core cycle at a time. It runs the
// bench on the RTL alone with +test=irq_lane, whose program stays idle.
module rgm_tb_irq_lane;

  timeunit 1ns;
  timeprecision 1ps;

  import rgm_tb_pkg::*;

  rgm_tb bench ();

  localparam logic [15:0] IRQ_STS  = 16'h0004;
  localparam logic [15:0] IRQ_EN   = 16'h000C;
  localparam logic [15:0] LANE_STS = 16'h0054;
  localparam logic [4:0]  OVERRUN  = 5'h04;

  // After the program's set-up
  localparam longint START_CYCLE = 2000;
  localparam int     SETTLE      = 40;
  localparam int     HISTORY     = 4096;

  // Event offsets from the response edge
  localparam int FIRST_OFFSET = -4;
  localparam int LAST_OFFSET  = 6;

  // ==========================================================================
  // Core edges
  // ==========================================================================

  // Edge k is the one after which bench.cycle reads k. At edge k + 1 the
  // ports still show their values after edge k.
  logic   levels [HISTORY];
  longint irq_rise = -1;
  longint response_edge = -1;
  logic   irq_last = 1'b0;
  logic   bvalid_last = 1'b0;

  always @(posedge bench.clk_core) begin
    levels[bench.cycle % HISTORY] = bench.irq;
    if (bench.irq === 1'b1 && irq_last !== 1'b1) begin
      irq_rise = bench.cycle;
    end
    if (bench.axil_bvalid === 1'b1 && bvalid_last !== 1'b1) begin
      response_edge = bench.cycle;
    end
    irq_last = bench.irq;
    bvalid_last = bench.axil_bvalid;
  end

  function automatic logic after(input longint at);
    return levels[at % HISTORY];
  endfunction

  // One event, registered by the lane's status at the edge after the force
  task automatic overrun(output longint registered);
    #(DRIVE_NS);
    force bench.dut.u_lane5.overrun = 1'b1;
    registered = bench.cycle + 1;
    @(posedge bench.clk_core);
    #(DRIVE_NS);
    release bench.dut.u_lane5.overrun;
  endtask

  task automatic edges(input longint count);
    repeat (count) @(posedge bench.clk_core);
  endtask

  // Returns just after the edge that ends phase 3
  task automatic phase_zero();
    do begin
      @(posedge bench.clk_core);
    end while (bench.div_phase != 2'd3);
  endtask

  // ==========================================================================
  // Trials
  // ==========================================================================

  logic        done = 1'b0;
  int unsigned rises = 0;
  int unsigned trials_cleared = 0;
  int unsigned trials_kept = 0;
  int unsigned trials_at_edge = 0;

  // The set rule: irq rises 3 or 4 core cycles after the lane flags
  task automatic rise_trial(input int shift);
    longint registered;
    phase_zero();
    edges(shift);
    overrun(registered);
    edges(SETTLE);
    rises++;
    if (irq_rise <= registered || (irq_rise - registered != 3 && irq_rise - registered != 4)) begin
      fail($sformatf("overrun registered at core edge %0d raised irq at edge %0d", registered, irq_rise));
    end
    bench.irq_write(LANE_STS, 32'h1, 4'hF, 2'd0, 4'b0001, 4'b1111);
  endtask

  // An event after the response edge r is kept: irq falls at r and rises
  // at clk_div2 edge r + 2, or by the set rule if that is later. An event
  // registered at r or before it is cleared.
  task automatic meeting_trial(input longint lead, input int offset);
    longint registered;
    longint launch;
    longint rise;
    logic [31:0] data;
    logic [1:0] response;
    string trial;

    overrun(registered);
    edges(SETTLE);
    phase_zero();
    launch = bench.cycle + 1;
    fork
      begin
        logic [1:0] write_response;
        bench.u_axil.write(LANE_STS, 32'h1, 4'hF, write_response);
      end
    join_none
    edges(lead + longint'(offset) - 1);
    overrun(registered);
    edges(SETTLE);
    bench.u_axil.read(LANE_STS, data, response);
    edges(4);

    trial = $sformatf("overrun registered at core edge %0d, LANE_STS[5] cleared at edge %0d", registered,
                      response_edge);
    if (response_edge <= launch) begin
      fail($sformatf("%s: no response after the launch at %0d", trial, launch));
      return;
    end
    if (after(response_edge - 2) !== 1'b1 || after(response_edge) !== 1'b0) begin
      fail($sformatf("%s: irq %b before and %b at the response edge", trial, after(response_edge - 2),
                     after(response_edge)));
    end
    if (registered <= response_edge) begin
      trials_cleared++;
      rise = -1;
    end else begin
      trials_kept++;
      rise = registered + 3 + ((registered + 3 - response_edge) % 2);
      if (rise < response_edge + 4) begin
        rise = response_edge + 4;
      end
    end
    if (registered - response_edge == 0 || registered - response_edge == 1) begin
      trials_at_edge++;
    end
    for (longint at = response_edge + 1; at < response_edge + SETTLE; at++) begin
      if (after(at) !== (rise >= 0 && at >= rise)) begin
        fail($sformatf("%s: irq %b after edge %0d, expected a rise at %0d", trial, after(at), at, rise));
        break;
      end
    end
    if (response !== 2'd0 || data[0] !== (rise >= 0)) begin
      fail($sformatf("%s: LANE_STS[5] read %0x response %0d after the clear", trial, data[2:0], response));
    end
    bench.check_write(LANE_STS, 32'h1, 4'hF, 2'd0);
  endtask

  initial begin
    longint registered;
    longint launch;
    longint lead;

    while (bench.cycle < START_CYCLE) begin
      @(posedge bench.clk_core);
    end

    // Masked: the bit shows in LANE_STS[5] and IRQ_STS alone
    bench.irq_write(IRQ_EN, 32'h1F & ~32'(OVERRUN), 4'hF, 2'd0, 4'b0000, 4'b1111);
    @(posedge bench.clk_core);
    overrun(registered);
    edges(SETTLE);
    bench.check_read(LANE_STS, 32'h1, 32'h7, 2'd0);
    bench.check_read(IRQ_STS, 32'(OVERRUN), 32'hFFFF_FFFF, 2'd0);
    bench.check_read(LANE_STS - 16'h4, 32'h0, 32'h7, 2'd0);
    bench.irq_write(IRQ_EN, 32'(OVERRUN), 4'hF, 2'd0, 4'b1110, 4'b1111);
    bench.irq_write(LANE_STS, 32'h1, 4'hF, 2'd0, 4'b0001, 4'b1111);
    bench.check_read(IRQ_STS, 32'h0, 32'hFFFF_FFFF, 2'd0);

    for (int shift = 0; shift < 4; shift++) begin
      rise_trial(shift);
    end

    // The response edge after a launch, then the meeting trials around it
    phase_zero();
    launch = bench.cycle + 1;
    bench.check_write(LANE_STS, 32'h1, 4'hF, 2'd0);
    lead = response_edge - launch;
    $display("LANE_STS response %0d core edges after the launch", lead);
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      meeting_trial(lead, offset);
    end
    bench.irq_write(IRQ_EN, 32'h0, 4'hF, 2'd0, 4'b0000, 4'b1111);

    $display("overrun of lane 5: %0d rises judged, %0d trials against the clear: %0d cleared, %0d kept",
             rises, trials_cleared + trials_kept, trials_cleared, trials_kept);
    if (trials_cleared == 0 || trials_kept == 0 || trials_at_edge < 2) begin
      fail("the meeting trials did not place the event at, before and after the response edge");
    end
    done = 1'b1;
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  // The bench prints its own verdict first, so this one is the last line
  final begin
    if (done && failures == 0) begin
      $display("IRQ LANE PASS");
    end else begin
      $display("IRQ LANE FAIL");
    end
  end

endmodule
