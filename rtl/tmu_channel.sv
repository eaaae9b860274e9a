// Channel partition: edge capture pipeline, histograms, table, registers and ring node.
module tmu_channel
  import tmu_pkg::*;
(
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,

  // SOUTH EDGE
  input  logic [127:0] sample,
  input  logic [15:0]  vector,
  output logic [3:0]   fail,

  // NORTH EDGE
  input  logic [8:0]   ring_in,
  output logic [8:0]   ring_out,
  output logic [31:0]  rec_data,
  output logic         rec_valid,
  input  logic [14:0]  bist_cmd,
  output logic [2:0]   bist_fail,
  input  logic [1:0]   chan_id,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         mbist_mode,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

  // RESETS
  logic core_rst_n;
  logic core_edge_rst_n;
  logic ring_side_rst_n;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  // The registers in front of the SRAM pins take the core reset at a clk edge,
  // so that rst_n never changes a macro pin between edges.
  reset_edge_sync u_core_edge_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_edge (core_edge_rst_n)
  );

  reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_side_rst_n)
  );

  // Chains are stitched after placement; scan_en and scan_in reach them there.
  assign scan_out = '0;

  // RING NODE
  logic        access_start;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_read_data;

  ring_node u_ring (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_side_rst_n),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .start_rst_n       (core_edge_rst_n),
    .test_mode         (test_mode),
    .node_id           ({2'b00, chan_id} + 4'd1),
    .ring_in           (ring_in),
    .ring_out          (ring_out),
    .access_start      (access_start),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_error      (access_error),
    .access_read_data  (access_read_data)
  );

  // REGISTERS
  logic [15:0] register_address;
  logic [31:0] register_write_data;
  logic        capture_enable;
  logic [31:0] cycle_count;
  logic [3:0]  fail_set;
  logic        window_write;
  logic [31:0] window_read_data;
  logic        table_request;
  logic        table_write;
  logic        table_done;
  logic [47:0] entry;
  logic        rise_clear;
  logic        fall_clear;
  logic        rise_read;
  logic        fall_read;
  logic        rise_clear_running;
  logic        fall_clear_running;
  logic        rise_read_done;
  logic        fall_read_done;
  logic [31:0] rise_read_data;
  logic [31:0] fall_read_data;
  logic [31:0] count_6;

  chan_regs u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .edge_rst_n         (core_edge_rst_n),
    .test_mode          (test_mode),
    .mbist_mode         (mbist_mode),
    .access_start       (access_start),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_done        (access_done),
    .access_error       (access_error),
    .access_read_data   (access_read_data),
    .address            (register_address),
    .write_data         (register_write_data),
    .capture_enable     (capture_enable),
    .cycle_count        (cycle_count),
    .fail_set           (fail_set),
    .fail_count         (count_6),
    .window_write       (window_write),
    .window_read_data   (window_read_data),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_done         (table_done),
    .table_entry        (entry),
    .rise_clear         (rise_clear),
    .fall_clear         (fall_clear),
    .rise_read          (rise_read),
    .fall_read          (fall_read),
    .rise_clear_running (rise_clear_running),
    .fall_clear_running (fall_clear_running),
    .rise_read_done     (rise_read_done),
    .fall_read_done     (fall_read_done),
    .rise_read_data     (rise_read_data),
    .fall_read_data     (fall_read_data)
  );

  // PIPELINE CLOCK ENABLE
  // Stages from the span on run while capture is on and until the last
  // taken word has left them.
  logic pipeline_enable;
  logic taken_2;
  logic taken_3;
  logic taken_4;
  logic taken_5;
  logic taken_6;

  assign pipeline_enable = capture_enable | taken_2 | taken_3 | taken_4 | taken_5 | taken_6;

  // INPUT
  logic [127:0] sample_port;
  logic [7:0]   timing_set;
  logic [63:31] delay_high;
  logic [63:31] delay_low;
  logic [3:0]   compare_2;
  logic         capture_2;
  logic         histogram_2;
  logic [31:0]  count_2;

  chan_input u_input (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .edge_rst_n     (core_edge_rst_n),
    .test_mode      (test_mode),
    .sample         (sample),
    .vector         (vector),
    .capture_enable (capture_enable),
    .table_request  (table_request),
    .table_index    (register_address[7:0]),
    .sample_port    (sample_port),
    .timing_set     (timing_set),
    .delay_high     (delay_high),
    .delay_low      (delay_low),
    .compare_2      (compare_2),
    .capture_2      (capture_2),
    .histogram_2    (histogram_2),
    .taken_2        (taken_2),
    .count_2        (count_2),
    .cycle_count    (cycle_count)
  );

  // FILTER
  logic [SPAN-1:0] span_high;
  logic [SPAN-1:0] span_low;
  logic [SPAN-1:0] next_high;
  logic [SPAN-1:0] next_low;

  bubble_filter u_filter (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .edge_rst_n  (core_edge_rst_n),
    .test_mode   (test_mode),
    .enable      (pipeline_enable),
    .sample_port (sample_port),
    .delay_high  (delay_high),
    .delay_low   (delay_low),
    .span_high   (span_high),
    .span_low    (span_low),
    .next_high   (next_high),
    .next_low    (next_low)
  );

  // TABLE
  logic        table_a_bist_enable;
  logic        table_a_bist_memory_enable;
  logic        table_a_bist_write;
  logic        table_a_bist_read;
  logic [7:0]  table_a_bist_address;
  logic [47:0] table_a_bist_write_data;
  logic [47:0] table_a_bist_bit_mask;
  logic [47:0] table_a_captured;

  expect_table u_table (
    .clk                  (clk),
    .edge_rst_n           (core_edge_rst_n),
    .test_mode            (test_mode),
    .mbist_mode           (mbist_mode),
    .timing_set           (timing_set),
    .entry                (entry),
    .ring_request         (table_request),
    .ring_write           (table_write),
    .ring_high            (register_address[8]),
    .ring_write_data      (register_write_data),
    .ring_done            (table_done),
    .a_bist_enable        (table_a_bist_enable),
    .a_bist_memory_enable (table_a_bist_memory_enable),
    .a_bist_write         (table_a_bist_write),
    .a_bist_read          (table_a_bist_read),
    .a_bist_address       (table_a_bist_address),
    .a_bist_write_data    (table_a_bist_write_data),
    .a_bist_bit_mask      (table_a_bist_bit_mask),
    .a_read_data_captured (table_a_captured)
  );

  // ENCODER
  logic [3:0]      found_4;
  logic [3:0][6:0] position_4;
  logic [3:0][7:0] expected_4;
  logic [3:0]      rise_set_4;
  logic [3:0]      fall_set_4;
  logic [3:0]      compare_4;
  logic            capture_4;
  logic            histogram_4;
  logic [31:0]     count_4;

  edge_encoder u_encoder (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .edge_rst_n  (core_edge_rst_n),
    .test_mode   (test_mode),
    .enable      (pipeline_enable),
    .compare_2   (compare_2),
    .capture_2   (capture_2),
    .histogram_2 (histogram_2),
    .taken_2     (taken_2),
    .count_2     (count_2),
    .next_high   (next_high),
    .next_low    (next_low),
    .span_high   (span_high),
    .span_low    (span_low),
    .entry       (entry),
    .taken_3     (taken_3),
    .found_4     (found_4),
    .position_4  (position_4),
    .expected_4  (expected_4),
    .rise_set_4  (rise_set_4),
    .fall_set_4  (fall_set_4),
    .compare_4   (compare_4),
    .capture_4   (capture_4),
    .histogram_4 (histogram_4),
    .taken_4     (taken_4),
    .count_4     (count_4)
  );

  // WINDOWS
  logic [NUM_WINDOW_SETS-1:0][NUM_WINDOWS-1:0][8:0] lower_bounds;
  logic [NUM_WINDOW_SETS-1:0][NUM_WINDOWS-1:0][8:0] upper_bounds;

  window_regs u_windows (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .write_enable (window_write),
    .set_index    (register_address[6:3]),
    .window_index (register_address[2:0]),
    .write_data   (register_write_data),
    .read_data    (window_read_data),
    .lower_bounds (lower_bounds),
    .upper_bounds (upper_bounds)
  );

  // GRADER
  logic            rise_update;
  logic [7:0]      rise_bin;
  logic            fall_update;
  logic [7:0]      fall_bin;
  logic [3:0]      fail_6;
  logic [3:0][6:0] field_6;
  logic            capture_6;

  edge_grader u_grader (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .edge_rst_n   (core_edge_rst_n),
    .test_mode    (test_mode),
    .enable       (pipeline_enable),
    .found_4      (found_4),
    .position_4   (position_4),
    .expected_4   (expected_4),
    .rise_set_4   (rise_set_4),
    .fall_set_4   (fall_set_4),
    .compare_4    (compare_4),
    .capture_4    (capture_4),
    .histogram_4  (histogram_4),
    .taken_4      (taken_4),
    .count_4      (count_4),
    .lower_bounds (lower_bounds),
    .upper_bounds (upper_bounds),
    .rise_update  (rise_update),
    .rise_bin     (rise_bin),
    .fall_update  (fall_update),
    .fall_bin     (fall_bin),
    .taken_5      (taken_5),
    .fail_6       (fail_6),
    .field_6      (field_6),
    .capture_6    (capture_6),
    .taken_6      (taken_6),
    .count_6      (count_6)
  );

  // FAIL FLAGS AND RECORD
  fail_flags u_fail (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .fail_6   (fail_6),
    .taken_6  (taken_6),
    .fail_set (fail_set),
    .fail     (fail)
  );

  record_builder u_record (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .field_6   (field_6),
    .fail_6    (fail_6),
    .capture_6 (capture_6),
    .taken_6   (taken_6),
    .rec_data  (rec_data),
    .rec_valid (rec_valid)
  );

  // HISTOGRAMS
  logic        rise_a_bist_enable;
  logic        rise_a_bist_memory_enable;
  logic        rise_a_bist_write;
  logic        rise_a_bist_read;
  logic [7:0]  rise_a_bist_address;
  logic [31:0] rise_a_bist_write_data;
  logic [31:0] rise_a_bist_bit_mask;
  logic        rise_b_bist_enable;
  logic        rise_b_bist_memory_enable;
  logic        rise_b_bist_write;
  logic        rise_b_bist_read;
  logic [7:0]  rise_b_bist_address;
  logic [31:0] rise_b_bist_write_data;
  logic [31:0] rise_b_bist_bit_mask;
  logic [31:0] rise_a_captured;
  logic [31:0] rise_b_captured;

  hist_bank u_hist_rise (
    .clk                  (clk),
    .edge_rst_n           (core_edge_rst_n),
    .test_mode            (test_mode),
    .update_valid         (rise_update),
    .update_bin           (rise_bin),
    .clear_start          (rise_clear),
    .clear_running        (rise_clear_running),
    .read_request         (rise_read),
    .read_bin             (register_address[7:0]),
    .read_done            (rise_read_done),
    .read_data            (rise_read_data),
    .a_bist_enable        (rise_a_bist_enable),
    .a_bist_memory_enable (rise_a_bist_memory_enable),
    .a_bist_write         (rise_a_bist_write),
    .a_bist_read          (rise_a_bist_read),
    .a_bist_address       (rise_a_bist_address),
    .a_bist_write_data    (rise_a_bist_write_data),
    .a_bist_bit_mask      (rise_a_bist_bit_mask),
    .b_bist_enable        (rise_b_bist_enable),
    .b_bist_memory_enable (rise_b_bist_memory_enable),
    .b_bist_write         (rise_b_bist_write),
    .b_bist_read          (rise_b_bist_read),
    .b_bist_address       (rise_b_bist_address),
    .b_bist_write_data    (rise_b_bist_write_data),
    .b_bist_bit_mask      (rise_b_bist_bit_mask),
    .a_read_data_captured (rise_a_captured),
    .b_read_data_captured (rise_b_captured)
  );

  logic        fall_a_bist_enable;
  logic        fall_a_bist_memory_enable;
  logic        fall_a_bist_write;
  logic        fall_a_bist_read;
  logic [7:0]  fall_a_bist_address;
  logic [31:0] fall_a_bist_write_data;
  logic [31:0] fall_a_bist_bit_mask;
  logic        fall_b_bist_enable;
  logic        fall_b_bist_memory_enable;
  logic        fall_b_bist_write;
  logic        fall_b_bist_read;
  logic [7:0]  fall_b_bist_address;
  logic [31:0] fall_b_bist_write_data;
  logic [31:0] fall_b_bist_bit_mask;
  logic [31:0] fall_a_captured;
  logic [31:0] fall_b_captured;

  hist_bank u_hist_fall (
    .clk                  (clk),
    .edge_rst_n           (core_edge_rst_n),
    .test_mode            (test_mode),
    .update_valid         (fall_update),
    .update_bin           (fall_bin),
    .clear_start          (fall_clear),
    .clear_running        (fall_clear_running),
    .read_request         (fall_read),
    .read_bin             (register_address[7:0]),
    .read_done            (fall_read_done),
    .read_data            (fall_read_data),
    .a_bist_enable        (fall_a_bist_enable),
    .a_bist_memory_enable (fall_a_bist_memory_enable),
    .a_bist_write         (fall_a_bist_write),
    .a_bist_read          (fall_a_bist_read),
    .a_bist_address       (fall_a_bist_address),
    .a_bist_write_data    (fall_a_bist_write_data),
    .a_bist_bit_mask      (fall_a_bist_bit_mask),
    .b_bist_enable        (fall_b_bist_enable),
    .b_bist_memory_enable (fall_b_bist_memory_enable),
    .b_bist_write         (fall_b_bist_write),
    .b_bist_read          (fall_b_bist_read),
    .b_bist_address       (fall_b_bist_address),
    .b_bist_write_data    (fall_b_bist_write_data),
    .b_bist_bit_mask      (fall_b_bist_bit_mask),
    .a_read_data_captured (fall_a_captured),
    .b_read_data_captured (fall_b_captured)
  );

  // MBIST
  // The command is registered once here at the north edge; each collar
  // registers it again before the macro pins.
  logic [BIST_CMD_WIDTH-1:0] bist_command;
  logic                      rise_fail;
  logic                      fall_fail;
  logic                      table_fail;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_command <= '0;
      bist_fail <= '0;
    end else begin
      bist_command <= bist_cmd;
      bist_fail <= {table_fail, fall_fail, rise_fail};
    end
  end

  bist_collar #(
    .DATA_WIDTH (32),
    .TWO_PORT   (1'b1)
  ) u_collar_rise (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .mbist_mode           (mbist_mode),
    .bist_cmd             (bist_command),
    .a_bist_enable        (rise_a_bist_enable),
    .a_bist_memory_enable (rise_a_bist_memory_enable),
    .a_bist_write         (rise_a_bist_write),
    .a_bist_read          (rise_a_bist_read),
    .a_bist_address       (rise_a_bist_address),
    .a_bist_write_data    (rise_a_bist_write_data),
    .a_bist_bit_mask      (rise_a_bist_bit_mask),
    .b_bist_enable        (rise_b_bist_enable),
    .b_bist_memory_enable (rise_b_bist_memory_enable),
    .b_bist_write         (rise_b_bist_write),
    .b_bist_read          (rise_b_bist_read),
    .b_bist_address       (rise_b_bist_address),
    .b_bist_write_data    (rise_b_bist_write_data),
    .b_bist_bit_mask      (rise_b_bist_bit_mask),
    .a_read_data_captured (rise_a_captured),
    .b_read_data_captured (rise_b_captured),
    .fail                 (rise_fail)
  );

  bist_collar #(
    .DATA_WIDTH (32),
    .TWO_PORT   (1'b1)
  ) u_collar_fall (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .mbist_mode           (mbist_mode),
    .bist_cmd             (bist_command),
    .a_bist_enable        (fall_a_bist_enable),
    .a_bist_memory_enable (fall_a_bist_memory_enable),
    .a_bist_write         (fall_a_bist_write),
    .a_bist_read          (fall_a_bist_read),
    .a_bist_address       (fall_a_bist_address),
    .a_bist_write_data    (fall_a_bist_write_data),
    .a_bist_bit_mask      (fall_a_bist_bit_mask),
    .b_bist_enable        (fall_b_bist_enable),
    .b_bist_memory_enable (fall_b_bist_memory_enable),
    .b_bist_write         (fall_b_bist_write),
    .b_bist_read          (fall_b_bist_read),
    .b_bist_address       (fall_b_bist_address),
    .b_bist_write_data    (fall_b_bist_write_data),
    .b_bist_bit_mask      (fall_b_bist_bit_mask),
    .a_read_data_captured (fall_a_captured),
    .b_read_data_captured (fall_b_captured),
    .fail                 (fall_fail)
  );

  // The table is one-port: its collar's port B pins stay open.
  bist_collar #(
    .DATA_WIDTH (48),
    .TWO_PORT   (1'b0)
  ) u_collar_table (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .mbist_mode           (mbist_mode),
    .bist_cmd             (bist_command),
    .a_bist_enable        (table_a_bist_enable),
    .a_bist_memory_enable (table_a_bist_memory_enable),
    .a_bist_write         (table_a_bist_write),
    .a_bist_read          (table_a_bist_read),
    .a_bist_address       (table_a_bist_address),
    .a_bist_write_data    (table_a_bist_write_data),
    .a_bist_bit_mask      (table_a_bist_bit_mask),
    .b_bist_enable        (),
    .b_bist_memory_enable (),
    .b_bist_write         (),
    .b_bist_read          (),
    .b_bist_address       (),
    .b_bist_write_data    (),
    .b_bist_bit_mask      (),
    .a_read_data_captured (table_a_captured),
    .b_read_data_captured (48'd0),
    .fail                 (table_fail)
  );

endmodule
