// Port and delay registers of the comparator and vector words, and the cycle count.
module chan_input
  import tmu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         edge_rst_n,         // asserted at a clk edge
  input  logic         test_mode,

  // PINS
  input  logic [127:0] sample,
  input  logic [15:0]  vector,

  // CONTROL
  input  logic         capture_enable,
  input  logic         table_request,      // ring access to the table takes the timing set bits
  input  logic [7:0]   table_index,

  // PORT REGISTER
  output logic [127:0] sample_port,
  output logic [7:0]   timing_set,

  // DELAY REGISTER
  output logic [63:31] delay_high,
  output logic [63:31] delay_low,
  output logic [3:0]   compare_2,
  output logic         capture_2,
  output logic         histogram_2,
  output logic         taken_2,
  output logic [31:0]  count_2,

  // CYCLE COUNT
  output logic [31:0]  cycle_count
);

  logic [3:0] compare_port;
  logic       capture_port;
  logic       histogram_port;
  logic       count_clock;
  logic [31:0] count_base;

  // PORT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_port <= '0;
      compare_port <= '0;
      capture_port <= 1'b0;
      histogram_port <= 1'b0;
    end else begin
      sample_port <= sample;
      compare_port <= vector[VECTOR_COMPARE_LSB +: NUM_EDGES];
      capture_port <= vector[VECTOR_CAPTURE];
      histogram_port <= vector[VECTOR_HISTOGRAM];
    end
  end

  // TIMING SET AND TAKEN BIT
  // The timing set bits double as the table address, so a ring access to the
  // table loads its entry number here and the macro address needs no mux.
  // Both registers take the reset at a clk edge: the timing set drives the
  // table's address pins, and the taken bit opens the pipeline clock.
  always_ff @(posedge clk) begin
    if (!edge_rst_n) begin
      timing_set <= '0;
      taken_2 <= 1'b0;
    end else begin
      timing_set <= table_request ? table_index : vector[VECTOR_SET_LSB +: 8];
      taken_2 <= capture_enable;
    end
  end

  // DELAY REGISTER
  // Only strobes 31 to 63 of the delayed word are needed: the filter already
  // holds the first 32 filtered strobes of this word from the cycle before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_high <= '0;
      delay_low <= '0;
      compare_2 <= '0;
      capture_2 <= 1'b0;
      histogram_2 <= 1'b0;
    end else begin
      delay_high <= sample_port[63:31];
      delay_low <= sample_port[127:95];
      compare_2 <= compare_port;
      capture_2 <= capture_port;
      histogram_2 <= histogram_port;
    end
  end

  // CYCLE COUNT
  // A word taken right after capture was off starts the count again from 0.
  assign count_base = taken_2 ? cycle_count : '0;

  clock_gate u_count_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (capture_enable),
    .test_enable (test_mode),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      count_2 <= '0;
      cycle_count <= '0;
    end else begin
      count_2 <= count_base;
      cycle_count <= count_base + 32'd1;
    end
  end

endmodule
