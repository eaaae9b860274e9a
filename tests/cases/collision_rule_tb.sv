module collision_rule_tb;

  logic        clk = 1'b0;
  logic        a_enable = 1'b0;
  logic        a_read = 1'b0;
  logic [7:0]  a_address = '0;
  logic [31:0] a_read_data;
  logic        b_enable = 1'b0;
  logic        b_write = 1'b0;
  logic [7:0]  b_address = '0;
  logic [31:0] b_write_data = '0;
  logic [31:0] b_read_data;
  int          legal_collisions;

  always #5 clk = ~clk;

  // Port A reads and port B writes, as in the return buffer's lanes.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_enable),
    .A_WEN       (1'b0),
    .A_REN       (a_read),
    .A_ADDR      (a_address),
    .A_DIN       ('0),
    .A_DLY       (1'b1),
    .A_DOUT      (a_read_data),
    .A_BM        ('1),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (clk),
    .B_MEN       (b_enable),
    .B_WEN       (b_write),
    .B_REN       (1'b0),
    .B_ADDR      (b_address),
    .B_DIN       (b_write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (b_read_data),
    .B_BM        ('1),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic idle();
    a_enable = 1'b0;
    a_read   = 1'b0;
    b_enable = 1'b0;
    b_write  = 1'b0;
  endtask

  task automatic write_word(logic [7:0] address, logic [31:0] data);
    b_enable     = 1'b1;
    b_write      = 1'b1;
    b_address    = address;
    b_write_data = data;
  endtask

  task automatic read_word(logic [7:0] address);
    a_enable  = 1'b1;
    a_read    = 1'b1;
    a_address = address;
  endtask

  initial begin
    sram_fault_pkg::collision_check = 1;
    step();

    // LEGAL SEQUENCE
    // A write at one edge and the read of that address at the next, with a write elsewhere beside the
    // read, as at occupancy 1.
    write_word(8'd5, 32'h1234_5678);
    step();
    read_word(8'd5);
    write_word(8'd6, 32'h9ABC_DEF0);
    step();
    idle();
    step();
    legal_collisions = sram_fault_pkg::collisions;
    if (a_read_data !== 32'h1234_5678) $display("FAIL read at the edge after the write returned %h", a_read_data);
    $display("legal sequence: %0d collisions flagged, read %h", legal_collisions, a_read_data);

    // BAD INPUT
    // Both ports at address 7 at one edge. The model must raise its error here, which stops the
    // simulation unless the error limit lets it go on.
    read_word(8'd7);
    write_word(8'd7, 32'h0BAD_0BAD);
    step();
    idle();
    step();
    $display("bad input: %0d collisions flagged", sram_fault_pkg::collisions - legal_collisions);
    if (legal_collisions != 0 || sram_fault_pkg::collisions - legal_collisions != 1) begin
      $fatal(1, "collision rule: expected none in the legal sequence and one for the bad input");
    end
    $display("collision rule: the same-edge access was flagged once");
    $finish;
  end

endmodule
