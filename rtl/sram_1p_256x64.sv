// Single-port 256x64 SRAM with its BIST port brought out.
module sram_1p_256x64 (
  input  logic        clk,

  // FUNCTIONAL PORT
  input  logic        a_enable,
  input  logic        a_write,
  input  logic        a_read,
  input  logic [7:0]  a_address,
  input  logic [63:0] a_write_data,
  input  logic [63:0] a_bit_mask,
  output logic [63:0] a_read_data,

  // BIST PORT
  input  logic        a_bist_enable,
  input  logic        a_bist_memory_enable,
  input  logic        a_bist_write,
  input  logic        a_bist_read,
  input  logic [7:0]  a_bist_address,
  input  logic [63:0] a_bist_write_data,
  input  logic [63:0] a_bist_bit_mask
);

  // DLY is tied to 1 as the datasheet asks.
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_enable),
    .A_WEN       (a_write),
    .A_REN       (a_read),
    .A_ADDR      (a_address),
    .A_DIN       (a_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_read_data),
    .A_BM        (a_bit_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (a_bist_enable),
    .A_BIST_MEN  (a_bist_memory_enable),
    .A_BIST_WEN  (a_bist_write),
    .A_BIST_REN  (a_bist_read),
    .A_BIST_ADDR (a_bist_address),
    .A_BIST_DIN  (a_bist_write_data),
    .A_BIST_BM   (a_bist_bit_mask)
  );

endmodule
