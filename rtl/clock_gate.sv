// Latching clock gate built on the kit's scan-enabled gating cell.
module clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic gate;

  // The gate stays open while its registers are in reset. Their asynchronous
  // clear alone needs a falling reset edge, which a start with the reset
  // already low never gives, so a register behind a closed gate would keep
  // its power-up value.
  assign gate = enable | ~rst_n;

  sg13g2_slgcp_1 u_cell (
    .GATE (gate),
    .SCE  (test_enable),
    .CLK  (clk),
    .GCLK (gated_clk)
  );

endmodule
