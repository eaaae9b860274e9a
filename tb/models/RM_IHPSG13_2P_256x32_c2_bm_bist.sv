// Behavioural model of the two-port 256x32 SRAM macro for simulation, without collision handling.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  localparam int Width = 32;

  // Both port processes write the array, as the two ports of the macro do.
  // verilator lint_off MULTIDRIVEN
  logic [Width-1:0] memory [256];
  // verilator lint_on MULTIDRIVEN
  string            instance_name;

  initial instance_name = $sformatf("%m");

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

  function automatic logic [Width-1:0] stuck_read(logic [Width-1:0] word, logic [7:0] address);
    logic [Width-1:0] result = word;
    if (sram_fault_pkg::stuck_applies(instance_name, int'(address))) begin
      if (sram_fault_pkg::stuck_bit < 0 || sram_fault_pkg::stuck_bit >= Width) begin
        $error("%s: stuck bit %0d is outside the word", instance_name, sram_fault_pkg::stuck_bit);
      end else begin
        result[sram_fault_pkg::stuck_bit] = sram_fault_pkg::stuck_value[0];
      end
    end
    return result;
  endfunction

  // COLLISION RECORDS
  // The two port processes run in either order at a shared edge. Each notes its access with the time,
  // and the one that runs second finds the other's note. It then makes unknown its own colliding read,
  // the read data of the port that ran first (through that port's corrupt_time), or the bits that both
  // ports write.
  time              a_access_time    = '1;
  logic [7:0]       a_access_address;
  bit               a_access_write;
  bit               a_access_read;
  logic [Width-1:0] a_access_mask;
  logic [Width-1:0] a_access_old;
  time              b_access_time    = '1;
  logic [7:0]       b_access_address;
  bit               b_access_write;
  bit               b_access_read;
  logic [Width-1:0] b_access_mask;
  logic [Width-1:0] b_access_old;

  // READ DATA
  logic [Width-1:0] a_read_data;
  time              a_read_time      = 0;
  logic [Width-1:0] a_corrupt_word;
  time              a_corrupt_time   = '1;
  logic [Width-1:0] b_read_data;
  time              b_read_time      = 0;
  logic [Width-1:0] b_corrupt_word;
  time              b_corrupt_time   = '1;

  assign A_DOUT = (a_corrupt_time == a_read_time) ? a_corrupt_word : a_read_data;
  assign B_DOUT = (b_corrupt_time == b_read_time) ? b_corrupt_word : b_read_data;

  // PORT A PIN SELECTION
  logic             a_select;
  logic             a_clock;
  logic             a_enable;
  logic             a_write;
  logic             a_read;
  logic [7:0]       a_address;
  logic [Width-1:0] a_data;
  logic [Width-1:0] a_mask;

  assign a_select  = A_BIST_EN;
  assign a_clock   = a_select ? A_BIST_CLK : A_CLK;
  assign a_enable  = a_select ? A_BIST_MEN : A_MEN;
  assign a_write   = a_select ? A_BIST_WEN : A_WEN;
  assign a_read    = a_select ? A_BIST_REN : A_REN;
  assign a_address = a_select ? A_BIST_ADDR : A_ADDR;
  assign a_data    = a_select ? A_BIST_DIN : A_DIN;
  assign a_mask    = a_select ? A_BIST_BM : A_BM;

  // PORT B PIN SELECTION
  logic             b_select;
  logic             b_clock;
  logic             b_enable;
  logic             b_write;
  logic             b_read;
  logic [7:0]       b_address;
  logic [Width-1:0] b_data;
  logic [Width-1:0] b_mask;

  assign b_select  = B_BIST_EN;
  assign b_clock   = b_select ? B_BIST_CLK : B_CLK;
  assign b_enable  = b_select ? B_BIST_MEN : B_MEN;
  assign b_write   = b_select ? B_BIST_WEN : B_WEN;
  assign b_read    = b_select ? B_BIST_REN : B_REN;
  assign b_address = b_select ? B_BIST_ADDR : B_ADDR;
  assign b_data    = b_select ? B_BIST_DIN : B_DIN;
  assign b_mask    = b_select ? B_BIST_BM : B_BM;

  // PORT A ACCESS
  // Neither pin set of a port may request an access at the last edge before its BIST_EN changes or at the
  // first edge after it. Such an access leaves the written bits and the read data unknown. The rule is seen
  // one edge late for the earlier edge, so a read there is only reported.
  bit               a_started;
  logic             a_select_last;
  bit               a_request_last;
  bit               a_write_last;
  logic [7:0]       a_address_last;
  logic [Width-1:0] a_mask_last;

  always @(posedge a_clock) begin
    logic [Width-1:0] stored;
    logic [Width-1:0] merged;
    logic [Width-1:0] result;
    logic [Width-1:0] overlap;
    bit               request;
    bit               switched;
    bit               shared;

    request  = (A_MEN && (A_WEN || A_REN)) || (A_BIST_MEN && (A_BIST_WEN || A_BIST_REN));
    switched = a_started && !$isunknown({a_select, a_select_last}) && a_select != a_select_last;

    if (switched && (request || a_request_last)) begin
      $display("%t %s: port A access within one edge of A_BIST_EN changing, its result is unknown", $time, instance_name);
    end

    if (switched && a_write_last) begin
      stored = memory[a_address_last];
      memory[a_address_last] = (stored & ~a_mask_last) | (unknown_word(stored, stored) & a_mask_last);
    end

    a_write_last = 1'b0;
    if (a_enable && (a_write || a_read)) begin
      shared = b_access_time == $time && b_access_address == a_address;
      stored = memory[a_address];
      merged = (stored & ~a_mask) | (a_data & a_mask);
      result = a_write ? merged : stored;

      if (switched) begin
        merged = (stored & ~a_mask) | (unknown_word(stored, merged) & a_mask);
        result = unknown_word(stored, result);
      end

      if (a_write) begin
        if (shared && b_access_write) begin
          overlap = a_mask & b_access_mask;
          merged  = (merged & ~overlap) | (unknown_word(stored, merged) & overlap);
          $display("%t %s: ports A and B write address %0d together, the bits both write are unknown", $time, instance_name, a_address);
        end
        if (shared && b_access_read) begin
          b_corrupt_word <= unknown_word(stored, merged);
          b_corrupt_time <= $time;
          $display("%t %s: port B reads address %0d while port A writes it, read data is unknown", $time, instance_name, a_address);
        end
        memory[a_address] = merged;
        a_write_last      = 1'b1;
        a_address_last    = a_address;
        a_mask_last       = a_mask;
      end

      if (a_read) begin
        if (shared && b_access_write) begin
          result = unknown_word(b_access_old, stored);
          $display("%t %s: port A reads address %0d while port B writes it, read data is unknown", $time, instance_name, a_address);
        end
        a_read_data <= stuck_read(result, a_address);
        a_read_time <= $time;
      end

      a_access_time    = $time;
      a_access_address = a_address;
      a_access_write   = a_write;
      a_access_read    = a_read;
      a_access_mask    = a_mask;
      a_access_old     = stored;
    end

    a_started      = 1'b1;
    a_select_last  = a_select;
    a_request_last = request;
  end

  // PORT B ACCESS
  bit               b_started;
  logic             b_select_last;
  bit               b_request_last;
  bit               b_write_last;
  logic [7:0]       b_address_last;
  logic [Width-1:0] b_mask_last;

  always @(posedge b_clock) begin
    logic [Width-1:0] stored;
    logic [Width-1:0] merged;
    logic [Width-1:0] result;
    logic [Width-1:0] overlap;
    bit               request;
    bit               switched;
    bit               shared;

    request  = (B_MEN && (B_WEN || B_REN)) || (B_BIST_MEN && (B_BIST_WEN || B_BIST_REN));
    switched = b_started && !$isunknown({b_select, b_select_last}) && b_select != b_select_last;

    if (switched && (request || b_request_last)) begin
      $display("%t %s: port B access within one edge of B_BIST_EN changing, its result is unknown", $time, instance_name);
    end

    if (switched && b_write_last) begin
      stored = memory[b_address_last];
      memory[b_address_last] = (stored & ~b_mask_last) | (unknown_word(stored, stored) & b_mask_last);
    end

    b_write_last = 1'b0;
    if (b_enable && (b_write || b_read)) begin
      shared = a_access_time == $time && a_access_address == b_address;
      stored = memory[b_address];
      merged = (stored & ~b_mask) | (b_data & b_mask);
      result = b_write ? merged : stored;

      if (switched) begin
        merged = (stored & ~b_mask) | (unknown_word(stored, merged) & b_mask);
        result = unknown_word(stored, result);
      end

      if (b_write) begin
        if (shared && a_access_write) begin
          overlap = b_mask & a_access_mask;
          merged  = (merged & ~overlap) | (unknown_word(stored, merged) & overlap);
          $display("%t %s: ports A and B write address %0d together, the bits both write are unknown", $time, instance_name, b_address);
        end
        if (shared && a_access_read) begin
          a_corrupt_word <= unknown_word(stored, merged);
          a_corrupt_time <= $time;
          $display("%t %s: port A reads address %0d while port B writes it, read data is unknown", $time, instance_name, b_address);
        end
        memory[b_address] = merged;
        b_write_last      = 1'b1;
        b_address_last    = b_address;
        b_mask_last       = b_mask;
      end

      if (b_read) begin
        if (shared && a_access_write) begin
          result = unknown_word(a_access_old, stored);
          $display("%t %s: port B reads address %0d while port A writes it, read data is unknown", $time, instance_name, b_address);
        end
        b_read_data <= stuck_read(result, b_address);
        b_read_time <= $time;
      end

      b_access_time    = $time;
      b_access_address = b_address;
      b_access_write   = b_write;
      b_access_read    = b_read;
      b_access_mask    = b_mask;
      b_access_old     = stored;
    end

    b_started      = 1'b1;
    b_select_last  = b_select;
    b_request_last = request;
  end

endmodule
