// Tolerance window registers, one clock gate per window set.
module window_regs
  import tmu_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            rst_n,
  input  logic                                            test_mode,

  // RING SIDE
  input  logic                                            write_enable,
  input  logic [3:0]                                      set_index,
  input  logic [2:0]                                      window_index,
  input  logic [31:0]                                     write_data,
  output logic [31:0]                                     read_data,

  // GRADER
  output logic [NUM_WINDOW_SETS-1:0][NUM_WINDOWS-1:0][8:0] lower_bounds,
  output logic [NUM_WINDOW_SETS-1:0][NUM_WINDOWS-1:0][8:0] upper_bounds
);

  for (genvar set = 0; set < NUM_WINDOW_SETS; set++) begin : g_set
    logic                        set_clock;
    logic [NUM_WINDOWS-1:0][8:0] lower;
    logic [NUM_WINDOWS-1:0][8:0] upper;

    clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (write_enable && set_index == 4'(set)),
      .test_enable (test_mode),
      .gated_clk   (set_clock)
    );

    for (genvar window = 0; window < NUM_WINDOWS; window++) begin : g_window
      always_ff @(posedge set_clock or negedge rst_n) begin
        if (!rst_n) begin
          lower[window] <= '0;
          upper[window] <= '0;
        end else if (window_index == 3'(window)) begin
          lower[window] <= write_data[8:0];
          upper[window] <= write_data[24:16];
        end
      end
    end

    assign lower_bounds[set] = lower;
    assign upper_bounds[set] = upper;
  end

  // READ BACK
  always_comb begin
    read_data = '0;
    for (int set = 0; set < NUM_WINDOW_SETS; set++) begin
      for (int window = 0; window < NUM_WINDOWS; window++) begin
        if (set_index == 4'(set) && window_index == 3'(window)) begin
          read_data[8:0] = lower_bounds[set][window];
          read_data[24:16] = upper_bounds[set][window];
        end
      end
    end
  end

endmodule
