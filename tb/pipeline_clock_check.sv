module pipeline_clock_check (
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic capture_enable,
  input logic filter_enable,
  input logic filter_clock,
  input logic encoder_enable,
  input logic encoder_clock,
  input logic grader_enable,
  input logic grader_clock
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DRAIN_EDGES = 5;
  localparam int PRINT_LIMIT = 6;

  string  partition;
  longint clk_edge;

  // RESET AND CAPTURE HISTORY
  // The partition's edge-taken reset is asserted from the third clk edge after
  // rst_n falls and released at the second after it rises. A start with rst_n
  // already low counts as a fall at time 0, but its first two edges are
  // unknown, since the synchronizer starts from any value. The capture history
  // starts empty at the release, as the taken bits do, and goes on through the
  // two edges after a fall, when the taken bits still shift.
  localparam int RESET_EDGE = 3;

  logic [DRAIN_EDGES-1:0] history;          // capture enable at the last five edges, newest in bit 0
  bit                     reset_seen;
  bit                     start_low;        // low since time 0, with no fall seen
  int unsigned            fall_edges;       // edges since rst_n fell, while it is low
  int unsigned            rise_edges;       // edges since it rose
  int unsigned            low_edges;        // edges of the last low phase

  always @(negedge rst_n) begin
    if ($realtime > 0.0) begin
      reset_seen = 1'b1;
      start_low = 1'b0;
      fall_edges = 0;
    end
  end

  always @(posedge rst_n) begin
    low_edges = fall_edges;
    rise_edges = 0;
  end

  // EXPECTATION AT EACH EDGE
  // Values are taken before the edge, as the gate's latch closed on them.
  bit      judged;
  bit      expect_running;
  bit      expect_enable;
  bit      forced;
  bit      capture_on;
  bit      run_start;
  realtime edge_time;
  logic    filter_enable_seen;
  logic    encoder_enable_seen;
  logic    grader_enable_seen;

  longint edges_checked;
  longint edges_capture;
  longint edges_drain;
  longint edges_forced;
  longint edges_stopped;
  longint edges_unknown;
  longint capture_runs;
  longint failures;

  // The partition's path is this instance's less its own name.
  initial begin
    partition = $sformatf("%m");
    for (int index = partition.len() - 1; index > 0; index--) begin
      if (partition[index] == ".") begin
        partition = partition.substr(0, index - 1);
        break;
      end
    end
  end

  always @(posedge clk) begin
    bit in_reset;
    bit unknown;
    bit capture;
    clk_edge++;
    judged = 1'b0;
    if (rst_n === 1'b0 && !reset_seen && fall_edges == 0) begin
      reset_seen = 1'b1;
      start_low = 1'b1;
    end
    in_reset = 1'b0;
    unknown = !reset_seen || $isunknown(rst_n);
    if (rst_n === 1'b0) begin
      fall_edges++;
      in_reset = fall_edges >= RESET_EDGE;
      if (start_low && fall_edges < RESET_EDGE) unknown = 1'b1;
    end else if (rst_n === 1'b1) begin
      rise_edges++;
      // A low phase shorter than three edges has no rule.
      if (rise_edges <= 2 && low_edges < RESET_EDGE) unknown = 1'b1;
      in_reset = rise_edges <= 2;
    end
    if (test_mode === 1'b1) in_reset = 1'b0;
    capture = capture_enable === 1'b1;
    if (!unknown) begin
      judged = 1'b1;
      edge_time = $realtime;
      expect_enable = capture || (|history);
      forced = test_mode !== 1'b0 || in_reset;
      expect_running = forced || expect_enable;
      filter_enable_seen = filter_enable;
      encoder_enable_seen = encoder_enable;
      grader_enable_seen = grader_enable;
      capture_on = capture;
      run_start = !in_reset && capture && !history[0];
    end else if (reset_seen) begin
      edges_unknown++;
    end
    if (in_reset || unknown) history = '0;
    else history = {history[DRAIN_EDGES-2:0], capture};
  end

  // GATED CLOCKS
  // A pulse is any rise to 1 while clk is high. The edge is judged and
  // counted at the falling edge, where the flags are cleared.
  bit filter_pulse;
  bit encoder_pulse;
  bit grader_pulse;
  bit filter_unknown;
  bit encoder_unknown;
  bit grader_unknown;

  always @(filter_clock) begin
    if (filter_clock === 1'b1) filter_pulse = 1'b1;
    if ($isunknown(filter_clock)) filter_unknown = 1'b1;
  end

  always @(encoder_clock) begin
    if (encoder_clock === 1'b1) encoder_pulse = 1'b1;
    if ($isunknown(encoder_clock)) encoder_unknown = 1'b1;
  end

  always @(grader_clock) begin
    if (grader_clock === 1'b1) grader_pulse = 1'b1;
    if ($isunknown(grader_clock)) grader_unknown = 1'b1;
  end

  function automatic string clock_word(bit running, bit unknown = 1'b0);
    return unknown ? "unknown" : running ? "running" : "stopped";
  endfunction

  // In reset and test mode the gate is open whatever its enable, so only the
  // clock is judged there.
  function automatic void judge(string gate, logic enable_seen, bit pulse, bit unknown);
    if (pulse !== expect_running || unknown || (!forced && enable_seen !== expect_enable)) begin
      failures++;
      if (failures <= PRINT_LIMIT) begin
        $error("CLOCK GATING FAIL %s.%s at clk edge %0d (%0.3f ns): expected enable %b and clock %s, seen enable %b and clock %s",
               partition, gate, clk_edge, edge_time, expect_enable, clock_word(expect_running), enable_seen,
               clock_word(pulse, unknown));
      end
    end
  endfunction

  always @(negedge clk) begin
    if (judged) begin
      judge("u_filter.u_gate", filter_enable_seen, filter_pulse, filter_unknown);
      judge("u_encoder.u_gate", encoder_enable_seen, encoder_pulse, encoder_unknown);
      judge("u_grader.u_gate", grader_enable_seen, grader_pulse, grader_unknown);
      edges_checked++;
      if (forced) edges_forced++;
      else if (capture_on) edges_capture++;
      else if (expect_enable) edges_drain++;
      else edges_stopped++;
      if (run_start) capture_runs++;
    end
    judged = 1'b0;
    filter_pulse = 1'b0;
    encoder_pulse = 1'b0;
    grader_pulse = 1'b0;
    filter_unknown = 1'b0;
    encoder_unknown = 1'b0;
    grader_unknown = 1'b0;
  end

  // SUMMARY
  // A run that never switched capture on and off has not tested the gate.
  final begin
    $display("CLOCK GATING %s: %0d edges checked, %0d running (%0d capture, %0d drain, %0d reset or test), %0d stopped, %0d capture runs, %0d failures",
             partition, edges_checked, edges_capture + edges_drain + edges_forced, edges_capture, edges_drain,
             edges_forced, edges_stopped, capture_runs, failures);
    $display("CLOCK GATING %s: %0d edges not judged after power-up or a short reset", partition, edges_unknown);
    if (failures > PRINT_LIMIT) $display("CLOCK GATING %s: first %0d failures printed", partition, PRINT_LIMIT);
    if (capture_runs == 0) $error("CLOCK GATING FAIL %s: no capture run seen", partition);
    if (edges_stopped == 0) $error("CLOCK GATING FAIL %s: the clock was never expected to stop", partition);
  end

endmodule

bind tmu_channel pipeline_clock_check u_pipeline_clock_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .test_mode      (test_mode),
  .capture_enable (capture_enable),
  .filter_enable  (u_filter.u_gate.enable),
  .filter_clock   (u_filter.u_gate.gated_clk),
  .encoder_enable (u_encoder.u_gate.enable),
  .encoder_clock  (u_encoder.u_gate.gated_clk),
  .grader_enable  (u_grader.u_gate.enable),
  .grader_clock   (u_grader.u_gate.gated_clk)
);
