// Return buffer of 256 words in four two-port SRAMs, with the cut-through register and the drop control.
module return_buffer_2p
  import tmu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // MERGED WORD
  input  logic             merge_valid,
  input  logic [127:0]     merge_data,

  // OUTPUT STAGE
  input  logic [2:0]       stage_words,            // registered occupancy of the output stage
  output logic             capture_valid,
  output logic [127:0]     capture_data,
  output logic             through_valid,
  output logic [127:0]     through_data,

  // BIST PINS, PORT A, ONE ENTRY PER LANE
  input  logic [3:0]       a_bist_enable,
  input  logic [3:0]       a_bist_memory_enable,
  input  logic [3:0]       a_bist_write,
  input  logic [3:0]       a_bist_read,
  input  logic [3:0][7:0]  a_bist_address,
  input  logic [3:0][31:0] a_bist_write_data,
  input  logic [3:0][31:0] a_bist_bit_mask,

  // BIST PINS, PORT B, ONE ENTRY PER LANE
  input  logic [3:0]       b_bist_enable,
  input  logic [3:0]       b_bist_memory_enable,
  input  logic [3:0]       b_bist_write,
  input  logic [3:0]       b_bist_read,
  input  logic [3:0][7:0]  b_bist_address,
  input  logic [3:0][31:0] b_bist_write_data,
  input  logic [3:0][31:0] b_bist_bit_mask,
  output logic [127:0]     b_capture_data,         // port B read data, for the collars alone

  // STATUS
  output logic             word_dropped,           // one pulse per dropped word
  output logic [8:0]       buffer_words,
  output logic             drop_mode
);

  // Drop mode ends 32 places below full, see the specification.
  localparam int RESUME_WORDS = 224;

  logic [8:0]   count;
  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic         gap_pending;
  logic [31:0]  dropped_count;
  logic [31:0]  dropped_count_plus;    // dropped_count + 1, saturated
  logic         read_issued;
  logic [127:0] port_a_data;
  logic [127:0] port_b_data;
  logic         through_clk;

  logic         empty;
  logic         full;
  logic [1:0]   words_on_way;
  logic         room;
  logic         bypass;
  logic         write_gap;
  logic         write_word;
  logic         write;
  logic         read;
  logic         drop_word;
  logic         replace_word;
  logic [8:0]   count_next;
  logic [31:0]  gap_count;
  logic [127:0] gap_word;
  logic [127:0] write_word_data;

  // BUFFER STATE
  assign empty = count == 9'd0;
  assign full  = count[8];

  // OUTPUT STAGE ROOM
  // Words in the stage, words on their way and the new one must fit in four places.
  assign words_on_way = {1'b0, through_valid} + {1'b0, capture_valid} + {1'b0, read_issued};
  assign room         = {1'b0, stage_words} + {2'b0, words_on_way} < 4'(OUTPUT_SLOTS);

  // DECISION
  // Drop mode and a pending gap word both imply at least 223 buffered words, so the
  // bypass needs only the empty test and the gap write never meets a full buffer.
  assign bypass       = merge_valid & empty & room;
  assign drop_word    = merge_valid & (drop_mode | full);
  assign write_gap    = gap_pending & ~drop_mode;
  assign replace_word = write_gap & merge_valid;
  assign write_word   = merge_valid & ~drop_mode & ~full & ~gap_pending & ~bypass;
  assign write        = write_gap | write_word;
  assign read         = ~empty & room;

  assign count_next = count + {8'b0, write} - {8'b0, read};

  // GAP WORD
  // Both counts are held in registers so that the gap word reaches the SRAM data
  // pins through a mux and no adder.
  assign gap_count = merge_valid ? dropped_count_plus : dropped_count;
  assign gap_word  = {64'b0, gap_count, 25'b0, GAP_MARKER};

  // A gap word pending means any write this cycle is the gap word.
  assign write_word_data = gap_pending ? gap_word : merge_data;

  // POINTERS AND FILL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count         <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      count <= count_next;
      if (write) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 8'd1;
      end
    end
  end

  // DROP MODE AND GAP
  // The buffer drains while words still arrive, so drop mode ends 32 places below
  // full. Ending at the first free place would send a gap word for nearly every
  // word read while the receiver takes less than the full rate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_mode          <= 1'b0;
      gap_pending        <= 1'b0;
      dropped_count      <= '0;
      dropped_count_plus <= 32'd1;
      word_dropped       <= 1'b0;
    end else begin
      drop_mode    <= (drop_mode | drop_word) & (count_next > 9'(RESUME_WORDS));
      gap_pending  <= drop_word | (gap_pending & ~write);
      word_dropped <= drop_word | replace_word;
      if (write_gap) begin
        dropped_count      <= '0;
        dropped_count_plus <= 32'd1;
      end else if (drop_word) begin
        dropped_count      <= dropped_count_plus;
        dropped_count_plus <= (&dropped_count_plus) ? dropped_count_plus : dropped_count_plus + 32'd1;
      end
    end
  end

  // SRAMS
  // Port A reads at the read pointer and port B writes at the write pointer. The
  // pointers meet only when the buffer is empty or full, and then nothing is read
  // or nothing is written, so one address never sees both ports at one edge.
  sram_2p_256x32 u_lane0 (
    .clk                  (clk),
    .a_enable             (read),
    .a_write              (1'b0),
    .a_read               (read),
    .a_address            (read_pointer),
    .a_write_data         (32'd0),
    .a_bit_mask           ({32{1'b1}}),
    .a_read_data          (port_a_data[31:0]),
    .a_bist_enable        (a_bist_enable[0]),
    .a_bist_memory_enable (a_bist_memory_enable[0]),
    .a_bist_write         (a_bist_write[0]),
    .a_bist_read          (a_bist_read[0]),
    .a_bist_address       (a_bist_address[0]),
    .a_bist_write_data    (a_bist_write_data[0]),
    .a_bist_bit_mask      (a_bist_bit_mask[0]),
    .b_enable             (write),
    .b_write              (write),
    .b_read               (1'b0),
    .b_address            (write_pointer),
    .b_write_data         (write_word_data[31:0]),
    .b_bit_mask           ({32{1'b1}}),
    .b_read_data          (port_b_data[31:0]),
    .b_bist_enable        (b_bist_enable[0]),
    .b_bist_memory_enable (b_bist_memory_enable[0]),
    .b_bist_write         (b_bist_write[0]),
    .b_bist_read          (b_bist_read[0]),
    .b_bist_address       (b_bist_address[0]),
    .b_bist_write_data    (b_bist_write_data[0]),
    .b_bist_bit_mask      (b_bist_bit_mask[0])
  );

  sram_2p_256x32 u_lane1 (
    .clk                  (clk),
    .a_enable             (read),
    .a_write              (1'b0),
    .a_read               (read),
    .a_address            (read_pointer),
    .a_write_data         (32'd0),
    .a_bit_mask           ({32{1'b1}}),
    .a_read_data          (port_a_data[63:32]),
    .a_bist_enable        (a_bist_enable[1]),
    .a_bist_memory_enable (a_bist_memory_enable[1]),
    .a_bist_write         (a_bist_write[1]),
    .a_bist_read          (a_bist_read[1]),
    .a_bist_address       (a_bist_address[1]),
    .a_bist_write_data    (a_bist_write_data[1]),
    .a_bist_bit_mask      (a_bist_bit_mask[1]),
    .b_enable             (write),
    .b_write              (write),
    .b_read               (1'b0),
    .b_address            (write_pointer),
    .b_write_data         (write_word_data[63:32]),
    .b_bit_mask           ({32{1'b1}}),
    .b_read_data          (port_b_data[63:32]),
    .b_bist_enable        (b_bist_enable[1]),
    .b_bist_memory_enable (b_bist_memory_enable[1]),
    .b_bist_write         (b_bist_write[1]),
    .b_bist_read          (b_bist_read[1]),
    .b_bist_address       (b_bist_address[1]),
    .b_bist_write_data    (b_bist_write_data[1]),
    .b_bist_bit_mask      (b_bist_bit_mask[1])
  );

  sram_2p_256x32 u_lane2 (
    .clk                  (clk),
    .a_enable             (read),
    .a_write              (1'b0),
    .a_read               (read),
    .a_address            (read_pointer),
    .a_write_data         (32'd0),
    .a_bit_mask           ({32{1'b1}}),
    .a_read_data          (port_a_data[95:64]),
    .a_bist_enable        (a_bist_enable[2]),
    .a_bist_memory_enable (a_bist_memory_enable[2]),
    .a_bist_write         (a_bist_write[2]),
    .a_bist_read          (a_bist_read[2]),
    .a_bist_address       (a_bist_address[2]),
    .a_bist_write_data    (a_bist_write_data[2]),
    .a_bist_bit_mask      (a_bist_bit_mask[2]),
    .b_enable             (write),
    .b_write              (write),
    .b_read               (1'b0),
    .b_address            (write_pointer),
    .b_write_data         (write_word_data[95:64]),
    .b_bit_mask           ({32{1'b1}}),
    .b_read_data          (port_b_data[95:64]),
    .b_bist_enable        (b_bist_enable[2]),
    .b_bist_memory_enable (b_bist_memory_enable[2]),
    .b_bist_write         (b_bist_write[2]),
    .b_bist_read          (b_bist_read[2]),
    .b_bist_address       (b_bist_address[2]),
    .b_bist_write_data    (b_bist_write_data[2]),
    .b_bist_bit_mask      (b_bist_bit_mask[2])
  );

  sram_2p_256x32 u_lane3 (
    .clk                  (clk),
    .a_enable             (read),
    .a_write              (1'b0),
    .a_read               (read),
    .a_address            (read_pointer),
    .a_write_data         (32'd0),
    .a_bit_mask           ({32{1'b1}}),
    .a_read_data          (port_a_data[127:96]),
    .a_bist_enable        (a_bist_enable[3]),
    .a_bist_memory_enable (a_bist_memory_enable[3]),
    .a_bist_write         (a_bist_write[3]),
    .a_bist_read          (a_bist_read[3]),
    .a_bist_address       (a_bist_address[3]),
    .a_bist_write_data    (a_bist_write_data[3]),
    .a_bist_bit_mask      (a_bist_bit_mask[3]),
    .b_enable             (write),
    .b_write              (write),
    .b_read               (1'b0),
    .b_address            (write_pointer),
    .b_write_data         (write_word_data[127:96]),
    .b_bit_mask           ({32{1'b1}}),
    .b_read_data          (port_b_data[127:96]),
    .b_bist_enable        (b_bist_enable[3]),
    .b_bist_memory_enable (b_bist_memory_enable[3]),
    .b_bist_write         (b_bist_write[3]),
    .b_bist_read          (b_bist_read[3]),
    .b_bist_address       (b_bist_address[3]),
    .b_bist_write_data    (b_bist_write_data[3]),
    .b_bist_bit_mask      (b_bist_bit_mask[3])
  );

  // READ CAPTURE
  // No reset and no cell before these registers: the read access leaves little of the
  // cycle. They capture every cycle because the BIST collars compare them too, port B's
  // only in MBIST.
  always_ff @(posedge clk) begin
    capture_data   <= port_a_data;
    b_capture_data <= port_b_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued   <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_issued   <= read;
      capture_valid <= read_issued;
    end
  end

  // CUT-THROUGH REGISTER
  clock_gate u_through_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (bypass),
    .test_enable (test_mode),
    .gated_clk   (through_clk)
  );

  always_ff @(posedge through_clk or negedge rst_n) begin
    if (!rst_n) begin
      through_data <= '0;
    end else begin
      through_data <= merge_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      through_valid <= 1'b0;
    end else begin
      through_valid <= bypass;
    end
  end

  assign buffer_words = count;

endmodule
