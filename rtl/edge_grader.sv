// Errors, window grading and histogram bins of the four edges.
module edge_grader
  import tmu_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        edge_rst_n,   // asserted at a clk edge
  input  logic                                        test_mode,
  input  logic                                        enable,

  // ENCODER RESULT AT EDGE 4
  input  logic [3:0]                                  found_4,
  input  logic [3:0][6:0]                             position_4,
  input  logic [3:0][7:0]                             expected_4,
  input  logic [3:0]                                  rise_set_4,
  input  logic [3:0]                                  fall_set_4,
  input  logic [3:0]                                  compare_4,
  input  logic                                        capture_4,
  input  logic                                        histogram_4,
  input  logic                                        taken_4,
  input  logic [31:0]                                 count_4,

  // WINDOW REGISTERS
  input  logic [NUM_WINDOW_SETS-1:0][NUM_WINDOWS-1:0][8:0] lower_bounds,
  input  logic [NUM_WINDOW_SETS-1:0][NUM_WINDOWS-1:0][8:0] upper_bounds,

  // HISTOGRAM UPDATES AT EDGE 5
  output logic                                        rise_update,
  output logic [7:0]                                  rise_bin,
  output logic                                        fall_update,
  output logic [7:0]                                  fall_bin,
  output logic                                        taken_5,

  // GRADE AT EDGE 6
  output logic [3:0]                                  fail_6,
  output logic [3:0][6:0]                             field_6,      // record field: found, whole-strobe error
  output logic                                        capture_6,
  output logic                                        taken_6,
  output logic [31:0]                                 count_6
);

  logic                                gated_clk;
  logic [3:0][8:0]                     error;
  logic [3:0][8:0]                     bin;
  logic [3:0][8:0]                     error_5;
  logic [3:0]                          found_5;
  logic [3:0]                          compare_5;
  logic                                capture_5;
  logic [31:0]                         count_5;
  logic [NUM_WINDOWS-1:0][8:0]         rise_lower;
  logic [NUM_WINDOWS-1:0][8:0]         rise_upper;
  logic [NUM_WINDOWS-1:0][8:0]         fall_lower;
  logic [NUM_WINDOWS-1:0][8:0]         fall_upper;
  logic [3:0]                          passed;
  logic [3:0]                          fail;
  logic [3:0][6:0]                     field;

  clock_gate u_gate (
    .clk         (clk),
    .rst_n       (edge_rst_n),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // ERROR AND BIN
  // With the position stored as p + 32, 4 * p - E is 4 * position - 128 - E,
  // and the bin (error limited to 127, plus 128) is 4 * position - E limited to 255.
  always_comb begin
    for (int edge_index = 0; edge_index < NUM_EDGES; edge_index++) begin
      bin[edge_index] = {position_4[edge_index], 2'b00} - {1'b0, expected_4[edge_index]};
      error[edge_index] = bin[edge_index] - 9'd128;
    end
  end

  // EDGE 5
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_5 <= '0;
      found_5 <= '0;
      compare_5 <= '0;
      capture_5 <= 1'b0;
      count_5 <= '0;
      rise_lower <= '0;
      rise_upper <= '0;
      fall_lower <= '0;
      fall_upper <= '0;
    end else begin
      error_5 <= error;
      found_5 <= found_4;
      compare_5 <= compare_4;
      capture_5 <= capture_4;
      count_5 <= count_4;
      rise_lower <= lower_bounds[rise_set_4];
      rise_upper <= upper_bounds[rise_set_4];
      fall_lower <= lower_bounds[fall_set_4];
      fall_upper <= upper_bounds[fall_set_4];
    end
  end

  // HISTOGRAM UPDATES AND TAKEN BITS
  // These drive the banks' pins and open the pipeline clock, so they take the
  // reset at a clk edge. A word whose enables the asynchronous clear reaches
  // while it is captured here is counted or not, at its own bin.
  always_ff @(posedge gated_clk) begin
    if (!edge_rst_n) begin
      taken_5 <= 1'b0;
      taken_6 <= 1'b0;
      rise_update <= 1'b0;
      rise_bin <= '0;
      fall_update <= 1'b0;
      fall_bin <= '0;
    end else begin
      taken_5 <= taken_4;
      taken_6 <= taken_5;
      rise_update <= taken_4 & histogram_4 & compare_4[EDGE_HIGH_RISE] & found_4[EDGE_HIGH_RISE];
      rise_bin <= bin[EDGE_HIGH_RISE][8] ? 8'hFF : bin[EDGE_HIGH_RISE][7:0];
      fall_update <= taken_4 & histogram_4 & compare_4[EDGE_LOW_FALL] & found_4[EDGE_LOW_FALL];
      fall_bin <= bin[EDGE_LOW_FALL][8] ? 8'hFF : bin[EDGE_LOW_FALL][7:0];
    end
  end

  // WINDOWS
  always_comb begin
    passed = '0;
    for (int window = 0; window < NUM_WINDOWS; window++) begin
      for (int edge_index = 0; edge_index < NUM_EDGES; edge_index++) begin
        logic signed [8:0] lower;
        logic signed [8:0] upper;
        logic signed [8:0] value;
        if (edge_index == EDGE_HIGH_RISE || edge_index == EDGE_LOW_RISE) begin
          lower = rise_lower[window];
          upper = rise_upper[window];
        end else begin
          lower = fall_lower[window];
          upper = fall_upper[window];
        end
        value = error_5[edge_index];
        passed[edge_index] = passed[edge_index] | ((lower <= value) & (value <= upper));
      end
    end
  end

  // RECORD FIELDS
  // The whole-strobe error of 128 quarter-strobes is 32 and is limited to 31.
  always_comb begin
    for (int edge_index = 0; edge_index < NUM_EDGES; edge_index++) begin
      logic [6:0] strobes;
      strobes = error_5[edge_index][8:2];
      fail[edge_index] = compare_5[edge_index] & ~(found_5[edge_index] & passed[edge_index]);
      if (compare_5[edge_index] & found_5[edge_index]) begin
        field[edge_index] = {1'b1, (strobes == 7'd32) ? 6'd31 : strobes[5:0]};
      end else begin
        field[edge_index] = '0;
      end
    end
  end

  // EDGE 6
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_6 <= '0;
      field_6 <= '0;
      capture_6 <= 1'b0;
      count_6 <= '0;
    end else begin
      fail_6 <= fail;
      field_6 <= field;
      capture_6 <= capture_5;
      count_6 <= count_5;
    end
  end

endmodule
