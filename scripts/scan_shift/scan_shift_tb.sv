`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam time PERIOD = 40ns;
  localparam int  WALK   = 32;                    // length of each walking segment
  localparam int  SHIFTS = LONGEST + 2 * WALK + 32;

  logic                   core_clock = 1'b0;
  logic                   ring_clock = 1'b0;
  int                     ring_skew_ps = 0;       // ring_clk edges after clk edges
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire  [CHAIN_COUNT-1:0] scan_out;

  logic  pattern    [CHAIN_COUNT][SHIFTS];
  logic  observed   [CHAIN_COUNT][SHIFTS];
  logic  flop_value [CHAIN_COUNT][LONGEST+1];
  string flop_name  [CHAIN_COUNT][LONGEST+1];
  logic  latch_value [LATCH_COUNT > 0 ? LATCH_COUNT : 1];
  string latch_name  [LATCH_COUNT > 0 ? LATCH_COUNT : 1];

  `include "scan_cells.svh"

  // PATTERNS
  // A lone 1 in zeros, a lone 0 in ones, then random bits of each chain's own.
  task automatic make_patterns();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int shift = 0; shift < SHIFTS; shift++) begin
        if (shift < WALK) begin
          pattern[chain][shift] = (shift == WALK / 2);
        end else if (shift < 2 * WALK) begin
          pattern[chain][shift] = (shift != WALK + WALK / 2);
        end else begin
          pattern[chain][shift] = 1'($urandom);
        end
      end
    end
  endtask

  // LENGTH
  // The number of shifts after which scan_out repeats scan_in over the rest of the run.
  function automatic bit arrives_after(int chain, int length);
    for (int shift = length - 1; shift < SHIFTS; shift++) begin
      if (observed[chain][shift] !== pattern[chain][shift - length + 1]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int measured_length(int chain);
    for (int length = 1; length <= SHIFTS - 2 * WALK; length++) begin
      if (arrives_after(chain, length)) begin
        return length;
      end
    end
    return 0;
  endfunction

  // CONTENTS
  // After the last shift, flop k (counted from scan_in) holds the bit driven
  // SHIFTS - k cycles into the run, and a lockup latch, open while the clock
  // is low, repeats the flop ahead of it.
  function automatic string check_contents(int chain);
    int    wrong = 0;
    string first = "";
    for (int position = 1; position <= CHAIN_LENGTH[chain]; position++) begin
      if (flop_value[chain][position] !== pattern[chain][SHIFTS - position]) begin
        if (wrong == 0) begin
          first = $sformatf("position %0d (%s) holds %b, %b expected", position, flop_name[chain][position],
                            flop_value[chain][position], pattern[chain][SHIFTS - position]);
        end
        wrong++;
      end
    end
    for (int latch = 0; latch < LATCH_COUNT; latch++) begin
      if (LATCH_CHAIN[latch] == chain && latch_value[latch] !== pattern[chain][SHIFTS - LATCH_AFTER[latch]]) begin
        if (wrong == 0) begin
          first = $sformatf("lockup latch %s after position %0d holds %b, %b expected", latch_name[latch],
                            LATCH_AFTER[latch], latch_value[latch], pattern[chain][SHIFTS - LATCH_AFTER[latch]]);
        end
        wrong++;
      end
    end
    return wrong == 0 ? "" : $sformatf("%0d cells out of place, first %s", wrong, first);
  endfunction

  // SHIFT
  // scan_in changes 5 ns after the falling edges and scan_out is read 15 ns
  // after the rising ones. A skew between the clock pins, up to 4 ns either
  // way, loses a bit at every crossing of the domains that has no working
  // lockup latch.
  task automatic pulse_clocks();
    realtime skew = ring_skew_ps / 1000.0;
    realtime first = skew < 0 ? -skew : 0.0;
    realtime second = skew < 0 ? 0.0 : skew;
    fork
      begin
        #(first);
        core_clock = 1'b1;
        #(PERIOD / 2);
        core_clock = 1'b0;
      end
      begin
        #(second);
        ring_clock = 1'b1;
        #(PERIOD / 2);
        ring_clock = 1'b0;
      end
    join_none
  endtask

  initial begin
    automatic int failed = 0;

    void'($value$plusargs("ring_skew_ps=%d", ring_skew_ps));
    if (ring_skew_ps < -4000 || ring_skew_ps > 4000) begin
      $fatal(1, "ring_skew_ps=%0d is outside -4000 to 4000", ring_skew_ps);
    end
    make_patterns();
    name_cells();
    #5ns;
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = pattern[chain][shift];
      end
      #10ns pulse_clocks();
      #15ns;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        observed[chain][shift] = scan_out[chain];
      end
      #15ns;
    end
    #10ns;
    read_cells();

    // VERDICT
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      automatic int    length   = measured_length(chain);
      automatic string contents = check_contents(chain);
      if (length != CHAIN_LENGTH[chain]) begin
        failed++;
        $display("FAIL chain %0d (%s): %0d flops listed, %s%s", chain, CHAIN_LABEL[chain], CHAIN_LENGTH[chain],
                 length == 0 ? "scan_out never repeats scan_in" : $sformatf("data arrives after %0d shifts", length),
                 contents == "" ? "" : {", ", contents});
      end else if (contents != "") begin
        failed++;
        $display("FAIL chain %0d (%s): %0d flops, data arrives after %0d shifts, %s", chain, CHAIN_LABEL[chain],
                 CHAIN_LENGTH[chain], length, contents);
      end else begin
        $display("PASS chain %0d (%s): %0d flops, data arrives after %0d shifts, every cell in order", chain,
                 CHAIN_LABEL[chain], CHAIN_LENGTH[chain], length);
      end
    end
    if (failed != 0) begin
      $error("SCAN SHIFT: FAIL, %0d of %0d chains, ring_clk skew %0d ps", failed, CHAIN_COUNT, ring_skew_ps);
    end else begin
      $display("SCAN SHIFT: PASS, %0d of %0d chains, %0d shifts, ring_clk skew %0d ps", CHAIN_COUNT, CHAIN_COUNT,
               SHIFTS, ring_skew_ps);
    end
    $finish;
  end

endmodule
