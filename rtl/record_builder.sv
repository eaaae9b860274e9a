// Edge record port register towards the record merge.
module record_builder (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0][6:0] field_6,
  input  logic [3:0]      fail_6,
  input  logic            capture_6,
  input  logic            taken_6,

  output logic [31:0]     rec_data,
  output logic            rec_valid
);

  logic record;

  assign record = taken_6 & capture_6;

  // A cycle without a record leaves the lane at 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_data <= '0;
      rec_valid <= 1'b0;
    end else begin
      rec_data <= record ? {fail_6, field_6} : 32'd0;
      rec_valid <= record;
    end
  end

endmodule
