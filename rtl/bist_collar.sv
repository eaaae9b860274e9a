// BIST collar of one SRAM macro: drives its BIST pins and checks its read data.
module bist_collar
  import tmu_pkg::*;
#(
  parameter int DATA_WIDTH = 32,
  parameter bit TWO_PORT   = 1'b1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  mbist_mode,
  input  logic [14:0]           bist_cmd,

  // PORT A BIST PINS
  output logic                  a_bist_enable,
  output logic                  a_bist_memory_enable,
  output logic                  a_bist_write,
  output logic                  a_bist_read,
  output logic [7:0]            a_bist_address,
  output logic [DATA_WIDTH-1:0] a_bist_write_data,
  output logic [DATA_WIDTH-1:0] a_bist_bit_mask,

  // PORT B BIST PINS
  output logic                  b_bist_enable,
  output logic                  b_bist_memory_enable,
  output logic                  b_bist_write,
  output logic                  b_bist_read,
  output logic [7:0]            b_bist_address,
  output logic [DATA_WIDTH-1:0] b_bist_write_data,
  output logic [DATA_WIDTH-1:0] b_bist_bit_mask,

  // READ DATA AND RESULT
  input  logic [DATA_WIDTH-1:0] a_read_data_captured,
  input  logic [DATA_WIDTH-1:0] b_read_data_captured,
  output logic                  fail
);

  // COMMAND DECODE
  // A one-port collar ignores every command with the port-B bit.
  logic command_valid;
  logic command_write;
  logic command_port_a;
  logic command_port_b;
  logic even_bit;
  logic odd_bit;

  assign command_valid  = bist_cmd[BIST_VALID];
  assign command_write  = bist_cmd[BIST_WRITE];
  assign command_port_a = command_valid && !bist_cmd[BIST_PORT_B];
  assign command_port_b = command_valid && bist_cmd[BIST_PORT_B];

  // Checkerboard bit i is invert ^ i[0] ^ address[0], so even and odd bits each take one value.
  assign even_bit = bist_cmd[BIST_INVERT] ^ (bist_cmd[BIST_CHECKERBOARD] & bist_cmd[BIST_ADDRESS_LSB]);
  assign odd_bit  = bist_cmd[BIST_INVERT] ^ (bist_cmd[BIST_CHECKERBOARD] & ~bist_cmd[BIST_ADDRESS_LSB]);

  // PIN REGISTERS
  logic       enable_reg;
  logic       port_a_write;
  logic       port_a_read;
  logic       port_a_access;
  logic [7:0] address_reg;
  logic       even_reg;
  logic       odd_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_reg    <= 1'b0;
      port_a_write  <= 1'b0;
      port_a_read   <= 1'b0;
      port_a_access <= 1'b0;
      address_reg   <= 8'd0;
      even_reg      <= 1'b0;
      odd_reg       <= 1'b0;
    end else begin
      enable_reg    <= mbist_mode;
      port_a_write  <= command_port_a && command_write;
      port_a_read   <= command_port_a && !command_write;
      port_a_access <= command_port_a;
      address_reg   <= bist_cmd[BIST_ADDRESS_LSB +: 8];
      even_reg      <= even_bit;
      odd_reg       <= odd_bit;
    end
  end

  // PORT A PINS
  assign a_bist_enable        = enable_reg;
  assign a_bist_memory_enable = port_a_access;
  assign a_bist_write         = port_a_write;
  assign a_bist_read          = port_a_read;
  assign a_bist_address       = address_reg;
  assign a_bist_bit_mask      = '1;

  for (genvar bit_index = 0; bit_index < DATA_WIDTH; bit_index++) begin : g_write_data
    assign a_bist_write_data[bit_index] = bit_index[0] ? odd_reg : even_reg;
  end

  // COMPARE DELAY
  // Two stages follow the pin register: the macro latches the command one edge later and the
  // functional capture register holds its data one edge after that.
  logic       compare_reg;
  logic       clear_reg;
  logic [1:0] compare_delay;
  logic [1:0] clear_delay;
  logic [1:0] even_delay;
  logic [1:0] odd_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_reg   <= 1'b0;
      clear_reg     <= 1'b0;
      compare_delay <= 2'b00;
      clear_delay   <= 2'b00;
      even_delay    <= 2'b00;
      odd_delay     <= 2'b00;
    end else begin
      compare_reg   <= bist_cmd[BIST_COMPARE] && (TWO_PORT || !bist_cmd[BIST_PORT_B]);
      clear_reg     <= bist_cmd[BIST_CLEAR];
      compare_delay <= {compare_delay[0], compare_reg};
      clear_delay   <= {clear_delay[0], clear_reg};
      even_delay    <= {even_delay[0], even_reg};
      odd_delay     <= {odd_delay[0], odd_reg};
    end
  end

  // PORT B
  logic [DATA_WIDTH-1:0] read_data;

  if (TWO_PORT) begin : g_port_b
    logic       port_b_write;
    logic       port_b_read;
    logic       port_b_access;
    logic [1:0] port_b_delay;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port_b_write  <= 1'b0;
        port_b_read   <= 1'b0;
        port_b_access <= 1'b0;
        port_b_delay  <= 2'b00;
      end else begin
        port_b_write  <= command_port_b && command_write;
        port_b_read   <= command_port_b && !command_write;
        port_b_access <= command_port_b;
        port_b_delay  <= {port_b_delay[0], port_b_access};
      end
    end

    assign b_bist_enable        = enable_reg;
    assign b_bist_memory_enable = port_b_access;
    assign b_bist_write         = port_b_write;
    assign b_bist_read          = port_b_read;
    assign b_bist_address       = address_reg;
    assign b_bist_write_data    = a_bist_write_data;
    assign b_bist_bit_mask      = '1;
    assign read_data            = port_b_delay[1] ? b_read_data_captured : a_read_data_captured;
  end else begin : g_port_a_only
    assign b_bist_enable        = 1'b0;
    assign b_bist_memory_enable = 1'b0;
    assign b_bist_write         = 1'b0;
    assign b_bist_read          = 1'b0;
    assign b_bist_address       = 8'd0;
    assign b_bist_write_data    = '0;
    assign b_bist_bit_mask      = '0;
    assign read_data            = a_read_data_captured;
  end

  // COMPARE AND STICKY FAIL
  logic [DATA_WIDTH-1:0] expected;
  logic                  mismatch;

  for (genvar bit_index = 0; bit_index < DATA_WIDTH; bit_index++) begin : g_expected
    assign expected[bit_index] = bit_index[0] ? odd_delay[1] : even_delay[1];
  end

  assign mismatch = compare_delay[1] && read_data != expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear_delay[1]) begin
      fail <= mismatch;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
