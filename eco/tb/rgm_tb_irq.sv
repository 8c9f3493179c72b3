// ============================================================================
// rgm_tb_irq.sv: interrupt monitor on the irq and AXI4-Lite ports
// ============================================================================

module rgm_tb_irq (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  longint      cycle,
  input  logic [1:0]  div_phase,
  input  logic        irq,
  input  logic        sym_strobe,
  input  logic [15:0] axil_awaddr,
  input  logic        axil_awvalid,
  input  logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  input  logic        axil_wready,
  input  logic [1:0]  axil_bresp,
  input  logic        axil_bvalid,
  input  logic [15:0] axil_araddr,
  input  logic        axil_arvalid,
  input  logic        axil_arready,
  input  logic [31:0] axil_rdata,
  input  logic [1:0]  axil_rresp,
  input  logic        axil_rvalid
);

  timeunit 1ns;
  timeprecision 1ps;

  import rgm_tb_pkg::*;

  // ==========================================================================
  // Register words
  // ==========================================================================

  localparam logic [13:0] IRQ_STS_WORD  = 14'h0001;
  localparam logic [13:0] SEQ_STS_WORD  = 14'h0002;
  localparam logic [13:0] IRQ_EN_WORD   = 14'h0003;
  localparam logic [13:0] LANE_STS_WORD = 14'h0010;

  localparam logic [4:0] LANE_CAUSES = 5'b11100;

  localparam int HISTORY = 1024;

  // A read is judged against irq only when no write has been in flight for
  // this many clk_div2 periods, since a clear masks bits around its response
  localparam int WRITE_QUIET = 3;

  localparam int STROBE_IGNORED_BIT = 1;

  // ==========================================================================
  // Level in every core cycle
  // ==========================================================================

  // Nothing is judged before the power-on reset has been released. In a
  // later core reset irq is 0 from the second core edge if the reset was
  // asserted in phase 1 or 3, and from the third if in phase 0 or 2, as
  // the value seen at the edge after that one. Each reset is reported
  // once. A held level lasts until the next core reset.
  logic        started = 1'b0;
  int          reset_edges = 0;
  logic [1:0]  reset_phase;
  int          reset_low;
  logic        reset_failed;
  int unsigned resets_high = 0;
  int          hold = -1;
  longint      level_checks = 0;
  longint      reset_checks = 0;
  longint      reset_misses = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      reset_edges++;
      if (reset_edges == 1) begin
        reset_phase = div_phase;
        reset_low = div_phase[0] ? 2 : 3;
        reset_failed = 1'b0;
        hold = -1;
        if (started && irq === 1'b1) begin
          resets_high++;
        end
      end
      if (reset_edges > reset_low && started) begin
        reset_checks++;
        if (irq !== 1'b0) begin
          reset_misses++;
          if (!reset_failed) begin
            fail($sformatf("irq %b at cycle %0d, core edge %0d of a reset asserted in phase %0d, not 0 from edge %0d",
                           irq, cycle, reset_edges - 1, reset_phase, reset_low));
          end
          reset_failed = 1'b1;
        end
      end
    end else begin
      if (reset_edges > 0) begin
        started = 1'b1;
      end
      reset_edges = 0;
    end
    if (started) begin
      level_checks++;
      if (irq !== 1'b0 && irq !== 1'b1) begin
        fail($sformatf("irq %b at cycle %0d after reset", irq, cycle));
      end
      if (rst_core_n && hold >= 0 && irq !== 1'(hold)) begin
        fail($sformatf("irq %b at cycle %0d while it must hold at %0d", irq, cycle, hold));
      end
    end
  end

  // Level to keep, -1 for none
  function automatic void hold_level(input int level);
    hold = level;
  endfunction

  // ==========================================================================
  // clk_div2 periods
  // ==========================================================================

  // Period p starts at clk_div2 edge p. Values read at a clk_div2 edge are
  // those of the period that it ends, as the AXI4-Lite master reads them.
  int          period = 0;
  logic        levels [HISTORY];
  int          last_rise = -1;
  logic        last_level = 1'b0;
  int          strobe_period = -1;

  logic [4:0]  enable = '0;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobes;
  logic        write_open = 1'b0;
  logic        response_seen = 1'b0;
  int          write_period = -WRITE_QUIET;
  int          response_period = -1;
  logic [15:0] read_address;
  logic        read_seen = 1'b0;

  int          status_period = -1;
  int          status_before = -1;
  int unsigned reads_judged = 0;
  int unsigned responses = 0;
  int unsigned masked_checks = 0;

  function automatic logic level(input int at);
    if (at < 0 || at >= period || period - at >= HISTORY) begin
      fail($sformatf("irq of clk_div2 period %0d is not in the history at period %0d", at, period));
      return 1'bx;
    end
    return levels[at % HISTORY];
  endfunction

  always @(posedge clk_core) begin
    if (div_phase[0] === 1'b1) begin
      levels[period % HISTORY] = irq;
      if (irq === 1'b1 && last_level !== 1'b1) begin
        last_rise = period;
      end
      last_level = irq;

      if (!rst_core_n) begin
        enable = '0;
        write_open = 1'b0;
        response_seen = 1'b0;
        read_seen = 1'b0;
        write_period = period;
      end else begin
        writes_seen();
        reads_seen();
        if (enable == '0 && started) begin
          masked_checks++;
          if (irq !== 1'b0) begin
            fail($sformatf("irq %b at cycle %0d with IRQ_EN 0", irq, cycle));
          end
        end
      end
      period++;
    end

    // First period that starts at or after the core edge taking the strobe
    if (sym_strobe === 1'b1 && rst_core_n) begin
      strobe_period = div_phase[0] ? period : period + 1;
    end
  end

  // ==========================================================================
  // Writes
  // ==========================================================================

  // IRQ_EN takes its new value in the period of the write response
  function automatic void writes_seen();
    if (axil_awvalid && axil_awready) begin
      write_address = axil_awaddr;
      write_open = 1'b1;
    end
    if (axil_wvalid && axil_wready) begin
      write_data = axil_wdata;
      write_strobes = axil_wstrb;
    end
    if (axil_awvalid || axil_wvalid || axil_bvalid || write_open) begin
      write_period = period;
    end
    if (axil_bvalid && !response_seen) begin
      write_open = 1'b0;
      response_period = period;
      responses++;
      if (axil_bresp == 2'd0 && write_address[15:2] == IRQ_EN_WORD && write_strobes == 4'hF) begin
        enable = write_data[4:0];
      end
    end
    response_seen = axil_bvalid;
  endfunction

  // ==========================================================================
  // Reads
  // ==========================================================================

  // irq of the response period follows the status that the response
  // returns: both are loaded at the same clk_div2 edge
  function automatic void reads_seen();
    logic [13:0] word;
    logic        judged;
    if (axil_arvalid && axil_arready) begin
      read_address = axil_araddr;
    end
    if (axil_rvalid && !read_seen && axil_rresp == 2'd0) begin
      word = read_address[15:2];
      judged = period - write_period >= WRITE_QUIET;
      if (word == IRQ_STS_WORD) begin
        status_before = status_period;
        status_period = period;
        if (axil_rdata[31:5] != '0) begin
          fail($sformatf("IRQ_STS read %08x: bits 31:5 are not 0", axil_rdata));
        end
        if (judged) begin
          reads_judged++;
          if (irq !== |(axil_rdata[4:0] & enable)) begin
            fail($sformatf("irq %b with the IRQ_STS read %02x at clk_div2 period %0d, IRQ_EN %02x", irq,
                           axil_rdata[4:0], period, enable));
          end
        end
      end else if (word == IRQ_EN_WORD && judged) begin
        reads_judged++;
        if (axil_rdata !== {27'd0, enable}) begin
          fail($sformatf("IRQ_EN read %08x, written %02x", axil_rdata, enable));
        end
      end else if (word == SEQ_STS_WORD && judged) begin
        reads_judged++;
        if ((axil_rdata[1:0] & enable[1:0]) != '0 && irq !== 1'b1) begin
          fail($sformatf("irq %b with the SEQ_STS read %0x at clk_div2 period %0d, IRQ_EN %02x", irq,
                         axil_rdata[1:0], period, enable));
        end
      end else if (word[13:3] == LANE_STS_WORD[13:3] && judged) begin
        reads_judged++;
        if ((axil_rdata[2:0] & enable[4:2]) != '0 && irq !== 1'b1) begin
          fail($sformatf("irq %b with the LANE_STS[%0d] read %0x at clk_div2 period %0d, IRQ_EN %02x", irq,
                         word[2:0], axil_rdata[2:0], period, enable));
        end
      end
    end
    read_seen = axil_rvalid;
  endfunction

  // ==========================================================================
  // Levels around a write response
  // ==========================================================================

  // Bit i is irq in the period that starts at edge r - 1 + i
  function automatic logic [3:0] around_response();
    logic [3:0] seen;
    for (int index = 0; index < 4; index++) begin
      seen[index] = level(response_period - 1 + index);
    end
    return seen;
  endfunction

  // ==========================================================================
  // Rise against read responses
  // ==========================================================================

  // Over the polls of a sweep, which meet the rise at every alignment, one
  // response must fall at the rise itself, edge n + 1, and one at edge n,
  // the last that cannot return the bit
  int unsigned polls [2];
  int unsigned rise_at_response [2];
  int unsigned low_before_rise [2];
  int          poll_from;
  int          strobe_latency = -1;

  function automatic void poll_begin();
    poll_from = period;
  endfunction

  function automatic void poll_end(input logic [4:0] mask, input logic sweep);
    int group;
    group = ((mask & LANE_CAUSES) != '0) ? 1 : 0;
    if (!sweep || (mask & enable) == '0 || last_rise < poll_from) begin
      return;
    end
    polls[group]++;
    if (last_rise == status_period) begin
      rise_at_response[group]++;
    end
    if (status_before >= poll_from && last_rise == status_before + 1) begin
      low_before_rise[group]++;
    end

    // The ignored strobe's own latency, for the trials that meet a clear
    if (mask == 5'(1 << STROBE_IGNORED_BIT) && strobe_period >= poll_from) begin
      if (strobe_latency < 0) begin
        strobe_latency = last_rise - strobe_period;
      end else if (last_rise - strobe_period != strobe_latency) begin
        fail($sformatf("irq rose %0d clk_div2 periods after an ignored strobe, %0d before", last_rise - strobe_period,
                       strobe_latency));
      end
    end
  endfunction

  // ==========================================================================
  // A strobe_ignored event meeting the clear of SEQ_STS
  // ==========================================================================

  // The bit was set before the clear. The event is registered in SEQ_STS at
  // edge n, known from the ignored strobe and the latency of the polls. An
  // event registered at n < r is cleared, at n = r it is kept and irq rises
  // again at r + 1, and after r it sets the bit anew with irq at n + 1.
  int unsigned trials_cleared = 0;
  int unsigned trials_kept = 0;
  int unsigned trials_later = 0;

  function automatic void meeting(input logic kept);
    int registered;
    int rise;
    int last;
    string trial;
    if (strobe_latency < 0) begin
      fail("a meeting trial before any poll measured the ignored strobe's latency");
      return;
    end
    registered = strobe_period + strobe_latency - 1;
    rise = (registered < response_period) ? -1 : registered + 1;
    last = (rise + 2 > response_period + 12) ? rise + 2 : response_period + 12;
    trial = $sformatf("strobe_ignored at edge %0d, SEQ_STS cleared at edge %0d", registered, response_period);
    if (period <= last) begin
      fail($sformatf("%s: judged too early, at period %0d", trial, period));
      return;
    end
    if (level(response_period - 1) !== 1'b1) begin
      fail($sformatf("%s: irq %b before the clear", trial, level(response_period - 1)));
    end
    if (level(response_period) !== 1'b0) begin
      fail($sformatf("%s: irq %b at the response edge", trial, level(response_period)));
    end
    for (int at = response_period + 1; at <= last; at++) begin
      if (level(at) !== 1'(rise >= 0 && at >= rise)) begin
        fail($sformatf("%s: irq %b at edge %0d, expected a rise at %0d", trial, level(at), at, rise));
        break;
      end
    end
    if (kept !== (rise >= 0)) begin
      fail($sformatf("%s: SEQ_STS.strobe_ignored read %b after the clear", trial, kept));
    end
    if (registered < response_period) begin
      trials_cleared++;
    end else if (registered == response_period) begin
      trials_kept++;
    end else begin
      trials_later++;
    end
  endfunction

  // ==========================================================================
  // Summary
  // ==========================================================================

  function automatic void finish();
    $display("checked irq in %0d core cycles, %0d in core reset (%0d not 0), %0d clk_div2 periods with IRQ_EN 0",
             level_checks, reset_checks, reset_misses, masked_checks);
    $display("%0d core resets asserted with irq high", resets_high);
    $display("checked irq against %0d register reads and %0d write responses", reads_judged, responses);
    for (int group = 0; group < 2; group++) begin
      string causes;
      if (group == 0) begin
        causes = "SEQ_STS";
      end else begin
        causes = "LANE_STS";
      end
      if (polls[group] > 0) begin
        $display("irq rise of %s causes in %0d polls: %0d at a read response, %0d one edge after one", causes,
                 polls[group], rise_at_response[group], low_before_rise[group]);
        if (rise_at_response[group] == 0 || low_before_rise[group] == 0) begin
          fail("the polls did not meet the rise of irq at both edges n and n + 1");
        end
      end
    end
    if (trials_cleared + trials_kept + trials_later > 0) begin
      $display("strobe_ignored against the clear of SEQ_STS: %0d cleared, %0d kept, %0d after", trials_cleared,
               trials_kept, trials_later);
      if (trials_cleared == 0 || trials_kept == 0 || trials_later == 0) begin
        fail("the meeting trials did not place the event before, at and after the clear");
      end
    end
  endfunction

endmodule
