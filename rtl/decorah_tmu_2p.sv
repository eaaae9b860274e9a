// Top level of Decorah-TMU-2P, whose return buffer takes a write and a read in every cycle.
module decorah_tmu_2p
  import tmu_pkg::*;
(
  // SOUTH EDGE
  input  logic [127:0] ch0_sample,
  input  logic [15:0]  ch0_vector,
  output logic [3:0]   ch0_fail,
  input  logic [127:0] ch1_sample,
  input  logic [15:0]  ch1_vector,
  output logic [3:0]   ch1_fail,
  output logic [127:0] ret_data,
  output logic         ret_valid,
  input  logic         ret_ready,
  input  logic [127:0] ch2_sample,
  input  logic [15:0]  ch2_vector,
  output logic [3:0]   ch2_fail,
  input  logic [127:0] ch3_sample,
  input  logic [15:0]  ch3_vector,
  output logic [3:0]   ch3_fail,

  // NORTH EDGE
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic [8:0]   ring_in,
  output logic [8:0]   ring_out,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out,
  input  logic [5:0]   ch0_scan_in,
  output logic [5:0]   ch0_scan_out,
  input  logic [5:0]   ch1_scan_in,
  output logic [5:0]   ch1_scan_out,
  input  logic [5:0]   ch2_scan_in,
  output logic [5:0]   ch2_scan_out,
  input  logic [5:0]   ch3_scan_in,
  output logic [5:0]   ch3_scan_out,
  input  logic         mbist_mode,
  output logic         mbist_done,
  output logic         mbist_fail
);

  localparam logic [31:0] ID_VALUE   = 32'h544D_0002;
  localparam int          FAIL_BITS  = 16;              // the partitions' twelve macros and four buffer lanes

  logic         core_reset_n;
  logic         ring_reset_n;

  logic [8:0]   ring_node_out;
  logic [8:0]   ring_ch0_out;
  logic [8:0]   ring_ch1_out;
  logic [8:0]   ring_ch2_out;

  logic [3:0]   rec_valid;
  logic [127:0] rec_data;
  logic [2:0]   ch0_bist_fail;
  logic [2:0]   ch1_bist_fail;
  logic [2:0]   ch2_bist_fail;
  logic [2:0]   ch3_bist_fail;
  logic [11:0]  channel_bist_fail;
  logic [3:0]   lane_fail;
  logic [1:0]   buffer_fail_delay;
  logic         mbist_fail_seen;

  logic [14:0]  bist_cmd;
  logic         mbist_start;
  logic         mbist_busy;
  logic         mbist_run_done;
  logic         mbist_run_fail;
  logic [31:0]  mbist_cycles;

  logic         access_start;
  logic         access_write;
  logic [15:0]  access_address;
  logic [31:0]  access_write_data;
  logic         access_done;
  logic         access_error;
  logic [31:0]  access_read_data;

  logic         merge_valid;
  logic [127:0] merge_data;
  logic [2:0]   stage_words;
  logic         capture_valid;
  logic [127:0] capture_data;
  logic [127:0] b_capture_data;
  logic         through_valid;
  logic [127:0] through_data;
  logic         word_dropped;
  logic [8:0]   buffer_words;
  logic         drop_mode;

  logic [3:0]       lane_a_bist_enable;
  logic [3:0]       lane_a_bist_memory_enable;
  logic [3:0]       lane_a_bist_write;
  logic [3:0]       lane_a_bist_read;
  logic [3:0][7:0]  lane_a_bist_address;
  logic [3:0][31:0] lane_a_bist_write_data;
  logic [3:0][31:0] lane_a_bist_bit_mask;
  logic [3:0]       lane_b_bist_enable;
  logic [3:0]       lane_b_bist_memory_enable;
  logic [3:0]       lane_b_bist_write;
  logic [3:0]       lane_b_bist_read;
  logic [3:0][7:0]  lane_b_bist_address;
  logic [3:0][31:0] lane_b_bist_write_data;
  logic [3:0][31:0] lane_b_bist_bit_mask;

  // RESETS
  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_reset_n)
  );

  reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_reset_n)
  );

  // RING NODE 0
  ring_node u_ring (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_reset_n),
    .clk               (clk),
    .rst_n             (core_reset_n),
    .start_rst_n       (core_reset_n),
    .test_mode         (test_mode),
    .node_id           (4'd0),
    .ring_in           (ring_in),
    .ring_out          (ring_node_out),
    .access_start      (access_start),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_error      (access_error),
    .access_read_data  (access_read_data)
  );

  top_regs #(
    .ID_VALUE   (ID_VALUE),
    .FAIL_WIDTH (FAIL_BITS)
  ) u_regs (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .mbist_mode        (mbist_mode),
    .access_start      (access_start),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_error      (access_error),
    .access_read_data  (access_read_data),
    .mbist_start       (mbist_start),
    .mbist_busy        (mbist_busy),
    .mbist_done        (mbist_run_done),
    .mbist_fail        (mbist_run_fail),
    .mbist_fail_vector ({lane_fail, channel_bist_fail}),
    .mbist_cycles      (mbist_cycles),
    .buffer_words      (buffer_words),
    .drop_mode         (drop_mode),
    .word_dropped      (word_dropped)
  );

  // CHANNEL PARTITIONS
  tmu_channel u_ch0 (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .sample     (ch0_sample),
    .vector     (ch0_vector),
    .fail       (ch0_fail),
    .ring_in    (ring_node_out),
    .ring_out   (ring_ch0_out),
    .rec_data   (rec_data[31:0]),
    .rec_valid  (rec_valid[0]),
    .bist_cmd   (bist_cmd),
    .bist_fail  (ch0_bist_fail),
    .chan_id    (2'd0),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .mbist_mode (mbist_mode),
    .scan_in    (ch0_scan_in),
    .scan_out   (ch0_scan_out)
  );

  tmu_channel u_ch1 (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .sample     (ch1_sample),
    .vector     (ch1_vector),
    .fail       (ch1_fail),
    .ring_in    (ring_ch0_out),
    .ring_out   (ring_ch1_out),
    .rec_data   (rec_data[63:32]),
    .rec_valid  (rec_valid[1]),
    .bist_cmd   (bist_cmd),
    .bist_fail  (ch1_bist_fail),
    .chan_id    (2'd1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .mbist_mode (mbist_mode),
    .scan_in    (ch1_scan_in),
    .scan_out   (ch1_scan_out)
  );

  tmu_channel u_ch2 (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .sample     (ch2_sample),
    .vector     (ch2_vector),
    .fail       (ch2_fail),
    .ring_in    (ring_ch1_out),
    .ring_out   (ring_ch2_out),
    .rec_data   (rec_data[95:64]),
    .rec_valid  (rec_valid[2]),
    .bist_cmd   (bist_cmd),
    .bist_fail  (ch2_bist_fail),
    .chan_id    (2'd2),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .mbist_mode (mbist_mode),
    .scan_in    (ch2_scan_in),
    .scan_out   (ch2_scan_out)
  );

  tmu_channel u_ch3 (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .sample     (ch3_sample),
    .vector     (ch3_vector),
    .fail       (ch3_fail),
    .ring_in    (ring_ch2_out),
    .ring_out   (ring_out),
    .rec_data   (rec_data[127:96]),
    .rec_valid  (rec_valid[3]),
    .bist_cmd   (bist_cmd),
    .bist_fail  (ch3_bist_fail),
    .chan_id    (2'd3),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .mbist_mode (mbist_mode),
    .scan_in    (ch3_scan_in),
    .scan_out   (ch3_scan_out)
  );

  // RETURN PATH
  record_merge u_merge (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .mbist_mode  (mbist_mode),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .merge_valid (merge_valid),
    .merge_data  (merge_data)
  );

  return_buffer_2p u_buffer (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .test_mode            (test_mode),
    .merge_valid          (merge_valid),
    .merge_data           (merge_data),
    .stage_words          (stage_words),
    .capture_valid        (capture_valid),
    .capture_data         (capture_data),
    .through_valid        (through_valid),
    .through_data         (through_data),
    .a_bist_enable        (lane_a_bist_enable),
    .a_bist_memory_enable (lane_a_bist_memory_enable),
    .a_bist_write         (lane_a_bist_write),
    .a_bist_read          (lane_a_bist_read),
    .a_bist_address       (lane_a_bist_address),
    .a_bist_write_data    (lane_a_bist_write_data),
    .a_bist_bit_mask      (lane_a_bist_bit_mask),
    .b_bist_enable        (lane_b_bist_enable),
    .b_bist_memory_enable (lane_b_bist_memory_enable),
    .b_bist_write         (lane_b_bist_write),
    .b_bist_read          (lane_b_bist_read),
    .b_bist_address       (lane_b_bist_address),
    .b_bist_write_data    (lane_b_bist_write_data),
    .b_bist_bit_mask      (lane_b_bist_bit_mask),
    .b_capture_data       (b_capture_data),
    .word_dropped         (word_dropped),
    .buffer_words         (buffer_words),
    .drop_mode            (drop_mode)
  );

  return_output u_output (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .test_mode     (test_mode),
    .capture_valid (capture_valid),
    .capture_data  (capture_data),
    .through_valid (through_valid),
    .through_data  (through_data),
    .ret_ready     (ret_ready),
    .ret_valid     (ret_valid),
    .ret_data      (ret_data),
    .stage_words   (stage_words)
  );

  // MBIST
  mbist_ctrl u_mbist (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .mbist_mode  (mbist_mode),
    .start       (mbist_start),
    .bist_cmd    (bist_cmd),
    .fail_seen   (mbist_fail_seen),
    .busy        (mbist_busy),
    .done        (mbist_run_done),
    .fail        (mbist_run_fail),
    .cycles      (mbist_cycles)
  );

  bist_collar #(
    .DATA_WIDTH (32),
    .TWO_PORT   (1'b1)
  ) u_collar_lane0 (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .mbist_mode           (mbist_mode),
    .bist_cmd             (bist_cmd),
    .a_bist_enable        (lane_a_bist_enable[0]),
    .a_bist_memory_enable (lane_a_bist_memory_enable[0]),
    .a_bist_write         (lane_a_bist_write[0]),
    .a_bist_read          (lane_a_bist_read[0]),
    .a_bist_address       (lane_a_bist_address[0]),
    .a_bist_write_data    (lane_a_bist_write_data[0]),
    .a_bist_bit_mask      (lane_a_bist_bit_mask[0]),
    .b_bist_enable        (lane_b_bist_enable[0]),
    .b_bist_memory_enable (lane_b_bist_memory_enable[0]),
    .b_bist_write         (lane_b_bist_write[0]),
    .b_bist_read          (lane_b_bist_read[0]),
    .b_bist_address       (lane_b_bist_address[0]),
    .b_bist_write_data    (lane_b_bist_write_data[0]),
    .b_bist_bit_mask      (lane_b_bist_bit_mask[0]),
    .a_read_data_captured (capture_data[31:0]),
    .b_read_data_captured (b_capture_data[31:0]),
    .fail                 (lane_fail[0])
  );

  bist_collar #(
    .DATA_WIDTH (32),
    .TWO_PORT   (1'b1)
  ) u_collar_lane1 (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .mbist_mode           (mbist_mode),
    .bist_cmd             (bist_cmd),
    .a_bist_enable        (lane_a_bist_enable[1]),
    .a_bist_memory_enable (lane_a_bist_memory_enable[1]),
    .a_bist_write         (lane_a_bist_write[1]),
    .a_bist_read          (lane_a_bist_read[1]),
    .a_bist_address       (lane_a_bist_address[1]),
    .a_bist_write_data    (lane_a_bist_write_data[1]),
    .a_bist_bit_mask      (lane_a_bist_bit_mask[1]),
    .b_bist_enable        (lane_b_bist_enable[1]),
    .b_bist_memory_enable (lane_b_bist_memory_enable[1]),
    .b_bist_write         (lane_b_bist_write[1]),
    .b_bist_read          (lane_b_bist_read[1]),
    .b_bist_address       (lane_b_bist_address[1]),
    .b_bist_write_data    (lane_b_bist_write_data[1]),
    .b_bist_bit_mask      (lane_b_bist_bit_mask[1]),
    .a_read_data_captured (capture_data[63:32]),
    .b_read_data_captured (b_capture_data[63:32]),
    .fail                 (lane_fail[1])
  );

  bist_collar #(
    .DATA_WIDTH (32),
    .TWO_PORT   (1'b1)
  ) u_collar_lane2 (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .mbist_mode           (mbist_mode),
    .bist_cmd             (bist_cmd),
    .a_bist_enable        (lane_a_bist_enable[2]),
    .a_bist_memory_enable (lane_a_bist_memory_enable[2]),
    .a_bist_write         (lane_a_bist_write[2]),
    .a_bist_read          (lane_a_bist_read[2]),
    .a_bist_address       (lane_a_bist_address[2]),
    .a_bist_write_data    (lane_a_bist_write_data[2]),
    .a_bist_bit_mask      (lane_a_bist_bit_mask[2]),
    .b_bist_enable        (lane_b_bist_enable[2]),
    .b_bist_memory_enable (lane_b_bist_memory_enable[2]),
    .b_bist_write         (lane_b_bist_write[2]),
    .b_bist_read          (lane_b_bist_read[2]),
    .b_bist_address       (lane_b_bist_address[2]),
    .b_bist_write_data    (lane_b_bist_write_data[2]),
    .b_bist_bit_mask      (lane_b_bist_bit_mask[2]),
    .a_read_data_captured (capture_data[95:64]),
    .b_read_data_captured (b_capture_data[95:64]),
    .fail                 (lane_fail[2])
  );

  bist_collar #(
    .DATA_WIDTH (32),
    .TWO_PORT   (1'b1)
  ) u_collar_lane3 (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .mbist_mode           (mbist_mode),
    .bist_cmd             (bist_cmd),
    .a_bist_enable        (lane_a_bist_enable[3]),
    .a_bist_memory_enable (lane_a_bist_memory_enable[3]),
    .a_bist_write         (lane_a_bist_write[3]),
    .a_bist_read          (lane_a_bist_read[3]),
    .a_bist_address       (lane_a_bist_address[3]),
    .a_bist_write_data    (lane_a_bist_write_data[3]),
    .a_bist_bit_mask      (lane_a_bist_bit_mask[3]),
    .b_bist_enable        (lane_b_bist_enable[3]),
    .b_bist_memory_enable (lane_b_bist_memory_enable[3]),
    .b_bist_write         (lane_b_bist_write[3]),
    .b_bist_read          (lane_b_bist_read[3]),
    .b_bist_address       (lane_b_bist_address[3]),
    .b_bist_write_data    (lane_b_bist_write_data[3]),
    .b_bist_bit_mask      (lane_b_bist_bit_mask[3]),
    .a_read_data_captured (capture_data[127:96]),
    .b_read_data_captured (b_capture_data[127:96]),
    .fail                 (lane_fail[3])
  );

  // MBIST FAIL AND STATUS REGISTERS
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      channel_bist_fail <= '0;
      mbist_done        <= 1'b0;
      mbist_fail        <= 1'b0;
    end else begin
      channel_bist_fail <= {ch3_bist_fail, ch2_bist_fail, ch1_bist_fail, ch0_bist_fail};
      mbist_done        <= mbist_run_done;
      mbist_fail        <= mbist_run_fail;
    end
  end

  // EARLY FAIL
  // A channel collar's sticky fail reaches channel_bist_fail two edges after it is set, through the
  // partition's bist_fail register and this level's own, while the lane collars' reach the
  // controller at once. Their OR is delayed by two registers here, so that every macro's first
  // failing compare reaches mbist_fail after the same number of cycles.
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      buffer_fail_delay <= 2'b00;
    end else begin
      buffer_fail_delay <= {buffer_fail_delay[0], |lane_fail};
    end
  end

  assign mbist_fail_seen = buffer_fail_delay[1] || |channel_bist_fail;

  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
