// Merge register that joins the four channels' edge records into one return word.
module record_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         mbist_mode,
  input  logic [3:0]   rec_valid,      // bit n from channel n
  input  logic [127:0] rec_data,       // bits 32n+31:32n from channel n
  output logic         merge_valid,
  output logic [127:0] merge_data
);

  logic [3:0]   lane_valid;
  logic [127:0] lane_data;

  // LANE VALID
  // Records that arrive while mbist_mode is high are ignored.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= rec_valid & {4{~mbist_mode}};
    end
  end

  // LANE DATA
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic lane_clk;

    clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (rec_valid[lane]),
      .test_enable (test_mode),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_data[32*lane +: 32] <= '0;
      end else begin
        lane_data[32*lane +: 32] <= rec_data[32*lane +: 32];
      end
    end

    // Idle lane reads as 0
    assign merge_data[32*lane +: 32] = lane_data[32*lane +: 32] & {32{lane_valid[lane]}};
  end

  assign merge_valid = |lane_valid;

endmodule
