// Fail flag port register towards the pattern sequencer.
module fail_flags (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [3:0] fail_6,
  input  logic       taken_6,

  output logic [3:0] fail_set,      // fails of this edge, for the sticky status
  output logic [3:0] fail
);

  // Words taken while capture was off raise nothing.
  assign fail_set = taken_6 ? fail_6 : 4'b0000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else begin
      fail <= fail_set;
    end
  end

endmodule
