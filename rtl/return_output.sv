// Return stream output stage: four entries, the oldest shown on the pins.
module return_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // ARRIVING WORDS
  // When both arrive at one edge, the captured read is the older word.
  input  logic         capture_valid,
  input  logic [127:0] capture_data,
  input  logic         through_valid,
  input  logic [127:0] through_data,

  // RETURN STREAM
  input  logic         ret_ready,
  output logic         ret_valid,
  output logic [127:0] ret_data,

  // ROOM UPSTREAM
  output logic [2:0]   stage_words     // entries in use, the shown word included
);

  logic [3:0][127:0] entry_data;
  logic [1:0]        head;              // entry on the pins
  logic [1:0]        tail;              // next free entry

  logic [1:0]        arriving;
  logic [127:0]      first_word;
  logic [1:0]        tail_second;
  logic              pop;
  logic [2:0]        words_kept;
  logic              valid_if_pop;
  logic              valid_if_hold;

  assign arriving    = {1'b0, capture_valid} + {1'b0, through_valid};
  assign first_word  = capture_valid ? capture_data : through_data;
  assign tail_second = tail + 2'd1;

  // OUTPUT SELECT
  // The pins show the head entry through a select whose control is a
  // register, so ret_ready reaches only the pointer and occupancy flops and
  // never the 128 data bits.
  assign ret_data = entry_data[head];

  // ENTRIES
  // Words are written at the tail whether or not ret_ready takes the head, so
  // no write enable depends on ret_ready. Upstream sends a word only when the
  // stage has room for it, so the tail never reaches a shown word.
  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic entry_write;
    logic entry_clk;

    assign entry_write = (arriving != 2'd0 && tail == 2'(entry))
                       || (arriving == 2'd2 && tail_second == 2'(entry));

    clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (entry_write),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    // The second of two arriving words is always the cut-through word.
    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_data[entry] <= '0;
      end else begin
        entry_data[entry] <= (tail == 2'(entry)) ? first_word : through_data;
      end
    end
  end

  // POINTERS AND OCCUPANCY
  // Both outcomes of ret_valid are formed ahead of ret_ready, which picks one.
  assign pop           = ret_ready & ret_valid;
  assign words_kept    = stage_words + {1'b0, arriving};
  assign valid_if_pop  = words_kept > 3'd1;
  assign valid_if_hold = words_kept != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head        <= '0;
      tail        <= '0;
      stage_words <= '0;
      ret_valid   <= 1'b0;
    end else begin
      head        <= head + {1'b0, pop};
      tail        <= tail + arriving;
      stage_words <= words_kept - {2'b0, pop};
      ret_valid   <= pop ? valid_if_pop : valid_if_hold;
    end
  end

endmodule
