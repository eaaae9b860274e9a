// Core reset asserted at a clk edge, for the registers in front of the SRAMs.
module reset_edge_sync (
  input  logic clk,
  input  logic rst_n,        // the reset pin
  input  logic rst_n_sync,   // the same reset from reset_sync
  output logic rst_n_edge
);

  logic sampled;

  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (sampled)
  );

  // Assertion needs both low, so it follows the sampled pin and comes at an
  // edge. Release follows the first of the two, never after rst_n_sync.
  assign rst_n_edge = sampled | rst_n_sync;

endmodule
