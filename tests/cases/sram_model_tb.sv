// verilator lint_off WIDTHEXPAND
module sram_model_tb;

  localparam int HistA  = 0;
  localparam int HistB  = 1;
  localparam int Table  = 2;
  localparam int Buffer = 3;

  typedef struct packed {
    logic        enable;
    logic        write;
    logic        read;
    logic [7:0]  address;
    logic [63:0] write_data;
    logic [63:0] bit_mask;
  } pins_t;

  logic  clk = 1'b0;
  logic  clk_late;
  pins_t functional [4];
  pins_t bist [4];
  logic  bist_enable [4];

  logic [31:0] ch1_a_read_data;
  logic [31:0] ch1_b_read_data;
  logic [31:0] ch2_a_read_data;
  logic [31:0] ch2_b_read_data;
  logic [31:0] late_a_read_data;
  logic [31:0] late_b_read_data;
  logic [47:0] table_read_data;
  logic [63:0] low_read_data;
  logic [63:0] high_read_data;

  int passed = 0;
  int failed = 0;

  always #5 clk = ~clk;

  // The late copy of clk rises in the same time step but after every process that clk wakes, so the
  // two ports of u_port_a_late run in the other order than in the wrapped copies.
  always @(clk) clk_late <= clk;

  // MODELS UNDER TEST
  // The generate blocks give the models the instance paths of the design, and the buffer's high half
  // carries an escaped name as a flattened netlist would. Both copies of a macro get the same stimulus.
  if (1) begin : u_ch1
    if (1) begin : u_hist_fall
      sram_2p_256x32 u_ram (
        .clk                  (clk),
        .a_enable             (functional[HistA].enable),
        .a_write              (functional[HistA].write),
        .a_read               (functional[HistA].read),
        .a_address            (functional[HistA].address),
        .a_write_data         (functional[HistA].write_data[31:0]),
        .a_bit_mask           (functional[HistA].bit_mask[31:0]),
        .a_read_data          (ch1_a_read_data),
        .a_bist_enable        (bist_enable[HistA]),
        .a_bist_memory_enable (bist[HistA].enable),
        .a_bist_write         (bist[HistA].write),
        .a_bist_read          (bist[HistA].read),
        .a_bist_address       (bist[HistA].address),
        .a_bist_write_data    (bist[HistA].write_data[31:0]),
        .a_bist_bit_mask      (bist[HistA].bit_mask[31:0]),
        .b_enable             (functional[HistB].enable),
        .b_write              (functional[HistB].write),
        .b_read               (functional[HistB].read),
        .b_address            (functional[HistB].address),
        .b_write_data         (functional[HistB].write_data[31:0]),
        .b_bit_mask           (functional[HistB].bit_mask[31:0]),
        .b_read_data          (ch1_b_read_data),
        .b_bist_enable        (bist_enable[HistB]),
        .b_bist_memory_enable (bist[HistB].enable),
        .b_bist_write         (bist[HistB].write),
        .b_bist_read          (bist[HistB].read),
        .b_bist_address       (bist[HistB].address),
        .b_bist_write_data    (bist[HistB].write_data[31:0]),
        .b_bist_bit_mask      (bist[HistB].bit_mask[31:0])
      );
    end
  end

  RM_IHPSG13_2P_256x32_c2_bm_bist u_port_a_late (
    .A_CLK       (clk_late),
    .A_MEN       (functional[HistA].enable),
    .A_WEN       (functional[HistA].write),
    .A_REN       (functional[HistA].read),
    .A_ADDR      (functional[HistA].address),
    .A_DIN       (functional[HistA].write_data[31:0]),
    .A_DLY       (1'b1),
    .A_DOUT      (late_a_read_data),
    .A_BM        (functional[HistA].bit_mask[31:0]),
    .A_BIST_CLK  (clk_late),
    .A_BIST_EN   (bist_enable[HistA]),
    .A_BIST_MEN  (bist[HistA].enable),
    .A_BIST_WEN  (bist[HistA].write),
    .A_BIST_REN  (bist[HistA].read),
    .A_BIST_ADDR (bist[HistA].address),
    .A_BIST_DIN  (bist[HistA].write_data[31:0]),
    .A_BIST_BM   (bist[HistA].bit_mask[31:0]),
    .B_CLK       (clk),
    .B_MEN       (functional[HistB].enable),
    .B_WEN       (functional[HistB].write),
    .B_REN       (functional[HistB].read),
    .B_ADDR      (functional[HistB].address),
    .B_DIN       (functional[HistB].write_data[31:0]),
    .B_DLY       (1'b1),
    .B_DOUT      (late_b_read_data),
    .B_BM        (functional[HistB].bit_mask[31:0]),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_enable[HistB]),
    .B_BIST_MEN  (bist[HistB].enable),
    .B_BIST_WEN  (bist[HistB].write),
    .B_BIST_REN  (bist[HistB].read),
    .B_BIST_ADDR (bist[HistB].address),
    .B_BIST_DIN  (bist[HistB].write_data[31:0]),
    .B_BIST_BM   (bist[HistB].bit_mask[31:0])
  );

  if (1) begin : u_ch2
    if (1) begin : u_hist_fall
      sram_2p_256x32 u_ram (
        .clk                  (clk),
        .a_enable             (functional[HistA].enable),
        .a_write              (functional[HistA].write),
        .a_read               (functional[HistA].read),
        .a_address            (functional[HistA].address),
        .a_write_data         (functional[HistA].write_data[31:0]),
        .a_bit_mask           (functional[HistA].bit_mask[31:0]),
        .a_read_data          (ch2_a_read_data),
        .a_bist_enable        (bist_enable[HistA]),
        .a_bist_memory_enable (bist[HistA].enable),
        .a_bist_write         (bist[HistA].write),
        .a_bist_read          (bist[HistA].read),
        .a_bist_address       (bist[HistA].address),
        .a_bist_write_data    (bist[HistA].write_data[31:0]),
        .a_bist_bit_mask      (bist[HistA].bit_mask[31:0]),
        .b_enable             (functional[HistB].enable),
        .b_write              (functional[HistB].write),
        .b_read               (functional[HistB].read),
        .b_address            (functional[HistB].address),
        .b_write_data         (functional[HistB].write_data[31:0]),
        .b_bit_mask           (functional[HistB].bit_mask[31:0]),
        .b_read_data          (ch2_b_read_data),
        .b_bist_enable        (bist_enable[HistB]),
        .b_bist_memory_enable (bist[HistB].enable),
        .b_bist_write         (bist[HistB].write),
        .b_bist_read          (bist[HistB].read),
        .b_bist_address       (bist[HistB].address),
        .b_bist_write_data    (bist[HistB].write_data[31:0]),
        .b_bist_bit_mask      (bist[HistB].bit_mask[31:0])
      );
    end

    if (1) begin : u_table
      sram_1p_256x48 u_ram (
        .clk                  (clk),
        .a_enable             (functional[Table].enable),
        .a_write              (functional[Table].write),
        .a_read               (functional[Table].read),
        .a_address            (functional[Table].address),
        .a_write_data         (functional[Table].write_data[47:0]),
        .a_bit_mask           (functional[Table].bit_mask[47:0]),
        .a_read_data          (table_read_data),
        .a_bist_enable        (bist_enable[Table]),
        .a_bist_memory_enable (bist[Table].enable),
        .a_bist_write         (bist[Table].write),
        .a_bist_read          (bist[Table].read),
        .a_bist_address       (bist[Table].address),
        .a_bist_write_data    (bist[Table].write_data[47:0]),
        .a_bist_bit_mask      (bist[Table].bit_mask[47:0])
      );
    end
  end

  if (1) begin : u_buffer
    sram_1p_256x64 u_ram_low (
      .clk                  (clk),
      .a_enable             (functional[Buffer].enable),
      .a_write              (functional[Buffer].write),
      .a_read               (functional[Buffer].read),
      .a_address            (functional[Buffer].address),
      .a_write_data         (functional[Buffer].write_data),
      .a_bit_mask           (functional[Buffer].bit_mask),
      .a_read_data          (low_read_data),
      .a_bist_enable        (bist_enable[Buffer]),
      .a_bist_memory_enable (bist[Buffer].enable),
      .a_bist_write         (bist[Buffer].write),
      .a_bist_read          (bist[Buffer].read),
      .a_bist_address       (bist[Buffer].address),
      .a_bist_write_data    (bist[Buffer].write_data),
      .a_bist_bit_mask      (bist[Buffer].bit_mask)
    );
  end

  RM_IHPSG13_1P_256x64_c2_bm_bist \u_buffer.u_ram_high.u_macro  (
    .A_CLK       (clk),
    .A_MEN       (functional[Buffer].enable),
    .A_WEN       (functional[Buffer].write),
    .A_REN       (functional[Buffer].read),
    .A_ADDR      (functional[Buffer].address),
    .A_DIN       (functional[Buffer].write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (high_read_data),
    .A_BM        (functional[Buffer].bit_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable[Buffer]),
    .A_BIST_MEN  (bist[Buffer].enable),
    .A_BIST_WEN  (bist[Buffer].write),
    .A_BIST_REN  (bist[Buffer].read),
    .A_BIST_ADDR (bist[Buffer].address),
    .A_BIST_DIN  (bist[Buffer].write_data),
    .A_BIST_BM   (bist[Buffer].bit_mask)
  );

  // REGISTERED ADDRESS COPIES
  // These copies take their address and BIST_EN from registers on clk, as in the design, and every
  // clock pin has its own buffer, as after clock tree synthesis. A model that clocks one edge late
  // sees the new address and returns the next word a cycle early.
  logic        clk_a_functional;
  logic        clk_a_bist_stage;
  logic        clk_a_bist;
  logic        clk_b_functional;
  logic        clk_b_bist_stage;
  logic        clk_b_bist;
  logic [7:0]  registered_address     = '0;
  logic        registered_bist_enable = 1'b0;
  logic        registered_count       = 1'b0;
  logic        registered_load        = 1'b0;
  logic [7:0]  registered_start       = '0;
  logic        registered_bist_select = 1'b0;
  logic [2:0]  registered_functional  = '0;  // memory enable, write, read
  logic [2:0]  registered_bist        = '0;
  logic [7:0]  registered_b_address;
  logic [63:0] registered_a_data;
  logic [63:0] registered_b_data;
  logic [31:0] registered_a_read_data;
  logic [31:0] registered_b_read_data;
  logic [47:0] registered_table_read_data;
  logic [63:0] registered_buffer_read_data;

  assign clk_a_functional = clk;
  assign clk_a_bist_stage = clk;
  assign clk_a_bist       = clk_a_bist_stage;
  assign clk_b_bist       = clk;
  assign clk_b_functional = clk_b_bist_stage;
  assign clk_b_bist_stage = clk;

  always_ff @(posedge clk) begin
    if (registered_load) begin
      registered_address <= registered_start;
    end else if (registered_count) begin
      registered_address <= registered_address + 8'd1;
    end
    registered_bist_enable <= registered_bist_select;
  end

  assign registered_b_address = registered_address ^ 8'h80;
  assign registered_a_data    = registered_word(registered_address);
  assign registered_b_data    = registered_word(registered_b_address);

  RM_IHPSG13_2P_256x32_c2_bm_bist u_registered_hist (
    .A_CLK       (clk_a_functional),
    .A_MEN       (registered_functional[2]),
    .A_WEN       (registered_functional[1]),
    .A_REN       (registered_functional[0]),
    .A_ADDR      (registered_address),
    .A_DIN       (registered_a_data[31:0]),
    .A_DLY       (1'b1),
    .A_DOUT      (registered_a_read_data),
    .A_BM        ('1),
    .A_BIST_CLK  (clk_a_bist),
    .A_BIST_EN   (registered_bist_enable),
    .A_BIST_MEN  (registered_bist[2]),
    .A_BIST_WEN  (registered_bist[1]),
    .A_BIST_REN  (registered_bist[0]),
    .A_BIST_ADDR (registered_address),
    .A_BIST_DIN  (~registered_a_data[31:0]),
    .A_BIST_BM   ('1),
    .B_CLK       (clk_b_functional),
    .B_MEN       (registered_functional[2]),
    .B_WEN       (registered_functional[1]),
    .B_REN       (registered_functional[0]),
    .B_ADDR      (registered_b_address),
    .B_DIN       (registered_b_data[31:0]),
    .B_DLY       (1'b1),
    .B_DOUT      (registered_b_read_data),
    .B_BM        ('1),
    .B_BIST_CLK  (clk_b_bist),
    .B_BIST_EN   (registered_bist_enable),
    .B_BIST_MEN  (registered_bist[2]),
    .B_BIST_WEN  (registered_bist[1]),
    .B_BIST_REN  (registered_bist[0]),
    .B_BIST_ADDR (registered_b_address),
    .B_BIST_DIN  (~registered_b_data[31:0]),
    .B_BIST_BM   ('1)
  );

  RM_IHPSG13_1P_256x48_c2_bm_bist u_registered_table (
    .A_CLK       (clk_a_functional),
    .A_MEN       (registered_functional[2]),
    .A_WEN       (registered_functional[1]),
    .A_REN       (registered_functional[0]),
    .A_ADDR      (registered_address),
    .A_DIN       (registered_a_data[47:0]),
    .A_DLY       (1'b1),
    .A_DOUT      (registered_table_read_data),
    .A_BM        ('1),
    .A_BIST_CLK  (clk_a_bist),
    .A_BIST_EN   (registered_bist_enable),
    .A_BIST_MEN  (registered_bist[2]),
    .A_BIST_WEN  (registered_bist[1]),
    .A_BIST_REN  (registered_bist[0]),
    .A_BIST_ADDR (registered_address),
    .A_BIST_DIN  (~registered_a_data[47:0]),
    .A_BIST_BM   ('1)
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist u_registered_buffer (
    .A_CLK       (clk_b_functional),
    .A_MEN       (registered_functional[2]),
    .A_WEN       (registered_functional[1]),
    .A_REN       (registered_functional[0]),
    .A_ADDR      (registered_address),
    .A_DIN       (registered_a_data),
    .A_DLY       (1'b1),
    .A_DOUT      (registered_buffer_read_data),
    .A_BM        ('1),
    .A_BIST_CLK  (clk_b_bist),
    .A_BIST_EN   (registered_bist_enable),
    .A_BIST_MEN  (registered_bist[2]),
    .A_BIST_WEN  (registered_bist[1]),
    .A_BIST_REN  (registered_bist[0]),
    .A_BIST_ADDR (registered_address),
    .A_BIST_DIN  (~registered_a_data),
    .A_BIST_BM   ('1)
  );

  // HELPERS
  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // An undefined result must differ from both the old and the new word.
  function automatic bit unknown_read(logic [63:0] value, logic [63:0] old_word, logic [63:0] new_word);
    return value != old_word && value != new_word;
  endfunction

  function automatic logic [63:0] registered_word(logic [7:0] address);
    return {address, ~address, address ^ 8'h5A, 8'hC3, ~address ^ 8'h0F, address, 8'h3C, address ^ 8'hA5};
  endfunction

  task automatic load_address(logic [7:0] address);
    registered_start = address;
    registered_load  = 1'b1;
    step();
    registered_load  = 1'b0;
  endtask

  // Each edge reads the address that the register held before it, and the word is checked 1 ns later.
  // Returns the number of reads that gave another word.
  task automatic registered_reads(bit bist_data, output int misses);
    logic [7:0]  address;
    logic [63:0] expected;
    logic [63:0] expected_b;
    misses = 0;
    registered_count = 1'b1;
    for (int cycle = 0; cycle < 8; cycle++) begin
      address    = registered_address;
      expected   = bist_data ? ~registered_word(address) : registered_word(address);
      expected_b = bist_data ? ~registered_word(address ^ 8'h80) : registered_word(address ^ 8'h80);
      step();
      if (registered_a_read_data !== expected[31:0] || registered_b_read_data !== expected_b[31:0]
          || registered_table_read_data !== expected[47:0] || registered_buffer_read_data !== expected) begin
        misses++;
        $display("%t registered read of address %0d: hist %h/%h table %h buffer %h, expected %h/%h %h %h",
                 $time, address, registered_a_read_data, registered_b_read_data, registered_table_read_data,
                 registered_buffer_read_data, expected[31:0], expected_b[31:0], expected[47:0], expected);
      end
    end
    registered_count = 1'b0;
  endtask

  // Stimulus changes 1 ns after the rising edge and is sampled at the next one.
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic idle();
    for (int port = 0; port < 4; port++) begin
      functional[port] = '0;
      bist[port]       = '0;
    end
  endtask

  // A request goes to the pin set that the port has selected.
  task automatic request(int port, bit write, bit read, logic [7:0] address, logic [63:0] data, logic [63:0] mask);
    pins_t pins;
    pins.enable     = 1'b1;
    pins.write      = write;
    pins.read       = read;
    pins.address    = address;
    pins.write_data = data;
    pins.bit_mask   = mask;
    if (bist_enable[port]) begin
      bist[port] = pins;
    end else begin
      functional[port] = pins;
    end
  endtask

  task automatic access(int port, bit write, bit read, logic [7:0] address, logic [63:0] data, logic [63:0] mask);
    request(port, write, read, address, data, mask);
    step();
    idle();
  endtask

  task automatic write_word(int port, logic [7:0] address, logic [63:0] data);
    access(port, 1'b1, 1'b0, address, data, '1);
  endtask

  task automatic read_word(int port, logic [7:0] address);
    access(port, 1'b0, 1'b1, address, '0, '0);
  endtask

  // Both edges next to a change of BIST_EN stay idle, as the datasheet asks.
  task automatic select_bist(int port, logic value);
    idle();
    step();
    bist_enable[port] = value;
    step();
  endtask

  // TESTS
  localparam logic [47:0] TableFirst  = 48'h1234_5678_9ABC;
  localparam logic [47:0] TableSecond = 48'hFEDC_BA98_7654;
  localparam logic [47:0] TableMask   = 48'h0000_FFFF_0F0F;
  localparam logic [47:0] TableThird  = 48'h0F1E_2D3C_4B5A;
  localparam logic [47:0] TableBist   = 48'hA5A5_5A5A_C3C3;
  localparam logic [31:0] HistFirst   = 32'hCAFE_0001;
  localparam logic [31:0] HistSecond  = 32'h1357_9BDF;
  localparam logic [31:0] HistMask    = 32'hFF00_00FF;
  localparam logic [31:0] HistThird   = 32'h0BAD_F00D;
  localparam logic [31:0] HistFourth  = 32'h600D_CAFE;
  localparam logic [31:0] HistFifth   = 32'h1234_5678;
  localparam logic [31:0] HistSixth   = 32'h9ABC_DEF0;
  localparam logic [63:0] BufferFirst = 64'h0123_4567_89AB_CDEF;
  localparam logic [63:0] BufferMask  = 64'hFFFF_0000_0000_FFFF;
  localparam logic [63:0] BufferNext  = 64'hF0E1_D2C3_B4A5_9687;

  initial begin
    logic [47:0] table_expected;
    logic [47:0] table_held;
    logic [31:0] hist_expected;
    logic [63:0] buffer_expected;

    sram_fault_pkg::stuck_enable = 0;
    for (int port = 0; port < 4; port++) begin
      bist_enable[port] = 1'b0;
    end
    idle();
    step();
    step();

    // SINGLE PORT 256x48
    write_word(Table, 8'd5, TableFirst);
    read_word(Table, 8'd5);
    check(table_read_data === TableFirst, "table write then read");

    access(Table, 1'b1, 1'b0, 8'd5, TableSecond, TableMask);
    check(table_read_data === TableFirst, "table read data held over a write without read");
    read_word(Table, 8'd5);
    table_expected = (TableFirst & ~TableMask) | (TableSecond & TableMask);
    check(table_read_data === table_expected, "table bit mask");

    step();
    step();
    step();
    check(table_read_data === table_expected, "table read data held over idle cycles");

    functional[Table] = '{enable: 1'b0, write: 1'b1, read: 1'b1, address: 8'd5, write_data: 64'(TableThird), bit_mask: '1};
    step();
    idle();
    check(table_read_data === table_expected, "table memory enable low reads nothing");
    read_word(Table, 8'd5);
    check(table_read_data === table_expected, "table memory enable low writes nothing");

    write_word(Table, 8'd6, TableFirst);
    access(Table, 1'b1, 1'b1, 8'd6, TableThird, '1);
    check(table_read_data === TableThird, "table write-through");
    access(Table, 1'b1, 1'b1, 8'd6, TableSecond, TableMask);
    table_expected = (TableThird & ~TableMask) | (TableSecond & TableMask);
    check(table_read_data === table_expected, "table masked write-through");
    read_word(Table, 8'd6);
    check(table_read_data === table_expected, "table write-through stored");

    select_bist(Table, 1'b1);
    write_word(Table, 8'd9, TableBist);
    read_word(Table, 8'd9);
    check(table_read_data === TableBist, "table BIST write then read");
    read_word(Table, 8'd6);
    check(table_read_data === table_expected, "table BIST reads the functional contents");
    functional[Table] = '{enable: 1'b1, write: 1'b1, read: 1'b1, address: 8'd9, write_data: 64'(TableThird), bit_mask: '1};
    step();
    idle();
    check(table_read_data === table_expected, "table functional pins ignored in BIST, read data");
    read_word(Table, 8'd9);
    check(table_read_data === TableBist, "table functional pins ignored in BIST, contents");
    access(Table, 1'b1, 1'b1, 8'd9, TableThird, TableMask);
    table_expected = (TableBist & ~TableMask) | (TableThird & TableMask);
    check(table_read_data === table_expected, "table BIST masked write-through");
    select_bist(Table, 1'b0);
    read_word(Table, 8'd9);
    check(table_read_data === table_expected, "table functional read of BIST contents");

    // A read at the first edge after BIST_EN rises breaks the datasheet rule and returns unknown data.
    table_held = table_expected;
    idle();
    step();
    bist_enable[Table] = 1'b1;
    bist[Table] = '{enable: 1'b1, write: 1'b0, read: 1'b1, address: 8'd9, write_data: '0, bit_mask: '0};
    step();
    idle();
    check(unknown_read(64'(table_read_data), 64'(table_held), 64'(table_held)), "table read next to a BIST_EN change is unknown");
    select_bist(Table, 1'b0);
    read_word(Table, 8'd9);
    check(table_read_data === table_held, "table contents kept after the broken read");

    // A write at the last edge before BIST_EN rises leaves its bits unknown.
    request(Table, 1'b1, 1'b0, 8'd7, TableFirst, '1);
    step();
    idle();
    bist_enable[Table] = 1'b1;
    step();
    step();
    read_word(Table, 8'd7);
    check(unknown_read(64'(table_read_data), 64'(TableFirst), 64'(TableFirst)), "table write next to a BIST_EN change is unknown");
    select_bist(Table, 1'b0);

    // SINGLE PORT 256x64, BOTH COPIES
    write_word(Buffer, 8'd3, BufferFirst);
    read_word(Buffer, 8'd3);
    check(low_read_data === BufferFirst && high_read_data === BufferFirst, "buffer write then read");
    write_word(Buffer, 8'd4, BufferNext);
    check(low_read_data === BufferFirst && high_read_data === BufferFirst, "buffer read data held over a write without read");
    access(Buffer, 1'b1, 1'b1, 8'd3, BufferNext, BufferMask);
    buffer_expected = (BufferFirst & ~BufferMask) | (BufferNext & BufferMask);
    check(low_read_data === buffer_expected && high_read_data === buffer_expected, "buffer masked write-through");
    select_bist(Buffer, 1'b1);
    write_word(Buffer, 8'd4, BufferNext);
    read_word(Buffer, 8'd3);
    check(low_read_data === buffer_expected && high_read_data === buffer_expected, "buffer BIST read");
    select_bist(Buffer, 1'b0);
    read_word(Buffer, 8'd4);
    check(low_read_data === BufferNext && high_read_data === BufferNext, "buffer functional read of BIST write");

    // TWO PORT 256x32, BOTH COPIES
    write_word(HistA, 8'd10, HistFirst);
    read_word(HistA, 8'd10);
    check(ch1_a_read_data === HistFirst && ch2_a_read_data === HistFirst, "hist port A write then read");
    check(late_a_read_data === HistFirst, "hist port A write then read with port A late");
    read_word(HistB, 8'd10);
    check(ch2_b_read_data === HistFirst, "hist port B reads port A's write");
    check(ch2_a_read_data === HistFirst, "hist port A read data held over a port B read");

    write_word(HistA, 8'd11, HistSecond);
    access(HistB, 1'b1, 1'b0, 8'd11, HistThird, HistMask);
    check(ch2_b_read_data === HistFirst, "hist port B read data held over its write");
    read_word(HistA, 8'd11);
    hist_expected = (HistSecond & ~HistMask) | (HistThird & HistMask);
    check(ch2_a_read_data === hist_expected, "hist port B bit mask seen on port A");
    write_word(HistA, 8'd16, HistSixth);
    check(ch2_a_read_data === hist_expected && late_a_read_data === hist_expected, "hist port A read data held over its write");

    write_word(HistB, 8'd12, HistFirst);
    access(HistB, 1'b1, 1'b1, 8'd12, HistFourth, '1);
    check(ch2_b_read_data === HistFourth, "hist port B write-through");
    check(ch2_a_read_data === hist_expected, "hist port A held over port B write-through");

    request(HistA, 1'b0, 1'b1, 8'd12, '0, '0);
    request(HistB, 1'b0, 1'b1, 8'd12, '0, '0);
    step();
    idle();
    check(ch2_a_read_data === HistFourth && ch2_b_read_data === HistFourth, "hist both ports read one address");

    write_word(HistA, 8'd13, HistSecond);
    request(HistA, 1'b0, 1'b1, 8'd13, '0, '0);
    request(HistB, 1'b1, 1'b0, 8'd14, 64'(HistThird), '1);
    step();
    idle();
    check(ch2_a_read_data === HistSecond, "hist read and write of different addresses at one edge");
    check(late_a_read_data === HistSecond, "hist read and write of different addresses with port A late");
    read_word(HistA, 8'd14);
    check(ch2_a_read_data === HistThird, "hist write beside a read stored");

    // COLLISIONS
    request(HistA, 1'b0, 1'b1, 8'd10, '0, '0);
    request(HistB, 1'b1, 1'b0, 8'd10, 64'(HistThird), '1);
    step();
    idle();
    check(unknown_read(64'(ch2_a_read_data), 64'(HistFirst), 64'(HistThird)), "hist port A read of port B's write is unknown");
    check(unknown_read(64'(ch1_a_read_data), 64'(HistFirst), 64'(HistThird)), "hist port A collision in the second copy");
    check(unknown_read(64'(late_a_read_data), 64'(HistFirst), 64'(HistThird)), "hist port A collision with port A late");
    read_word(HistA, 8'd10);
    check(ch2_a_read_data === HistThird, "hist colliding write stored");
    check(late_a_read_data === HistThird, "hist colliding write stored with port A late");

    request(HistA, 1'b1, 1'b0, 8'd10, 64'(HistFourth), '1);
    request(HistB, 1'b0, 1'b1, 8'd10, '0, '0);
    step();
    idle();
    check(unknown_read(64'(ch2_b_read_data), 64'(HistThird), 64'(HistFourth)), "hist port B read of port A's write is unknown");
    check(unknown_read(64'(late_b_read_data), 64'(HistThird), 64'(HistFourth)), "hist port B collision with port A late");
    step();
    check(unknown_read(64'(ch2_b_read_data), 64'(HistThird), 64'(HistFourth)), "hist unknown read data held");
    read_word(HistB, 8'd10);
    check(ch2_b_read_data === HistFourth, "hist port B read after the collision");
    check(late_b_read_data === HistFourth, "hist port B read after the collision with port A late");

    write_word(HistA, 8'd15, '0);
    request(HistA, 1'b1, 1'b0, 8'd15, 64'(HistFifth), '1);
    request(HistB, 1'b1, 1'b0, 8'd15, 64'(HistSixth), 64'h0000_FFFF);
    step();
    idle();
    read_word(HistA, 8'd15);
    check(ch2_a_read_data[31:16] === HistFifth[31:16], "hist bits written by one port only");
    check(unknown_read(64'(ch2_a_read_data[15:0]), 64'(HistFifth[15:0]), 64'(HistSixth[15:0])), "hist bits written by both ports are unknown");
    check(late_a_read_data[31:16] === HistFifth[31:16], "hist bits written by one port only with port A late");
    check(unknown_read(64'(late_a_read_data[15:0]), 64'(HistFifth[15:0]), 64'(HistSixth[15:0])), "hist bits written by both ports with port A late");

    // TWO PORT BIST
    select_bist(HistB, 1'b1);
    write_word(HistB, 8'd20, HistSixth);
    read_word(HistA, 8'd20);
    check(ch2_a_read_data === HistSixth, "hist functional port A reads port B's BIST write");
    select_bist(HistA, 1'b1);
    read_word(HistA, 8'd20);
    check(ch2_a_read_data === HistSixth, "hist BIST port A read");
    functional[HistA] = '{enable: 1'b1, write: 1'b1, read: 1'b1, address: 8'd20, write_data: 64'(HistFirst), bit_mask: '1};
    step();
    idle();
    check(ch2_a_read_data === HistSixth, "hist functional port A ignored in BIST");
    access(HistA, 1'b1, 1'b1, 8'd21, HistFifth, '1);
    check(ch2_a_read_data === HistFifth, "hist BIST write-through on port A");
    request(HistA, 1'b0, 1'b1, 8'd20, '0, '0);
    request(HistB, 1'b1, 1'b0, 8'd20, 64'(HistSecond), '1);
    step();
    idle();
    check(unknown_read(64'(ch2_a_read_data), 64'(HistSixth), 64'(HistSecond)), "hist BIST collision is unknown");
    check(unknown_read(64'(late_a_read_data), 64'(HistSixth), 64'(HistSecond)), "hist BIST collision with port A late");
    select_bist(HistA, 1'b0);
    select_bist(HistB, 1'b0);
    read_word(HistB, 8'd20);
    check(ch2_b_read_data === HistSecond, "hist functional read after BIST");

    request(HistB, 1'b1, 1'b0, 8'd30, 64'(HistFirst), '1);
    step();
    idle();
    bist_enable[HistB] = 1'b1;
    step();
    read_word(HistA, 8'd30);
    check(unknown_read(64'(ch2_a_read_data), 64'(HistFirst), 64'(HistFirst)), "hist port B write next to a BIST_EN change is unknown");
    select_bist(HistB, 1'b0);

    // STUCK BIT ON ONE TWO PORT MACRO
    write_word(HistB, 8'd40, '0);
    write_word(HistB, 8'd41, '0);
    sram_fault_pkg::stuck_instance = "u_ch2.u_hist_fall.u_ram.u_macro";
    sram_fault_pkg::stuck_address  = 40;
    sram_fault_pkg::stuck_bit      = 7;
    sram_fault_pkg::stuck_value    = 1;
    sram_fault_pkg::stuck_enable   = 1;
    read_word(HistA, 8'd40);
    check(ch2_a_read_data === 32'h0000_0080, "stuck bit forced on port A");
    check(ch1_a_read_data === 32'h0000_0000, "stuck bit not forced in the other channel");
    check(late_a_read_data === 32'h0000_0000, "stuck bit not forced outside the channels");
    read_word(HistB, 8'd40);
    check(ch2_b_read_data === 32'h0000_0080, "stuck bit forced on port B");
    check(ch1_b_read_data === 32'h0000_0000, "stuck bit not forced on the other channel's port B");
    read_word(HistA, 8'd41);
    check(ch2_a_read_data === 32'h0000_0000, "stuck bit not forced at another address");
    access(HistA, 1'b1, 1'b1, 8'd40, '0, '1);
    check(ch2_a_read_data === 32'h0000_0080, "stuck bit forced on write-through");
    select_bist(HistA, 1'b1);
    read_word(HistA, 8'd40);
    check(ch2_a_read_data === 32'h0000_0080, "stuck bit forced on a BIST read");
    select_bist(HistA, 1'b0);

    write_word(HistB, 8'd40, 64'hFFFF_FFFF);
    sram_fault_pkg::stuck_bit   = 31;
    sram_fault_pkg::stuck_value = 0;
    read_word(HistA, 8'd40);
    check(ch2_a_read_data === 32'h7FFF_FFFF, "stuck-at-0 forced");
    check(ch1_a_read_data === 32'hFFFF_FFFF, "stuck-at-0 not forced in the other channel");
    sram_fault_pkg::stuck_enable = 0;
    read_word(HistA, 8'd40);
    check(ch2_a_read_data === 32'hFFFF_FFFF, "stuck bit released when disabled");

    // STUCK BIT ON AN ESCAPED NAME
    write_word(Buffer, 8'd3, '1);
    sram_fault_pkg::stuck_instance = "u_buffer.u_ram_high.u_macro";
    sram_fault_pkg::stuck_address  = 3;
    sram_fault_pkg::stuck_bit      = 63;
    sram_fault_pkg::stuck_value    = 0;
    sram_fault_pkg::stuck_enable   = 1;
    read_word(Buffer, 8'd3);
    check(high_read_data === 64'h7FFF_FFFF_FFFF_FFFF, "stuck bit forced on the escaped name");
    check(low_read_data === 64'hFFFF_FFFF_FFFF_FFFF, "stuck bit not forced on the low half");
    sram_fault_pkg::stuck_instance = "\\u_buffer.u_ram_high.u_macro ";
    read_word(Buffer, 8'd3);
    check(high_read_data === 64'h7FFF_FFFF_FFFF_FFFF, "stuck bit forced when the setting is escaped");
    sram_fault_pkg::stuck_instance = "ram_high.u_macro";
    read_word(Buffer, 8'd3);
    check(high_read_data === 64'hFFFF_FFFF_FFFF_FFFF, "stuck bit not forced on a partial name");
    sram_fault_pkg::stuck_instance = "u_ch2.u_buffer.u_ram_high.u_macro";
    read_word(Buffer, 8'd3);
    check(high_read_data === 64'hFFFF_FFFF_FFFF_FFFF, "stuck bit not forced on a longer path");

    // STUCK BIT WITHOUT THE LEADING HIERARCHY
    write_word(Table, 8'd200, '0);
    sram_fault_pkg::stuck_instance = "u_table.u_ram.u_macro";
    sram_fault_pkg::stuck_address  = 200;
    sram_fault_pkg::stuck_bit      = 47;
    sram_fault_pkg::stuck_value    = 1;
    read_word(Table, 8'd200);
    check(table_read_data === 48'h8000_0000_0000, "stuck bit forced on a partial path");
    sram_fault_pkg::stuck_enable = 0;

    // REGISTERED ADDRESS
    // Writes keep address and data together even when the model is early, so only the reads find it out.
    begin
      int misses;

      load_address(8'd0);
      registered_functional = 3'b110;
      registered_count      = 1'b1;
      for (int cycle = 0; cycle < 16; cycle++) begin
        step();
      end
      registered_functional = 3'b000;
      registered_count      = 1'b0;
      load_address(8'd2);
      registered_functional = 3'b101;
      registered_reads(1'b0, misses);
      check(misses == 0, "functional reads from a registered address arrive one cycle after the edge");
      registered_functional = 3'b000;

      registered_bist_select = 1'b1;
      step();
      step();
      load_address(8'd0);
      check(registered_bist_enable === 1'b1, "registered BIST_EN set");
      registered_bist  = 3'b110;
      registered_count = 1'b1;
      for (int cycle = 0; cycle < 16; cycle++) begin
        step();
      end
      registered_bist  = 3'b000;
      registered_count = 1'b0;
      load_address(8'd3);
      registered_bist = 3'b101;
      registered_reads(1'b1, misses);
      check(misses == 0, "BIST reads from a registered address arrive one cycle after the edge");
      registered_bist = 3'b000;

      registered_bist_select = 1'b0;
      step();
      step();
      load_address(8'd4);
      registered_functional = 3'b101;
      registered_reads(1'b1, misses);
      check(misses == 0, "functional reads of the BIST contents after the registered BIST_EN falls");
      registered_functional = 3'b000;
    end

    // PIN TIMING
    // Armed, the check passes a functional pin that changes in the time step of its port's edge,
    // before or after the model runs (u_port_a_late's port A clocks after the change), and flags one
    // that changes 1 ns later, once the next edge comes. A port whose BIST_EN is high is not judged.
    begin
      int table_model = -1;
      int hist_model = -1;
      int late_model = -1;
      int table_before;
      int hist_before;
      int late_before;
      foreach (sram_fault_pkg::model_names[model]) begin
        if (sram_fault_pkg::instance_matches(sram_fault_pkg::model_names[model], "u_ch2.u_table.u_ram.u_macro")) table_model = model;
        if (sram_fault_pkg::instance_matches(sram_fault_pkg::model_names[model], "u_ch2.u_hist_fall.u_ram.u_macro")) hist_model = model;
        if (sram_fault_pkg::instance_matches(sram_fault_pkg::model_names[model], "u_port_a_late")) late_model = model;
      end
      check(table_model >= 0 && hist_model >= 0 && late_model >= 0, "pin timing: models found");
      idle();
      step();
      sram_fault_pkg::pin_check = 1;
      table_before = sram_fault_pkg::pin_changes[table_model];
      hist_before  = sram_fault_pkg::pin_changes[hist_model];
      late_before  = sram_fault_pkg::pin_changes[late_model];

      @(posedge clk);
      functional[Table].address = 8'd17;
      functional[HistA].address = 8'd17;
      functional[HistB].enable  = 1'b1;
      step();
      step();
      check(sram_fault_pkg::pin_changes[table_model] == table_before, "pin timing: a change at the edge passes");
      check(sram_fault_pkg::pin_changes[hist_model] == hist_before, "pin timing: two-port changes at the edge pass");
      check(sram_fault_pkg::pin_changes[late_model] == late_before, "pin timing: a change ahead of a late clock in its step passes");

      functional[Table].address = 8'd18;
      step();
      check(sram_fault_pkg::pin_changes[table_model] == table_before + 1, "pin timing: a change between edges is flagged");
      check(sram_fault_pkg::pin_change_name[table_model] == "A_ADDR", "pin timing: the flagged pin is named");
      functional[HistB].enable = 1'b0;
      step();
      check(sram_fault_pkg::pin_changes[hist_model] == hist_before + 1, "pin timing: a port B change between edges is flagged");
      check(sram_fault_pkg::pin_change_name[hist_model] == "B_MEN", "pin timing: the flagged port B pin is named");

      sram_fault_pkg::pin_check = 0;
      bist_enable[Table] = 1'b1;
      step();
      sram_fault_pkg::pin_check = 1;
      table_before = sram_fault_pkg::pin_changes[table_model];
      functional[Table].address = 8'd19;
      step();
      step();
      check(sram_fault_pkg::pin_changes[table_model] == table_before, "pin timing: no judgement while BIST_EN is high");
      sram_fault_pkg::pin_check = 0;
      bist_enable[Table] = 1'b0;
      idle();
      step();
      step();
    end

    // NAME RULE
    check(sram_fault_pkg::instance_matches("tb.dut.u_ch2.u_hist_fall.u_ram.u_macro", "u_ch2.u_hist_fall.u_ram.u_macro"), "name with leading hierarchy");
    check(sram_fault_pkg::instance_matches("tb.dut.\\u_buffer.u_ram_high.u_macro ", "u_buffer.u_ram_high.u_macro"), "escaped name");
    check(sram_fault_pkg::instance_matches("tb/dut/u_buffer/u_ram_high/u_macro", "u_buffer.u_ram_high.u_macro"), "slash separators");
    check(sram_fault_pkg::instance_matches("u_buffer.u_ram_high.u_macro", "u_buffer.u_ram_high.u_macro"), "whole name");
    check(!sram_fault_pkg::instance_matches("tb.dut.u_ch12.u_hist_fall.u_ram.u_macro", "2.u_hist_fall.u_ram.u_macro"), "suffix inside a name");
    check(!sram_fault_pkg::instance_matches("tb.dut.u_ch1.u_hist_fall.u_ram.u_macro", "u_ch2.u_hist_fall.u_ram.u_macro"), "other channel");
    check(!sram_fault_pkg::instance_matches("tb.dut.u_ch2.u_table.u_ram.u_macro", ""), "empty setting");
    check(!sram_fault_pkg::instance_matches("u_macro", "u_ram.u_macro"), "setting longer than the name");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "SRAM model check failed");
    end
    $finish;
  end

endmodule
