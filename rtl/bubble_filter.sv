// Majority bubble filter over the continuous strobe stream of both comparators.
module bubble_filter
  import tmu_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            edge_rst_n,       // asserted at a clk edge
  input  logic            test_mode,
  input  logic            enable,

  input  logic [127:0]    sample_port,      // word k + 1
  input  logic [63:31]    delay_high,       // word k, last 33 strobes
  input  logic [63:31]    delay_low,

  output logic [SPAN-1:0] span_high,        // position p of word k at bit p + 32
  output logic [SPAN-1:0] span_low,
  output logic [SPAN-1:0] next_high,        // the span to be registered at the next edge
  output logic [SPAN-1:0] next_low
);

  logic gated_clk;

  function automatic logic majority(logic first, logic second, logic third);
    return (first & second) | (first & third) | (second & third);
  endfunction

  // Filters the last 32 strobes of word k and the first 32 of word k + 1. The
  // first 32 of word k and the last 32 of word k - 1 move down from the span
  // that was formed one cycle earlier.
  function automatic logic [SPAN-1:0] next_span(
    logic [SPAN-1:0] span,
    logic [63:0]     next_word,
    logic [63:31]    word
  );
    logic [96:31]    stream;
    logic [SPAN-1:0] result;
    stream = {next_word[32:0], word};
    result[31:0] = span[95:64];
    result[63:32] = span[127:96];
    for (int strobe = 32; strobe < 96; strobe++) begin
      result[strobe + 32] = majority(stream[strobe - 1], stream[strobe], stream[strobe + 1]);
    end
    return result;
  endfunction

  // The pipeline clock's three gates open for the reset at a clk edge.
  clock_gate u_gate (
    .clk         (clk),
    .rst_n       (edge_rst_n),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  assign next_high = next_span(span_high, sample_port[63:0], delay_high);
  assign next_low = next_span(span_low, sample_port[127:64], delay_low);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      span_high <= '0;
      span_low <= '0;
    end else begin
      span_high <= next_high;
      span_low <= next_low;
    end
  end

endmodule
