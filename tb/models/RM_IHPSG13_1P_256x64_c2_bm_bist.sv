// Behavioural model of the single-port 256x64 SRAM macro for simulation.
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  localparam int Width = 64;

  logic [Width-1:0] memory [256];
  logic [Width-1:0] read_data;
  string            instance_name;

  initial instance_name = $sformatf("%m");

  assign A_DOUT = read_data;

  // A two-state simulator has no unknown value, so there the model returns a word that differs from
  // both the old and the new contents. A design that relies on either then fails in both kinds.
  function automatic logic [Width-1:0] unknown_word(logic [Width-1:0] old_word, logic [Width-1:0] new_word);
`ifdef VERILATOR
    if ((old_word ~^ new_word) != '0) begin
      return ~old_word;
    end
    return {old_word[Width-1:1], new_word[0]};
`else
    return 'x;
`endif
  endfunction

  // PIN SELECTION
  logic             select;
  logic             clock;
  logic             enable;
  logic             write;
  logic             read;
  logic [7:0]       address;
  logic [Width-1:0] data;
  logic [Width-1:0] mask;

  assign select  = A_BIST_EN;
  assign clock   = select ? A_BIST_CLK : A_CLK;
  assign enable  = select ? A_BIST_MEN : A_MEN;
  assign write   = select ? A_BIST_WEN : A_WEN;
  assign read    = select ? A_BIST_REN : A_REN;
  assign address = select ? A_BIST_ADDR : A_ADDR;
  assign data    = select ? A_BIST_DIN : A_DIN;
  assign mask    = select ? A_BIST_BM : A_BM;

  // PREVIOUS EDGE
  bit               started;
  logic             select_last;
  bit               request_last;
  bit               write_last;
  logic [7:0]       address_last;
  logic [Width-1:0] mask_last;

  // ACCESS
  // Neither pin set may request an access at the last edge before A_BIST_EN changes or at the first edge
  // after it. Such an access leaves the written bits and the read data unknown. The rule is seen one edge
  // late for the earlier edge, so a read there is only reported.
  always @(posedge clock) begin
    logic [Width-1:0] stored;
    logic [Width-1:0] merged;
    logic [Width-1:0] result;
    bit               request;
    bit               switched;

    request  = (A_MEN && (A_WEN || A_REN)) || (A_BIST_MEN && (A_BIST_WEN || A_BIST_REN));
    switched = started && !$isunknown({select, select_last}) && select != select_last;

    if (switched && (request || request_last)) begin
      $display("%t %s: access within one edge of A_BIST_EN changing, its result is unknown", $time, instance_name);
    end

    if (switched && write_last) begin
      stored = memory[address_last];
      memory[address_last] = (stored & ~mask_last) | (unknown_word(stored, stored) & mask_last);
    end

    write_last = 1'b0;
    if (enable && (write || read)) begin
      stored = memory[address];
      merged = (stored & ~mask) | (data & mask);
      result = write ? merged : stored;

      if (switched) begin
        merged = (stored & ~mask) | (unknown_word(stored, merged) & mask);
        result = unknown_word(stored, result);
      end

      if (write) begin
        memory[address] = merged;
        write_last      = 1'b1;
        address_last    = address;
        mask_last       = mask;
      end

      if (read) begin
        if (sram_fault_pkg::stuck_applies(instance_name, int'(address))) begin
          if (sram_fault_pkg::stuck_bit < 0 || sram_fault_pkg::stuck_bit >= Width) begin
            $error("%s: stuck bit %0d is outside the word", instance_name, sram_fault_pkg::stuck_bit);
          end else begin
            result[sram_fault_pkg::stuck_bit] = sram_fault_pkg::stuck_value[0];
          end
        end
        read_data <= result;
      end
    end

    started      = 1'b1;
    select_last  = select;
    request_last = request;
  end

endmodule
