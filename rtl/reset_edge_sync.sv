// Core reset asserted at a clk edge, for the registers in front of the SRAMs.
module reset_edge_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_edge
);

  logic sampled;

  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (sampled)
  );

  // Test mode holds the release, as in reset_sync.
  assign rst_n_edge = sampled | test_mode;

endmodule
