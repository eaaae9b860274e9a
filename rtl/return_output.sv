// Return stream output register with three skid entries behind it.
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
  output logic [2:0]   stage_words     // output register and skid entries in use
);

  logic [2:0][127:0] skid_data;
  logic [1:0]        skid_read;         // 0 to 2
  logic [1:0]        skid_write;        // 0 to 2

  logic [1:0]        arriving;
  logic [127:0]      first_word;
  logic              skid_nonempty;
  logic              available;
  logic              load;
  logic              take;
  logic              pop;
  logic [1:0]        skid_write_second;
  logic [127:0]      skid_head;

  assign arriving      = {1'b0, capture_valid} + {1'b0, through_valid};
  assign first_word    = capture_valid ? capture_data : through_data;
  assign skid_nonempty = stage_words[2] | stage_words[1];
  assign available     = skid_nonempty | capture_valid | through_valid;

  // OUTPUT REGISTER
  // ret_ready reaches the load enable through one gate, so its path from the pin stays short.
  assign load = ret_ready | ~ret_valid;
  assign pop  = ret_ready & ret_valid;
  assign take = load & available;

  always_comb begin
    case (skid_read)
      2'd1:    skid_head = skid_data[1];
      2'd2:    skid_head = skid_data[2];
      default: skid_head = skid_data[0];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      ret_data  <= '0;
    end else if (load) begin
      ret_valid <= available;
      ret_data  <= skid_nonempty ? skid_head : first_word;
    end
  end

  // SKID ENTRIES
  // Every arriving word is written at the skid's tail, also when the output register
  // takes it at once, so that the write enables do not depend on ret_ready. The skid
  // read pointer then steps past a word that went straight to the output register.
  assign skid_write_second = (skid_write == 2'd2) ? 2'd0 : skid_write + 2'd1;

  for (genvar entry = 0; entry < 3; entry++) begin : g_skid
    logic entry_write;
    logic entry_clk;

    assign entry_write = (arriving != 2'd0 && skid_write == 2'(entry))
                       || (arriving == 2'd2 && skid_write_second == 2'(entry));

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
        skid_data[entry] <= '0;
      end else begin
        skid_data[entry] <= (skid_write == 2'(entry)) ? first_word : through_data;
      end
    end
  end

  // POINTERS AND OCCUPANCY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_read   <= '0;
      skid_write  <= '0;
      stage_words <= '0;
    end else begin
      if (take) begin
        skid_read <= (skid_read == 2'd2) ? 2'd0 : skid_read + 2'd1;
      end
      case (arriving)
        2'd1:    skid_write <= skid_write_second;
        2'd2:    skid_write <= (skid_write_second == 2'd2) ? 2'd0 : skid_write_second + 2'd1;
        default: skid_write <= skid_write;
      endcase
      stage_words <= stage_words + {1'b0, arriving} - {2'b0, pop};
    end
  end

endmodule
