// Return buffer of 256 words in two single-port SRAMs, with the cut-through register and the drop control.
module return_buffer
  import tmu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // MERGED WORD
  input  logic         merge_valid,
  input  logic [127:0] merge_data,

  // OUTPUT STAGE
  input  logic [2:0]   stage_words,    // registered occupancy of the output stage
  output logic         capture_valid,
  output logic [127:0] capture_data,
  output logic         through_valid,
  output logic [127:0] through_data,

  // BIST PINS, LOW HALF
  input  logic         low_bist_enable,
  input  logic         low_bist_memory_enable,
  input  logic         low_bist_write,
  input  logic         low_bist_read,
  input  logic [7:0]   low_bist_address,
  input  logic [63:0]  low_bist_write_data,
  input  logic [63:0]  low_bist_bit_mask,

  // BIST PINS, HIGH HALF
  input  logic         high_bist_enable,
  input  logic         high_bist_memory_enable,
  input  logic         high_bist_write,
  input  logic         high_bist_read,
  input  logic [7:0]   high_bist_address,
  input  logic [63:0]  high_bist_write_data,
  input  logic [63:0]  high_bist_bit_mask,

  // STATUS
  output logic         word_dropped,   // one pulse per dropped word
  output logic [8:0]   buffer_words,
  output logic         drop_mode
);

  logic [8:0]   count;
  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic         gap_pending;
  logic [31:0]  dropped_count;
  logic [31:0]  dropped_count_plus;    // dropped_count + 1, saturated
  logic         read_issued;
  logic [63:0]  capture_low;
  logic [63:0]  capture_high;
  logic [63:0]  read_data_low;
  logic [63:0]  read_data_high;
  logic         through_clk;

  logic         empty;
  logic         full;
  logic [1:0]   words_on_way;
  logic         room;
  logic         bypass;
  logic         write_candidate;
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
  logic [7:0]   address;
  logic         enable;

  // BUFFER STATE
  assign empty = count == 9'd0;
  assign full  = count[8];

  // OUTPUT STAGE ROOM
  // Words in the stage, words on their way and the new one must fit in four places.
  assign words_on_way = {1'b0, through_valid} + {1'b0, capture_valid} + {1'b0, read_issued};
  assign room         = {1'b0, stage_words} + {2'b0, words_on_way} < 4'(OUTPUT_SLOTS);

  // DECISION
  // Drop mode and a pending gap word both imply at least 128 buffered words, so the
  // bypass needs only the empty test and the gap write never meets a full buffer.
  assign bypass          = merge_valid & empty & room;
  assign drop_word       = merge_valid & (drop_mode | full);
  assign write_gap       = gap_pending & ~drop_mode;
  assign replace_word    = write_gap & merge_valid;
  assign write_candidate = write_gap | (merge_valid & ~drop_mode & ~full);
  assign write_word      = merge_valid & ~drop_mode & ~full & ~gap_pending & ~bypass;
  assign write           = write_gap | write_word;
  assign read            = ~write & ~empty & room;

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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_mode          <= 1'b0;
      gap_pending        <= 1'b0;
      dropped_count      <= '0;
      dropped_count_plus <= 32'd1;
      word_dropped       <= 1'b0;
    end else begin
      drop_mode    <= (drop_mode | drop_word) & (count_next > 9'(BUFFER_RESUME));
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
  // The address follows the write candidate, which skips the room test. A candidate
  // that does not write is a bypass, and then the buffer is empty and nothing is read.
  assign address = write_candidate ? write_pointer : read_pointer;
  assign enable  = write | read;

  sram_1p_256x64 u_ram_low (
    .clk                  (clk),
    .a_enable             (enable),
    .a_write              (write),
    .a_read               (read),
    .a_address            (address),
    .a_write_data         (write_word_data[63:0]),
    .a_bit_mask           ('1),
    .a_read_data          (read_data_low),
    .a_bist_enable        (low_bist_enable),
    .a_bist_memory_enable (low_bist_memory_enable),
    .a_bist_write         (low_bist_write),
    .a_bist_read          (low_bist_read),
    .a_bist_address       (low_bist_address),
    .a_bist_write_data    (low_bist_write_data),
    .a_bist_bit_mask      (low_bist_bit_mask)
  );

  sram_1p_256x64 u_ram_high (
    .clk                  (clk),
    .a_enable             (enable),
    .a_write              (write),
    .a_read               (read),
    .a_address            (address),
    .a_write_data         (write_word_data[127:64]),
    .a_bit_mask           ('1),
    .a_read_data          (read_data_high),
    .a_bist_enable        (high_bist_enable),
    .a_bist_memory_enable (high_bist_memory_enable),
    .a_bist_write         (high_bist_write),
    .a_bist_read          (high_bist_read),
    .a_bist_address       (high_bist_address),
    .a_bist_write_data    (high_bist_write_data),
    .a_bist_bit_mask      (high_bist_bit_mask)
  );

  // READ CAPTURE
  // No reset and no cell before these registers: the read access leaves little of the
  // cycle. They capture every cycle because the BIST collars compare them too.
  always_ff @(posedge clk) begin
    capture_low  <= read_data_low;
    capture_high <= read_data_high;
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

  assign capture_data = {capture_high, capture_low};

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
