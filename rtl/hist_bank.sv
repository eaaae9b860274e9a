// One histogram bank: read, increment and write of a 256x32 two-port macro.
module hist_bank (
  input  logic        clk,
  input  logic        edge_rst_n,        // core reset, asserted at a clk edge
  input  logic        test_mode,

  // UPDATE, BIN REGISTERED ONE EDGE BEFORE THE READ
  input  logic        update_valid,
  input  logic [7:0]  update_bin,

  // RING SIDE
  input  logic        clear_start,
  output logic        clear_running,
  input  logic        read_request,
  input  logic [7:0]  read_bin,          // held for the whole access
  output logic        read_done,
  output logic [31:0] read_data,

  // BIST PINS
  input  logic        a_bist_enable,
  input  logic        a_bist_memory_enable,
  input  logic        a_bist_write,
  input  logic        a_bist_read,
  input  logic [7:0]  a_bist_address,
  input  logic [31:0] a_bist_write_data,
  input  logic [31:0] a_bist_bit_mask,
  input  logic        b_bist_enable,
  input  logic        b_bist_memory_enable,
  input  logic        b_bist_write,
  input  logic        b_bist_read,
  input  logic [7:0]  b_bist_address,
  input  logic [31:0] b_bist_write_data,
  input  logic [31:0] b_bist_bit_mask,
  output logic [31:0] a_read_data_captured,
  output logic [31:0] b_read_data_captured
);

  logic        update_clock;
  logic        update_active;
  logic        collision;
  logic        port_a_read;
  logic [7:0]  port_a_address;
  logic [31:0] port_a_data;
  logic        port_b_write;
  logic [7:0]  port_b_address;
  logic [31:0] port_b_write_data;
  logic [31:0] port_b_data;

  logic        valid_read;                 // bin latched by port A
  logic [7:0]  bin_read;
  logic        valid_increment;            // count captured, written at the next edge
  logic [7:0]  bin_increment;
  logic        newer_match;
  logic        older_match;
  logic [31:0] read_plus_one;
  logic [31:0] read_plus_two;
  logic [31:0] newer_plus_one;
  logic [31:0] older_plus_one;
  logic [31:0] incremented;
  logic [31:0] incremented_plus;

  logic        newer_valid;                // write of the last edge
  logic [7:0]  newer_bin;
  logic [31:0] newer_plus;                 // written count plus one, saturated
  logic [31:0] older_plus;                 // the same for the edge before

  logic        read_pending;
  logic        ring_read;
  logic        ring_read_latched;
  logic [7:0]  clear_address;

  // PORT A
  // Port B writes the bin of the update two ahead at the edge that port A
  // would read it. The macro has no collision handling, so the read is left
  // out and the older history register supplies the count.
  assign collision = valid_increment & (bin_increment == update_bin);
  assign port_a_read = ring_read | (update_valid & ~collision);
  assign port_a_address = ring_read ? read_bin : update_bin;

  // CAPTURE REGISTERS
  // Both capture every cycle, with no cell between the macro pins and the flops.
  always_ff @(posedge clk) begin
    a_read_data_captured <= port_a_data;
    b_read_data_captured <= port_b_data;
  end

  // UPDATE PIPELINE
  // Every register in front of the macro pins takes the core reset at a clk
  // edge, so a reset never changes a pin between edges and a write that it
  // meets is either made whole or not made.
  assign update_active = update_valid | valid_read | valid_increment | newer_valid;

  clock_gate u_gate (
    .clk         (clk),
    .rst_n       (edge_rst_n),
    .enable      (update_active),
    .test_enable (test_mode),
    .gated_clk   (update_clock)
  );

  always_ff @(posedge update_clock) begin
    if (!edge_rst_n) begin
      valid_read <= 1'b0;
      bin_read <= '0;
      valid_increment <= 1'b0;
      bin_increment <= '0;
      newer_match <= 1'b0;
      older_match <= 1'b0;
    end else begin
      valid_read <= update_valid;
      bin_read <= update_bin;
      valid_increment <= valid_read;
      bin_increment <= bin_read;
      newer_match <= valid_read & valid_increment & (bin_increment == bin_read);
      older_match <= valid_read & newer_valid & (newer_bin == bin_read);
    end
  end

  // INCREMENT
  // The history keeps each written count already plus one, so the match
  // registers drive only the last select in front of port B, and every adder
  // starts at a register. The same select over the counts plus two loads the
  // history for the next edge.
  assign read_plus_one = (&a_read_data_captured) ? a_read_data_captured : a_read_data_captured + 32'd1;
  assign read_plus_two = (&a_read_data_captured[31:1]) ? {32{1'b1}} : a_read_data_captured + 32'd2;
  assign newer_plus_one = (&newer_plus) ? newer_plus : newer_plus + 32'd1;
  assign older_plus_one = (&older_plus) ? older_plus : older_plus + 32'd1;

  always_comb begin
    if (newer_match) begin
      incremented = newer_plus;
      incremented_plus = newer_plus_one;
    end else if (older_match) begin
      incremented = older_plus;
      incremented_plus = older_plus_one;
    end else begin
      incremented = read_plus_one;
      incremented_plus = read_plus_two;
    end
  end

  // WRITE HISTORY
  always_ff @(posedge update_clock) begin
    if (!edge_rst_n) begin
      newer_valid <= 1'b0;
      newer_bin <= '0;
    end else begin
      newer_valid <= valid_increment;
      newer_bin <= bin_increment;
    end
  end

  // The counts are used only behind a match, which the reset clears.
  always_ff @(posedge update_clock) begin
    newer_plus <= incremented_plus;
    older_plus <= newer_plus;
  end

  // PORT B
  assign port_b_write = clear_running | valid_increment;
  assign port_b_address = clear_running ? clear_address : bin_increment;
  assign port_b_write_data = clear_running ? 32'd0 : incremented;

  // CLEAR ENGINE
  // A new clear restarts from bin 0.
  always_ff @(posedge clk) begin
    if (!edge_rst_n) begin
      clear_running <= 1'b0;
      clear_address <= '0;
    end else if (clear_start) begin
      clear_running <= 1'b1;
      clear_address <= '0;
    end else if (clear_running) begin
      clear_running <= ~&clear_address;
      clear_address <= clear_address + 8'd1;
    end
  end

  // RING READ
  // A read that arrives during a clear waits for its last write.
  always_ff @(posedge clk) begin
    if (!edge_rst_n) begin
      read_pending <= 1'b0;
      ring_read <= 1'b0;
      ring_read_latched <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_pending <= (read_pending | read_request) & clear_running;
      ring_read <= (read_pending | read_request) & ~clear_running;
      ring_read_latched <= ring_read;
      read_done <= ring_read_latched;
    end
  end

  assign read_data = a_read_data_captured;

  // MACRO
  sram_2p_256x32 u_ram (
    .clk                  (clk),
    .a_enable             (port_a_read),
    .a_write              (1'b0),
    .a_read               (port_a_read),
    .a_address            (port_a_address),
    .a_write_data         (32'd0),
    .a_bit_mask           ({32{1'b1}}),
    .a_read_data          (port_a_data),
    .a_bist_enable        (a_bist_enable),
    .a_bist_memory_enable (a_bist_memory_enable),
    .a_bist_write         (a_bist_write),
    .a_bist_read          (a_bist_read),
    .a_bist_address       (a_bist_address),
    .a_bist_write_data    (a_bist_write_data),
    .a_bist_bit_mask      (a_bist_bit_mask),
    .b_enable             (port_b_write),
    .b_write              (port_b_write),
    .b_read               (1'b0),
    .b_address            (port_b_address),
    .b_write_data         (port_b_write_data),
    .b_bit_mask           ({32{1'b1}}),
    .b_read_data          (port_b_data),
    .b_bist_enable        (b_bist_enable),
    .b_bist_memory_enable (b_bist_memory_enable),
    .b_bist_write         (b_bist_write),
    .b_bist_read          (b_bist_read),
    .b_bist_address       (b_bist_address),
    .b_bist_write_data    (b_bist_write_data),
    .b_bist_bit_mask      (b_bist_bit_mask)
  );

endmodule
