// Behavioural model of the two-port 256x32 SRAM macro for simulation.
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

  // Both ports and both pin sets of each reach the array from processes of their own clocks.
  // verilator lint_off MULTIDRIVEN
  logic [Width-1:0] memory [256];
  // verilator lint_on MULTIDRIVEN
  string            instance_name;
  int               model_index;

  initial begin
    instance_name = $sformatf("%m");
    model_index   = sram_fault_pkg::register_model(instance_name);
  end

  // An undefined result is a word that differs from both the old and the new contents, so a design that
  // relies on either fails in a two-state simulator as well as in a four-state one.
  function automatic logic [Width-1:0] unknown_word(logic [Width-1:0] old_word, logic [Width-1:0] new_word);
    if ((old_word ~^ new_word) != '0) begin
      return ~old_word;
    end
    return {old_word[Width-1:1], new_word[0]};
  endfunction

  function automatic logic [Width-1:0] stuck_read(logic [Width-1:0] word, logic [7:0] address);
    logic [Width-1:0] result = word;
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
    return result;
  endfunction

  // COLLISION RECORDS
  // Index 0 is port A, index 1 port B. The ports run in either order at a shared edge. Each notes its
  // access with the time, and the one that runs second finds the other's note. It then makes undefined
  // its own colliding read, the read data of the port that ran first (through that port's corrupt_time),
  // or the bits that both ports write.
  // verilator lint_off MULTIDRIVEN
  time              access_time    [2] = '{default: '1};
  logic [7:0]       access_address [2];
  bit               access_write   [2];
  bit               access_read    [2];
  logic [Width-1:0] access_mask    [2];
  logic [Width-1:0] access_old     [2];

  // READ DATA
  logic [Width-1:0] read_data      [2];
  time              read_time      [2] = '{default: 0};
  logic [Width-1:0] corrupt_word   [2];
  time              corrupt_time   [2] = '{default: '1};
  // verilator lint_on MULTIDRIVEN

  assign A_DOUT = (corrupt_time[0] == read_time[0]) ? corrupt_word[0] : read_data[0];
  assign B_DOUT = (corrupt_time[1] == read_time[1]) ? corrupt_word[1] : read_data[1];

  // PREVIOUS EDGE PER PORT AND PIN SET
  // The second index is 0 for the functional pin set on the port's CLK, 1 for the BIST pin set on its
  // BIST_CLK.
  bit               started      [2][2];
  logic             select_last  [2][2];
  bit               request_last [2][2];
  bit               write_last   [2][2];
  logic [7:0]       address_last [2][2];
  logic [Width-1:0] mask_last    [2][2];

  // PRELOAD
  // Taken at port A's functional edge, ahead of its access. Port B may run first at that edge, so the
  // word must not be written then.
  function automatic void apply_preloads();
    int               index = 0;
    logic [7:0]       address;
    logic [Width-1:0] word;
    while (index < sram_fault_pkg::preload_model.size()) begin
      if (sram_fault_pkg::preload_model[index] == model_index) begin
        address         = sram_fault_pkg::preload_address[index][7:0];
        word            = sram_fault_pkg::preload_value[index][Width-1:0];
        memory[address] = word;
        sram_fault_pkg::remove_preload(index);
      end else begin
        index++;
      end
    end
  endfunction

  // ACCESS
  // Each pin set acts at the edges of its own clock and only while the port's BIST_EN selects it.
  // Neither pin set of a port may request an access at the last edge before its BIST_EN changes or at the
  // first edge after it. Such an access leaves the written bits and the read data undefined. The rule is
  // seen one edge late for the earlier edge, so a read there is only reported.
  task automatic access(bit port, bit set, logic select, logic enable, logic write, logic read,
                        logic [7:0] address, logic [Width-1:0] data, logic [Width-1:0] mask);
    logic [Width-1:0] stored;
    logic [Width-1:0] merged;
    logic [Width-1:0] result;
    logic [Width-1:0] overlap;
    bit               request;
    bit               switched;
    bit               shared;
    bit               other;
    string            name;
    string            other_name;

    if (!port && !set && sram_fault_pkg::preloads_waiting != 0) apply_preloads();
    other      = !port;
    name       = port ? "B" : "A";
    other_name = port ? "A" : "B";
    request    = enable && (write || read);
    switched   = started[port][set] && !$isunknown({select, select_last[port][set]})
                 && select != select_last[port][set];

    if (switched && (request || request_last[port][set])) begin
      $display("%t %s: port %s %s access within one edge of %s_BIST_EN changing, its result is undefined",
               $time, instance_name, name, set ? "BIST" : "functional", name);
    end

    if (switched && write_last[port][set]) begin
      stored = memory[address_last[port][set]];
      memory[address_last[port][set]] = (stored & ~mask_last[port][set])
                                         | (unknown_word(stored, stored) & mask_last[port][set]);
    end

    write_last[port][set] = 1'b0;
    if (select === set && request) begin
      if (set) sram_fault_pkg::note_bist_access(model_index, port, write, read);
      shared = access_time[other] == $time && access_address[other] == address;
      if (shared && sram_fault_pkg::collision_check != 0) begin
        sram_fault_pkg::collisions++;
        $error("%s: ports A and B access address %0d at one edge", instance_name, address);
      end
      stored = memory[address];
      merged = (stored & ~mask) | (data & mask);
      result = write ? merged : stored;

      if (switched) begin
        merged = (stored & ~mask) | (unknown_word(stored, merged) & mask);
        result = unknown_word(stored, result);
      end

      if (write) begin
        if (shared && access_write[other]) begin
          overlap = mask & access_mask[other];
          merged  = (merged & ~overlap) | (unknown_word(stored, merged) & overlap);
          $display("%t %s: ports A and B write address %0d together, the bits both write are undefined",
                   $time, instance_name, address);
        end
        if (shared && access_read[other]) begin
          corrupt_word[other] <= unknown_word(stored, merged);
          corrupt_time[other] <= $time;
          $display("%t %s: port %s reads address %0d while port %s writes it, read data is undefined",
                   $time, instance_name, other_name, address, name);
        end
        if (!set) sram_fault_pkg::note_functional_write(model_index, port, int'(address));
        memory[address]             = merged;
        write_last[port][set]       = 1'b1;
        address_last[port][set]     = address;
        mask_last[port][set]        = mask;
      end

      if (read) begin
        if (shared && access_write[other]) begin
          result = unknown_word(access_old[other], stored);
          $display("%t %s: port %s reads address %0d while port %s writes it, read data is undefined",
                   $time, instance_name, name, address, other_name);
        end
        read_data[port] <= stuck_read(result, address);
        read_time[port] <= $time;
      end

      access_time[port]    = $time;
      access_address[port] = address;
      access_write[port]   = write;
      access_read[port]    = read;
      access_mask[port]    = mask;
      access_old[port]     = stored;
    end

    started[port][set]      = 1'b1;
    select_last[port][set]  = select;
    request_last[port][set] = request;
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

  pins_t   pins_last [2];
  // verilator lint_off MULTIDRIVEN
  realtime edge_ns [2] = '{default: -1.0};
  realtime pending_ns [2] = '{default: -1.0};
  string   pending_pin [2];
  // verilator lint_on MULTIDRIVEN

  function automatic string pin_name(bit port, pins_t now, pins_t earlier);
    string prefix = port ? "B_" : "A_";
    if (now.enable !== earlier.enable) return {prefix, "MEN"};
    if (now.write !== earlier.write) return {prefix, "WEN"};
    if (now.read !== earlier.read) return {prefix, "REN"};
    if (now.address !== earlier.address) return {prefix, "ADDR"};
    if (now.data !== earlier.data) return {prefix, "DIN"};
    return {prefix, "BM"};
  endfunction

  function automatic void pin_settle(bit port);
    if (pending_ns[port] >= 0.0 && pending_ns[port] != sram_fault_pkg::now_ns()) begin
      if (sram_fault_pkg::pin_check != 0) begin
        sram_fault_pkg::note_pin_change(model_index, pending_pin[port], pending_ns[port]);
      end
      pending_ns[port] = -1.0;
    end
  endfunction

  function automatic void pins_seen(bit port, logic bist_enable, pins_t now);
    string pin;
    if (now === pins_last[port]) return;
    pin             = pin_name(port, now, pins_last[port]);
    pins_last[port] = now;
    if (sram_fault_pkg::pin_check == 0 || bist_enable !== 1'b0 || sram_fault_pkg::now_ns() == edge_ns[port]) return;
    pin_settle(port);
    if (pending_ns[port] < 0.0) begin
      pending_ns[port]  = sram_fault_pkg::now_ns();
      pending_pin[port] = pin;
    end
  endfunction

  function automatic void clock_rose(bit port);
    pin_settle(port);
    pending_ns[port] = -1.0;
    edge_ns[port]    = sram_fault_pkg::now_ns();
  endfunction

  always @(A_MEN or A_WEN or A_REN or A_ADDR or A_DIN or A_BM) begin
    pins_seen(1'b0, A_BIST_EN, {A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM});
  end

  always @(B_MEN or B_WEN or B_REN or B_ADDR or B_DIN or B_BM) begin
    pins_seen(1'b1, B_BIST_EN, {B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_BM});
  end

  // The pin clocks trigger the accesses directly. A clock selected inside the model would rise one
  // evaluation later than the pin and could see registers that the same edge has already updated.
  always @(posedge A_CLK) begin
    clock_rose(1'b0);
    access(0, 0, A_BIST_EN, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM);
  end

  always @(posedge A_BIST_CLK) begin
    access(0, 1, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);
  end

  always @(posedge B_CLK) begin
    clock_rose(1'b1);
    access(1, 0, B_BIST_EN, B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_BM);
  end

  always @(posedge B_BIST_CLK) begin
    access(1, 1, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM);
  end

endmodule
