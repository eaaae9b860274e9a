// Expected-edge table in a 256x48 single-port macro, read for every word.
module expect_table (
  input  logic        clk,
  input  logic        edge_rst_n,        // core reset, asserted at a clk edge
  input  logic        test_mode,
  input  logic        mbist_mode,

  // PIPELINE
  input  logic [7:0]  timing_set,        // vector port register, or the ring's entry
  output logic [47:0] entry,             // capture register, one edge after the read

  // RING SIDE
  input  logic        ring_request,
  input  logic        ring_write,
  input  logic        ring_high,         // TABLE_HIGH: bits 47:32 in 15:0
  input  logic [31:0] ring_write_data,
  output logic        ring_done,

  // BIST PINS
  input  logic        a_bist_enable,
  input  logic        a_bist_memory_enable,
  input  logic        a_bist_write,
  input  logic        a_bist_read,
  input  logic [7:0]  a_bist_address,
  input  logic [47:0] a_bist_write_data,
  input  logic [47:0] a_bist_bit_mask,
  output logic [47:0] a_read_data_captured
);

  logic        data_clock;
  logic        table_write;
  logic        write_high;
  logic [31:0] write_data;
  logic        request_latched;
  logic        request_captured;
  logic [47:0] read_data;

  // RING WRITE REGISTERS
  // The write data goes to both halves; the bit mask picks the half. Every
  // register in front of the macro pins takes the core reset at a clk edge or
  // none, so a reset never changes a pin between edges.
  clock_gate u_gate (
    .clk         (clk),
    .rst_n       (edge_rst_n),
    .enable      (ring_request),
    .test_enable (test_mode),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    write_high <= ring_high;
    write_data <= ring_write_data;
  end

  // RING ACCESS TIMING
  // Request at the edge before the macro latches, data captured two edges later.
  always_ff @(posedge clk) begin
    if (!edge_rst_n) begin
      table_write <= 1'b0;
      request_latched <= 1'b0;
      request_captured <= 1'b0;
      ring_done <= 1'b0;
    end else begin
      table_write <= ring_request & ring_write;
      request_latched <= ring_request;
      request_captured <= request_latched;
      ring_done <= request_captured;
    end
  end

  // CAPTURE REGISTER
  always_ff @(posedge clk) begin
    entry <= read_data;
  end

  assign a_read_data_captured = entry;

  // MACRO
  // The macro reads every cycle that it does not write, so the previous word's
  // entry is always valid for the search window of the next. The functional
  // port stays idle in MBIST mode, because an access next to a change of
  // A_BIST_EN leaves its result undefined.
  sram_1p_256x48 u_ram (
    .clk                  (clk),
    .a_enable             (~mbist_mode),
    .a_write              (table_write),
    .a_read               (~table_write),
    .a_address            (timing_set),
    .a_write_data         ({write_data[15:0], write_data}),
    .a_bit_mask           ({{16{write_high}}, {32{~write_high}}}),
    .a_read_data          (read_data),
    .a_bist_enable        (a_bist_enable),
    .a_bist_memory_enable (a_bist_memory_enable),
    .a_bist_write         (a_bist_write),
    .a_bist_read          (a_bist_read),
    .a_bist_address       (a_bist_address),
    .a_bist_write_data    (a_bist_write_data),
    .a_bist_bit_mask      (a_bist_bit_mask)
  );

endmodule
