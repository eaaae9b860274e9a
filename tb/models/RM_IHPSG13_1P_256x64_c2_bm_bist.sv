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

  // Both pin sets reach the array and the read data from processes of their own clocks.
  // verilator lint_off MULTIDRIVEN
  logic [Width-1:0] memory [256];
  logic [Width-1:0] read_data;
  // verilator lint_on MULTIDRIVEN
  string            instance_name;

  initial instance_name = $sformatf("%m");

  assign A_DOUT = read_data;

  // An undefined result is a word that differs from both the old and the new contents, so a design that
  // relies on either fails in a two-state simulator as well as in a four-state one.
  function automatic logic [Width-1:0] unknown_word(logic [Width-1:0] old_word, logic [Width-1:0] new_word);
    if ((old_word ~^ new_word) != '0) begin
      return ~old_word;
    end
    return {old_word[Width-1:1], new_word[0]};
  endfunction

  // PREVIOUS EDGE PER PIN SET
  // Index 0 is the functional pin set on A_CLK, index 1 the BIST pin set on A_BIST_CLK.
  bit               started      [2];
  logic             select_last  [2];
  bit               request_last [2];
  bit               write_last   [2];
  logic [7:0]       address_last [2];
  logic [Width-1:0] mask_last    [2];

  // ACCESS
  // Each pin set acts at the edges of its own clock and only while A_BIST_EN selects it. Neither pin set
  // may request an access at the last edge before A_BIST_EN changes or at the first edge after it. Such
  // an access leaves the written bits and the read data undefined. The rule is seen one edge late for the
  // earlier edge, so a read there is only reported.
  task automatic access(bit set, logic select, logic enable, logic write, logic read, logic [7:0] address,
                        logic [Width-1:0] data, logic [Width-1:0] mask);
    logic [Width-1:0] stored;
    logic [Width-1:0] merged;
    logic [Width-1:0] result;
    bit               request;
    bit               switched;

    request  = enable && (write || read);
    switched = started[set] && !$isunknown({select, select_last[set]}) && select != select_last[set];

    if (switched && (request || request_last[set])) begin
      $display("%t %s: %s access within one edge of A_BIST_EN changing, its result is undefined", $time,
               instance_name, set ? "BIST" : "functional");
    end

    if (switched && write_last[set]) begin
      stored = memory[address_last[set]];
      memory[address_last[set]] = (stored & ~mask_last[set]) | (unknown_word(stored, stored) & mask_last[set]);
    end

    write_last[set] = 1'b0;
    if (select === set && request) begin
      stored = memory[address];
      merged = (stored & ~mask) | (data & mask);
      result = write ? merged : stored;

      if (switched) begin
        merged = (stored & ~mask) | (unknown_word(stored, merged) & mask);
        result = unknown_word(stored, result);
      end

      if (write) begin
        memory[address]      = merged;
        write_last[set]      = 1'b1;
        address_last[set]    = address;
        mask_last[set]       = mask;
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

    started[set]      = 1'b1;
    select_last[set]  = select;
    request_last[set] = request;
  endtask

  // The pin clocks trigger the accesses directly. A clock selected inside the model would rise one
  // evaluation later than the pin and could see registers that the same edge has already updated.
  always @(posedge A_CLK) begin
    access(0, A_BIST_EN, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM);
  end

  always @(posedge A_BIST_CLK) begin
    access(1, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);
  end

endmodule
