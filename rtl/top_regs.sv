// Registers of ring node 0: MBIST control and status, buffer status and dropped words.
module top_regs
  import tmu_pkg::*;
#(
  parameter logic [31:0] ID_VALUE   = TOP_ID_VALUE,
  parameter int          FAIL_WIDTH = NUM_MACROS     // MBIST_FAIL bits, one per macro
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_mode,

  // ACCESS PORT
  input  logic        access_start,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_write_data,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_read_data,

  // MBIST
  output logic        mbist_start,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic [FAIL_WIDTH-1:0] mbist_fail_vector,
  input  logic [31:0] mbist_cycles,

  // RETURN BUFFER
  input  logic [8:0]  buffer_words,
  input  logic        drop_mode,
  input  logic        word_dropped
);

  // DROPPED WORDS
  logic        overflow;
  logic [31:0] drop_count;

  // ADDRESS DECODE
  // Every access is answered in its start cycle. Reads of the write-only registers return 0.
  logic readable;
  logic writable;
  logic start_write;
  logic clear_write;
  logic start_refused;

  always_comb begin
    readable         = 1'b1;
    writable         = 1'b0;
    access_read_data = 32'd0;
    case (access_address)
      TOP_ID:            access_read_data = ID_VALUE;
      TOP_MBIST_CTRL:    writable = 1'b1;
      TOP_MBIST_STATUS:  access_read_data = {29'd0, mbist_fail, mbist_done, mbist_busy};
      TOP_MBIST_FAIL:    access_read_data = 32'(mbist_fail_vector);
      TOP_MBIST_CYCLES:  access_read_data = mbist_cycles;
      TOP_BUFFER_STATUS: access_read_data = {14'd0, drop_mode, overflow, 7'd0, buffer_words};
      TOP_DROP_COUNT:    access_read_data = drop_count;
      TOP_BUFFER_CLEAR:  writable = 1'b1;
      default:           readable = 1'b0;
    endcase
  end

  assign start_write   = access_start && access_write && access_address == TOP_MBIST_CTRL && access_write_data[0];
  assign clear_write   = access_start && access_write && access_address == TOP_BUFFER_CLEAR && access_write_data[0];
  assign start_refused = !mbist_mode || mbist_busy;

  assign access_done  = access_start;
  assign access_error = !readable || (access_write && !writable) || (start_write && start_refused);

  // MBIST START
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= start_write && !start_refused;
    end
  end

  // OVERFLOW AND DROP_COUNT
  // A word dropped in the cycle of a clear is counted after the clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow   <= 1'b0;
      drop_count <= 32'd0;
    end else if (clear_write) begin
      overflow   <= word_dropped;
      drop_count <= {31'd0, word_dropped};
    end else if (word_dropped) begin
      overflow <= 1'b1;
      if (drop_count != '1) begin
        drop_count <= drop_count + 32'd1;
      end
    end
  end

endmodule
