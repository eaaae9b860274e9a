// Channel registers behind the ring node's access port.
module chan_regs
  import tmu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        edge_rst_n,        // asserted at a clk edge
  input  logic        test_mode,
  input  logic        mbist_mode,

  // ACCESS PORT
  input  logic        access_start,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_write_data,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_read_data,

  // HELD ACCESS
  output logic [15:0] address,
  output logic [31:0] write_data,

  // CAPTURE
  output logic        capture_enable,
  input  logic [31:0] cycle_count,
  input  logic [3:0]  fail_set,
  input  logic [31:0] fail_count,

  // WINDOWS
  output logic        window_write,
  input  logic [31:0] window_read_data,

  // TABLE
  output logic        table_request,
  output logic        table_write,
  input  logic        table_done,
  input  logic [47:0] table_entry,

  // HISTOGRAMS
  output logic        rise_clear,
  output logic        fall_clear,
  output logic        rise_read,
  output logic        fall_read,
  input  logic        rise_clear_running,
  input  logic        fall_clear_running,
  input  logic        rise_read_done,
  input  logic        fall_read_done,
  input  logic [31:0] rise_read_data,
  input  logic [31:0] fall_read_data
);

  logic        access_clock;
  logic        result_clock;
  logic        first_fail_clock;
  logic        write;
  logic        decode;
  logic        capture_bit;
  logic [3:0]  sticky_fail;
  logic        first_fail_seen;
  logic [31:0] first_fail;

  logic        is_ctrl;
  logic        is_status;
  logic        is_cycle_count;
  logic        is_first_fail;
  logic        is_hist_clear;
  logic        is_table;
  logic        is_window;
  logic        is_rise;
  logic        is_fall;

  logic        finish;
  logic        refuse;
  logic [31:0] register_value;
  logic        ctrl_write;
  logic        status_write;
  logic        unit_done;
  logic [31:0] unit_value;
  logic        result_load;
  logic        first_fail_load;
  logic        macros_locked;
  logic        clear_running;
  logic        ctrl_hold;
  logic        ctrl_wait_start;
  logic        ctrl_waiting;
  logic        ctrl_release;

  // The table and the banks take no ring access while capture runs or while
  // MBIST mode holds them on their BIST pins.
  assign capture_enable = capture_bit & ~mbist_mode;
  assign macros_locked = capture_bit | mbist_mode;
  assign clear_running = rise_clear_running | fall_clear_running;

  // HELD ACCESS
  // The ring side holds its fields only until done, so they are copied here.
  // They feed the table and bank pins, so they have no reset and load only
  // at an access start, never while the ring side may be changing them.
  clock_gate u_access_gate (
    .clk         (clk),
    .rst_n       (1'b1),
    .enable      (access_start),
    .test_enable (test_mode),
    .gated_clk   (access_clock)
  );

  always_ff @(posedge access_clock) begin
    write <= access_write;
    address <= access_address;
    write_data <= access_write_data;
  end

  always_ff @(posedge clk) begin
    if (!edge_rst_n) begin
      decode <= 1'b0;
    end else begin
      decode <= access_start;
    end
  end

  // ADDRESS DECODE
  assign is_ctrl = address == CHANNEL_CTRL;
  assign is_status = address == CHANNEL_STATUS;
  assign is_cycle_count = address == CHANNEL_CYCLE_COUNT;
  assign is_first_fail = address == CHANNEL_FIRST_FAIL;
  assign is_hist_clear = address == CHANNEL_HIST_CLEAR;
  assign is_table = (address[15:8] == CHANNEL_TABLE_LOW[15:8]) | (address[15:8] == CHANNEL_TABLE_HIGH[15:8]);
  assign is_window = (address[15:7] == CHANNEL_WINDOW[15:7]) & (address[2:0] < 3'(NUM_WINDOWS));
  assign is_rise = address[15:8] == CHANNEL_HIST_RISE[15:8];
  assign is_fall = address[15:8] == CHANNEL_HIST_FALL[15:8];

  // ACCESS
  // Table and histogram accesses go to their units and end with the unit's
  // done; every other access ends one edge after the decode.
  always_comb begin
    finish = 1'b1;
    refuse = 1'b0;
    register_value = '0;
    ctrl_write = 1'b0;
    status_write = 1'b0;
    window_write = 1'b0;
    table_request = 1'b0;
    rise_clear = 1'b0;
    fall_clear = 1'b0;
    rise_read = 1'b0;
    fall_read = 1'b0;
    ctrl_hold = 1'b0;
    if (is_ctrl) begin
      ctrl_hold = write & write_data[0] & clear_running;
      finish = ~ctrl_hold;
      ctrl_write = decode & write & ~ctrl_hold;
      register_value = {31'd0, capture_bit};
    end else if (is_status) begin
      status_write = decode & write;
      register_value = {22'd0, fall_clear_running, rise_clear_running, 4'd0, sticky_fail};
    end else if (is_cycle_count) begin
      refuse = write;
      register_value = cycle_count;
    end else if (is_first_fail) begin
      refuse = write;
      register_value = first_fail;
    end else if (is_hist_clear) begin
      refuse = write & macros_locked;
      rise_clear = decode & write & ~macros_locked & write_data[0];
      fall_clear = decode & write & ~macros_locked & write_data[1];
    end else if (is_table) begin
      refuse = macros_locked;
      finish = macros_locked;
      table_request = decode & ~macros_locked;
    end else if (is_window) begin
      window_write = decode & write;
      register_value = window_read_data;
    end else if (is_rise | is_fall) begin
      refuse = write | macros_locked;
      finish = write | macros_locked;
      rise_read = decode & is_rise & ~write & ~macros_locked;
      fall_read = decode & is_fall & ~write & ~macros_locked;
    end else begin
      refuse = 1'b1;
    end
  end

  assign table_write = write;
  assign ctrl_wait_start = decode & ctrl_hold;

  // RESULT
  // A write and a refused access return 0 with their done.
  assign unit_done = table_done | rise_read_done | fall_read_done | ctrl_release;

  always_comb begin
    if (is_table) begin
      unit_value = address[8] ? {16'd0, table_entry[47:32]} : table_entry[31:0];
    end else if (is_rise) begin
      unit_value = rise_read_data;
    end else begin
      unit_value = fall_read_data;
    end
  end

  assign result_load = (decode & finish) | unit_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_done <= 1'b0;
      access_error <= 1'b0;
    end else begin
      access_done <= result_load;
      access_error <= decode & finish & refuse;
    end
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (result_load),
    .test_enable (test_mode),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock or negedge rst_n) begin
    if (!rst_n) begin
      access_read_data <= '0;
    end else if (write | refuse) begin
      access_read_data <= '0;
    end else if (unit_done) begin
      access_read_data <= unit_value;
    end else begin
      access_read_data <= register_value;
    end
  end

  // CTRL
  // A write that starts capture waits for both banks' clears, so that no
  // update meets a clear. The capture bit feeds the table address select,
  // so it takes the reset at a clk edge.
  always_ff @(posedge clk) begin
    if (!edge_rst_n) begin
      ctrl_waiting <= 1'b0;
    end else begin
      ctrl_waiting <= ctrl_wait_start | (ctrl_waiting & clear_running);
    end
  end

  assign ctrl_release = ctrl_waiting & ~clear_running;

  always_ff @(posedge clk) begin
    if (!edge_rst_n) begin
      capture_bit <= 1'b0;
    end else if (ctrl_write | ctrl_release) begin
      capture_bit <= write_data[0];
    end
  end

  // STATUS
  // A fail at the edge of a STATUS write counts as after the write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky_fail <= '0;
    end else if (status_write) begin
      sticky_fail <= (sticky_fail & ~write_data[3:0]) | fail_set;
    end else begin
      sticky_fail <= sticky_fail | fail_set;
    end
  end

  // FIRST FAIL
  assign first_fail_load = status_write | ((|fail_set) & ~first_fail_seen);

  clock_gate u_first_fail_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (first_fail_load),
    .test_enable (test_mode),
    .gated_clk   (first_fail_clock)
  );

  always_ff @(posedge first_fail_clock or negedge rst_n) begin
    if (!rst_n) begin
      first_fail_seen <= 1'b0;
      first_fail <= '1;
    end else begin
      first_fail_seen <= |fail_set;
      first_fail <= (|fail_set) ? fail_count : '1;
    end
  end

endmodule
