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
  // The partition leaves reset at the second clk edge after rst_n rises. Its
  // capture history starts empty there, as the taken bits do.
  logic [1:0]             release_edges;
  logic [DRAIN_EDGES-1:0] history;          // capture enable at the last five edges, newest in bit 0
  bit                     reset_seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_edges <= '0;
      history <= '0;
    end else begin
      if (release_edges != 2'd2) release_edges <= release_edges + 2'd1;
      if (release_edges != 2'd2 && !test_mode) history <= '0;
      else history <= {history[DRAIN_EDGES-2:0], capture_enable};
    end
  end

  always @(negedge rst_n) reset_seen = 1'b1;

  // EXPECTATION AT EACH EDGE
  // Values are taken before the edge, as the gate's latch closed on them.
  // Checks start at the edge after rst_n is first seen low, because a reset
  // that is low from time 0 clears the flops only at the first edge.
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
    bit capture;
    clk_edge++;
    judged = 1'b0;
    if (reset_seen) begin
      in_reset = test_mode !== 1'b1 && !(rst_n === 1'b1 && release_edges === 2'd2);
      capture = capture_enable === 1'b1;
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
    end
    if (rst_n === 1'b0) reset_seen = 1'b1;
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
