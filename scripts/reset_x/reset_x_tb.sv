`timescale 1ns / 1ps

module reset_x_tb;

`ifdef RESET_CLK_NS
  localparam realtime CLK_PERIOD   = `RESET_CLK_NS;
`else
  localparam realtime CLK_PERIOD   = 7.5;
`endif
  localparam realtime RING_PERIOD  = 40.0;
  localparam realtime ASSERT_TIME  = 1.0;
  localparam realtime RESET_LENGTH = 400.0;       // the specification's minimum
  localparam int      RUN_CYCLES   = 600;         // clk cycles checked after the release

  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_READ  = 4'd2;
  localparam logic [3:0] OPCODE_FETCH = 4'd3;

  // PORTS
  // The resets stay unknown until they are asserted, as every register does.
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'bx;
  logic         ring_rst_n = 1'bx;
  logic [8:0]   ring_in = '0;
  wire  [8:0]   ring_out;
  logic         ret_ready = 1'b1;
  logic [127:0] sample [4];
  logic [15:0]  vector [4];

`ifdef CHANNEL
  localparam logic [1:0] CHAN_ID      = 2'd2;
  localparam logic [3:0] CAPTURE_NODE = CHAN_ID + 4'd1;

  wire  [3:0]   fail;
  wire  [31:0]  rec_data;
  wire          rec_valid;
  wire  [2:0]   bist_fail;
  wire  [5:0]   scan_out;

  tmu_channel dut (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .sample     (sample[0]),
    .vector     (vector[0]),
    .fail       (fail),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .rec_data   (rec_data),
    .rec_valid  (rec_valid),
    .bist_cmd   (15'd0),
    .bist_fail  (bist_fail),
    .chan_id    (CHAN_ID),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .mbist_mode (1'b0),
    .scan_in    (6'd0),
    .scan_out   (scan_out)
  );
`else
  localparam logic [3:0] CAPTURE_NODE = 4'd2;          // channel 1

  wire  [3:0]   fail [4];
  wire  [127:0] ret_data;
  wire          ret_valid;
  wire          mbist_done;
  wire          mbist_fail;
  wire  [5:0]   scan_out [5];

`ifdef TMU_2P
  decorah_tmu_2p dut (
`else
  decorah_tmu dut (
`endif
    .ch0_sample   (sample[0]),
    .ch0_vector   (vector[0]),
    .ch0_fail     (fail[0]),
    .ch1_sample   (sample[1]),
    .ch1_vector   (vector[1]),
    .ch1_fail     (fail[1]),
    .ret_data     (ret_data),
    .ret_valid    (ret_valid),
    .ret_ready    (ret_ready),
    .ch2_sample   (sample[2]),
    .ch2_vector   (vector[2]),
    .ch2_fail     (fail[2]),
    .ch3_sample   (sample[3]),
    .ch3_vector   (vector[3]),
    .ch3_fail     (fail[3]),
    .clk          (clk),
    .ring_clk     (ring_clk),
    .rst_n        (rst_n),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (6'd0),
    .scan_out     (scan_out[4]),
    .ch0_scan_in  (6'd0),
    .ch0_scan_out (scan_out[0]),
    .ch1_scan_in  (6'd0),
    .ch1_scan_out (scan_out[1]),
    .ch2_scan_in  (6'd0),
    .ch2_scan_out (scan_out[2]),
    .ch3_scan_in  (6'd0),
    .ch3_scan_out (scan_out[3]),
    .mbist_mode   (1'b0),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );
`endif

  // CLOCKS
  // Both run from time 0, each from a random phase of its own.
  realtime clk_phase;
  realtime ring_phase;

  initial begin
    clk_phase  = ($urandom % 7500) / 1000.0;
    ring_phase = ($urandom % 40000) / 1000.0;
    fork
      begin
        #(clk_phase);
        forever #(CLK_PERIOD / 2) clk = ~clk;
      end
      begin
        #(ring_phase);
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
      end
    join_none
  end

  // RESET
  // Both resets are asserted asynchronously, so every register behind them
  // holds its reset value from the falling pin on. Checking starts at the
  // first falling clk edge after that and goes on through the reset.
  typedef enum {BEFORE, IN_RESET, RUNNING, DONE} phase_t;
  phase_t phase = BEFORE;
  int     cycles_after_release = 0;

  initial begin
    #(ASSERT_TIME);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    phase      = IN_RESET;
    #(RESET_LENGTH);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    phase      = RUNNING;
  end

  // TRAFFIC
  // Random words and ready at every clk edge, all on timing set 0 and
  // without histogram counts. After the release a few register accesses go
  // over the ring, from the third ring_clk edge on.
  always @(negedge clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      sample[channel] = {$urandom, $urandom, $urandom, $urandom};
      vector[channel] = {2'b00, 1'b0, 1'($urandom), 4'($urandom), 8'h00};
    end
    ret_ready = ($urandom % 4) != 0;
  end

  logic [8:0] ring_bytes [$];

  function automatic void add_frame(logic [3:0] opcode, logic [3:0] node, logic [15:0] address,
                                    logic [31:0] value = '0);
    logic [7:0] frame [9] = '{{opcode, node}, address[15:8], address[7:0], value[31:24], value[23:16],
                              value[15:8], value[7:0], 8'h00, 8'h00};
    for (int index = 0; index < 7; index++) begin
      frame[7] ^= frame[index];
    end
    foreach (frame[index]) begin
      ring_bytes.push_back({index == 0, frame[index]});
    end
    repeat (6) ring_bytes.push_back(9'h000);
  endfunction

  // Table entry 0 of one channel is written before its capture is enabled,
  // so that its records and fail flags come from known contents. The other
  // entries and the histograms keep the unknown contents of power-up.
  initial begin
    wait (phase == RUNNING);
    repeat (3) @(posedge ring_clk);
    add_frame(OPCODE_WRITE, CAPTURE_NODE, 16'h1000, 32'h6000_A020);
    add_frame(OPCODE_WRITE, CAPTURE_NODE, 16'h1100, 32'h0000_00C0);
    add_frame(OPCODE_WRITE, CAPTURE_NODE, 16'h0000, 32'h0000_0001);
    add_frame(OPCODE_READ, 4'd0, 16'h0000);
    add_frame(OPCODE_FETCH, 4'd0, 16'h0000);
  end

  always @(negedge ring_clk) begin
    ring_in <= ring_bytes.size() != 0 ? ring_bytes.pop_front() : 9'h000;
  end

  // CHECKS
  // A control output must be known at every sample, and 0 in reset. A data
  // output is judged only while its valid is high, and then must be known.
  typedef struct {
    string   rule;
    int      samples;
    int      wrong;
    realtime first_time;
    string   first_value;
  } record_t;

  record_t records [string];
  string   order [$];

  function automatic void judge(string name, string rule, bit counted, bit good, string value);
    if (!records.exists(name)) begin
      records[name] = '{rule: rule, samples: 0, wrong: 0, first_time: 0.0, first_value: ""};
      order.push_back(name);
    end
    if (counted) begin
      records[name].samples++;
      if (!good && records[name].wrong++ == 0) begin
        records[name].first_time  = $realtime;
        records[name].first_value = value;
      end
    end
  endfunction

  function automatic void control(string name, logic [127:0] value, string text, bit in_reset);
    judge(name, "known, and 0 in reset", 1'b1, !$isunknown(value) && !(in_reset && value != '0), text);
  endfunction

  function automatic void data(string name, logic [127:0] value, string text, string valid_name, logic valid);
    judge(name, {"known while ", valid_name, " is high"}, valid === 1'b1, !$isunknown(value), text);
  endfunction

  always @(negedge clk) begin
    if (phase == IN_RESET || phase == RUNNING) begin
      automatic bit in_reset = phase == IN_RESET;
`ifdef CHANNEL
      control("fail", fail, $sformatf("%b", fail), in_reset);
      control("rec_valid", rec_valid, $sformatf("%b", rec_valid), in_reset);
      control("ring_out", ring_out, $sformatf("%b", ring_out), in_reset);
      control("bist_fail", bist_fail, $sformatf("%b", bist_fail), in_reset);
      data("rec_data", rec_data, $sformatf("%h", rec_data), "rec_valid", rec_valid);
`else
      for (int channel = 0; channel < 4; channel++) begin
        control($sformatf("ch%0d_fail", channel), fail[channel], $sformatf("%b", fail[channel]), in_reset);
      end
      control("ret_valid", ret_valid, $sformatf("%b", ret_valid), in_reset);
      control("ring_out", ring_out, $sformatf("%b", ring_out), in_reset);
      control("mbist_done", mbist_done, $sformatf("%b", mbist_done), in_reset);
      control("mbist_fail", mbist_fail, $sformatf("%b", mbist_fail), in_reset);
      data("ret_data", ret_data, $sformatf("%h", ret_data), "ret_valid", ret_valid);
`endif
      if (phase == RUNNING) begin
        cycles_after_release++;
        if (cycles_after_release == RUN_CYCLES) phase = DONE;
      end
    end
  end

  // VERDICT
  initial begin
    automatic int failed = 0;
    wait (phase == DONE);
    $display("reset asserted at %0.3f ns, released at %0.3f ns, clk phase %0.3f ns, ring_clk phase %0.3f ns",
             ASSERT_TIME, ASSERT_TIME + RESET_LENGTH, clk_phase, ring_phase);
    foreach (order[index]) begin
      automatic string   name   = order[index];
      automatic record_t record = records[name];
      if (record.samples == 0) begin
        failed++;
        $display("FAIL %s (%s): no sample to judge", name, record.rule);
      end else if (record.wrong != 0) begin
        failed++;
        $display("FAIL %s (%s): wrong at %0d of %0d samples, first at %0.3f ns (%s)", name, record.rule,
                 record.wrong, record.samples, record.first_time, record.first_value);
      end else begin
        $display("PASS %s (%s): all %0d samples", name, record.rule, record.samples);
      end
    end
    if (failed != 0 || order.size() == 0) begin
      $error("RESET X: FAIL, %0d of %0d outputs", failed, order.size());
    end else begin
      $display("RESET X: PASS, %0d outputs, %0d clk cycles after the release", order.size(), RUN_CYCLES);
    end
    $finish;
  end

endmodule
