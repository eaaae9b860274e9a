// Top level of Decorah-TMU with the four channel partitions, the return path, MBIST and ring node 0.
module decorah_tmu (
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
  logic         buffer_low_fail;
  logic         buffer_high_fail;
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
  logic         through_valid;
  logic [127:0] through_data;
  logic         word_dropped;
  logic [8:0]   buffer_words;
  logic         drop_mode;

  logic         low_bist_enable;
  logic         low_bist_memory_enable;
  logic         low_bist_write;
  logic         low_bist_read;
  logic [7:0]   low_bist_address;
  logic [63:0]  low_bist_write_data;
  logic [63:0]  low_bist_bit_mask;
  logic         high_bist_enable;
  logic         high_bist_memory_enable;
  logic         high_bist_write;
  logic         high_bist_read;
  logic [7:0]   high_bist_address;
  logic [63:0]  high_bist_write_data;
  logic [63:0]  high_bist_bit_mask;
  logic         low_port_b_enable;       // port-B pins of a one-port collar, left open
  logic         low_port_b_memory_enable;
  logic         low_port_b_write;
  logic         low_port_b_read;
  logic [7:0]   low_port_b_address;
  logic [63:0]  low_port_b_write_data;
  logic [63:0]  low_port_b_bit_mask;
  logic         high_port_b_enable;
  logic         high_port_b_memory_enable;
  logic         high_port_b_write;
  logic         high_port_b_read;
  logic [7:0]   high_port_b_address;
  logic [63:0]  high_port_b_write_data;
  logic [63:0]  high_port_b_bit_mask;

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

  top_regs u_regs (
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
    .mbist_fail_vector ({buffer_high_fail, buffer_low_fail, channel_bist_fail}),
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

  return_buffer u_buffer (
    .clk                     (clk),
    .rst_n                   (core_reset_n),
    .test_mode               (test_mode),
    .merge_valid             (merge_valid),
    .merge_data              (merge_data),
    .stage_words             (stage_words),
    .capture_valid           (capture_valid),
    .capture_data            (capture_data),
    .through_valid           (through_valid),
    .through_data            (through_data),
    .low_bist_enable         (low_bist_enable),
    .low_bist_memory_enable  (low_bist_memory_enable),
    .low_bist_write          (low_bist_write),
    .low_bist_read           (low_bist_read),
    .low_bist_address        (low_bist_address),
    .low_bist_write_data     (low_bist_write_data),
    .low_bist_bit_mask       (low_bist_bit_mask),
    .high_bist_enable        (high_bist_enable),
    .high_bist_memory_enable (high_bist_memory_enable),
    .high_bist_write         (high_bist_write),
    .high_bist_read          (high_bist_read),
    .high_bist_address       (high_bist_address),
    .high_bist_write_data    (high_bist_write_data),
    .high_bist_bit_mask      (high_bist_bit_mask),
    .word_dropped            (word_dropped),
    .buffer_words            (buffer_words),
    .drop_mode               (drop_mode)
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
    .DATA_WIDTH (64),
    .TWO_PORT   (1'b0)
  ) u_collar_low (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .mbist_mode           (mbist_mode),
    .bist_cmd             (bist_cmd),
    .a_bist_enable        (low_bist_enable),
    .a_bist_memory_enable (low_bist_memory_enable),
    .a_bist_write         (low_bist_write),
    .a_bist_read          (low_bist_read),
    .a_bist_address       (low_bist_address),
    .a_bist_write_data    (low_bist_write_data),
    .a_bist_bit_mask      (low_bist_bit_mask),
    .b_bist_enable        (low_port_b_enable),
    .b_bist_memory_enable (low_port_b_memory_enable),
    .b_bist_write         (low_port_b_write),
    .b_bist_read          (low_port_b_read),
    .b_bist_address       (low_port_b_address),
    .b_bist_write_data    (low_port_b_write_data),
    .b_bist_bit_mask      (low_port_b_bit_mask),
    .a_read_data_captured (capture_data[63:0]),
    .b_read_data_captured (64'd0),
    .fail                 (buffer_low_fail)
  );

  bist_collar #(
    .DATA_WIDTH (64),
    .TWO_PORT   (1'b0)
  ) u_collar_high (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .mbist_mode           (mbist_mode),
    .bist_cmd             (bist_cmd),
    .a_bist_enable        (high_bist_enable),
    .a_bist_memory_enable (high_bist_memory_enable),
    .a_bist_write         (high_bist_write),
    .a_bist_read          (high_bist_read),
    .a_bist_address       (high_bist_address),
    .a_bist_write_data    (high_bist_write_data),
    .a_bist_bit_mask      (high_bist_bit_mask),
    .b_bist_enable        (high_port_b_enable),
    .b_bist_memory_enable (high_port_b_memory_enable),
    .b_bist_write         (high_port_b_write),
    .b_bist_read          (high_port_b_read),
    .b_bist_address       (high_port_b_address),
    .b_bist_write_data    (high_port_b_write_data),
    .b_bist_bit_mask      (high_port_b_bit_mask),
    .a_read_data_captured (capture_data[127:64]),
    .b_read_data_captured (64'd0),
    .fail                 (buffer_high_fail)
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
  // partition's bist_fail register and this level's own, while the buffer collars' reach the
  // controller at once. Their OR is delayed by two registers here, so that every macro's first
  // failing compare reaches mbist_fail after the same number of cycles.
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      buffer_fail_delay <= 2'b00;
    end else begin
      buffer_fail_delay <= {buffer_fail_delay[0], buffer_high_fail | buffer_low_fail};
    end
  end

  assign mbist_fail_seen = buffer_fail_delay[1] || |channel_bist_fail;

  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
