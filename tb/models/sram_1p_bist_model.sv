// Behavioural model of the single-port SRAM macros with a BIST pin set, for simulation.
module sram_1p_bist_model #(
  parameter int Width = 48
) (
  input  logic             A_CLK,
  input  logic             A_MEN,
  input  logic             A_WEN,
  input  logic             A_REN,
  input  logic [7:0]       A_ADDR,
  input  logic [Width-1:0] A_DIN,
  input  logic             A_DLY,
  output logic [Width-1:0] A_DOUT,
  input  logic [Width-1:0] A_BM,
  input  logic             A_BIST_CLK,
  input  logic             A_BIST_EN,
  input  logic             A_BIST_MEN,
  input  logic             A_BIST_WEN,
  input  logic             A_BIST_REN,
  input  logic [7:0]       A_BIST_ADDR,
  input  logic [Width-1:0] A_BIST_DIN,
  input  logic [Width-1:0] A_BIST_BM
);

  // Both pin sets reach the array and the read data from processes of their own clocks.
  // verilator lint_off MULTIDRIVEN
  logic [Width-1:0] memory [256];
  logic [Width-1:0] read_data;
  // verilator lint_on MULTIDRIVEN
  string            instance_name;
  int               model_index;

  // The fault settings and the messages name the macro, so this model's own
  // segment is dropped from its path.
  initial begin
    instance_name = $sformatf("%m");
    for (int index = instance_name.len() - 1; index > 0; index--) begin
      if (instance_name[index] == ".") begin
        instance_name = instance_name.substr(0, index - 1);
        break;
      end
    end
    model_index = sram_fault_pkg::register_model(instance_name, 1);
  end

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
      if (set) sram_fault_pkg::note_bist_access(model_index, 1'b0, write, read);
      stored = memory[address];
      merged = (stored & ~mask) | (data & mask);
      result = write ? merged : stored;

      if (switched) begin
        merged = (stored & ~mask) | (unknown_word(stored, merged) & mask);
        result = unknown_word(stored, result);
      end

      if (write) begin
        if (!set) sram_fault_pkg::note_functional_write(model_index, 1'b0, int'(address));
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
            if (result[sram_fault_pkg::stuck_bit] != sram_fault_pkg::stuck_value[0]) begin
              sram_fault_pkg::note_faulty_read(instance_name);
            end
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

  // PIN TIMING
  // A change outside the latest edge's time step waits for the next edge or the next change, since
  // the edge may still come later in the same step.
  typedef struct packed {
    logic             enable;
    logic             write;
    logic             read;
    logic [7:0]       address;
    logic [Width-1:0] data;
    logic [Width-1:0] mask;
  } pins_t;

  pins_t   pins_last;
  // verilator lint_off MULTIDRIVEN
  realtime edge_ns = -1.0;
  realtime pending_ns = -1.0;
  string   pending_pin;
  // verilator lint_on MULTIDRIVEN

  function automatic string pin_name(pins_t now, pins_t earlier);
    if (now.enable !== earlier.enable) return "A_MEN";
    if (now.write !== earlier.write) return "A_WEN";
    if (now.read !== earlier.read) return "A_REN";
    if (now.address !== earlier.address) return "A_ADDR";
    if (now.data !== earlier.data) return "A_DIN";
    return "A_BM";
  endfunction

  function automatic void pin_settle();
    if (pending_ns >= 0.0 && pending_ns != sram_fault_pkg::now_ns()) begin
      if (sram_fault_pkg::pin_check != 0) sram_fault_pkg::note_pin_change(model_index, pending_pin, pending_ns);
      pending_ns = -1.0;
    end
  endfunction

  function automatic void clock_rose();
    pin_settle();
    pending_ns = -1.0;
    edge_ns    = sram_fault_pkg::now_ns();
  endfunction

  function automatic void pins_seen(pins_t now);
    string pin;
    if (now === pins_last) return;
    pin       = pin_name(now, pins_last);
    pins_last = now;
    if (sram_fault_pkg::pin_check == 0 || A_BIST_EN !== 1'b0 || sram_fault_pkg::now_ns() == edge_ns) return;
    pin_settle();
    if (pending_ns < 0.0) begin
      pending_ns  = sram_fault_pkg::now_ns();
      pending_pin = pin;
    end
  endfunction

  always @(A_MEN or A_WEN or A_REN or A_ADDR or A_DIN or A_BM) begin
    pins_seen({A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM});
  end

  // The pin clocks trigger the accesses directly. A clock selected inside the model would rise one
  // evaluation later than the pin and could see registers that the same edge has already updated.
  always @(posedge A_CLK) begin
    clock_rose();
    access(0, A_BIST_EN, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM);
  end

  always @(posedge A_BIST_CLK) begin
    access(1, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);
  end

endmodule
