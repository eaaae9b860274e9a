interface decorah_tmu_pins;
  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic [127:0] sample_pins [4];
  logic [15:0]  vector_pins [4];
  logic [3:0]   fail_pins [4];
  logic [127:0] ret_data;
  logic         ret_valid;
  logic         ret_ready;
  logic [8:0]   ring_in;
  logic [8:0]   ring_out;
  logic         mbist_mode;
  logic         mbist_done;
  logic         mbist_fail;
  logic         scan_en;
  logic         test_mode;
  logic [5:0]   scan_in;
  logic [5:0]   scan_out;
  logic [5:0]   channel_scan_in [4];
  logic [5:0]   channel_scan_out [4];
endinterface

module decorah_tmu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tmu_pkg::*;
  import tmu_ref_pkg::*;

  localparam real RING_HALF_NS = 20.0;
  localparam real RESET_NS = 400.0;            // the specification's minimum reset length
  localparam real EDGE_MARGIN_NS = 0.1;        // edges of the clocks and resets closer than this count as one
  localparam real TIME_STEP_NS = 0.001;        // the time precision
  localparam int  SLOTS = 64;
  localparam int  RING_HISTORY = 512;
  localparam int  FAIL_DELAY = 8;              // drive edge to the edge that samples fail (latency 7)
  localparam int  HISTOGRAM_EDGE = 5;          // a word's update counts if rst_n falls after this edge of it
  localparam int  READ_TO_COMPARE = 2;         // macro read edge to the collar's sticky fail
  localparam int  COMPARE_TO_PORT = 4;         // sticky fail to the mbist_fail register
  localparam int  ERROR_LIMIT = 200;
  localparam int  MARCH_WORDS = 256;
  localparam int  MARCH_STEPS = 5;             // writes per word and background, and as many reads
  localparam int  MARCH_BACKGROUNDS = 2;       // solid and checkerboard, on each port in turn

  // TOP
  // TMU_2P selects the derivative, whose return buffer is four two-port macros.
`ifdef TMU_2P
  localparam bit          TWO_PORT = 1'b1;
  localparam logic [31:0] ID_VALUE = 32'h544D_0002;
  localparam int          MBIST_MACROS = 16;
  localparam int          TWO_PORT_MACROS = 12;
`else
  localparam bit          TWO_PORT = 1'b0;
  localparam logic [31:0] ID_VALUE = 32'h544D_0001;
  localparam int          MBIST_MACROS = 14;
  localparam int          TWO_PORT_MACROS = 8;
`endif

  typedef enum int {
    CAPTURE_OFF,
    CAPTURE_ON,
    CAPTURE_CHANGING
  } capture_state_e;

  typedef enum int {
    PROFILE_IDLE,
    PROFILE_RANDOM,
    PROFILE_BOUNDARY,
    PROFILE_STEADY
  } profile_e;

  typedef struct packed {
    logic [127:0] sample;
    logic [15:0]  vector;
    logic         probe;
  } stimulus_t;

  typedef struct packed {
    logic [127:0] sample;
    logic [15:0]  vector;
    logic [1:0]   taken;              // 0 no, 1 yes, 2 not known yet
    logic         sentinel;
    logic         histogram_late;     // counted once the flags show it taken
    logic         window_uncertain;
    logic         status_uncertain;
    logic [3:0]   fail_old;
    logic [3:0]   fail_new;
    logic         record_valid;
    logic [31:0]  record;
    word_result_t result;
  } slot_t;

  typedef struct packed {
    logic [8:0]  value;
    logic [31:0] tag;
    logic [63:0] not_before;
  } ring_entry_t;

  typedef struct packed {
    logic [3:0]  node;
    logic        write;
    logic [15:0] address;
    logic [31:0] data;
  } access_t;

  typedef struct packed {
    access_t     access;
    logic        fetch;               // fetched in the next round, else read back later
    logic        given;               // judged by the two fields below, not by the model
    logic        error;
    logic [31:0] expected;
  } stream_item_t;

  class tmu_bench;

    virtual decorah_tmu_pins pins;
    real                     period_ns;
    real                     ring_phase_ns;
    real                     release_shift;
    longint                  repeat_ring_cycles;     // ring cycles after which both clocks' edges line up again
    longint                  repeat_clk_cycles;      // clk cycles in that span
    realtime                 planned_release;
    real                     watchdog_us = 4000.0;
    int                      print_limit = 40;
    realtime                 last_clk_edge_ns;
    realtime                 previous_clk_edge_ns;
    // RUN STATE
    string  test_name;
    longint cycle;
    longint ring_cycle;
    bit     checking;
    int     errors;
    string  first_error;

    channel_model channels [4];
    window_file   windows_old [4];
    window_file   windows_new [4];
    return_model  returns;

    // core reset tracking
    int     edges_since_release;
    bit     port_in_reset;
    bit     core_reset_seen;
    longint core_reset_count;

    // per channel stimulus and state
    slot_t          slots [4][SLOTS];
    stimulus_t      stimulus_queue [4][$];
    profile_e       profile [4];
    int             active_sets [4][$];
    bit             wave_level [4][2];
    capture_state_e capture_state [4];
    bit             changing_enable [4];
    bit             changing_sentinel [4];
    bit             changing_graded;  // words keep their compare bits while capture changes
    bit             changing_histogram [4];   // and their histogram bits, counted when the flags show them taken
    stimulus_t      steady_word [4];
    bit             taken_seen [4];
    bit             untaken_seen [4];
    bit             window_changing [4];
    bit             window_switched [4];
    bit             status_changing [4];
    longint         first_taken_index [4];
    longint         last_taken_index [4];
    bit             count_valid [4];
    bit             sticky_known [4];
    longint         taken_certain [4];
    longint         taken_possible [4];
    longint         probe_edge [4];
    int             fail_latency;
    int             return_latency;
    logic [31:0]    probe_lane [4];

    // stimulus settings
    int     capture_percent;
    int     histogram_percent;
    int     compare_percent;
    int     bubble_percent;
    int     noise_percent;
    bit     pause_capture;
    longint capture_last_edge;        // words driven after this edge do not capture
    bit     strict_valid;

    // ready plan
    bit     ready_drops;
    bit     ready_toggle;
    int     ready_drop_percent;
    longint stall_first;
    longint stall_last;
    bit     ready_last;

    // return stream observation
    longint transfers;
    longint gap_words_seen;
    longint measure_first;
    longint measure_last;
    longint measured_words;
    longint last_transfer_edge;
    bit     last_valid;
    bit     last_transfer;
    logic [127:0] last_data;

    // MBIST expectations
    bit     mbist_running;
    bit     mbist_done_expected;
    logic [15:0] mbist_vector_expected;
    bit     mbist_vector_known;
    bit     mbist_cycles_cleared;
    bit     mbist_starting;
    bit     mbist_done_last;
    longint mbist_quiet_first;        // mbist_fail must stay low from this edge
    longint mbist_quiet_last;         // to this one
    longint mbist_cycles_first;
    bit     bist_counts_shown;
    bit     buffer_quiet;
    longint access_first_cycle;       // first edge of the access being judged, for MBIST_STATUS

    // mbist_fail against the SRAM model's record
    longint mbist_read_edge;          // the run's first faulty read
    string  mbist_read_name;
    int     mbist_read_count;
    longint mbist_rise_edge;          // the edge whose update raised mbist_fail
    longint mbist_high_last;          // last edge seen high before that rise
    longint mbist_done_edge;          // the edge whose update raised mbist_done
    bit     mbist_fail_last;

    // ring
    ring_entry_t ring_tx [$];
    int          ring_next_tag;
    longint      ring_tag_edge [int];
    logic [8:0]  ring_sent [RING_HISTORY];
    bit          ring_sent_idle [RING_HISTORY];
    logic [8:0]  ring_seen [RING_HISTORY];
    longint      ring_reset_last_edge;
    longint      ring_release_edge;
    longint      ring_last_start;

    // SRAM PIN TIMING
    bit     pin_scope [$];            // the model is one of the partitions' macros
    int     pin_seen [$];             // its changes already reported
    int     pin_seen_all;
    int     top_pin_changes;

    // REPORTING
    function automatic void report_error(string message);
      errors++;
      if (first_error == "") first_error = $sformatf("cycle %0d: %s", cycle, message);
      if (errors <= print_limit) $display("ERROR cycle %0d ring %0d (%0t): %s", cycle, ring_cycle, $time, message);
      if (errors == ERROR_LIMIT) end_run();
    endfunction

    function automatic void end_run();
      if (sram_fault_pkg::collisions != 0) begin
        errors++;
        if (first_error == "") first_error = $sformatf("%0d same-edge accesses of one address from both ports",
                                                       sram_fault_pkg::collisions);
      end
      take_pin_changes();
      if (sram_fault_pkg::pin_check == 0) begin
        errors++;
        if (first_error == "") first_error = "the SRAM pin timing check was never armed";
      end
      $display("SRAM pin timing: %0d partition macros checked, %0d changes between clk edges at the top's buffer macros",
               partition_macros(), top_pin_changes);
      $display("run %s: %0d clk cycles, %0d words transferred, %0d gap words", test_name, cycle, transfers,
               gap_words_seen);
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors, first at %s", errors, first_error);
      end
      $finish;
    endfunction

    // STIMULUS SHAPING
    // Places a rising and a falling transition near the requested strobes (or none for -1). A transition
    // that the current level cannot make is preceded by a short opposite pulse.
    function automatic logic [63:0] shape_word(int channel, int comparator, int rise_at, int fall_at);
      logic [63:0] word = '0;
      bit          level = wave_level[channel][comparator];
      bit          toggle [64];
      int          positions [2];
      bit          kinds [2];
      int          count = 0;
      int          last = -1;

      foreach (toggle[index]) toggle[index] = 1'b0;
      if (rise_at >= 0 && rise_at < 64) begin
        positions[count] = rise_at;
        kinds[count]     = 1'b1;
        count++;
      end
      if (fall_at >= 0 && fall_at < 64) begin
        positions[count] = fall_at;
        kinds[count]     = 1'b0;
        count++;
      end
      if (count == 2 && positions[1] < positions[0]) begin
        int position = positions[0];
        bit kind     = kinds[0];
        positions[0] = positions[1];
        kinds[0]     = kinds[1];
        positions[1] = position;
        kinds[1]     = kind;
      end

      begin
        bit running = level;
        for (int index = 0; index < count; index++) begin
          int position = positions[index];
          if (position <= last) continue;
          if (running == kinds[index]) begin
            int earlier = position - 3 - int'($urandom_range(6));
            if (earlier <= last) earlier = last + 1;
            if (earlier >= position) continue;
            toggle[earlier] = 1'b1;
            running        = !running;
          end
          toggle[position] = 1'b1;
          running          = !running;
          last             = position;
        end
      end

      for (int index = 0; index < 64; index++) begin
        if (toggle[index]) level = !level;
        word[index] = level;
      end
      wave_level[channel][comparator] = level;
      return word;
    endfunction

    function automatic logic [63:0] disturb(logic [63:0] word);
      logic [63:0] result = word;
      if (int'($urandom_range(99)) < bubble_percent) begin
        int index = 1 + int'($urandom_range(61));
        if (result[index - 1] == result[index] && result[index + 1] == result[index]) result[index] = !result[index];
      end
      if (int'($urandom_range(99)) < bubble_percent / 2) begin
        int index = int'($urandom_range(63));
        result[index] = !result[index];
      end
      if (int'($urandom_range(999)) < noise_percent * 10) begin
        result = {$urandom, $urandom};
      end
      return result;
    endfunction

    function automatic int jitter();
      int pick = int'($urandom_range(99));
      if (pick < 65) return int'($urandom_range(6)) - 3;
      if (pick < 90) return int'($urandom_range(24)) - 12;
      return int'($urandom_range(64)) - 32;
    endfunction

    function automatic int boundary_strobe();
      int pick = int'($urandom_range(9));
      if (pick < 4) return int'($urandom_range(3));
      if (pick < 8) return 60 + int'($urandom_range(3));
      if (pick < 9) return -1;
      return int'($urandom_range(63));
    endfunction

    function automatic stimulus_t profile_word(int channel);
      stimulus_t   word;
      int          set = 0;
      logic [47:0] entry;
      logic [3:0]  compare = '0;
      logic [63:0] high;
      logic [63:0] low;

      word       = '0;
      if (profile[channel] == PROFILE_STEADY) return steady_word[channel];
      if (active_sets[channel].size() > 0) begin
        set = active_sets[channel][$urandom_range(active_sets[channel].size() - 1)];
      end
      entry = channels[channel].table_entry[set];

      case (profile[channel])
        PROFILE_RANDOM: begin
          high = shape_word(channel, 0, (int'(entry[7:0]) >> 2) + jitter(), (int'(entry[15:8]) >> 2) + jitter());
          low  = shape_word(channel, 1, (int'(entry[31:24]) >> 2) + jitter(), (int'(entry[39:32]) >> 2) + jitter());
        end
        PROFILE_BOUNDARY: begin
          high = shape_word(channel, 0, boundary_strobe(), boundary_strobe());
          low  = shape_word(channel, 1, boundary_strobe(), boundary_strobe());
        end
        default: begin
          high = shape_word(channel, 0, int'($urandom_range(90)) - 10, int'($urandom_range(90)) - 10);
          low  = shape_word(channel, 1, int'($urandom_range(90)) - 10, int'($urandom_range(90)) - 10);
        end
      endcase
      word.sample = {disturb(low), disturb(high)};

      if (profile[channel] == PROFILE_IDLE) begin
        word.vector = {2'($urandom), 6'b0, 8'($urandom)};
        return word;
      end
      for (int edge_index = 0; edge_index < NUM_EDGES; edge_index++) begin
        compare[edge_index] = int'($urandom_range(99)) < compare_percent;
      end
      word.vector = make_vector(set, compare, int'($urandom_range(99)) < capture_percent,
                                int'($urandom_range(99)) < histogram_percent, 2'($urandom));
      return word;
    endfunction

    // Sentinel words compare HR against timing set 255, whose rise windows match nothing, so a taken
    // sentinel always fails HR and shows exactly which words were taken.
    localparam int SENTINEL_SET = 255;
    localparam int SENTINEL_WINDOWS = 15;

    function automatic logic [15:0] sentinel_vector();
      return make_vector(SENTINEL_SET, 4'b0001, 1'b0, 1'b0);
    endfunction

    // CORE RESET TRACKING
    function automatic void reset_core_state();
      for (int channel = 0; channel < 4; channel++) begin
        channels[channel].core_reset();
        capture_state[channel]     = CAPTURE_OFF;
        window_changing[channel]   = 1'b0;
        status_changing[channel]   = 1'b0;
        sticky_known[channel]      = 1'b1;
        count_valid[channel]       = 1'b1;
        first_taken_index[channel] = -1;
        last_taken_index[channel]  = -1;
        probe_edge[channel]        = -1;
        for (int slot = 0; slot < SLOTS; slot++) slots[channel][slot] = '0;
      end
      returns.reset();
      mbist_running         = 1'b0;
      mbist_done_expected   = 1'b0;
      mbist_vector_expected = '0;
      mbist_vector_known    = 1'b1;
      mbist_cycles_cleared  = 1'b1;
      mbist_quiet_first     = cycle;
      mbist_quiet_last      = 64'h7FFF_FFFF_FFFF;
      clear_fail_record();
      last_valid            = 1'b0;
      last_transfer         = 1'b0;
    endfunction

    // FAIL FLAGS
    function automatic bit fail_matches(int channel, slot_t slot, logic [3:0] observed);
      if (!slot.window_uncertain) return observed == slot.fail_old;
      if (observed == slot.fail_new && observed != slot.fail_old) begin
        window_switched[channel] = 1'b1;
        return 1'b1;
      end
      if (observed == slot.fail_old && observed != slot.fail_new) begin
        if (window_switched[channel]) report_error($sformatf("ch%0d fail %b uses old window bounds after new ones", channel,
                                                             observed));
        return 1'b1;
      end
      return observed == slot.fail_old;
    endfunction

    function automatic void note_taken(int channel, longint index, logic [3:0] observed);
      if (first_taken_index[channel] < 0) first_taken_index[channel] = index;
      last_taken_index[channel] = index;
      if (observed == '0) return;
      if (status_changing[channel]) begin
        sticky_known[channel]               = 1'b0;
        channels[channel].first_fail_known  = 1'b0;
        return;
      end
      channels[channel].sticky |= observed;
      if (channels[channel].first_fail == '1 && channels[channel].first_fail_known) begin
        channels[channel].first_fail = 32'(index - first_taken_index[channel]);
        if (!count_valid[channel]) channels[channel].first_fail_known = 1'b0;
      end
    endfunction

    function automatic void check_fail_flags();
      longint index = cycle - FAIL_DELAY;
      for (int channel = 0; channel < 4; channel++) begin
        logic [3:0] observed = pins.fail_pins[channel];
        slot_t      slot;
        if (index < 0) begin
          if (observed != '0) report_error($sformatf("ch%0d_fail %b before any word", channel, observed));
          continue;
        end
        slot = slots[channel][index % SLOTS];

        if (probe_edge[channel] >= 0 && index >= probe_edge[channel] && observed != '0 && fail_latency < 0) begin
          fail_latency = int'(cycle - (probe_edge[channel] + 1));
        end

        case (slot.taken)
          2'd1: begin
            if (!fail_matches(channel, slot, observed)) begin
              report_error($sformatf("ch%0d_fail %b, expected %b (word driven at cycle %0d, vector %h)", channel,
                                     observed, slot.fail_old, index, slot.vector));
            end
            note_taken(channel, index, observed);
          end
          2'd2: begin
            if (observed == '0 && slot.fail_old != '0) begin
              if (changing_enable[channel] && taken_seen[channel]) begin
                report_error($sformatf("ch%0d word at cycle %0d not taken after a taken word while capture was enabled",
                                       channel, index));
              end
              untaken_seen[channel] = 1'b1;
            end else if (observed != '0 && fail_matches(channel, slot, observed)) begin
              if (!changing_enable[channel] && untaken_seen[channel]) begin
                report_error($sformatf("ch%0d word at cycle %0d taken after an untaken word while capture was disabled",
                                       channel, index));
              end
              taken_seen[channel] = 1'b1;
              taken_possible[channel]++;
              taken_certain[channel]++;
              note_taken(channel, index, observed);
              if (slot.histogram_late) channels[channel].count_histogram(slot.result);
            end else if (observed == '0) begin
              if (slot.histogram_late && slot.vector[VECTOR_HISTOGRAM]) begin
                report_error($sformatf("ch%0d histogram word at cycle %0d passes every edge, so its flags cannot show whether it was taken",
                                       channel, index));
              end
              count_valid[channel] = 1'b0;
              taken_possible[channel]++;
            end else begin
              report_error($sformatf("ch%0d_fail %b while capture changes, expected 0000 or %b", channel, observed,
                                     slot.fail_old));
            end
          end
          default: begin
            if (observed != '0) begin
              report_error($sformatf("ch%0d_fail %b for a word that was not taken (cycle %0d)", channel, observed,
                                     index));
            end
          end
        endcase
        if (slot.taken == 2'd1) begin
          taken_certain[channel]++;
          taken_possible[channel]++;
        end
      end
    endfunction

    // RETURN STREAM
    function automatic void check_return();
      bit           transfer = pins.ret_valid && pins.ret_ready;
      logic [127:0] lanes = '0;
      bit           merged = 1'b0;
      longint       index = cycle - FAIL_DELAY;

      if (port_in_reset && !pins.rst_n && pins.ret_valid) report_error("ret_valid high while rst_n is low");
      if (strict_valid && pins.ret_valid != returns.ret_valid()) begin
        report_error($sformatf("ret_valid %b, expected %b", pins.ret_valid, returns.ret_valid()));
      end
      if (last_valid && !last_transfer && pins.ret_valid && pins.ret_data != last_data) begin
        report_error("ret_data changed while ret_valid was high and no transfer happened");
      end

      if (transfer) begin
        transfers++;
        last_transfer_edge = cycle;
        if (cycle >= measure_first && cycle <= measure_last) measured_words++;
        if (pins.ret_data[6:0] == GAP_MARKER) gap_words_seen++;
        if (returns.expected.size() == 0) begin
          report_error($sformatf("unexpected return word %h", pins.ret_data));
        end else begin
          logic [127:0] expected = returns.expected.pop_front();
          if (pins.ret_data != expected) begin
            report_error($sformatf("return word %h, expected %h", pins.ret_data, expected));
          end
        end
        for (int channel = 0; channel < 4; channel++) begin
          if (probe_edge[channel] >= 0 && return_latency < 0 && pins.ret_data[32 * channel +: 32] == probe_lane[channel] &&
              probe_lane[channel] != '0) begin
            return_latency = int'(cycle - (probe_edge[channel] + 1));
          end
        end
      end
      last_valid    = pins.ret_valid;
      last_transfer = transfer;
      last_data     = pins.ret_data;

      if (index >= 0) begin
        for (int channel = 0; channel < 4; channel++) begin
          slot_t slot = slots[channel][index % SLOTS];
          if (slot.record_valid) begin
            lanes[32 * channel +: 32] = slot.record;
            merged = 1'b1;
          end
        end
      end
      returns.step(pins.ret_ready, merged, lanes);
      if (returns.fault != "") begin
        report_error({"return model: ", returns.fault});
        returns.fault = "";
      end
    endfunction

    // Applied at the word's fifth edge, since a reset after it no longer stops the update.
    function automatic void apply_histograms();
      longint index = cycle - HISTOGRAM_EDGE;
      if (index < 0 || !pins.rst_n) return;
      for (int channel = 0; channel < 4; channel++) begin
        slot_t slot = slots[channel][index % SLOTS];
        if (slot.taken == 2'd1) channels[channel].count_histogram(slot.result);
      end
    endfunction

    // GRADING
    function automatic void grade_previous();
      longint pushed = cycle - 1;
      longint graded = cycle - 2;
      if (pushed < 0) return;
      for (int channel = 0; channel < 4; channel++) begin
        slot_t        source = slots[channel][pushed % SLOTS];
        word_result_t result;
        logic [127:0] sample = source.sample;
        logic [15:0]  vector = source.vector;
        // The port registers hold zeros until the third edge after rst_n rises.
        if (port_in_reset) begin
          sample = '0;
          vector = '0;
        end
        // MBIST mode takes no word and changes only under rst_n, which clears the model, so the bench
        // saves the grading there.
        result = pins.mbist_mode ? '0 : channels[channel].push(sample, vector);
        if (graded < 0) continue;
        begin
          slot_t slot = slots[channel][graded % SLOTS];
          slot.result = result;
          if (slot.window_uncertain) begin
            slot.fail_old = fail_bits(result, windows_old[channel]);
            slot.fail_new = fail_bits(result, windows_new[channel]);
          end else begin
            slot.fail_old = fail_bits(result, channels[channel].windows);
            slot.fail_new = slot.fail_old;
          end
          slot.record_valid = slot.taken == 2'd1 && slot.vector[VECTOR_CAPTURE];
          slot.record       = edge_record(result, channels[channel].windows);
          if (probe_edge[channel] == graded && slot.record_valid) probe_lane[channel] = slot.record;
          slots[channel][graded % SLOTS] = slot;
        end
      end
    endfunction

    // DRIVE
    function automatic void drive_next();
      for (int channel = 0; channel < 4; channel++) begin
        stimulus_t word;
        slot_t     slot = '0;
        bit        queued = stimulus_queue[channel].size() > 0;
        stimulus_t generated;
        if (queued) word = stimulus_queue[channel].pop_front();
        if (!queued) generated = profile_word(channel);
        if (!queued) word = generated;
        if (word.probe) probe_edge[channel] = cycle;
        if (pause_capture || cycle > capture_last_edge) word.vector[VECTOR_CAPTURE] = 1'b0;

        if (pins.mbist_mode || capture_state[channel] == CAPTURE_OFF) begin
          slot.taken = 2'd0;
        end else if (capture_state[channel] == CAPTURE_ON) begin
          slot.taken = 2'd1;
        end else begin
          slot.taken = 2'd2;
          word.vector = changing_sentinel[channel] ? sentinel_vector() :
                        changing_histogram[channel] ? {word.vector[15:13], 1'b0, word.vector[11:0]} :
                        changing_graded ? {word.vector[15:14], 2'b0, word.vector[11:0]} :
                        {word.vector[15:14], 6'b0, word.vector[7:0]};
          slot.sentinel       = changing_sentinel[channel];
          slot.histogram_late = changing_histogram[channel] && !changing_sentinel[channel];
        end
        if (window_changing[channel]) begin
          slot.window_uncertain          = 1'b1;
          word.vector[VECTOR_CAPTURE]    = 1'b0;
        end
        if (status_changing[channel]) begin
          slot.status_uncertain = 1'b1;
          word.vector[13:8]     = '0;
        end

        slot.sample  = word.sample;
        slot.vector  = word.vector;
        slots[channel][cycle % SLOTS] = slot;
        pins.sample_pins[channel] <= word.sample;
        pins.vector_pins[channel] <= word.vector;
      end
    endfunction

    function automatic bit next_ready();
      longint edge_number = cycle + 1;
      bit     ready = 1'b1;
      if (edge_number >= stall_first && edge_number <= stall_last) begin
        ready = 1'b0;
      end else if (ready_drops && ready_last && int'($urandom_range(99)) < ready_drop_percent) begin
        ready = 1'b0;
      end else if (ready_toggle) begin
        ready = !ready_last;
      end
      ready_last = ready;
      return ready;
    endfunction

    // SRAM PIN TIMING
    // Every partition registers the macro pins with rst_n taken at a clk edge, so a change between edges
    // at one of its macros is an error. The top's buffer has no such rule; its changes are only counted.
    function automatic void arm_pin_check();
      string banks [3] = '{"u_hist_rise", "u_hist_fall", "u_table"};
      int    matched = 0;
      pin_scope.delete();
      pin_seen.delete();
      foreach (sram_fault_pkg::model_names[model]) begin
        bit in_partition = 1'b0;
        for (int channel = 0; channel < 4; channel++) begin
          foreach (banks[bank]) begin
            if (sram_fault_pkg::instance_matches(sram_fault_pkg::model_names[model],
                                                 $sformatf("u_ch%0d.%s.u_ram.u_macro", channel, banks[bank]))) begin
              in_partition = 1'b1;
            end
          end
        end
        pin_scope.push_back(in_partition);
        pin_seen.push_back(sram_fault_pkg::pin_changes[model]);
        if (in_partition) matched++;
      end
      if (matched != 12) report_error($sformatf("%0d SRAM models found in the partitions, expected 12", matched));
      pin_seen_all = sram_fault_pkg::pin_changes_all;
      if (pins.test_mode === 1'b0) sram_fault_pkg::pin_check = 1;
    endfunction

    function automatic int partition_macros();
      int count = 0;
      foreach (pin_scope[model]) if (pin_scope[model]) count++;
      return count;
    endfunction

    function automatic void take_pin_changes();
      if (sram_fault_pkg::pin_changes_all == pin_seen_all) return;
      pin_seen_all = sram_fault_pkg::pin_changes_all;
      foreach (pin_seen[model]) begin
        int count = sram_fault_pkg::pin_changes[model] - pin_seen[model];
        if (count == 0) continue;
        pin_seen[model] = sram_fault_pkg::pin_changes[model];
        if (pin_scope[model]) begin
          report_error($sformatf("%s: %0d change(s) of a functional pin between clk edges, the latest of %s at %0.3f ns",
                                 sram_fault_pkg::model_names[model], count, sram_fault_pkg::pin_change_name[model],
                                 sram_fault_pkg::pin_change_ns[model]));
        end else begin
          if (top_pin_changes < 5) begin
            $display("note: %s outside the partitions: %s changed between clk edges at %0.3f ns",
                     sram_fault_pkg::model_names[model], sram_fault_pkg::pin_change_name[model],
                     sram_fault_pkg::pin_change_ns[model]);
          end
          top_pin_changes += count;
        end
      end
    endfunction

    function automatic int model_of(string suffix);
      int found = -1;
      int count = 0;
      foreach (sram_fault_pkg::model_names[model]) begin
        if (sram_fault_pkg::instance_matches(sram_fault_pkg::model_names[model], suffix)) begin
          found = model;
          count++;
        end
      end
      if (count != 1) report_error($sformatf("%0d SRAM models match %s", count, suffix));
      return found;
    endfunction

    // FAULTY READ RECORD
    function automatic void clear_fail_record();
      sram_fault_pkg::clear_faulty_reads();
      mbist_read_edge  = -1;
      mbist_read_name  = "";
      mbist_read_count = 0;
      mbist_rise_edge  = -1;
    endfunction

    // The model notes the time of its read edge. Its process and this one run in either order at that
    // edge, so the record is taken at the same edge or at the next.
    function automatic void take_faulty_read();
      realtime read_ns = sram_fault_pkg::faulty_read_ns;
      mbist_read_count = sram_fault_pkg::faulty_reads;
      if (mbist_read_edge >= 0 || mbist_read_count == 0) return;
      mbist_read_name = sram_fault_pkg::faulty_read_name;
      if (read_ns == last_clk_edge_ns) begin
        mbist_read_edge = cycle;
      end else if (read_ns == previous_clk_edge_ns) begin
        mbist_read_edge = cycle - 1;
      end else begin
        report_error($sformatf("faulty read of %s at %0.3f ns, which is not a clk edge", mbist_read_name, read_ns));
        mbist_read_edge = cycle;
      end
      mbist_quiet_last = expected_rise_edge();
    endfunction

    function automatic longint expected_rise_edge();
      if (mbist_read_edge < 0) return -1;
      return mbist_read_edge + READ_TO_COMPARE + COMPARE_TO_PORT;
    endfunction

    // MBIST PINS
    // The bench samples a pin before the edge updates it, so a register set at edge N is seen at N + 1.
    function automatic void check_mbist_pins();
      longint rise_edge;
      bit     quiet;
      take_faulty_read();
      rise_edge = expected_rise_edge();
      quiet     = cycle >= mbist_quiet_first && cycle <= mbist_quiet_last;
      if (pins.rst_n && pins.mbist_fail && quiet) begin
        report_error($sformatf("mbist_fail high %0d cycles after the quiet span began, with no faulty read in it",
                               cycle - mbist_quiet_first));
        mbist_quiet_last = cycle - 1;
      end
      if (pins.rst_n && pins.mbist_fail && !mbist_fail_last) begin
        mbist_rise_edge = cycle - 1;
        if (rise_edge >= 0 && mbist_rise_edge != rise_edge) begin
          report_error($sformatf("mbist_fail rose at edge %0d, %0d edges after the faulty read at %0d, expected at %0d",
                                 mbist_rise_edge, mbist_rise_edge - mbist_read_edge, mbist_read_edge, rise_edge));
        end else if (rise_edge < 0 && !quiet) begin
          report_error($sformatf("mbist_fail rose at edge %0d with no faulty read recorded", mbist_rise_edge));
        end
      end
      if (pins.rst_n && rise_edge >= 0 && cycle == rise_edge + 1 && !pins.mbist_fail) begin
        report_error($sformatf("mbist_fail still low after edge %0d, %0d edges after the faulty read at %0d",
                               rise_edge, rise_edge - mbist_read_edge, mbist_read_edge));
      end
      if (pins.rst_n && mbist_fail_last && !pins.mbist_fail && !mbist_starting) report_error("mbist_fail fell with no start or reset");
      if (pins.mbist_fail && mbist_rise_edge < 0) mbist_high_last = cycle;
      mbist_fail_last = pins.mbist_fail;
      if (pins.rst_n && mbist_done_last && !pins.mbist_done && !mbist_starting) report_error("mbist_done fell with no start or reset");
      if (!mbist_done_last && pins.mbist_done && !mbist_running && !mbist_starting && !mbist_done_expected) begin
        report_error("mbist_done rose with no run");
      end
      if (!mbist_done_last && pins.mbist_done) mbist_done_edge = cycle - 1;
      mbist_done_last = pins.mbist_done;
    endfunction

    // CLOCK EDGES
    function void clock_edge();
      cycle++;
      previous_clk_edge_ns = last_clk_edge_ns;
      last_clk_edge_ns     = $realtime;
      if (!pins.rst_n) begin
        if (!core_reset_seen) begin
          core_reset_seen = 1'b1;
          core_reset_count++;
          reset_core_state();
        end
        // A flop that starts asserted in reset sees no falling edge of rst_n in simulation and clears at its
        // first clock edge, so the outputs are judged from the second edge on.
        if (cycle > 1) checking = 1'b1;
        edges_since_release = 0;
      end else begin
        core_reset_seen = 1'b0;
        edges_since_release++;
      end
      port_in_reset = !pins.rst_n || edges_since_release <= 2;
      for (int channel = 0; channel < 4; channel++) channels[channel].mbist_mode = pins.mbist_mode;
      take_pin_changes();

      if (checking) begin
        if (!pins.rst_n && (pins.fail_pins[0] != 0 || pins.fail_pins[1] != 0 || pins.fail_pins[2] != 0 || pins.fail_pins[3] != 0)) begin
          report_error("fail flags high while rst_n is low");
        end
        if (!pins.rst_n && (pins.mbist_done || pins.mbist_fail)) report_error("mbist_done or mbist_fail high while rst_n is low");
        check_mbist_pins();
        check_fail_flags();
        check_return();
        apply_histograms();
      end
      grade_previous();
      drive_next();
      pins.ret_ready <= next_ready();
    endfunction

    function void ring_edge();
      logic [8:0] next_byte;
      bit         idle;
      int         slot;
      ring_cycle++;
      slot = int'(ring_cycle % RING_HISTORY);
      if (!pins.ring_rst_n) ring_reset_last_edge = ring_cycle;
      ring_seen[slot] = pins.ring_out;
      if (checking) begin
        int sent = int'((ring_cycle - 6) % RING_HISTORY);
        if (!pins.ring_rst_n && pins.ring_out != '0) begin
          report_error($sformatf("ring_out %h while ring_rst_n is low", pins.ring_out));
        end else if (ring_reset_last_edge > 0 && ring_cycle - ring_reset_last_edge < 8 && pins.ring_out != '0) begin
          // the nodes ignore the bytes at the first two ring edges after ring_rst_n rises
          report_error($sformatf("ring_out %h %0d ring edges after ring_rst_n rose", pins.ring_out,
                                 ring_cycle - ring_reset_last_edge));
        end else if (ring_cycle - ring_reset_last_edge >= 8 && ring_cycle > 6 && ring_sent_idle[sent] &&
                     pins.ring_out != ring_sent[sent]) begin
          report_error($sformatf("byte %h outside a frame came back as %h", ring_sent[sent], pins.ring_out));
        end
      end

      next_byte = {1'b0, 8'($urandom)};
      idle      = 1'b1;
      if (!pins.ring_rst_n) begin
        ring_tx.delete();
      end else if (ring_tx.size() > 0 && ring_tx[0].not_before <= 64'(ring_cycle)) begin
        ring_entry_t entry = ring_tx.pop_front();
        next_byte = entry.value;
        idle      = 1'b0;
        if (entry.tag != 0) ring_tag_edge[int'(entry.tag)] = ring_cycle;
      end
      pins.ring_in              <= next_byte;
      ring_sent[slot]      = next_byte;
      ring_sent_idle[slot] = idle;
    endfunction

    function automatic int ring_send(frame_t frame, longint not_before = 0, int bytes = FRAME_BYTES);
      int tag;
      ring_next_tag++;
      tag = ring_next_tag;
      for (int index = 0; index < bytes; index++) begin
        ring_entry_t entry;
        entry.value      = frame[index];
        entry.tag        = index == 0 ? 32'(tag) : 32'd0;
        entry.not_before = index == 0 ? 64'(not_before) : 64'd0;
        ring_tx.push_back(entry);
      end
      return tag;
    endfunction

    // The frame comes back six ring edges after it was driven: one edge to node 0 and one per node after it.
    task automatic ring_receive(int tag, output frame_t frame, output bit lost);
      longint start;
      int     waited = 0;
      lost  = 1'b0;
      frame = '0;
      while (!ring_tag_edge.exists(tag)) begin
        @(negedge pins.ring_clk);
        waited++;
        if (waited > 4000) begin
          lost = 1'b1;
          return;
        end
      end
      start = ring_tag_edge[tag];
      ring_tag_edge.delete(tag);
      ring_last_start = start;
      while (ring_cycle < start + 14) @(negedge pins.ring_clk);
      lost = ring_reset_last_edge >= start;
      for (int index = 0; index < FRAME_BYTES; index++) begin
        frame[index] = ring_seen[int'((start + 6 + index) % RING_HISTORY)];
      end
    endtask

    task automatic ring_frame(input frame_t frame_in, output frame_t frame_out, output bit lost,
                              input longint not_before = 0);
      int tag = ring_send(frame_in, not_before);
      ring_receive(tag, frame_out, lost);
    endtask

    // Checks what every node must leave unchanged and returns the status and data.
    function automatic void judge_frame(frame_t sent, frame_t back, output logic [7:0] status,
                                        output logic [31:0] data);
      logic [3:0] opcode = sent[0][7:4];
      logic [3:0] node   = sent[0][3:0];
      status = back[8][7:0];
      data   = frame_data(back);
      for (int index = 0; index < 3; index++) begin
        if (back[index] != sent[index]) begin
          report_error($sformatf("ring frame byte %0d %h came back as %h", index, sent[index], back[index]));
        end
      end
      if (node > 4) begin
        if (back != sent) report_error($sformatf("frame for node %0d changed: %h -> %h", node, sent, back));
        return;
      end
      if (opcode == OPCODE_FETCH) begin
        if (back[7][7:0] != check_byte(back)) report_error("FETCH answer has a wrong check byte");
        if (back[8][8] || back[7][8] || back[3][8] || back[6][8]) report_error("FETCH answer sets bit 8 inside a frame");
        if (status != STATUS_OK && status != STATUS_BUSY && status != STATUS_ERROR) begin
          report_error($sformatf("FETCH status %h", status));
        end
        if (status == STATUS_BUSY && data != '0) report_error($sformatf("FETCH BUSY with data %h", data));
      end else begin
        for (int index = 3; index < 8; index++) begin
          if (back[index] != sent[index]) begin
            report_error($sformatf("ring frame byte %0d %h came back as %h", index, sent[index], back[index]));
          end
        end
        if (status != STATUS_ACCEPTED && status != STATUS_REJECTED) begin
          report_error($sformatf("READ/WRITE status %h", status));
        end
      end
    endfunction

    task automatic ring_access(input logic [3:0] opcode, input int node, input logic [15:0] address,
                               input logic [31:0] data, output logic [7:0] status, output logic [31:0] result,
                               input bit bad_check = 1'b0, input longint not_before = 0);
      frame_t sent = make_frame(opcode, 4'(node), address, data);
      frame_t back;
      bit     lost;
      if (bad_check) sent[7] = {1'b0, sent[7][7:0] ^ 8'h5A};
      ring_frame(sent, back, lost, not_before);
      if (lost) begin
        status = 8'hFF;
        result = '0;
        return;
      end
      judge_frame(sent, back, status, result);
    endtask

    // A READ or WRITE until accepted, then FETCH until done.
    task automatic reg_access(input int node, input bit write, input logic [15:0] address, input logic [31:0] data,
                              output outcome_e outcome, output logic [31:0] result);
      logic [7:0]  status = '0;
      logic [31:0] unused;
      int          attempt;
      outcome = OUTCOME_UNKNOWN;
      result  = '0;
      for (attempt = 0; attempt < 20; attempt++) begin
        ring_access(write ? OPCODE_WRITE : OPCODE_READ, node, address, data, status, unused);
        if (status == STATUS_ACCEPTED) break;
        repeat (4) @(negedge pins.ring_clk);
      end
      if (status != STATUS_ACCEPTED) begin
        report_error($sformatf("node %0d never accepted %s %h (status %h)", node, write ? "WRITE" : "READ", address,
                               status));
        return;
      end
      for (int poll = 0; poll < 400; poll++) begin
        ring_access(OPCODE_FETCH, node, '0, '0, status, result);
        if (status == STATUS_OK) begin
          outcome = OUTCOME_OK;
          return;
        end
        if (status == STATUS_ERROR) begin
          outcome = OUTCOME_ERROR;
          return;
        end
      end
      report_error($sformatf("node %0d %h never finished", node, address));
    endtask

    // MBIST_STATUS bit 2 is the controller's fail register, which rises one edge before the port. A read
    // samples it at some edge of its access, so the bit is known unless it rose during the access.
    function automatic bit status_fail(output bit known);
      longint register_edge = expected_rise_edge() - 1;
      known = 1'b1;
      if (mbist_read_edge < 0 || register_edge >= cycle) return 1'b0;
      if (register_edge >= access_first_cycle) known = 1'b0;
      return 1'b1;
    endfunction

    function automatic outcome_e top_predict(bit write, logic [15:0] address, logic [31:0] data,
                                             output logic [31:0] read_data, output bit data_known);
      read_data  = '0;
      data_known = 1'b1;
      case (address)
        TOP_ID: begin
          read_data = ID_VALUE;
          return write ? OUTCOME_ERROR : OUTCOME_OK;
        end
        TOP_MBIST_CTRL: begin
          data_known = 1'b0;
          if (!write) return OUTCOME_UNKNOWN;
          if (!data[0]) return OUTCOME_OK;
          if (!pins.mbist_mode || mbist_running) return OUTCOME_ERROR;
          mbist_running        = 1'b1;
          mbist_done_expected  = 1'b0;
          mbist_vector_known   = 1'b0;
          mbist_cycles_cleared = 1'b0;
          return OUTCOME_OK;
        end
        TOP_MBIST_STATUS: begin
          read_data = {29'b0, status_fail(data_known), mbist_done_expected, mbist_running};
          return write ? OUTCOME_ERROR : OUTCOME_OK;
        end
        TOP_MBIST_FAIL: begin
          read_data  = {16'b0, mbist_vector_expected};
          data_known = mbist_vector_known;
          return write ? OUTCOME_ERROR : OUTCOME_OK;
        end
        TOP_MBIST_CYCLES: begin
          data_known = mbist_cycles_cleared;
          return write ? OUTCOME_ERROR : OUTCOME_OK;
        end
        TOP_BUFFER_STATUS: begin
          read_data  = returns.buffer_status();
          data_known = buffer_quiet;
          return write ? OUTCOME_ERROR : OUTCOME_OK;
        end
        TOP_DROP_COUNT: begin
          read_data  = returns.drop_count;
          data_known = buffer_quiet;
          return write ? OUTCOME_ERROR : OUTCOME_OK;
        end
        TOP_BUFFER_CLEAR: begin
          data_known = 1'b0;
          if (!write) return OUTCOME_UNKNOWN;
          if (data[0]) begin
            returns.overflow   = 1'b0;
            returns.drop_count = '0;
          end
          return OUTCOME_OK;
        end
        default: begin
          data_known = 1'b0;
          return OUTCOME_ERROR;
        end
      endcase
    endfunction

    function automatic string outcome_name(outcome_e outcome);
      case (outcome)
        OUTCOME_OK:    return "OK";
        OUTCOME_ERROR: return "ERROR";
        default:       return "no answer";
      endcase
    endfunction

    // Compares an access with the model and applies a write to it.
    function automatic void judge_access(int node, bit write, logic [15:0] address, logic [31:0] data,
                                         outcome_e outcome, logic [31:0] result, string label);
      outcome_e    predicted;
      logic [31:0] expected;
      bit          known;
      if (node == 0) begin
        predicted = top_predict(write, address, data, expected, known);
      end else begin
        int channel = node - 1;
        channels[channel].cycle_count = count_valid[channel] && first_taken_index[channel] >= 0 ?
                                        32'(last_taken_index[channel] - first_taken_index[channel] + 1) : '0;
        channels[channel].cycle_count_known = count_valid[channel] && capture_state[channel] == CAPTURE_OFF;
        predicted = channels[channel].access(write, address, data, expected, known);
        if (address == CHANNEL_STATUS && !write && !sticky_known[channel]) known = 1'b0;
        if (address == CHANNEL_STATUS && write && data[3:0] == 4'hF) sticky_known[channel] = 1'b1;
      end
      if (predicted != OUTCOME_UNKNOWN && outcome != predicted) begin
        report_error($sformatf("%s: node %0d %s %h answered %s, expected %s", label, node, write ? "WRITE" : "READ",
                               address, outcome_name(outcome), outcome_name(predicted)));
      end else if (outcome == OUTCOME_OK && !write && known && result != expected) begin
        report_error($sformatf("%s: node %0d READ %h returned %h, expected %h", label, node, address, result,
                               expected));
      end else if (outcome == OUTCOME_OK && write && result != '0) begin
        report_error($sformatf("%s: node %0d WRITE %h returned data %h", label, node, address, result));
      end
    endfunction

    task automatic check_access(input int node, input bit write, input logic [15:0] address, input logic [31:0] data,
                                input string label = "register");
      outcome_e    outcome;
      logic [31:0] result;
      longint      first_cycle = cycle;
      reg_access(node, write, address, data, outcome, result);
      if (outcome == OUTCOME_UNKNOWN) return;
      access_first_cycle = first_cycle;
      judge_access(node, write, address, data, outcome, result, label);
    endtask

    task automatic read_register(input int node, input logic [15:0] address, output logic [31:0] result,
                                 output outcome_e outcome);
      reg_access(node, 1'b0, address, '0, outcome, result);
    endtask

    // Sends accesses to several nodes back to back and fetches each outcome.
    task automatic ring_batch(input access_t items [$], input string label = "batch");
      access_t pending [$];
      longint  first_cycle = cycle;
      pending = items;
      while (pending.size() > 0) begin
        int          first [5];
        int          tags [5];
        bit          accepted [5];
        bit          done [$];
        frame_t      frames [5];
        frame_t      back;
        bit          lost;
        logic [7:0]  status;
        logic [31:0] data;
        for (int node = 0; node < 5; node++) begin
          first[node]    = -1;
          accepted[node] = 1'b0;
        end
        foreach (pending[index]) begin
          done.push_back(1'b0);
          if (first[pending[index].node] < 0) first[pending[index].node] = index;
        end
        for (int node = 0; node < 5; node++) begin
          access_t item;
          if (first[node] < 0) continue;
          item         = pending[first[node]];
          frames[node] = make_frame(item.write ? OPCODE_WRITE : OPCODE_READ, item.node, item.address, item.data);
          tags[node]   = ring_send(frames[node]);
        end
        for (int node = 0; node < 5; node++) begin
          if (first[node] < 0) continue;
          ring_receive(tags[node], back, lost);
          if (lost) continue;
          judge_frame(frames[node], back, status, data);
          accepted[node] = status == STATUS_ACCEPTED;
        end
        for (int poll = 0; poll < 400; poll++) begin
          bit open;
          open = 1'b0;
          for (int node = 0; node < 5; node++) begin
            if (!accepted[node]) continue;
            frames[node] = make_frame(OPCODE_FETCH, 4'(node), '0, '0);
            tags[node]   = ring_send(frames[node]);
          end
          for (int node = 0; node < 5; node++) begin
            access_t item;
            if (!accepted[node]) continue;
            ring_receive(tags[node], back, lost);
            if (lost) continue;
            judge_frame(frames[node], back, status, data);
            if (status == STATUS_BUSY) begin
              open = 1'b1;
              continue;
            end
            item               = pending[first[node]];
            access_first_cycle = first_cycle;
            judge_access(node, item.write, item.address, item.data, status == STATUS_OK ? OUTCOME_OK : OUTCOME_ERROR,
                         data, label);
            done[first[node]] = 1'b1;
            accepted[node]    = 1'b0;
          end
          if (!open) break;
        end
        for (int index = pending.size() - 1; index >= 0; index--) begin
          if (done[index]) pending.delete(index);
        end
      end
    endtask

    // STREAMED ACCESSES
    // Each round sends, for every node with work, the FETCH of its access from the round before and then its
    // next access, back to back, so a node has a whole round to finish. A write sent without a FETCH is
    // judged by reading it back. Only for registers that answer at once, and never across a reset.
    localparam int STREAM_ROUND_BYTES = 36;

    function automatic void add_stream(ref stream_item_t items [$], input int node, input bit write,
                                       input logic [15:0] address, input logic [31:0] data = '0,
                                       input bit fetch = 1'b1);
      stream_item_t item = '0;
      item.access.node    = 4'(node);
      item.access.write   = write;
      item.access.address = address;
      item.access.data    = data;
      item.fetch          = write ? fetch : 1'b1;
      items.push_back(item);
    endfunction

    function automatic void add_expected(ref stream_item_t items [$], input int node, input logic [15:0] address,
                                         input logic [31:0] expected);
      stream_item_t item = '0;
      item.access.node    = 4'(node);
      item.access.address = address;
      item.fetch          = 1'b1;
      item.given          = 1'b1;
      item.expected       = expected;
      items.push_back(item);
    endfunction

    function automatic void model_write(int node, logic [15:0] address, logic [31:0] data);
      logic [31:0] unused;
      bit          known;
      if (node == 0) void'(top_predict(1'b1, address, data, unused, known));
      else void'(channels[node - 1].access(1'b1, address, data, unused, known));
    endfunction

    task automatic ring_stream(input stream_item_t items [$], input string label);
      stream_item_t queues [8][$];    // eight, as the simulator mishandles a queue array of five
      stream_item_t open [5];
      int           open_id [5];
      bit           open_valid [5];
      int           tags [$];
      frame_t       frames [$];
      bit           fetches [$];
      int           ids [$];
      stream_item_t owners [$];
      int           rounds [$];
      bit           rejected [int];
      int           next_id = 0;
      bit           more = 1'b1;
      longint       first_cycle = cycle;

      for (int index = 0; index < items.size(); index++) begin
        int node = int'(items[index].access.node);
        queues[node].push_back(items[index]);
      end
      foreach (open_valid[node]) open_valid[node] = 1'b0;
      while (more || rounds.size() > 0) begin
        int count = 0;
        int bytes = 0;
        more = 1'b0;

        // next round
        for (int node = 0; node < 5; node++) begin
          if (open_valid[node] && open[node].fetch) begin
            frame_t frame = make_frame(OPCODE_FETCH, 4'(node), '0, '0);
            tags.push_back(ring_send(frame));
            frames.push_back(frame);
            fetches.push_back(1'b1);
            ids.push_back(open_id[node]);
            owners.push_back(open[node]);
            count++;
          end
          open_valid[node] = 1'b0;
          if (queues[node].size() > 0) begin
            stream_item_t item = queues[node].pop_front();
            frame_t       frame = make_frame(item.access.write ? OPCODE_WRITE : OPCODE_READ, 4'(node), item.access.address,
                                             item.access.data);
            tags.push_back(ring_send(frame));
            frames.push_back(frame);
            fetches.push_back(1'b0);
            ids.push_back(next_id);
            owners.push_back(item);
            open[node]       = item;
            open_id[node]    = next_id;
            open_valid[node] = 1'b1;
            next_id++;
            count++;
            more = 1'b1;
          end
        end
        for (bytes = count * FRAME_BYTES; count > 0 && bytes < STREAM_ROUND_BYTES; bytes++) begin
          ring_entry_t filler = '0;
          ring_tx.push_back(filler);
        end
        if (count > 0) rounds.push_back(count);

        // the round before
        if (rounds.size() > 1 || (count == 0 && rounds.size() > 0)) begin
          int frames_in = rounds.pop_front();
          repeat (frames_in) begin
            frame_t       sent = frames.pop_front();
            int           tag = tags.pop_front();
            bit           fetch = fetches.pop_front();
            int           id = ids.pop_front();
            stream_item_t item = owners.pop_front();
            int           node = int'(item.access.node);
            frame_t       back;
            bit           lost;
            logic [7:0]   status;
            logic [31:0]  data;
            ring_receive(tag, back, lost);
            if (lost) begin
              report_error($sformatf("%s: frame to node %0d lost", label, node));
              continue;
            end
            judge_frame(sent, back, status, data);
            if (!fetch) begin
              if (status != STATUS_ACCEPTED) begin
                report_error($sformatf("%s: node %0d answered %h to %s %h a round after its last access", label, node,
                                       status, item.access.write ? "WRITE" : "READ", item.access.address));
                rejected[id] = 1'b1;
              end else if (!item.fetch) begin
                model_write(node, item.access.address, item.access.data);
              end
            end else if (!rejected.exists(id)) begin
              outcome_e outcome = status == STATUS_OK ? OUTCOME_OK : OUTCOME_ERROR;
              if (status == STATUS_BUSY) begin
                report_error($sformatf("%s: node %0d still busy with %h a round later", label, node, item.access.address));
              end else if (item.given) begin
                if (outcome != (item.error ? OUTCOME_ERROR : OUTCOME_OK) || (outcome == OUTCOME_OK && data != item.expected)) begin
                  report_error($sformatf("%s: node %0d READ %h answered %s %h, expected %s %h", label, node,
                                         item.access.address, outcome_name(outcome), data,
                                         item.error ? "ERROR" : "OK", item.expected));
                end
              end else begin
                access_first_cycle = first_cycle;
                judge_access(node, item.access.write, item.access.address, item.access.data, outcome, data, label);
              end
            end
          end
        end
      end
    endtask

    // EDGE TIMES
    // clk rises at (k + 0.5) * period_ns and falls at k * period_ns. Ring edge n rises at
    // ring_phase_ns + 40 (n - 1) ns and falls 20 ns later.
    function automatic realtime ring_edge_time(longint edge_number);
      return ring_phase_ns + 2.0 * RING_HALF_NS * real'(edge_number - 1);
    endfunction

    // the ring edge at which a node sees a byte of a frame started at the given edge
    function automatic longint byte_edge(longint start, int node, int index);
      return start + 1 + node + index;
    endfunction

    function automatic longint status_edge(longint start, int node);
      return byte_edge(start, node, FRAME_BYTES - 1);
    endfunction

    function automatic longint ring_edge_after(realtime moment);
      return longint'($floor((moment - ring_phase_ns) / (2.0 * RING_HALF_NS))) + 2;
    endfunction

    // rising clk edges in (first, last]
    function automatic longint clk_edges_between(realtime first, realtime last);
      return longint'($floor(last / period_ns - 0.5)) - longint'($floor(first / period_ns - 0.5));
    endfunction

    function automatic realtime clk_rise_before(realtime moment);
      return period_ns * ($ceil(moment / period_ns - 0.5) - 0.5);
    endfunction

    function automatic real edge_distance(realtime moment);
      real clk_half    = period_ns / 2.0;
      real clk_offset  = moment - clk_half * $floor(moment / clk_half);
      real ring_offset = (moment - ring_phase_ns) - RING_HALF_NS * $floor((moment - ring_phase_ns) / RING_HALF_NS);
      real distance    = clk_offset;
      if (clk_half - clk_offset < distance) distance = clk_half - clk_offset;
      if (ring_offset < distance) distance = ring_offset;
      if (RING_HALF_NS - ring_offset < distance) distance = RING_HALF_NS - ring_offset;
      return distance;
    endfunction

    function automatic bit is_clear(realtime moment);
      return edge_distance(moment) > EDGE_MARGIN_NS - TIME_STEP_NS / 2.0;
    endfunction

    // The first moment from the given one, later or earlier, that keeps the margin from every edge of both clocks.
    function automatic realtime clear_time(realtime moment, bit later = 1'b1);
      real clk_half = period_ns / 2.0;
      for (int step = 0; step < 8; step++) begin
        real clk_edge  = clk_half * $floor(moment / clk_half + 0.5);
        real ring_edge = ring_phase_ns + RING_HALF_NS * $floor((moment - ring_phase_ns) / RING_HALF_NS + 0.5);
        real edge_time = clk_edge;
        if (is_clear(moment)) return moment;
        if ((moment - ring_edge) * (moment - ring_edge) < (moment - clk_edge) * (moment - clk_edge)) edge_time = ring_edge;
        moment = later ? edge_time + EDGE_MARGIN_NS : edge_time - EDGE_MARGIN_NS;
      end
      report_error($sformatf("no moment near %0.3f ns keeps %0.3f ns from the clock edges", moment, EDGE_MARGIN_NS));
      return moment;
    endfunction

    // Called on every change of a reset or of mbist_mode.
    function automatic void check_clear(string pin);
      if (!is_clear($realtime)) begin
        report_error($sformatf("%s changed at %0.3f ns, %0.3f ns from a clock edge", pin, $realtime, edge_distance($realtime)));
      end
    endfunction

    // CLOCK SETTINGS
    function automatic longint common_divisor(longint first, longint second);
      while (second != 0) begin
        longint rest = first % second;
        first  = second;
        second = rest;
      end
      return first;
    endfunction

    function automatic bit whole_ps(real value_ns);
      real value_ps = value_ns * 1000.0;
      return value_ps - $floor(value_ps + 0.5) < 1.0e-6 && $floor(value_ps + 0.5) - value_ps < 1.0e-6;
    endfunction

    // Both half periods must be whole picoseconds. Over a run, ring edges then land on every multiple of
    // the half periods' greatest common divisor, offset by the phase, so that offset gives the closest
    // approach of the two clocks.
    function automatic void check_clocks();
      longint clk_half_ps  = longint'(period_ns * 500.0);
      longint ring_half_ps = longint'(RING_HALF_NS * 1000.0);
      longint phase_ps     = longint'(ring_phase_ns * 1000.0);
      longint step_ps;
      longint offset_ps;
      longint gap_ps;
      if (clk_half_ps < 1 || !whole_ps(period_ns / 2.0) || !whole_ps(ring_phase_ns) || phase_ps < 0 ||
          phase_ps >= 2 * ring_half_ps) begin
        report_error($sformatf("clk period %0.4f ns or ring phase %0.4f ns is not usable: the half period and the phase must be whole ps, the phase under 40 ns",
                               period_ns, ring_phase_ns));
        return;
      end
      step_ps   = common_divisor(clk_half_ps, ring_half_ps);
      offset_ps = phase_ps % step_ps;
      gap_ps    = offset_ps < step_ps - offset_ps ? offset_ps : step_ps - offset_ps;
      if (real'(gap_ps) < EDGE_MARGIN_NS * 1000.0) begin
        report_error($sformatf("ring phase %0.3f ns brings ring_clk edges %0.3f ns from clk edges, under the %0.3f ns margin",
                               ring_phase_ns, real'(gap_ps) / 1000.0, EDGE_MARGIN_NS));
      end
      repeat_ring_cycles = 2 * clk_half_ps / common_divisor(2 * clk_half_ps, 2 * ring_half_ps);
      repeat_clk_cycles  = 2 * ring_half_ps / common_divisor(2 * clk_half_ps, 2 * ring_half_ps);
      if (release_shift < 0.0 || release_shift >= 1.0) begin
        report_error($sformatf("release shift %0.3f is outside 0 to 1", release_shift));
      end
    endfunction

    // Reset edges go through these waits, so they keep clear of both clocks.
    task automatic wait_clear(realtime delay = 0.0);
      #(clear_time($realtime + delay) - $realtime);
    endtask

    // WAITS
    task automatic wait_clk(int count);
      repeat (count) @(negedge pins.clk);
    endtask

    task automatic wait_ring(int count);
      repeat (count) @(negedge pins.ring_clk);
    endtask

    // CAPTURE, WINDOWS AND STATUS WHILE WORDS FLOW
    // The model's state while a CTRL write is on its way.
    function automatic void begin_capture_change(int channel, bit on, bit sentinel);
      capture_state[channel]     = CAPTURE_CHANGING;
      changing_enable[channel]   = on;
      changing_sentinel[channel] = sentinel;
      taken_seen[channel]        = 1'b0;
      untaken_seen[channel]      = 1'b0;
      if (on) begin
        first_taken_index[channel] = -1;
        last_taken_index[channel]  = -1;
        count_valid[channel]       = 1'b1;
      end
    endfunction

    task automatic set_capture(int channel, bit on, bit sentinel = 1'b0);
      @(negedge pins.clk);
      begin_capture_change(channel, on, sentinel);
      if (on) begin
        taken_certain[channel]  = 0;
        taken_possible[channel] = 0;
      end
      check_access(channel + 1, 1'b1, CHANNEL_CTRL, {31'b0, on}, "CTRL");
      @(negedge pins.clk);
      capture_state[channel] = on ? CAPTURE_ON : CAPTURE_OFF;
      wait_clk(FAIL_DELAY + 2);
    endtask

    task automatic set_capture_all(bit on, bit sentinel = 1'b0);
      fork
        set_capture(0, on, sentinel);
        set_capture(1, on, sentinel);
        set_capture(2, on, sentinel);
        set_capture(3, on, sentinel);
      join
    endtask

    task automatic change_window(int channel, int set, int window, logic [31:0] value);
      @(negedge pins.clk);
      if (capture_state[channel] != CAPTURE_OFF) begin
        windows_old[channel].copy_from(channels[channel].windows);
        windows_new[channel].copy_from(channels[channel].windows);
        windows_new[channel].value[set][window] = value & 32'h01FF_01FF;
        window_switched[channel] = 1'b0;
        window_changing[channel] = 1'b1;
      end
      check_access(channel + 1, 1'b1, CHANNEL_WINDOW + 16'(8 * set + window), value, "live window");
      @(negedge pins.clk);
      window_changing[channel] = 1'b0;
    endtask

    task automatic write_status(int channel, logic [31:0] value);
      @(negedge pins.clk);
      status_changing[channel] = 1'b1;
      wait_clk(FAIL_DELAY + 2);
      check_access(channel + 1, 1'b1, CHANNEL_STATUS, value, "STATUS write");
      wait_clk(FAIL_DELAY + 2);
      status_changing[channel] = 1'b0;
    endtask

    // SETUP
    // The collision rule is armed once reset has cleared the flops, which start from random values.
    task automatic power_up(bit mbist);
      pins.rst_n      = 1'b0;
      pins.ring_rst_n = 1'b0;
      pins.mbist_mode = mbist;
      wait_clear(RESET_NS);
      sram_fault_pkg::collision_check = 1;
      arm_pin_check();
      pins.rst_n      = 1'b1;
      pins.ring_rst_n = 1'b1;
      wait_ring(4);
    endtask

    function automatic logic [31:0] random_window();
      int pick = int'($urandom_range(9));
      int lower;
      int upper;
      case (pick)
        0: begin lower = 1; upper = 0; end
        1: begin lower = -255; upper = 255; end
        2: begin lower = -8; upper = 8; end
        3: begin lower = 0; upper = 40; end
        4: begin lower = -40; upper = -4; end
        default: begin
          lower = int'($urandom_range(120)) - 80;
          upper = lower + int'($urandom_range(90));
        end
      endcase
      return make_window(lower, upper);
    endfunction

    function automatic void add_write(ref access_t items [$], input int node, input logic [15:0] address,
                                      input logic [31:0] data);
      access_t item;
      item.node    = 4'(node);
      item.write   = 1'b1;
      item.address = address;
      item.data    = data;
      items.push_back(item);
    endfunction

    function automatic void add_read(ref access_t items [$], input int node, input logic [15:0] address);
      access_t item;
      item.node    = 4'(node);
      item.write   = 1'b0;
      item.address = address;
      item.data    = '0;
      items.push_back(item);
    endfunction

    // The sentinel entry and window set of every channel.
    function automatic void add_sentinel_setup(ref access_t items [$]);
      for (int channel = 0; channel < 4; channel++) begin
        add_entry(items, channel, SENTINEL_SET, make_entry(0, 0, 0, 0, SENTINEL_WINDOWS, SENTINEL_WINDOWS));
        for (int window = 0; window < NUM_WINDOWS; window++) begin
          add_write(items, channel + 1, CHANNEL_WINDOW + 16'(8 * SENTINEL_WINDOWS + window), make_window(1, 0));
        end
      end
    endfunction

    function automatic void add_entry(ref access_t items [$], input int channel, input int set, input logic [47:0] entry);
      add_write(items, channel + 1, CHANNEL_TABLE_LOW + 16'(set), entry[31:0]);
      add_write(items, channel + 1, CHANNEL_TABLE_HIGH + 16'(set), {16'b0, entry[47:32]});
    endfunction

    // Random timing sets 0 .. sets - 1 with window sets 0 .. window_sets - 1 on every channel.
    task automatic configure_random(int sets, int window_sets, bit boundary = 1'b0);
      access_t items [$];
      for (int channel = 0; channel < 4; channel++) begin
        active_sets[channel].delete();
        for (int set = 0; set < sets; set++) begin
          int times [4];
          foreach (times[index]) begin
            if (boundary) begin
              int pick = int'($urandom_range(2));
              times[index] = pick == 0 ? int'($urandom_range(15)) : pick == 1 ? 240 + int'($urandom_range(15)) :
                             int'($urandom_range(255));
            end else begin
              times[index] = int'($urandom_range(255));
            end
          end
          add_entry(items, channel, set, make_entry(times[0], times[1], times[2], times[3],
                                                    int'($urandom_range(window_sets - 1)),
                                                    int'($urandom_range(window_sets - 1)), int'($urandom_range(255))));
          active_sets[channel].push_back(set);
        end
        for (int set = 0; set < window_sets; set++) begin
          for (int window = 0; window < NUM_WINDOWS; window++) begin
            add_write(items, channel + 1, CHANNEL_WINDOW + 16'(8 * set + window), random_window());
          end
        end
      end
      ring_batch(items, "configuration");
    endtask

    // WINDOW REGISTERS
    // A value of its own for every window of every channel, with ones outside the bound fields, which read
    // as 0. The inverse pattern sets every bound bit the other way.
    function automatic logic [31:0] window_pattern(int channel, int set, int window, bit inverse);
      int         index = NUM_WINDOWS * set + window;
      logic [8:0] lower = 9'(7 * index + 3) ^ 9'(73 * channel);
      logic [8:0] upper = 9'(5 * index + 200) ^ 9'h155 ^ 9'(37 * channel);
      if (inverse) begin
        lower = ~lower;
        upper = ~upper;
      end
      return {7'h5A ^ 7'(index), upper, 7'h25 ^ 7'(set), lower};
    endfunction

    // Writes every window, then one table entry from 128 up for each set whose low address bits name a window
    // of it, so that the held access passes the set without a window write, and reads every window back.
    // Capture must be off.
    task automatic window_readback(bit inverse);
      stream_item_t items [$];
      for (int channel = 0; channel < 4; channel++) begin
        int node = channel + 1;
        for (int set = 0; set < NUM_WINDOW_SETS; set++) begin
          for (int window = 0; window < NUM_WINDOWS; window++) begin
            add_stream(items, node, 1'b1, CHANNEL_WINDOW + 16'(8 * set + window),
                       window_pattern(channel, set, window, inverse), 1'b0);
          end
        end
        for (int set = 0; set < NUM_WINDOW_SETS; set++) begin
          int window = (set + channel) % NUM_WINDOWS;
          add_stream(items, node, 1'b1, CHANNEL_TABLE_LOW + 16'(128 + 8 * set + window),
                     window_pattern(channel, set, window, !inverse), 1'b0);
        end
        // window numbers from NUM_WINDOWS up are unmapped
        for (int window = NUM_WINDOWS; window < 8; window++) begin
          add_stream(items, node, 1'b1, CHANNEL_WINDOW + 16'(8 * ((window + 4 * channel) % 16) + window), 32'hFFFF_FFFF);
          add_stream(items, node, 1'b0, CHANNEL_WINDOW + 16'(8 * (11 - window + 4 * channel) % 128 + window));
        end
      end
      ring_stream(items, "window writes");
      items.delete();
      for (int channel = 0; channel < 4; channel++) begin
        for (int set = 0; set < NUM_WINDOW_SETS; set++) begin
          for (int window = 0; window < NUM_WINDOWS; window++) begin
            add_stream(items, channel + 1, 1'b0, CHANNEL_WINDOW + 16'(8 * set + window));
          end
        end
      end
      ring_stream(items, "window read back");
    endtask

    // RESET VALUES
    // Every register that has a reset value, against the model, with all windows or two of them. With
    // stable clear, capture may be running, so STATUS, CYCLE_COUNT, FIRST_FAIL and the buffer are left out.
    task automatic check_registers(string label, bit all_windows = 1'b0, bit stable = 1'b1);
      stream_item_t items [$];
      for (int channel = 0; channel < 4; channel++) begin
        int node = channel + 1;
        add_stream(items, node, 1'b0, CHANNEL_CTRL);
        if (stable) begin
          add_stream(items, node, 1'b0, CHANNEL_STATUS);
          add_stream(items, node, 1'b0, CHANNEL_CYCLE_COUNT);
          add_stream(items, node, 1'b0, CHANNEL_FIRST_FAIL);
        end
        for (int set = 0; set < NUM_WINDOW_SETS; set++) begin
          for (int window = 0; window < NUM_WINDOWS; window++) begin
            if (all_windows || (set == 6 && window == 0) || (set == NUM_WINDOW_SETS - 1 && window == NUM_WINDOWS - 1)) begin
              add_stream(items, node, 1'b0, CHANNEL_WINDOW + 16'(8 * set + window));
            end
          end
        end
      end
      add_stream(items, 0, 1'b0, TOP_ID);
      add_stream(items, 0, 1'b0, TOP_MBIST_STATUS);
      add_stream(items, 0, 1'b0, TOP_MBIST_FAIL);
      add_stream(items, 0, 1'b0, TOP_MBIST_CYCLES);
      add_stream(items, 0, 1'b0, TOP_BUFFER_STATUS);
      add_stream(items, 0, 1'b0, TOP_DROP_COUNT);
      buffer_quiet = stable;
      ring_stream(items, label);
      buffer_quiet = 1'b0;
    endtask

    // Sets the channel registers that rst_n clears away from their reset values: capture on, and two windows
    // of sets that the traffic does not grade with.
    task automatic arm_registers();
      stream_item_t items [$];
      if (capture_state[0] == CAPTURE_OFF) set_capture_all(1'b1);
      for (int channel = 0; channel < 4; channel++) begin
        add_stream(items, channel + 1, 1'b1, CHANNEL_WINDOW + 16'(8 * (NUM_WINDOW_SETS - 1) + NUM_WINDOWS - 1),
                   window_pattern(channel, NUM_WINDOW_SETS - 1, NUM_WINDOWS - 1, 1'($urandom)), 1'b0);
        add_stream(items, channel + 1, 1'b1, CHANNEL_WINDOW + 16'(8 * 6), window_pattern(channel, 6, 0, 1'($urandom)),
                   1'b0);
      end
      ring_stream(items, "windows before rst_n");
      wait_clk(60);
    endtask

    task automatic clear_histograms();
      access_t items [$];
      for (int channel = 0; channel < 4; channel++) add_write(items, channel + 1, CHANNEL_HIST_CLEAR, 32'h3);
      ring_batch(items, "HIST_CLEAR");
      wait_clk(300);
      for (int channel = 0; channel < 4; channel++) begin
        channels[channel].clear_rise_running = 1'b0;
        channels[channel].clear_fall_running = 1'b0;
      end
    endtask

    // Reads the bins that the model counted in, and a few empty ones.
    task automatic read_histograms(int per_bank);
      access_t items [$];
      for (int channel = 0; channel < 4; channel++) begin
        int rise_bins [$];
        int fall_bins [$];
        for (int bin = 0; bin < 256; bin++) begin
          if (channels[channel].hist_rise[bin] != 0 && rise_bins.size() < per_bank) rise_bins.push_back(bin);
          if (channels[channel].hist_fall[bin] != 0 && fall_bins.size() < per_bank) fall_bins.push_back(bin);
        end
        rise_bins.push_back(int'($urandom_range(255)));
        fall_bins.push_back(int'($urandom_range(255)));
        foreach (rise_bins[index]) add_read(items, channel + 1, CHANNEL_HIST_RISE + 16'(rise_bins[index]));
        foreach (fall_bins[index]) add_read(items, channel + 1, CHANNEL_HIST_FALL + 16'(fall_bins[index]));
      end
      ring_batch(items, "histogram");
    endtask

    task automatic check_channel_status();
      access_t items [$];
      for (int channel = 0; channel < 4; channel++) begin
        add_read(items, channel + 1, CHANNEL_STATUS);
        add_read(items, channel + 1, CHANNEL_CYCLE_COUNT);
      end
      ring_batch(items, "channel status");
      for (int channel = 0; channel < 4; channel++) begin
        if (!count_valid[channel]) begin
          $display("ch%0d taken words %0d to %0d", channel, taken_certain[channel], taken_possible[channel]);
        end
      end
    endtask

    task automatic check_buffer_idle(logic [31:0] drops = '0);
      access_t items [$];
      wait_until_drained(4000);
      buffer_quiet = 1'b1;
      add_read(items, 0, TOP_BUFFER_STATUS);
      add_read(items, 0, TOP_DROP_COUNT);
      ring_batch(items, "buffer status");
      buffer_quiet = 1'b0;
    endtask

    task automatic wait_until_drained(int limit);
      int waited = 0;
      while ((!returns.idle() || returns.expected.size() != 0) && waited < limit) begin
        @(negedge pins.clk);
        waited++;
      end
      if (waited >= limit) begin
        report_error($sformatf("return stream did not drain: %0d words still expected, %0d buffered",
                               returns.expected.size(), returns.buffer.size()));
      end
      wait_clk(4);
    endtask

    task automatic push_word(int channel, logic [127:0] sample, logic [15:0] vector, bit probe = 1'b0);
      stimulus_t word;
      word.sample = sample;
      word.vector = vector;
      word.probe  = probe;
      stimulus_queue[channel].push_back(word);
    endtask

    task automatic wait_queues_empty();
            while (stimulus_queue[0].size() + stimulus_queue[1].size() + stimulus_queue[2].size() +
             stimulus_queue[3].size() > 0) begin
        @(negedge pins.clk);
      end
    endtask

    task automatic standard_start(int sets, int window_sets, bit boundary = 1'b0);
      power_up(1'b0);
      configure_random(sets, window_sets, boundary);
      clear_histograms();
    endtask

    // TESTS
    // WORKLOAD
    task automatic test_workload();
      real gbps;
      standard_start(12, 6);
      for (int channel = 0; channel < 4; channel++) profile[channel] = PROFILE_RANDOM;
      capture_percent   = 100;
      histogram_percent = 80;
      strict_valid      = 1'b1;
      set_capture_all(1'b1);
      wait_clk(40);
      measure_first = cycle + 10;
      measure_last  = measure_first + 3999;
      while (cycle < measure_first) @(negedge pins.clk);
      $display("FIGURE traffic_start_ns %0.0f", $realtime);
      while (cycle <= measure_last + 2) @(negedge pins.clk);
      $display("FIGURE traffic_end_ns %0.0f", $realtime);
      gbps = real'(measured_words) * 128.0 / (real'(measure_last - measure_first + 1) * period_ns);
      $display("workload: %0d words in %0d cycles", measured_words, measure_last - measure_first + 1);
      $display("FIGURE return_gbps %0.3f", gbps);
      if (measured_words != measure_last - measure_first + 1) report_error("return stream below one word per cycle");
      pause_capture = 1'b1;
      wait_clk(20);
      set_capture_all(1'b0);
      for (int channel = 0; channel < 4; channel++) profile[channel] = PROFILE_IDLE;
      check_buffer_idle();
      check_channel_status();
      read_histograms(6);
    endtask

    // LATENCY
    task automatic test_latency();
      access_t items [$];
      int      worst_fail = 0;
      int      worst_return = 0;
      power_up(1'b0);
      window_readback(1'b0);
      for (int channel = 0; channel < 4; channel++) begin
        add_entry(items, channel, 0, make_entry(128, 128, 128, 128, 0, 0));
        add_write(items, channel + 1, CHANNEL_WINDOW, make_window(-8, 8));
        profile[channel] = PROFILE_IDLE;
      end
      ring_batch(items, "latency setup");
      strict_valid = 1'b1;
      set_capture_all(1'b1);
      for (int channel = 0; channel < 4; channel++) begin
        wait_clk(20);
        @(negedge pins.clk);
        fail_latency   = -1;
        return_latency = -1;
        probe_lane[channel] = '0;
        push_word(channel, '0, '0);
        push_word(channel, '0, make_vector(0, 4'b0001, 1'b1, 1'b0), 1'b1);
        push_word(channel, '0, '0);
        wait_clk(30);
        $display("ch%0d: fail latency %0d, return latency %0d", channel, fail_latency, return_latency);
        if (fail_latency != 7) report_error($sformatf("ch%0d fail latency %0d cycles", channel, fail_latency));
        if (return_latency != 10) report_error($sformatf("ch%0d return latency %0d cycles", channel, return_latency));
        if (fail_latency > worst_fail) worst_fail = fail_latency;
        if (return_latency > worst_return) worst_return = return_latency;
        if (fail_latency < 0) worst_fail = 99;
        if (return_latency < 0) worst_return = 99;
        probe_edge[channel] = -1;
      end
      $display("FIGURE fail_latency_cycles %0d", worst_fail);
      $display("FIGURE return_latency_cycles %0d", worst_return);
      set_capture_all(1'b0);
      check_buffer_idle();
    endtask

    // CAPTURE START IN A RUNNING STREAM
    // Every word is the same, so the previous word of whichever word is taken first is known. The high
    // comparator rises at strobe 60 and falls at strobe 0 of the next word, and the low comparator stays low:
    // HF expected at 0 is found at position 0 only through the previous word's last strobes, and LR always
    // fails, so every taken word shows in the fail flags.
    task automatic capture_start_in_stream();
      access_t items [$];
      for (int channel = 0; channel < 4; channel++) begin
        add_entry(items, channel, 200, make_entry(252, 0, 0, 0, 9, 9));
        add_write(items, channel + 1, CHANNEL_WINDOW + 16'(8 * 9), make_window(-4, 4));
        for (int window = 1; window < NUM_WINDOWS; window++) begin
          add_write(items, channel + 1, CHANNEL_WINDOW + 16'(8 * 9 + window), make_window(1, 0));
        end
        steady_word[channel]        = '0;
        steady_word[channel].sample = {64'b0, strobes(60, 63)};
        steady_word[channel].vector = make_vector(200, 4'b0110, 1'b0, 1'b0);
        profile[channel]            = PROFILE_STEADY;
      end
      ring_batch(items, "steady stream setup");
      wait_clk(40);
      changing_graded = 1'b1;
      set_capture_all(1'b1);
      wait_clk(20);
      set_capture_all(1'b0);
      changing_graded = 1'b0;
      for (int channel = 0; channel < 4; channel++) profile[channel] = PROFILE_IDLE;
      wait_clk(20);
    endtask

    // TIMING SETS
    task automatic test_timing_sets();
      standard_start(48, NUM_WINDOW_SETS);
      capture_start_in_stream();
      for (int channel = 0; channel < 4; channel++) profile[channel] = PROFILE_RANDOM;
      capture_percent   = 70;
      histogram_percent = 70;
      set_capture_all(1'b1);
      wait_clk(600);
      for (int change = 0; change < 6; change++) begin
        change_window(change % 4, int'($urandom_range(NUM_WINDOW_SETS - 1)), int'($urandom_range(NUM_WINDOWS - 1)),
                      random_window());
        wait_clk(60);
      end
      wait_clk(400);
      pause_capture = 1'b1;
      set_capture_all(1'b0);
      for (int channel = 0; channel < 4; channel++) profile[channel] = PROFILE_IDLE;
      check_buffer_idle();
      check_channel_status();
      read_histograms(5);
    endtask

    // BOUNDARY
    function automatic logic [63:0] strobes(int first, int last);
      logic [63:0] word = '0;
      for (int index = first; index <= last; index++) if (index >= 0 && index < 64) word[index] = 1'b1;
      return word;
    endfunction

    // The search rules worked by hand on a scratch model, before the design is compared with it.
    function automatic void model_self_test();
      channel_model scratch = new(9);
      word_result_t result;
      scratch.table_entry[16] = make_entry(252, 0, 0, 0, 0, 0);
      scratch.table_entry[17] = make_entry(0, 0, 0, 0, 0, 0);
      scratch.table_entry[18] = make_entry(128, 0, 0, 0, 0, 0);
      // HR expected at strobe 63 found two strobes into the next word; the next word's window then starts late
      void'(scratch.push('0, '0));
      void'(scratch.push('0, make_vector(16, 4'b0001, 1'b1, 1'b0)));
      result = scratch.push({64'b0, strobes(1, 40)}, make_vector(17, 4'b0001, 1'b1, 1'b0));
      if (!result.edges[0].found || result.edges[0].position != 65 || result.edges[0].error != 8) begin
        report_error($sformatf("model self-test: late edge %p", result.edges[0]));
      end
      result = scratch.push('0, '0);
      if (result.edges[0].found) report_error("model self-test: edge claimed by two words");
      // an edge two strobes before the word found by an expectation at 0
      void'(scratch.push({64'b0, strobes(62, 63)}, '0));
      void'(scratch.push({64'b0, strobes(0, 30)}, make_vector(17, 4'b0001, 1'b1, 1'b0)));
      result = scratch.push('0, '0);
      if (!result.edges[0].found || result.edges[0].position != -2 || result.edges[0].error != -8) begin
        report_error($sformatf("model self-test: early edge %p", result.edges[0]));
      end
      // a rise inside both windows belongs to the earlier word, the later word finds the next one
      void'(scratch.push({64'b0, strobes(50, 63)}, make_vector(18, 4'b0001, 1'b1, 1'b0)));
      result = scratch.push({64'b0, strobes(0, 4) | strobes(20, 40)}, make_vector(17, 4'b0001, 1'b1, 1'b0));
      if (!result.edges[0].found || result.edges[0].position != 50 || result.edges[0].error != 72) begin
        report_error($sformatf("model self-test: earlier word %p", result.edges[0]));
      end
      result = scratch.push('0, '0);
      if (!result.edges[0].found || result.edges[0].position != 20 || result.edges[0].error != 80) begin
        report_error($sformatf("model self-test: later word %p", result.edges[0]));
      end
      // the ends of the span
      scratch.table_entry[21] = make_entry(252, 0, 0, 0, 0, 0);
      void'(scratch.push('0, '0));
      void'(scratch.push({64'b0, strobes(33, 63)}, '0));
      void'(scratch.push({64'b0, strobes(0, 20)}, make_vector(17, 4'b0001, 1'b1, 1'b0)));
      result = scratch.push('0, make_vector(21, 4'b0001, 1'b1, 1'b0));
      if (!result.edges[0].found || result.edges[0].position != -31 || result.edges[0].error != -124) begin
        report_error($sformatf("model self-test: span start %p", result.edges[0]));
      end
      result = scratch.push({64'b0, strobes(31, 40)}, '0);
      if (!result.edges[0].found || result.edges[0].position != 95 || result.edges[0].error != 128) begin
        report_error($sformatf("model self-test: span end %p", result.edges[0]));
      end
      // bubbles: a single strobe is removed, two strobes stay
      if (filter_word(1'b0, 64'h0000_0000_0000_0100, 1'b0) != '0) report_error("model self-test: bubble kept");
      if (filter_word(1'b0, 64'h0000_0000_0000_0300, 1'b0) != 64'h300) report_error("model self-test: pulse lost");
      if (filter_word(1'b1, 64'h0000_0000_0000_0002, 1'b0) != 64'h1) report_error("model self-test: left neighbour");
      if (whole_strobes(128) != 31 || whole_strobes(-127) != -32 || whole_strobes(-1) != -1) begin
        report_error("model self-test: whole strobes");
      end
      if (histogram_bin(128) != 255 || histogram_bin(-127) != 1 || histogram_bin(0) != 128) begin
        report_error("model self-test: histogram bin");
      end
    endfunction

    task automatic boundary_sequence(int channel);
      logic [15:0] idle = '0;
      // late HR found in the next word, and the next word's window starting after it
      push_word(channel, '0, idle);
      push_word(channel, '0, make_vector(16, 4'b1001, 1'b1, 1'b1));
      push_word(channel, {strobes(0, 2) | strobes(40, 63), strobes(1, 40)}, make_vector(17, 4'b1111, 1'b1, 1'b1));
      push_word(channel, {strobes(0, 63), 64'b0}, make_vector(19, 4'b1111, 1'b1, 1'b1));
      push_word(channel, '0, idle);
      // edges at strobes 60 to 63 taken by expectations near 0 of the next word
      push_word(channel, {strobes(61, 63), strobes(62, 63)}, idle);
      push_word(channel, {strobes(0, 30), strobes(0, 30)}, make_vector(17, 4'b1111, 1'b1, 1'b1));
      push_word(channel, {strobes(3, 63), 64'b0}, make_vector(19, 4'b0101, 1'b1, 1'b1));
      push_word(channel, '0, idle);
      // a rise inside the windows of two words
      push_word(channel, '0, idle);
      push_word(channel, {strobes(50, 63), strobes(50, 63)}, make_vector(18, 4'b0101, 1'b1, 1'b0));
      push_word(channel, {strobes(0, 4) | strobes(20, 40), strobes(0, 4) | strobes(20, 40)},
                make_vector(17, 4'b0101, 1'b1, 1'b0));
      push_word(channel, '0, idle);
      // edges at strobes 0 to 3 for expectations at the end of the previous word
      for (int strobe = 0; strobe < 4; strobe++) begin
        push_word(channel, '0, make_vector(16, 4'b1111, 1'b1, 1'b1));
        push_word(channel, {strobes(strobe, 50), strobes(strobe, 50)}, make_vector(20, 4'b1111, 1'b1, 1'b1));
        push_word(channel, '0, idle);
      end
      // edges at strobes 60 to 63 for expectations at the start of the word
      for (int strobe = 60; strobe < 64; strobe++) begin
        push_word(channel, {strobes(5, 20), strobes(5, 20)}, make_vector(17, 4'b1111, 1'b1, 1'b1));
        push_word(channel, {strobes(strobe, 63), strobes(strobe, 63)}, make_vector(16, 4'b1111, 1'b1, 1'b1));
        push_word(channel, {strobes(0, 10), strobes(0, 10)}, make_vector(17, 4'b1111, 1'b1, 1'b1));
        push_word(channel, '0, idle);
      end
      // both ends of the span: positions -31 and 95 are searched, -32 and 96 are not
      for (int outside = 0; outside < 2; outside++) begin
        push_word(channel, '0, idle);
        push_word(channel, {~strobes(33 - outside, 63), strobes(33 - outside, 63)}, idle);
        push_word(channel, {strobes(21, 63), strobes(0, 20)}, make_vector(22, 4'b1111, 1'b1, 1'b1));
        push_word(channel, '0, idle);
        push_word(channel, {64'hFFFF_FFFF_FFFF_FFFF, 64'b0}, make_vector(21, 4'b1111, 1'b1, 1'b1));
        push_word(channel, {~strobes(31 + outside, 40), strobes(31 + outside, 40)}, idle);
        push_word(channel, '0, idle);
      end
      push_word(channel, '0, idle);
    endtask

    task automatic test_boundary();
      access_t items [$];
      model_self_test();
      standard_start(16, 6, 1'b1);
      for (int channel = 0; channel < 4; channel++) begin
        add_entry(items, channel, 16, make_entry(252, 250, 253, 248, 7, 7));
        add_entry(items, channel, 17, make_entry(0, 2, 1, 3, 7, 7));
        add_entry(items, channel, 18, make_entry(128, 130, 129, 131, 7, 7));
        add_entry(items, channel, 19, make_entry(240, 8, 15, 244, 7, 6));
        add_entry(items, channel, 20, make_entry(255, 254, 255, 255, 7, 7));
        add_entry(items, channel, 21, make_entry(252, 252, 252, 252, 7, 7));
        add_entry(items, channel, 22, make_entry(0, 0, 0, 0, 7, 7));
        add_write(items, channel + 1, CHANNEL_WINDOW + 16'(8 * 7), make_window(-64, 64));
        add_write(items, channel + 1, CHANNEL_WINDOW + 16'(8 * 7 + 1), make_window(100, 128));
        add_write(items, channel + 1, CHANNEL_WINDOW + 16'(8 * 7 + 2), make_window(-128, -100));
        add_write(items, channel + 1, CHANNEL_WINDOW + 16'(8 * 7 + 3), make_window(1, 0));
        profile[channel] = PROFILE_IDLE;
      end
      ring_batch(items, "boundary setup");
      set_capture_all(1'b1);
      wait_clk(20);
      @(negedge pins.clk);
      for (int channel = 0; channel < 4; channel++) begin
        boundary_sequence(channel);
        wave_level[channel][0] = 1'b0;
        wave_level[channel][1] = 1'b0;
      end
      wait_queues_empty();
      wait_clk(20);
      for (int channel = 0; channel < 4; channel++) profile[channel] = PROFILE_BOUNDARY;
      capture_percent   = 90;
      histogram_percent = 50;
      wait_clk(2000);
      pause_capture = 1'b1;
      for (int channel = 0; channel < 4; channel++) profile[channel] = PROFILE_IDLE;
      set_capture_all(1'b0);
      check_buffer_idle();
      check_channel_status();
      read_histograms(4);
      for (int channel = 0; channel < 4; channel++) begin
        $display("ch%0d: %0d edges found in the previous word, %0d in the next, %0d in a late window, %0d left to the earlier word",
                 channel, channels[channel].found_before, channels[channel].found_after,
                 channels[channel].found_in_later_window, channels[channel].overlap_claimed);
        if (channels[channel].found_before == 0 || channels[channel].found_after == 0 ||
            channels[channel].found_in_later_window == 0 || channels[channel].overlap_claimed == 0) begin
          report_error($sformatf("ch%0d boundary cases not all reached", channel));
        end
      end
    endtask

    // BUSY NODE
    // Frames go back to back: HIST_CLEAR, FETCH, a histogram read that waits for the clear, a WRITE that the
    // busy node must reject, then FETCHes until the read ends.
    task automatic busy_node_check(int node, bit fall = 1'b0);
      frame_t      frames [$];
      int          tags [$];
      frame_t      back;
      bit          lost;
      logic [7:0]  status;
      logic [31:0] data;
      logic [31:0] unused;
      bit          known;
      int          busy = 0;
      frames.push_back(make_frame(OPCODE_WRITE, 4'(node), CHANNEL_HIST_CLEAR, 32'h3));
      frames.push_back(make_frame(OPCODE_FETCH, 4'(node), '0, '0));
      frames.push_back(make_frame(OPCODE_READ, 4'(node), (fall ? CHANNEL_HIST_FALL : CHANNEL_HIST_RISE) + 16'd5, '0));
      frames.push_back(make_frame(OPCODE_WRITE, 4'(node), CHANNEL_CTRL, 32'h1));
      frames.push_back(make_frame(OPCODE_FETCH, 4'(node), '0, '0));
      foreach (frames[index]) tags.push_back(ring_send(frames[index]));
      foreach (frames[index]) begin
        ring_receive(tags[index], back, lost);
        judge_frame(frames[index], back, status, data);
        case (index)
          0: if (status != STATUS_ACCEPTED) report_error($sformatf("HIST_CLEAR answered %h", status));
          1: if (status == STATUS_ERROR) report_error("HIST_CLEAR FETCH answered ERROR");
          2: if (status != STATUS_ACCEPTED) report_error($sformatf("histogram read during a clear answered %h", status));
          3: if (status != STATUS_REJECTED) report_error($sformatf("WRITE to a busy node answered %h", status));
          default: if (status != STATUS_BUSY) report_error($sformatf("FETCH during a waiting read answered %h", status));
        endcase
      end
      void'(channels[node - 1].access(1'b1, CHANNEL_HIST_CLEAR, 32'h3, unused, known));
      for (int poll = 0; poll < 60; poll++) begin
        ring_access(OPCODE_FETCH, node, '0, '0, status, data);
        if (status != STATUS_BUSY) break;
        busy++;
      end
      if (status != STATUS_OK || data != '0) report_error($sformatf("read after the clear answered %h %h", status, data));
      $display("busy node %0d: %0d more BUSY answers before the read finished", node, busy);
      wait_clk(300);
      channels[node - 1].clear_rise_running = 1'b0;
      channels[node - 1].clear_fall_running = 1'b0;
    endtask

    // rst_n while a histogram read waits for a clear: the read is aborted, STATUS shows no clear running, and
    // a new clear leaves the bank at 0.
    task automatic reset_during_waiting_read(int node);
      frame_t      frames [$];
      int          tags [$];
      frame_t      back;
      bit          lost;
      logic [7:0]  status;
      logic [31:0] data;
      logic [31:0] unused;
      bit          known;
      frames.push_back(make_frame(OPCODE_WRITE, 4'(node), CHANNEL_HIST_CLEAR, 32'h3));
      frames.push_back(make_frame(OPCODE_FETCH, 4'(node), '0, '0));
      frames.push_back(make_frame(OPCODE_READ, 4'(node), CHANNEL_HIST_FALL + 16'd200, '0));
      foreach (frames[index]) tags.push_back(ring_send(frames[index]));
      foreach (frames[index]) begin
        ring_receive(tags[index], back, lost);
        judge_frame(frames[index], back, status, data);
        if (index != 1 && status != STATUS_ACCEPTED) report_error($sformatf("frame %0d before the reset answered %h", index, status));
      end
      void'(channels[node - 1].access(1'b1, CHANNEL_HIST_CLEAR, 32'h3, unused, known));
      core_reset_pulse();
      expect_fetch(node, STATUS_ERROR, "FETCH after a waiting read cut by rst_n");
      check_registers("registers after rst_n cut a waiting read");
      channels[node - 1].hist_known = 1'b0;
      check_access(node, 1'b1, CHANNEL_HIST_CLEAR, 32'h3, "HIST_CLEAR after a reset");
      wait_clk(300);
      channels[node - 1].clear_rise_running = 1'b0;
      channels[node - 1].clear_fall_running = 1'b0;
      check_access(node, 1'b0, CHANNEL_STATUS, '0, "STATUS after the clear");
      check_access(node, 1'b0, CHANNEL_HIST_FALL + 16'd200, '0, "histogram bin after the clear");
      check_access(node, 1'b0, CHANNEL_HIST_RISE + 16'd255, '0, "histogram bin after the clear");
    endtask

    // HISTOGRAM
    localparam int CLEAR_CYCLES = 256;            // the clear engine's length

    function automatic logic [127:0] burst_sample(int set);
      if (set >= 6) return {strobes(20, 31), strobes(32, 49)};
      return {strobes(10, 39), strobes(20, 43)};
    endfunction

    task automatic burst(int channel, int set, bit histogram = 1'b1);
      push_word(channel, burst_sample(set), make_vector(set, 4'b1001 | 4'($urandom_range(15)), 1'b1, histogram));
    endtask

    task automatic test_histogram();
      access_t     items [$];
      outcome_e    outcome;
      logic [31:0] result;
      logic [7:0]  status;
      logic [31:0] data;
      realtime     first_clear_done;
      longint      first_frame_edge;

      power_up(1'b0);
      reset_during_waiting_read(3);
      for (int channel = 0; channel < 4; channel++) begin
        for (int set = 0; set < 6; set++) begin
          add_entry(items, channel, set, make_entry(80 - 2 * set - 8 * channel, 176, 40, 160 - 2 * set - 8 * channel, 0, 0));
        end
        add_entry(items, channel, 6, make_entry(0, 200, 80, 0, 0, 0));
        add_entry(items, channel, 7, make_entry(255, 200, 80, 255, 0, 0));
        add_write(items, channel + 1, CHANNEL_WINDOW, make_window(-255, 255));
        profile[channel] = PROFILE_IDLE;
      end
      ring_batch(items, "histogram setup");

      // a read waits for a running clear and returns 0, and the node stays busy meanwhile
      busy_node_check(2);
      for (int node = 1; node < 5; node++) busy_node_check(node, 1'b1);

      // a second clear restarts from bin 0: the STATUS read lands after the first clear would have ended and
      // within 256 cycles of the second, so bit 8 shows which of the two the design ran
      clear_histograms();
      check_access(3, 1'b1, CHANNEL_HIST_CLEAR, 32'h1, "HIST_CLEAR");
      // the READ's status byte passes node 3 at least 256 cycles after the first clear's FETCH answered
      first_clear_done = $realtime;
      first_frame_edge = ring_cycle + 1;
      while (clk_edges_between(first_clear_done, ring_edge_time(status_edge(first_frame_edge + 2 * FRAME_BYTES, 3))) <
             CLEAR_CYCLES) begin
        first_frame_edge++;
      end
      begin
        frame_t frames [5];
        int     tags [5];
        longint edges [5];
        bit     lost;
        frame_t back;
        bit     read_seen = 1'b0;
        frames[0] = make_frame(OPCODE_WRITE, 4'd3, CHANNEL_HIST_CLEAR, 32'h1);
        frames[1] = make_frame(OPCODE_FETCH, 4'd3, '0, '0);
        frames[2] = make_frame(OPCODE_READ, 4'd3, CHANNEL_STATUS, '0);
        frames[3] = make_frame(OPCODE_FETCH, 4'd3, '0, '0);
        frames[4] = make_frame(OPCODE_FETCH, 4'd3, '0, '0);
        foreach (frames[index]) tags[index] = ring_send(frames[index], index == 0 ? first_frame_edge : 0);
        foreach (frames[index]) begin
          ring_receive(tags[index], back, lost);
          edges[index] = ring_last_start;
          judge_frame(frames[index], back, status, data);
          case (index)
            0: if (status != STATUS_ACCEPTED) report_error($sformatf("second HIST_CLEAR answered %h", status));
            1: begin
              if (status == STATUS_OK) judge_access(3, 1'b1, CHANNEL_HIST_CLEAR, 32'h1, OUTCOME_OK, data, "HIST_CLEAR again");
              else void'(channels[2].access(1'b1, CHANNEL_HIST_CLEAR, 32'h1, result, read_seen));
              if (status == STATUS_ERROR) report_error("second HIST_CLEAR answered ERROR");
              read_seen = 1'b0;
            end
            2: if (status != STATUS_ACCEPTED) report_error($sformatf("STATUS read during the clear answered %h", status));
            default: begin
              if (!read_seen && status == STATUS_OK) begin
                // The second clear starts after its WRITE's status byte passes node 3. The read starts after
                // the READ's status byte and has ended when node 3 sees byte 0 of this FETCH, which decides
                // the answer.
                longint after_second = clk_edges_between(ring_edge_time(status_edge(edges[0], 3)),
                                                         ring_edge_time(byte_edge(edges[index], 3, 0)));
                longint after_first = clk_edges_between(first_clear_done, ring_edge_time(status_edge(edges[2], 3)));
                read_seen = 1'b1;
                $display("clear restart: STATUS %h read at most %0d cycles after the second clear and over %0d after the first",
                         data, after_second, after_first);
                if (after_second >= CLEAR_CYCLES) report_error("restart check timing: status read too late");
                if (after_first < CLEAR_CYCLES) report_error("restart check timing: status read too early");
                if (data[9:8] != 2'b01) report_error($sformatf("STATUS %h while a restarted rise clear runs", data));
              end
            end
          endcase
        end
        if (!read_seen) report_error("STATUS read during the restarted clear did not finish");
      end
      wait_clk(300);
      channels[2].clear_rise_running = 1'b0;
      channels[2].clear_fall_running = 1'b0;
      check_access(3, 1'b0, CHANNEL_STATUS, '0, "STATUS after the clear");

      // histogram reads and clears are refused while capture runs
      set_capture_all(1'b1);
      check_access(1, 1'b0, CHANNEL_HIST_RISE + 16'd128, '0, "histogram read while capture runs");
      check_access(4, 1'b0, CHANNEL_HIST_FALL + 16'd128, '0, "histogram read while capture runs");
      check_access(2, 1'b1, CHANNEL_HIST_CLEAR, 32'h3, "HIST_CLEAR while capture runs");

      // bursts
      @(negedge pins.clk);
      for (int channel = 0; channel < 4; channel++) begin
        for (int index = 0; index < 24; index++) burst(channel, 0);
        for (int index = 0; index < 24; index++) burst(channel, 1 + index % 2);
        for (int index = 0; index < 24; index++) burst(channel, 3, index % 2 == 0);
        for (int index = 0; index < 24; index++) burst(channel, 4 + int'($urandom_range(1)));
        for (int index = 0; index < 24; index++) burst(channel, index % 3);
        for (int index = 0; index < 8; index++) burst(channel, 6);
        for (int index = 0; index < 8; index++) burst(channel, 7);
        for (int index = 0; index < 8; index++) burst(channel, 6 + index % 2);
        for (int index = 0; index < 6; index++) push_word(channel, '0, make_vector(0, 4'b1001, 1'b1, 1'b1));
        for (int index = 0; index < 6; index++) push_word(channel, burst_sample(0), make_vector(0, 4'b0110, 1'b1, 1'b1));
        for (int index = 0; index < 60; index++) burst(channel, int'($urandom_range(7)));
        push_word(channel, '0, '0);
        wave_level[channel][0] = 1'b0;
        wave_level[channel][1] = 1'b0;
      end
      wait_queues_empty();
      wait_clk(20);
      set_capture_all(1'b0);
      check_buffer_idle();
      read_histograms(16);
      check_channel_status();
      histogram_saturation();
      clear_then_capture_all();
    endtask

    // SATURATION
    // Bins preloaded just under all ones through the SRAM models, then hit in consecutive cycles, one
    // cycle apart and alone, so the read path and both write-history paths reach all ones. Set s hits
    // bin 128 + 2s + 8n of channel n in both banks. Every pattern starts below all ones, so a bin that
    // the hits miss does not read back as all ones.
    localparam int SATURATION_SETS = 4;

    function automatic logic [31:0] saturation_start(int set);
      return set < 2 ? 32'hFFFF_FFFE : set == 2 ? 32'hFFFF_FFFD : 32'hFFFF_FFFE;
    endfunction

    function automatic string saturation_pattern(int set);
      case (set)
        0: return "H...H..HHH..H.H.H";
        1: return "HHH";
        2: return "HHHH..H";
        default: return "H.H.H";
      endcase
    endfunction

    task automatic histogram_saturation();
      access_t items [$];
      string   banks [2] = '{"u_hist_rise", "u_hist_fall"};
      int      applied = sram_fault_pkg::preloads_applied;
      for (int channel = 0; channel < 4; channel++) begin
        for (int set = 0; set < SATURATION_SETS; set++) begin
          int bin = 128 + 2 * set + 8 * channel;
          foreach (banks[bank]) begin
            string name = $sformatf("u_ch%0d.%s.u_ram.u_macro", channel, banks[bank]);
            int    matched = sram_fault_pkg::add_preload(name, bin, int'(saturation_start(set)));
            if (matched != 1) report_error($sformatf("histogram preload of %s matched %0d macros", name, matched));
          end
          channels[channel].hist_rise[bin] = saturation_start(set);
          channels[channel].hist_fall[bin] = saturation_start(set);
        end
      end
      wait_clk(4);
      if (sram_fault_pkg::preloads_applied - applied != 8 * SATURATION_SETS) begin
        report_error($sformatf("%0d of %0d histogram preloads applied", sram_fault_pkg::preloads_applied - applied,
                               8 * SATURATION_SETS));
      end

      set_capture_all(1'b1);
      @(negedge pins.clk);
      for (int channel = 0; channel < 4; channel++) begin
        for (int set = 0; set < SATURATION_SETS; set++) begin
          string pattern = {"...", saturation_pattern(set), "..."};
          for (int index = 0; index < pattern.len(); index++) begin
            push_word(channel, burst_sample(set), make_vector(set, 4'b1001, 1'b1, pattern[index] == "H"));
          end
        end
        push_word(channel, '0, '0);
      end
      wait_queues_empty();
      wait_clk(20);
      set_capture_all(1'b0);
      check_buffer_idle();

      for (int channel = 0; channel < 4; channel++) begin
        for (int set = 0; set < SATURATION_SETS; set++) begin
          int bin = 128 + 2 * set + 8 * channel;
          if (channels[channel].hist_rise[bin] != '1 || channels[channel].hist_fall[bin] != '1) begin
            report_error($sformatf("ch%0d saturation pattern %s missed bin %0d", channel, saturation_pattern(set), bin));
          end
          add_read(items, channel + 1, CHANNEL_HIST_RISE + 16'(bin));
          add_read(items, channel + 1, CHANNEL_HIST_FALL + 16'(bin));
        end
      end
      ring_batch(items, "saturated bin");
      $display("histogram saturation: %0d bins preloaded, hit and read back", items.size());
    endtask

    // CLEAR THEN CAPTURE
    // HIST_CLEAR of both banks, and CTRL = 1 sent right behind it until the node accepts, with a
    // histogram word in every cycle. The words hit three bins of each bank in turn, so each bin is hit
    // every third cycle, beyond the two-edge write history, and every update reads the macro: one that
    // met the clear would be missing from the count. Every compared edge fails in window set 15, so the
    // fail flags show exactly which words were taken.
    localparam int CLEAR_SET = 254;
    localparam int CLEAR_CTRL_FRAMES = 3;
    localparam int CLEAR_FETCH_FRAMES = 12;
    localparam real CLEAR_WORDS_NS = 9000.0;      // the words outlast the frames at either period
    localparam int CTRL_BUSY_RING_CYCLES = 19;    // handshake and one FETCH spacing beyond the clear

    // HR rises and LF falls at these strobes against expected times of 128, one strobe per bin.
    function automatic int clear_strobe(int index, bit fall);
      case (index % 3)
        0:       return fall ? 29 : 30;
        1:       return fall ? 32 : 31;
        default: return fall ? 34 : 33;
      endcase
    endfunction

    function automatic int clear_bin(int index, bit fall);
      return histogram_bin(4 * clear_strobe(index, fall) - 128);
    endfunction

    function automatic logic [127:0] clear_sample(int index);
      return {strobes(5, clear_strobe(index, 1'b1) - 1), strobes(clear_strobe(index, 1'b0), 50)};
    endfunction

    task automatic clear_then_capture_setup();
      access_t items [$];
      for (int channel = 0; channel < 4; channel++) begin
        add_entry(items, channel, CLEAR_SET, make_entry(128, 0, 0, 128, SENTINEL_WINDOWS, SENTINEL_WINDOWS));
      end
      add_sentinel_setup(items);
      ring_batch(items, "clear then capture setup");
    endtask

    task automatic clear_then_capture(int channel);
      int          node = channel + 1;
      int          words = int'(CLEAR_WORDS_NS / period_ns);
      frame_t      frames [$];
      int          tags [$];
      longint      starts [$];
      logic [7:0]  answers [$];
      frame_t      back;
      bit          lost;
      logic [7:0]  status;
      logic [31:0] data;
      logic [31:0] unused;
      bit          known;
      int          accepted = -1;
      int          first_ok = -1;
      int          busy = 0;
      longint      clear_status;
      longint      ctrl_status;
      longint      after_clear;
      longint      after_ctrl;
      access_t     items [$];

      @(negedge pins.clk);
      begin_capture_change(channel, 1'b1, 1'b0);
      changing_histogram[channel] = 1'b1;
      taken_certain[channel]      = 0;
      taken_possible[channel]     = 0;
      for (int index = 0; index < words; index++) begin
        push_word(channel, clear_sample(index), make_vector(CLEAR_SET, 4'b1001, 1'b0, 1'b1));
      end
      wait_clk(20);

      // back to back: the clear, the CTRL writes, then FETCHes
      frames.push_back(make_frame(OPCODE_WRITE, 4'(node), CHANNEL_HIST_CLEAR, 32'h3));
      repeat (CLEAR_CTRL_FRAMES) frames.push_back(make_frame(OPCODE_WRITE, 4'(node), CHANNEL_CTRL, 32'h1));
      repeat (CLEAR_FETCH_FRAMES) frames.push_back(make_frame(OPCODE_FETCH, 4'(node), '0, '0));
      foreach (frames[index]) tags.push_back(ring_send(frames[index]));
      void'(channels[channel].access(1'b1, CHANNEL_HIST_CLEAR, 32'h3, unused, known));
      foreach (frames[index]) begin
        ring_receive(tags[index], back, lost);
        starts.push_back(ring_last_start);
        if (lost) begin
          report_error($sformatf("ch%0d clear then capture: frame %0d lost", channel, index));
          answers.push_back(8'hFF);
          continue;
        end
        judge_frame(frames[index], back, status, data);
        answers.push_back(status);
      end

      if (answers[0] != STATUS_ACCEPTED) report_error($sformatf("ch%0d HIST_CLEAR answered %h", channel, answers[0]));
      for (int index = 1; index <= CLEAR_CTRL_FRAMES; index++) begin
        if (answers[index] == STATUS_ACCEPTED && accepted < 0) accepted = index;
        else if (answers[index] != STATUS_REJECTED) begin
          report_error($sformatf("ch%0d CTRL write %0d behind HIST_CLEAR answered %h", channel, index, answers[index]));
        end
      end
      for (int index = CLEAR_CTRL_FRAMES + 1; index < frames.size(); index++) begin
        if (answers[index] == STATUS_OK && first_ok < 0) first_ok = index;
        else if (answers[index] == STATUS_BUSY && first_ok < 0) busy++;
        else if (answers[index] != STATUS_OK) begin
          report_error($sformatf("ch%0d FETCH %0d of the held CTRL write answered %h", channel, index, answers[index]));
        end
      end

      // The clear starts after its WRITE's status byte passes the node and runs 256 cycles, so no FETCH
      // decided before that may answer OK.
      if (accepted < 0 || first_ok < 0) begin
        report_error($sformatf("ch%0d clear then capture: CTRL accepted at frame %0d, first OK at frame %0d", channel,
                               accepted, first_ok));
      end else begin
        clear_status = status_edge(starts[0], node);
        ctrl_status  = status_edge(starts[accepted], node);
        after_clear  = clk_edges_between(ring_edge_time(clear_status), ring_edge_time(byte_edge(starts[first_ok], node, 0)));
        after_ctrl   = clk_edges_between(ring_edge_time(ctrl_status), ring_edge_time(byte_edge(starts[first_ok], node, 0)));
        $display("ch%0d clear then capture: CTRL accepted in frame %0d, %0d BUSY, first OK %0d clk cycles after the HIST_CLEAR status byte and %0d after the CTRL's",
                 channel, accepted, busy, after_clear, after_ctrl);
        if (busy == 0) report_error($sformatf("ch%0d CTRL write during a clear was never BUSY", channel));
        if (after_clear < CLEAR_CYCLES) begin
          report_error($sformatf("ch%0d CTRL write answered OK %0d clk cycles after HIST_CLEAR, before the clear ended",
                                 channel, after_clear));
        end
        if (real'(after_ctrl) > real'(CLEAR_CYCLES) + real'(CTRL_BUSY_RING_CYCLES) * 2.0 * RING_HALF_NS / period_ns) begin
          report_error($sformatf("ch%0d CTRL write still BUSY %0d clk cycles after it was accepted", channel, after_ctrl));
        end
        judge_access(node, 1'b1, CHANNEL_CTRL, 32'h1, OUTCOME_OK, '0, "held CTRL");
      end

      wait_clk(40);
      set_capture(channel, 1'b0, 1'b1);
      changing_histogram[channel] = 1'b0;
      stimulus_queue[channel].delete();
      wait_clk(2 * CLEAR_CYCLES);
      channels[channel].clear_rise_running = 1'b0;
      channels[channel].clear_fall_running = 1'b0;
      $display("ch%0d clear then capture: %0d words taken", channel, taken_certain[channel]);
      if (!count_valid[channel] || taken_certain[channel] == 0) report_error($sformatf("ch%0d took no word or an unknown count", channel));

      for (int index = 0; index < 3; index++) begin
        add_read(items, node, CHANNEL_HIST_RISE + 16'(clear_bin(index, 1'b0)));
        add_read(items, node, CHANNEL_HIST_FALL + 16'(clear_bin(index, 1'b1)));
      end
      add_read(items, node, CHANNEL_HIST_RISE + 16'd0);
      add_read(items, node, CHANNEL_HIST_FALL + 16'd255);
      add_read(items, node, CHANNEL_CYCLE_COUNT);
      add_read(items, node, CHANNEL_STATUS);
      ring_batch(items, "counts after clear then capture");
      $display("ch%0d clear then capture: rise bins %0d %0d %0d, fall bins %0d %0d %0d", channel,
               channels[channel].hist_rise[clear_bin(0, 1'b0)], channels[channel].hist_rise[clear_bin(1, 1'b0)],
               channels[channel].hist_rise[clear_bin(2, 1'b0)], channels[channel].hist_fall[clear_bin(0, 1'b1)],
               channels[channel].hist_fall[clear_bin(1, 1'b1)], channels[channel].hist_fall[clear_bin(2, 1'b1)]);
    endtask

    task automatic clear_then_capture_all();
      clear_then_capture_setup();
      for (int channel = 0; channel < 4; channel++) clear_then_capture(channel);
      check_buffer_idle();
    endtask

    task automatic test_clear_capture();
      power_up(1'b0);
      clear_then_capture_all();
    endtask

    // READY DROPS
    task automatic test_ready_drops();
      standard_start(12, 6);
      for (int channel = 0; channel < 4; channel++) profile[channel] = PROFILE_RANDOM;
      capture_percent = 100;
      pause_capture   = 1'b1;
      set_capture_all(1'b1);
      ready_drops        = 1'b1;
      ready_drop_percent = 12;
      for (int burst_count = 0; burst_count < 24; burst_count++) begin
        int length = 20 + int'($urandom_range(100));
        @(negedge pins.clk);
        pause_capture = 1'b0;
        wait_clk(length);
        pause_capture = 1'b1;
        wait_clk(length + 30 + int'($urandom_range(40)));
      end
      ready_drops = 1'b0;
      set_capture_all(1'b0);
      check_buffer_idle();
      $display("ready_drops: %0d words, %0d buffered writes, buffer peak %0d", transfers, returns.buffered_writes,
               returns.buffer_peak);
      if (returns.words_dropped != 0 || gap_words_seen != 0) report_error("words were dropped under single-cycle ready drops");
      if (returns.buffered_writes == 0) report_error("ready drops never reached the buffer");
    endtask

    // BACKPRESSURE
    task automatic test_backpressure();
      longint stall_start;
      longint transfers_before;
      longint drained;
      int     errors_before;
      standard_start(12, 6);
      for (int channel = 0; channel < 4; channel++) profile[channel] = PROFILE_RANDOM;
      capture_percent = 100;
      set_capture_all(1'b1);
      wait_clk(40);

      // two short stalls while capture continues, then a pause
      @(negedge pins.clk);
      stall_first = cycle + 5;
      stall_last  = cycle + 7;
      wait_clk(40);
      stall_first = cycle + 5;
      stall_last  = cycle + 16;
      wait_clk(60);
      pause_capture = 1'b1;
      wait_clk(200);
      if (returns.buffered_writes == 0) report_error("short stalls did not reach the buffer");
      pause_capture = 1'b0;
      wait_clk(60);

      // 256 stalled cycles; the last captured word meets the buffer control at the last stalled edge
      errors_before = errors;
      @(negedge pins.clk);
      stall_start       = cycle + 20;
      stall_first       = stall_start + 1;
      stall_last        = stall_start + 256;
      capture_last_edge = stall_start + 247;
      while (cycle < stall_last) @(negedge pins.clk);
      transfers_before = transfers;
      wait_until_drained(2000);
      drained = transfers - transfers_before;
      $display("backpressure: buffer peak %0d, %0d words drained in %0d cycles", returns.buffer_peak, drained,
               last_transfer_edge - stall_last);
      if (returns.buffer_peak < 250) report_error("the 256-cycle stall did not fill the buffer");
      if (last_transfer_edge - stall_last > drained + 6) report_error("the buffer drained slower than one word per cycle");
      capture_last_edge = 64'h7FFF_FFFF_FFFF;
      pause_capture     = 1'b1;
      set_capture_all(1'b0);
      check_buffer_idle();
      if (returns.words_dropped == 0 && gap_words_seen == 0 && errors == errors_before) begin
        $display("FIGURE backpressure_cycles 256");
      end else begin
        report_error("words were lost in a 256-cycle stall");
      end
      ready_toggle_at_ends();
    endtask

    // READY TOGGLING AT THE BUFFER'S ENDS
    // ret_ready toggles every cycle while capture fills the buffer from empty to full and then pauses
    // so that it drains, so occupancies 0, 1, 255 and 256 each meet a write or a read. The two-port
    // models flag any address that both ports access at one edge.
    task automatic ready_toggle_at_ends();
      int occupancies [4] = '{0, 1, 255, 256};
      bit seen [4] = '{default: 1'b0};
      int waited = 0;
      set_capture_all(1'b1);
      @(negedge pins.clk);
      ready_toggle  = 1'b1;
      pause_capture = 1'b0;
      while (waited < 3000 && !seen[3]) begin
        @(negedge pins.clk);
        foreach (occupancies[index]) if (returns.buffer.size() == occupancies[index]) seen[index] = 1'b1;
        waited++;
      end
      wait_clk(40);
      pause_capture = 1'b1;
      waited = 0;
      while (waited < 3000 && !returns.idle()) begin
        @(negedge pins.clk);
        foreach (occupancies[index]) if (returns.buffer.size() == occupancies[index]) seen[index] = 1'b1;
        waited++;
      end
      ready_toggle = 1'b0;
      $display("ready toggling: occupancy 0 %b, 1 %b, 255 %b, 256 %b, %0d collisions", seen[0], seen[1], seen[2], seen[3],
               sram_fault_pkg::collisions);
      foreach (occupancies[index]) begin
        if (!seen[index]) report_error($sformatf("ready toggling never met a buffer of %0d words", occupancies[index]));
      end
      set_capture_all(1'b0);
      check_buffer_idle();
    endtask

    // STALL WITH CAPTURE CONTINUING
    // On the derivative a stall of S cycles from 257 on at the full rate loses S - 224 words, and the
    // buffer then keeps 224 words while capture goes on (255 after a 256-cycle stall).
    localparam int RESUME_CYCLES = 4096;
    localparam int STALL_LOSS_257 = 33;
    localparam int STALL_LOSS_300 = 76;

    // Stalls of the given length at the full rate, from an empty buffer and a cleared DROP_COUNT, with
    // capture going on afterwards; DROP_COUNT then holds the loss.
    task automatic stall_with_capture(int length, int after, output logic [31:0] dropped);
      outcome_e outcome;
      int       model_before;
      buffer_quiet = 1'b1;
      check_access(0, 1'b1, TOP_BUFFER_CLEAR, 32'h1, "BUFFER_CLEAR before a stall");
      buffer_quiet = 1'b0;
      model_before  = returns.words_dropped;
      pause_capture = 1'b0;
      wait_clk(40);
      @(negedge pins.clk);
      stall_first = cycle + 2;
      stall_last  = cycle + 1 + length;
      while (cycle < stall_last + after) @(negedge pins.clk);
      $display("%0d-cycle stall: %0d words in the buffer with capture going on", length, returns.buffer.size());
      if (TWO_PORT && returns.buffer.size() != (length > 256 ? 224 : length - 1)) begin
        report_error($sformatf("%0d-cycle stall left %0d words in the buffer", length, returns.buffer.size()));
      end
      pause_capture = 1'b1;
      wait_until_drained(3000);
      buffer_quiet = 1'b1;
      read_register(0, TOP_DROP_COUNT, dropped, outcome);
      judge_access(0, 1'b0, TOP_DROP_COUNT, '0, outcome, dropped, $sformatf("DROP_COUNT after a %0d-cycle stall", length));
      buffer_quiet = 1'b0;
      if (longint'(dropped) != longint'(returns.words_dropped - model_before)) begin
        report_error($sformatf("%0d-cycle stall: DROP_COUNT %0d, the model dropped %0d", length, dropped,
                               returns.words_dropped - model_before));
      end
    endtask

    task automatic test_stall_drop();
      access_t     items [$];
      outcome_e    outcome;
      logic [31:0] dropped;
      int          dropped_before;
      standard_start(12, 6);
      for (int channel = 0; channel < 4; channel++) profile[channel] = PROFILE_RANDOM;
      capture_percent = 100;
      set_capture_all(1'b1);
      wait_clk(40);

      // stall and resume: 256 cycles without ret_ready, then capture for 4,096 more
      stall_with_capture(256, RESUME_CYCLES, dropped);
      $display("FIGURE stall_dropped_words %0d", dropped);
      if (TWO_PORT && dropped != 0) report_error($sformatf("%0d words dropped after a 256-cycle stall", dropped));

      // one cycle and 44 cycles past the buffer's depth
      stall_with_capture(257, 600, dropped);
      $display("stall 257 lost %0d", dropped);
      if (TWO_PORT && dropped != STALL_LOSS_257) report_error($sformatf("257-cycle stall lost %0d words", dropped));
      stall_with_capture(300, 600, dropped);
      $display("stall 300 lost %0d", dropped);
      if (TWO_PORT && dropped != STALL_LOSS_300) report_error($sformatf("300-cycle stall lost %0d words", dropped));

      buffer_quiet = 1'b1;
      check_access(0, 1'b1, TOP_BUFFER_CLEAR, 32'h1, "BUFFER_CLEAR before the 40-cycle stall");
      buffer_quiet = 1'b0;
      dropped_before = returns.words_dropped;
      pause_capture  = 1'b0;
      wait_clk(40);
      @(negedge pins.clk);
      stall_first = cycle + 5;
      stall_last  = cycle + 44;
      wait_clk(900);
      pause_capture = 1'b1;
      wait_until_drained(3000);
      $display("stall_drop: model dropped %0d words in %0d gap words", returns.words_dropped - dropped_before,
               returns.gap_words);
      // The derivative reads while it writes, so a 40-cycle stall loses nothing; the base drops until
      // 128 words remain (a listed miss).
      if (TWO_PORT && returns.words_dropped != dropped_before) report_error("the 40-cycle stall dropped words");
      if (!TWO_PORT && returns.words_dropped == dropped_before) report_error("the stall dropped nothing");
      if (gap_words_seen != returns.gap_words) report_error($sformatf("%0d gap words seen, %0d expected", gap_words_seen,
                                                                      returns.gap_words));
      buffer_quiet = 1'b1;
      read_register(0, TOP_DROP_COUNT, dropped, outcome);
      judge_access(0, 1'b0, TOP_DROP_COUNT, '0, outcome, dropped, "DROP_COUNT after the stall");
      check_access(0, 1'b0, TOP_BUFFER_STATUS, '0, "BUFFER_STATUS after the stall");
      buffer_quiet = 1'b0;
      $display("FIGURE words_dropped_after_stall %0d", dropped);

      // buffer full and in drop mode while nothing moves
      pause_capture = 1'b0;
      @(negedge pins.clk);
      stall_first = cycle + 2;
      stall_last  = 64'h7FFF_FFFF_FFFF;
      wait_clk(400);
      pause_capture = 1'b1;
      wait_clk(20);
      buffer_quiet = 1'b1;
      check_access(0, 1'b0, TOP_BUFFER_STATUS, '0, "BUFFER_STATUS while full");
      check_access(0, 1'b0, TOP_DROP_COUNT, '0, "DROP_COUNT while full");
      buffer_quiet = 1'b0;
      if (!returns.drop_mode || returns.buffer.size() != BUFFER_DEPTH) report_error("the buffer did not fill in the second stall");
      @(negedge pins.clk);
      stall_last = cycle;
      wait_until_drained(3000);
      set_capture_all(1'b0);
      buffer_quiet = 1'b1;
      check_access(0, 1'b0, TOP_DROP_COUNT, '0, "DROP_COUNT after draining");
      check_access(0, 1'b1, TOP_BUFFER_CLEAR, 32'hFFFF_FFFE, "BUFFER_CLEAR without bit 0");
      check_access(0, 1'b0, TOP_DROP_COUNT, '0, "DROP_COUNT after BUFFER_CLEAR without bit 0");
      check_access(0, 1'b0, TOP_BUFFER_STATUS, '0, "BUFFER_STATUS after BUFFER_CLEAR without bit 0");
      check_access(0, 1'b1, TOP_BUFFER_CLEAR, 32'h1, "BUFFER_CLEAR");
      check_access(0, 1'b0, TOP_DROP_COUNT, '0, "DROP_COUNT after BUFFER_CLEAR");
      check_access(0, 1'b0, TOP_BUFFER_STATUS, '0, "BUFFER_STATUS after BUFFER_CLEAR");
      buffer_quiet = 1'b0;

      // BUFFER_STATUS at two fills whose count bits are each other's inverse
      pause_capture = 1'b1;
      set_capture_all(1'b1);
      @(negedge pins.clk);
      stall_first = cycle + 2;
      stall_last  = 64'h7FFF_FFFF_FFFF;
      wait_clk(10);
      pause_capture = 1'b0;
      wait_clk(88);
      pause_capture = 1'b1;
      wait_clk(20);
      buffer_quiet = 1'b1;
      check_access(0, 1'b0, TOP_BUFFER_STATUS, '0, "BUFFER_STATUS part full");
      buffer_quiet = 1'b0;
      begin
        int first_fill = returns.buffer.size();
        int second_fill = ~first_fill & 8'hFF;
        if (second_fill <= first_fill) report_error($sformatf("%0d words in the buffer, expected under 128", first_fill));
        @(negedge pins.clk);
        pause_capture = 1'b0;
        wait_clk(second_fill - first_fill);
        pause_capture = 1'b1;
        wait_clk(20);
        buffer_quiet = 1'b1;
        check_access(0, 1'b0, TOP_BUFFER_STATUS, '0, "BUFFER_STATUS part full");
        buffer_quiet = 1'b0;
        $display("stall_drop: BUFFER_STATUS read at %0d and %0d words", first_fill, returns.buffer.size());
        if (returns.buffer.size() != second_fill) report_error($sformatf("%0d words in the buffer, expected %0d",
                                                                         returns.buffer.size(), second_fill));
      end

      // rst_n with the buffer full and in drop mode
      set_capture_all(1'b1);
      pause_capture = 1'b0;
      @(negedge pins.clk);
      stall_first = cycle + 2;
      stall_last  = 64'h7FFF_FFFF_FFFF;
      wait_clk(400);
      if (!returns.drop_mode) report_error("the buffer was not in drop mode before rst_n");
      stall_last = cycle + 20;
      core_reset_pulse();
      check_registers("registers after rst_n with the buffer full");
    endtask

    // RING
    task automatic expect_fetch(int node, logic [7:0] expected, string label, bit bad_check = 1'b0);
      logic [7:0]  status;
      logic [31:0] data;
      ring_access(OPCODE_FETCH, node, '0, '0, status, data, bad_check);
      if (status != expected) report_error($sformatf("%s: FETCH on node %0d answered %h, expected %h", label, node, status,
                                                     expected));
    endtask

    task automatic expect_status(logic [3:0] opcode, int node, logic [15:0] address, logic [31:0] data,
                                 logic [7:0] expected, string label, bit bad_check = 1'b0);
      logic [7:0]  status;
      logic [31:0] result;
      ring_access(opcode, node, address, data, status, result, bad_check);
      if (status != expected) report_error($sformatf("%s: node %0d answered %h, expected %h", label, node, status,
                                                     expected));
    endtask

    task automatic test_ring();
      access_t     items [$];
      logic [7:0]  status;
      logic [31:0] data;
      frame_t      sent;
      frame_t      back;
      bit          lost;
      int          tag;
      longint      start;
      longint      failing_word;
      logic [15:0] unmapped [8];
      logic [15:0] top_bit_base [16];      // register beside an unmapped address, by bit
      logic [15:0] channel_bit_base [16];

      power_up(1'b0);
      for (int node = 0; node < 5; node++) expect_fetch(node, STATUS_ERROR, "FETCH before any access");
      window_readback(1'b1);

      // top registers
      buffer_quiet = 1'b1;
      add_read(items, 0, TOP_ID);
      add_write(items, 0, TOP_ID, 32'h1234_5678);
      add_read(items, 0, 16'h0005);
      add_read(items, 0, 16'h0013);
      add_read(items, 0, 16'h1000);
      add_write(items, 0, 16'hFFFF, 32'h1);
      add_read(items, 0, TOP_BUFFER_STATUS);
      add_read(items, 0, TOP_DROP_COUNT);
      add_write(items, 0, TOP_DROP_COUNT, 32'h0);
      add_write(items, 0, TOP_BUFFER_CLEAR, 32'h1);
      add_write(items, 0, TOP_MBIST_CTRL, 32'h1);
      add_write(items, 0, TOP_MBIST_CTRL, 32'hFFFF_FFFE);
      add_read(items, 0, TOP_MBIST_STATUS);
      add_write(items, 0, TOP_MBIST_STATUS, 32'h1);
      add_write(items, 0, TOP_MBIST_CYCLES, 32'h1);

      // channel registers
      unmapped = '{16'h0005, 16'h2004, 16'h2080, 16'h1200, 16'h3200, 16'h4000, 16'hFFFF, 16'h0100};
      top_bit_base = '{TOP_MBIST_CYCLES, TOP_MBIST_CYCLES, TOP_MBIST_FAIL, TOP_ID, TOP_MBIST_FAIL, TOP_ID, TOP_ID,
                       TOP_ID, TOP_ID, TOP_ID, TOP_ID, TOP_ID, TOP_ID, TOP_ID, TOP_ID, TOP_ID};
      channel_bit_base = '{CHANNEL_HIST_CLEAR, CHANNEL_HIST_CLEAR, CHANNEL_FIRST_FAIL, CHANNEL_STATUS, CHANNEL_STATUS,
                           CHANNEL_STATUS, CHANNEL_STATUS, CHANNEL_STATUS, CHANNEL_STATUS, CHANNEL_STATUS,
                           CHANNEL_STATUS, CHANNEL_STATUS, CHANNEL_TABLE_HIGH, CHANNEL_WINDOW + 16'(8 * 15),
                           CHANNEL_STATUS, CHANNEL_STATUS};
      for (int channel = 0; channel < 4; channel++) begin
        int node = channel + 1;
        add_read(items, node, CHANNEL_CTRL);
        add_read(items, node, CHANNEL_STATUS);
        add_read(items, node, CHANNEL_CYCLE_COUNT);
        add_read(items, node, CHANNEL_FIRST_FAIL);
        add_write(items, node, CHANNEL_CYCLE_COUNT, 32'h5);
        add_write(items, node, CHANNEL_FIRST_FAIL, 32'h5);
        add_write(items, node, CHANNEL_HIST_RISE + 16'd3, 32'h5);
        add_write(items, node, CHANNEL_HIST_FALL + 16'd3, 32'h5);
        add_write(items, node, CHANNEL_WINDOW + 16'(8 * 3 + NUM_WINDOWS - 1), 32'hFFFF_FFFF);
        add_read(items, node, CHANNEL_WINDOW + 16'(8 * 3 + NUM_WINDOWS - 1));
        add_write(items, node, CHANNEL_WINDOW + 16'(8 * 15), make_window(-100 + channel, 77 - channel));
        add_read(items, node, CHANNEL_WINDOW + 16'(8 * 15));
        add_write(items, node, CHANNEL_TABLE_LOW + 16'd7, $urandom);
        add_write(items, node, CHANNEL_TABLE_HIGH + 16'd7, {16'b0, 16'($urandom)});
        add_read(items, node, CHANNEL_TABLE_LOW + 16'd7);
        add_read(items, node, CHANNEL_TABLE_HIGH + 16'd7);
        add_write(items, node, CHANNEL_TABLE_LOW + 16'd9, 32'h1111_1111 * (channel + 1));
        add_write(items, node, CHANNEL_TABLE_HIGH + 16'd9, 32'h0000_2222);
        add_write(items, node, CHANNEL_CTRL, 32'h0);
        add_read(items, node, CHANNEL_CTRL);
        foreach (unmapped[index]) add_read(items, node, unmapped[index]);
      end
      ring_batch(items, "register map");

      // address bits one at a time
      // Each pair reads a register and the address that differs from it in one bit, which is
      // unmapped on every node, so an address bit lost or stuck on its way to the decode turns
      // an ERROR into OK or an OK into ERROR.
      items.delete();
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        logic [15:0] flip = 16'd1 << bit_index;
        add_read(items, 0, top_bit_base[bit_index]);
        add_read(items, 0, top_bit_base[bit_index] ^ flip);
        for (int node = 1; node < 5; node++) begin
          add_read(items, node, channel_bit_base[bit_index]);
          add_read(items, node, channel_bit_base[bit_index] ^ flip);
        end
      end
      ring_batch(items, "address bits");
      buffer_quiet = 1'b0;
      clear_histograms();
      items.delete();
      for (int channel = 0; channel < 4; channel++) begin
        add_read(items, channel + 1, CHANNEL_HIST_RISE + 16'd200);
        add_read(items, channel + 1, CHANNEL_HIST_FALL + 16'd17);
      end
      ring_batch(items, "histogram after clear");

      // frames for absent nodes pass unchanged
      for (int node = 5; node < 16; node++) begin
        ring_access(node % 3 == 0 ? OPCODE_FETCH : node % 3 == 1 ? OPCODE_READ : OPCODE_WRITE, node, 16'h0000,
                    $urandom, status, data);
      end

      // bad check bytes
      check_access(2, 1'b1, CHANNEL_TABLE_LOW + 16'd9, 32'h0BAD_F00D, "table write");
      expect_status(OPCODE_WRITE, 2, CHANNEL_TABLE_LOW + 16'd9, 32'h2222_2222, STATUS_REJECTED, "WRITE with a bad check byte", 1'b1);
      expect_fetch(2, STATUS_OK, "FETCH after a rejected WRITE");
      expect_status(OPCODE_READ, 2, CHANNEL_TABLE_LOW + 16'd9, '0, STATUS_REJECTED, "READ with a bad check byte", 1'b1);
      expect_fetch(2, STATUS_ERROR, "FETCH with a bad check byte", 1'b1);
      expect_fetch(2, STATUS_OK, "FETCH after a bad FETCH");
      check_access(2, 1'b0, CHANNEL_TABLE_LOW + 16'd9, '0, "table after a rejected WRITE");
      for (int node = 0; node < 5; node++) begin
        logic [15:0] address = node == 0 ? TOP_BUFFER_CLEAR : CHANNEL_WINDOW + 16'(8 * 12 + 2);
        logic [15:0] readable = node == 0 ? TOP_MBIST_CYCLES : address;
        if (node != 0) check_access(node, 1'b1, address, make_window(-node, 3 * node), "window write");
        check_access(node, 1'b0, readable, '0, "READ before bad check bytes");
        expect_status(OPCODE_WRITE, node, address, 32'h0100_0001, STATUS_REJECTED, "WRITE with a bad check byte", 1'b1);
        expect_fetch(node, STATUS_OK, "FETCH after a rejected WRITE");
        expect_status(OPCODE_READ, node, readable, '0, STATUS_REJECTED, "READ with a bad check byte", 1'b1);
        expect_fetch(node, STATUS_ERROR, "FETCH with a bad check byte", 1'b1);
        expect_fetch(node, STATUS_OK, "FETCH after a bad FETCH");
        check_access(node, 1'b0, readable, '0, "READ after bad check bytes");
      end

      // a frame cut short by a new start byte is passed on and not answered
      begin
        frame_t next = make_frame(OPCODE_READ, 4'd1, CHANNEL_TABLE_LOW + 16'd7, '0);
        int     next_tag;
        sent     = make_frame(OPCODE_WRITE, 4'd1, CHANNEL_CTRL, 32'h1);
        tag      = ring_send(sent, 0, 5);
        next_tag = ring_send(next);
        ring_receive(tag, back, lost);
        for (int index = 0; index < 5; index++) begin
          if (back[index] != sent[index]) report_error($sformatf("cut frame byte %0d came back as %h", index, back[index]));
        end
        ring_receive(next_tag, back, lost);
        judge_frame(next, back, status, data);
        if (status != STATUS_ACCEPTED) report_error($sformatf("READ after a cut frame answered %h", status));
        for (int poll = 0; poll < 5; poll++) begin
          ring_access(OPCODE_FETCH, 1, '0, '0, status, data);
          if (status != STATUS_BUSY) break;
        end
        judge_access(1, 1'b0, CHANNEL_TABLE_LOW + 16'd7, '0, status == STATUS_OK ? OUTCOME_OK : OUTCOME_ERROR, data,
                     "READ after a cut frame");
      end
      check_access(1, 1'b0, CHANNEL_CTRL, '0, "CTRL after a cut frame");

      // busy node: a histogram read waits for the clear
      busy_node_check(4);
      for (int node = 1; node < 4; node++) busy_node_check(node);
      check_access(4, 1'b0, CHANNEL_CTRL, '0, "CTRL after a rejected WRITE");
      check_access(4, 1'b0, CHANNEL_STATUS, '0, "STATUS after the clear");

      // sentinel entry and window set for the cycle count checks
      items.delete();
      add_sentinel_setup(items);
      ring_batch(items, "sentinel setup");

      // table and histograms refused while capture is enabled, windows allowed
      set_capture(0, 1'b1, 1'b1);
      check_access(1, 1'b1, CHANNEL_TABLE_LOW + 16'd9, 32'h5555_5555, "table write while capture runs");
      check_access(1, 1'b0, CHANNEL_TABLE_HIGH + 16'd9, '0, "table read while capture runs");
      check_access(1, 1'b0, CHANNEL_HIST_RISE + 16'd9, '0, "histogram read while capture runs");
      check_access(1, 1'b1, CHANNEL_HIST_CLEAR, 32'h3, "HIST_CLEAR while capture runs");
      check_access(1, 1'b1, CHANNEL_WINDOW + 16'(8 * 2 + 1), make_window(-3, 9), "window write while capture runs");
      check_access(1, 1'b0, CHANNEL_WINDOW + 16'(8 * 2 + 1), '0, "window read while capture runs");
      check_access(1, 1'b0, CHANNEL_CTRL, '0, "CTRL while capture runs");

      // CYCLE_COUNT and FIRST_FAIL, with sentinel words around each change
      write_status(0, 32'hF);
      wait_clk(25);
      @(negedge pins.clk);
      push_word(0, '0, sentinel_vector());
      failing_word = cycle + 1;
      for (int index = 0; index < 5; index++) push_word(0, '0, '0);
      push_word(0, '0, sentinel_vector());
      wait_clk(40);
      set_capture(0, 1'b0, 1'b1);
      $display("ring: first taken word %0d, failing word %0d, last taken word %0d", first_taken_index[0], failing_word,
               last_taken_index[0]);
      if (!count_valid[0]) report_error("sentinel words did not show the capture change");
      check_access(1, 1'b0, CHANNEL_CYCLE_COUNT, '0, "CYCLE_COUNT");
      check_access(1, 1'b0, CHANNEL_FIRST_FAIL, '0, "FIRST_FAIL");
      check_access(1, 1'b0, CHANNEL_STATUS, '0, "STATUS sticky bits");
      check_access(1, 1'b0, CHANNEL_TABLE_LOW + 16'd9, '0, "table after a refused write");
      write_status(0, 32'h1);
      check_access(1, 1'b0, CHANNEL_STATUS, '0, "STATUS after write 1 to clear");
      check_access(1, 1'b0, CHANNEL_FIRST_FAIL, '0, "FIRST_FAIL after a STATUS write");
      for (int channel = 0; channel < 4; channel++) status_write_once(channel);

      // a core reset during a WRITE aborts it
      sent = make_frame(OPCODE_WRITE, 4'd4, CHANNEL_TABLE_LOW + 16'd20, 32'hABCD_0123);
      tag  = ring_send(sent);
      while (!ring_tag_edge.exists(tag)) @(negedge pins.ring_clk);
      start = ring_tag_edge[tag];
      while (ring_cycle < start + 13) @(posedge pins.ring_clk);
      wait_clear(1.0);
      pins.rst_n = 1'b0;
      ring_receive(tag, back, lost);
      judge_frame(sent, back, status, data);
      if (status != STATUS_ACCEPTED) report_error($sformatf("WRITE before a core reset answered %h", status));
      wait_clear(RESET_NS - 1.0);
      pins.rst_n = 1'b1;
      wait_ring(3);
      expect_fetch(4, STATUS_ERROR, "FETCH after a WRITE aborted by a core reset");
      check_access(4, 1'b0, CHANNEL_TABLE_LOW + 16'd20, '0, "table after an aborted WRITE");
      check_access(4, 1'b0, CHANNEL_TABLE_LOW + 16'd9, '0, "table kept through a core reset");
      check_registers("registers after rst_n", 1'b1);

      // a ring reset leaves no outcome to fetch
      check_access(3, 1'b0, CHANNEL_CTRL, '0, "CTRL before a ring reset");
      wait_clear();
      pins.ring_rst_n = 1'b0;
      wait_clear(RESET_NS);
      pins.ring_rst_n = 1'b1;
      wait_ring(3);
      expect_fetch(3, STATUS_ERROR, "FETCH after a ring reset");
      check_access(3, 1'b0, CHANNEL_CTRL, '0, "CTRL after a ring reset");
      check_registers("registers after ring_rst_n", 1'b1);
    endtask

    // STATUS WRITE AT ONE EDGE
    // The CTRL write that starts capture shows its clk edge through the first sentinel word taken. The edges
    // of both clocks line up again every repeat_ring_cycles ring cycles, so a STATUS write sent a multiple
    // of that span later reaches the core exactly repeat_clk_cycles clk cycles later for each span. The last
    // failing word's flags arrive just after that write, so HR must stay set in STATUS and FIRST_FAIL must
    // name a word.
    localparam int STATUS_FLAG_OFFSET = 3;
    localparam int STATUS_REPEAT_LIMIT = 1000;

    task automatic status_write_once(int channel);
      int          node = channel + 1;
      frame_t      enable = make_frame(OPCODE_WRITE, 4'(node), CHANNEL_CTRL, 32'h1);
      frame_t      clear = make_frame(OPCODE_WRITE, 4'(node), CHANNEL_STATUS, 32'hF);
      frame_t      back;
      bit          lost;
      int          tag;
      int          waited = 0;
      longint      enable_edge;
      longint      clear_edge;
      longint      capture_write;
      longint      status_write;
      longint      last_failing;
      logic [7:0]  status;
      logic [31:0] data;
      outcome_e    outcome;

      if (repeat_ring_cycles < 1 || repeat_ring_cycles > STATUS_REPEAT_LIMIT) begin
        report_error($sformatf("ch%0d STATUS timing: the clocks line up only every %0d ring cycles", channel,
                               repeat_ring_cycles));
        return;
      end
      steady_word[channel]        = '0;
      steady_word[channel].vector = sentinel_vector();
      profile[channel]            = PROFILE_STEADY;
      sticky_known[channel]       = 1'b0;
      wait_clk(20);
      @(negedge pins.clk);
      begin_capture_change(channel, 1'b1, 1'b1);
      channels[channel].first_fail_known = 1'b0;
      enable_edge = ring_cycle + repeat_ring_cycles - ring_cycle % repeat_ring_cycles;
      tag = ring_send(enable, enable_edge);
      ring_receive(tag, back, lost);
      judge_frame(enable, back, status, data);
      if (lost || ring_last_start != enable_edge || status != STATUS_ACCEPTED) begin
        report_error($sformatf("ch%0d CTRL write for the STATUS timing answered %h at ring edge %0d", channel, status,
                               ring_last_start));
      end
      while (first_taken_index[channel] < 0 && waited < 400) begin
        @(negedge pins.clk);
        waited++;
      end
      capture_write = first_taken_index[channel] + 1;
      for (int poll = 0; poll < 20; poll++) begin
        ring_access(OPCODE_FETCH, node, '0, '0, status, data);
        if (status != STATUS_BUSY) break;
      end
      judge_access(node, 1'b1, CHANNEL_CTRL, 32'h1, status == STATUS_OK ? OUTCOME_OK : OUTCOME_ERROR, data, "CTRL");
      @(negedge pins.clk);
      capture_state[channel] = CAPTURE_ON;

      // the first such edge at least ten ring edges ahead
      clear_edge   = enable_edge + repeat_ring_cycles * ((ring_cycle + 10 - enable_edge + repeat_ring_cycles - 1) /
                                                         repeat_ring_cycles);
      status_write = capture_write + repeat_clk_cycles * (clear_edge - enable_edge) / repeat_ring_cycles;
      last_failing = status_write + STATUS_FLAG_OFFSET - FAIL_DELAY + 1;
      tag = ring_send(clear, clear_edge);
      if (cycle >= last_failing) report_error($sformatf("ch%0d STATUS timing: cycle %0d already past %0d", channel, cycle,
                                                        last_failing));
      while (cycle < last_failing) @(negedge pins.clk);
      steady_word[channel].vector = '0;
      ring_receive(tag, back, lost);
      judge_frame(clear, back, status, data);
      if (lost || ring_last_start != clear_edge || status != STATUS_ACCEPTED) begin
        report_error($sformatf("ch%0d STATUS write answered %h at ring edge %0d", channel, status, ring_last_start));
      end
      for (int poll = 0; poll < 20; poll++) begin
        ring_access(OPCODE_FETCH, node, '0, '0, status, data);
        if (status != STATUS_BUSY) break;
      end
      if (status != STATUS_OK) report_error($sformatf("ch%0d STATUS write fetched %h", channel, status));
      wait_clk(20);
      reg_access(node, 1'b0, CHANNEL_STATUS, '0, outcome, data);
      $display("ch%0d: capture written at edge %0d, STATUS at %0d, last failing word %0d, STATUS reads %h", channel,
               capture_write, status_write, last_failing, data);
      if (outcome != OUTCOME_OK || !data[0]) begin
        report_error($sformatf("ch%0d STATUS %h: the HR flags that followed the write were cleared", channel, data));
      end
      reg_access(node, 1'b0, CHANNEL_FIRST_FAIL, '0, outcome, data);
      if (outcome != OUTCOME_OK || data == '1) begin
        report_error($sformatf("ch%0d FIRST_FAIL %h after a failing word that followed the STATUS write", channel, data));
      end
      set_capture(channel, 1'b0, 1'b1);
      profile[channel] = PROFILE_IDLE;
      write_status(channel, 32'hF);
      check_access(node, 1'b0, CHANNEL_STATUS, '0, "STATUS after the timed write");
      check_access(node, 1'b0, CHANNEL_FIRST_FAIL, '0, "FIRST_FAIL after the timed write");
    endtask

    // RESETS
    // Asserts the chosen resets for the minimum length and sends the first access that the specification
    // allows after the release: status leaving the node at the fourth ring edge after rst_n rises, or the
    // frame reaching node 0 at the third ring edge after ring_rst_n rises.
    task automatic reset_pulse(bit core, bit ring, int node, logic [15:0] address, output outcome_e outcome,
                               output logic [31:0] result);
      realtime     release_time = planned_release >= 0.0 ? planned_release : clear_time($realtime + RESET_NS);
      longint      third_edge = ring_edge_after(release_time) + 2;
      longint      byte0_edge;
      frame_t      sent = make_frame(OPCODE_READ, 4'(node), address, '0);
      frame_t      back;
      bit          lost;
      int          tag = 0;
      logic [7:0]  status;
      logic [31:0] data;

      planned_release = -1.0;
      if (core) pins.rst_n = 1'b0;
      if (ring) pins.ring_rst_n = 1'b0;
      if (!ring) begin
        byte0_edge = third_edge + 1 - 9 - node;
        tag = ring_send(sent, byte0_edge);
      end
      #(release_time - $realtime);
      if (core) pins.rst_n = 1'b1;
      if (ring) pins.ring_rst_n = 1'b1;
      $display("reset release at %0.3f ns, %0.3f ns before the next ring edge and %0.3f ns after the last clk edge",
               release_time, ring_edge_time(third_edge - 2) - release_time,
               release_time - last_clk_edge_ns);
      if (ring) begin
        byte0_edge = third_edge - 1;
        tag = ring_send(sent, byte0_edge);
      end
      ring_receive(tag, back, lost);
      judge_frame(sent, back, status, data);
      outcome = OUTCOME_UNKNOWN;
      result  = '0;
      if (lost || ring_tag_edge.exists(tag)) begin
        report_error("first access after a reset was lost");
        return;
      end
      if (status != STATUS_ACCEPTED) begin
        report_error($sformatf("first access after a reset (%s) answered %h", reset_name(core, ring), status));
        return;
      end
      for (int poll = 0; poll < 40; poll++) begin
        ring_access(OPCODE_FETCH, node, '0, '0, status, result);
        if (status == STATUS_OK) begin
          outcome = OUTCOME_OK;
          return;
        end
        if (status == STATUS_ERROR) begin
          outcome = OUTCOME_ERROR;
          return;
        end
      end
      report_error("first access after a reset never finished");
    endtask

    task automatic reconfigure_windows();
      access_t items [$];
      for (int channel = 0; channel < 4; channel++) begin
        for (int set = 0; set < 6; set++) begin
          for (int window = 0; window < NUM_WINDOWS; window++) begin
            add_write(items, channel + 1, CHANNEL_WINDOW + 16'(8 * set + window), random_window());
          end
        end
      end
      ring_batch(items, "windows after reset");
    endtask

    function automatic string reset_name(bit core, bit ring);
      string name = "";
      if (core) name = "rst_n";
      if (core && ring) name = {name, " and "};
      if (ring) name = {name, "ring_rst_n"};
      return name;
    endfunction

    // Waits until a reset asserted then is released about the given time before a ring edge, moved by the
    // release shift and then clear of both clocks' edges. A frame to be cut by a ring reset is sent 5 ring
    // cycles before the assertion. For a core reset, a READ to node 4 has its status byte leave the node at
    // the fourth ring edge after the assertion.
    task automatic wait_release_phase(real before_edge_ns, bit frame, bit core, output int tag);
      real     ring_period = 2.0 * RING_HALF_NS;
      realtime edge_time = ring_edge_time(ring_edge_after($realtime + RESET_NS + 600.0));
      real     lead_ns = before_edge_ns + release_shift * ring_period;
      realtime assert_time;
      longint  first_edge;
      lead_ns         = lead_ns - ring_period * $floor(lead_ns / ring_period);
      planned_release = clear_time(edge_time - lead_ns);
      assert_time     = clear_time(planned_release - RESET_NS, 1'b0);
      first_edge      = ring_edge_after(assert_time);
      tag = 0;
      if (frame) begin
        #(assert_time - 5.0 * 2.0 * RING_HALF_NS - $realtime);
        tag = ring_send(make_frame(OPCODE_READ, 4'd3, CHANNEL_CTRL, '0));
      end else if (core) begin
        tag = ring_send(make_frame(OPCODE_READ, 4'd4, CHANNEL_CTRL, '0), first_edge + 3 - 13);
      end
      #(assert_time - $realtime);
    endtask

    task automatic mid_traffic_reset(bit core, bit ring, real before_edge_ns = -1.0, bit full_check = 1'b1,
                                     bit all_windows = 1'b0);
      outcome_e    outcome;
      logic [31:0] result;
      logic [7:0]  status;
      logic [31:0] data;
      frame_t      sent;
      frame_t      back;
      bit          lost;
      int          tag;
      int          errors_before = errors;

      if (core && !full_check) arm_registers();
      wait_clk(100 + int'($urandom_range(50)));
      if (before_edge_ns < 0.0) before_edge_ns = real'($urandom_range(399)) / 10.0;
      wait_release_phase(before_edge_ns, ring, core, tag);
      reset_pulse(core, ring, 3, CHANNEL_CTRL, outcome, result);
      if (ring) begin
        ring_receive(tag, back, lost);
        if (!lost) report_error("a frame cut by a ring reset came back");
      end else begin
        sent = make_frame(OPCODE_READ, 4'd4, CHANNEL_CTRL, '0);
        ring_receive(tag, back, lost);
        judge_frame(sent, back, status, data);
        if (lost || status != STATUS_REJECTED) report_error($sformatf("READ while the core is in reset answered %h", status));
      end
      if (outcome == OUTCOME_ERROR || (outcome == OUTCOME_OK && result != {31'b0, !core})) begin
        report_error($sformatf("CTRL after a reset: %s %h", outcome_name(outcome), result));
      end
      if (ring) expect_fetch(2, STATUS_ERROR, "FETCH after a ring reset");
      check_registers($sformatf("registers after %s", reset_name(core, ring)), all_windows, core);
      if (core && full_check) begin
        access_t items [$];
        add_read(items, 1, CHANNEL_WINDOW);
        add_read(items, 2, CHANNEL_CTRL);
        add_read(items, 3, CHANNEL_TABLE_LOW + 16'd3);
        add_read(items, 4, CHANNEL_TABLE_HIGH + 16'd5);
        add_read(items, 4, CHANNEL_STATUS);
        buffer_quiet = 1'b1;
        add_read(items, 0, TOP_BUFFER_STATUS);
        add_read(items, 0, TOP_DROP_COUNT);
        add_read(items, 0, TOP_MBIST_STATUS);
        ring_batch(items, "registers after rst_n");
        buffer_quiet = 1'b0;
        read_histograms(5);
        reconfigure_windows();
        set_capture_all(1'b1);
      end
      wait_clk(200);
      $display("reset in traffic (%s): %0d errors", reset_name(core, ring),
               errors - errors_before);
    endtask

    // Asserts a reset in each ring cycle of a WRITE handshake to node 3, then reads the register back in the
    // first allowed cycle. The write must have happened in full or not at all.
    task automatic handshake_sweep(bit core, bit ring);
      for (int phase = -2; phase <= 11; phase++) begin
        logic [15:0] address = !core ? CHANNEL_WINDOW + 16'(8 * 9 + 1) : !ring ? CHANNEL_CTRL :
                               CHANNEL_TABLE_LOW + 16'd200;
        logic [31:0] value = !core ? make_window(-phase - 10, phase + 20 + int'($urandom_range(50))) : !ring ? 32'h1 :
                             {8'(phase), 24'($urandom)};
        logic [31:0] old_value;
        frame_t      sent = make_frame(OPCODE_WRITE, 4'd3, address, value);
        frame_t      back;
        bit          lost;
        int          tag;
        longint      start;
        logic [7:0]  status = 8'hFF;
        logic [31:0] data;
        outcome_e    outcome;
        logic [31:0] result;
        bit          known;

        // rst_n clears CTRL, so a WRITE of 1 that the core runs after the release would start capture and
        // show in the fail flags
        void'(channels[2].access(1'b0, address, '0, old_value, known));
        if (core && !ring) old_value = '0;
        wait_ring(2);
        if (core && !ring) begin
          @(negedge pins.clk);
          capture_state[2]     = CAPTURE_CHANGING;
          changing_enable[2]   = 1'b1;
          changing_sentinel[2] = 1'b0;
        end
        tag = ring_send(sent);
        while (!ring_tag_edge.exists(tag)) @(negedge pins.ring_clk);
        start = ring_tag_edge[tag];
        while (ring_cycle < start + 12 + phase) @(posedge pins.ring_clk);
        wait_clear(2.5);
        fork
          begin
            ring_receive(tag, back, lost);
            if (!lost) judge_frame(sent, back, status, data);
          end
          reset_pulse(core, ring, 3, address, outcome, result);
        join
        if (outcome == OUTCOME_OK) begin
          bit landed = result == (value & (!core ? 32'h01FF_01FF : 32'hFFFF_FFFF));
          if (core && !ring && landed) report_error($sformatf("WRITE of CTRL ran after rst_n (handshake cycle %0d)", phase));
          if (!landed && result != old_value) begin
            report_error($sformatf("reset at handshake cycle %0d: register %h reads %h, neither old %h nor new %h",
                                   phase, address, result, old_value, value));
          end
          if (status == STATUS_REJECTED && landed) report_error("a rejected WRITE took effect");
          if (landed && (ring || !core)) void'(channels[2].access(1'b1, address, value, data, known));
          $display("reset %s at handshake cycle %0d: status %h, %s", reset_name(core, ring), phase, status, landed ? "written" : "not written");
        end else begin
          report_error($sformatf("read after a reset at handshake cycle %0d: %s", phase, outcome_name(outcome)));
        end
        wait_clk(40);
        check_access(3, 1'b0, CHANNEL_CTRL, '0, "CTRL after the reset");
      end
    endtask

    // The core leaves reset at the second clk edge after rst_n rises and the ring side learns of it through
    // two ring flops, so a READ whose status byte leaves the node at the third ring edge after the rise may
    // be ACCEPTED only when that clk edge comes before the first ring edge. The release is placed with the
    // given number of rising clk edges between it and the first ring edge, at a fraction of the room for it
    // that keeps clear of both clocks' edges.
    function automatic realtime release_before(realtime edge_time, int clk_edges, real fraction);
      real     clk_half = period_ns / 2.0;
      realtime last_rise = clk_rise_before(edge_time);
      realtime low = last_rise - real'(clk_edges) * period_ns;
      realtime high = clk_edges == 0 ? edge_time : last_rise - real'(clk_edges - 1) * period_ns;
      real     edges [$];
      real     room = 0.0;
      real     position;
      if (low < edge_time - 2.0 * RING_HALF_NS) low = edge_time - 2.0 * RING_HALF_NS;

      // clock edges that bound the clear spans
      edges.push_back(low);
      for (real moment = clk_half * $ceil(low / clk_half); moment < high; moment += clk_half) edges.push_back(moment);
      for (real moment = edge_time - RING_HALF_NS; moment < high; moment += RING_HALF_NS) begin
        if (moment > low) edges.push_back(moment);
      end
      edges.push_back(high);
      edges.sort();
      for (int index = 1; index < edges.size(); index++) begin
        if (edges[index] - edges[index - 1] > 2.0 * EDGE_MARGIN_NS) room += edges[index] - edges[index - 1] - 2.0 * EDGE_MARGIN_NS;
      end

      if (room <= 0.0) begin
        report_error($sformatf("no room for a release %0d clk edges before the ring edge at %0.3f ns", clk_edges, edge_time));
        return clear_time(high - EDGE_MARGIN_NS, 1'b0);
      end

      fraction = fraction + release_shift;
      position = (fraction - $floor(fraction)) * room;
      for (int index = 1; index < edges.size(); index++) begin
        real span = edges[index] - edges[index - 1] - 2.0 * EDGE_MARGIN_NS;
        if (span <= 0.0) continue;
        if (position <= span) return clear_time(edges[index - 1] + EDGE_MARGIN_NS + position);
        position -= span;
      end
      return clear_time(high - EDGE_MARGIN_NS, 1'b0);
    endfunction

    task automatic third_edge_access(int node, int clk_edges_wanted, real fraction);
      longint      first_edge = ring_edge_after($realtime + RESET_NS + 600.0);
      realtime     edge_time = ring_edge_time(first_edge);
      realtime     release_time = release_before(edge_time, clk_edges_wanted, fraction);
      real         before_edge_ns = edge_time - release_time;
      longint      byte0_edge = first_edge + 2 - 9 - node;
      int          clk_edges = int'(clk_edges_between(release_time, edge_time));
      logic [15:0] address = node == 0 ? TOP_ID : CHANNEL_CTRL;
      frame_t      sent = make_frame(OPCODE_READ, 4'(node), address, '0);
      frame_t      back;
      bit          lost;
      int          tag;
      logic [7:0]  status;
      logic [31:0] data;

      if (clk_edges != clk_edges_wanted || ring_edge_after(release_time) != first_edge) begin
        report_error($sformatf("release at %0.3f ns has %0d clk edges before ring edge %0d, wanted %0d before edge %0d",
                               release_time, clk_edges, ring_edge_after(release_time), clk_edges_wanted, first_edge));
      end
      tag = ring_send(sent, byte0_edge);
      #(clear_time(release_time - RESET_NS, 1'b0) - $realtime);
      pins.rst_n = 1'b0;
      #(release_time - $realtime);
      pins.rst_n = 1'b1;
      ring_receive(tag, back, lost);
      if (lost || ring_last_start != byte0_edge) begin
        report_error($sformatf("READ at the third ring edge: frame started at ring edge %0d, not %0d", ring_last_start,
                               byte0_edge));
        return;
      end
      judge_frame(sent, back, status, data);
      $display("rst_n released %0.3f ns before a ring edge, %0d clk edges between: node %0d answered %h at the third edge",
               before_edge_ns, clk_edges, node, status);
      if (status == STATUS_ACCEPTED && clk_edges < 2) begin
        report_error($sformatf("node %0d ACCEPTED a READ at the third ring edge after rst_n rose, %0.3f ns after the rise with %0d clk edge between",
                               node, before_edge_ns, clk_edges));
      end
      if (status == STATUS_ACCEPTED) begin
        for (int poll = 0; poll < 20; poll++) begin
          ring_access(OPCODE_FETCH, node, '0, '0, status, data);
          if (status != STATUS_BUSY) break;
        end
        judge_access(node, 1'b0, address, '0, status == STATUS_OK ? OUTCOME_OK : OUTCOME_ERROR, data, "READ at the third edge");
      end else if (status != STATUS_REJECTED) begin
        report_error($sformatf("READ at the third ring edge answered %h", status));
      end
      wait_clk(60);
    endtask

    real release_phases [7] = '{1.0, 4.1, 9.0, 14.0, 19.0, 27.0, 38.0};

    task automatic test_resets();
      standard_start(12, 6);
      for (int channel = 0; channel < 4; channel++) profile[channel] = PROFILE_RANDOM;
      capture_percent = 100;
      set_capture_all(1'b1);
      mid_traffic_reset(1'b1, 1'b0);
      mid_traffic_reset(1'b0, 1'b1);
      mid_traffic_reset(1'b1, 1'b1);

      // release phase against the ring edges, for the first allowed access
      mid_traffic_reset(1'b0, 1'b1, 1.0);
      mid_traffic_reset(1'b0, 1'b1, 39.0);
      foreach (release_phases[index]) mid_traffic_reset(1'b1, 1'b0, release_phases[index], 1'b0);
      mid_traffic_reset(1'b1, 1'b1, 4.1, 1'b0);

      // READ at the third ring edge after rst_n rises, with one clk edge or none before the first ring edge
      for (int node = 0; node < 5; node++) begin
        third_edge_access(node, 1, (real'(node) + 0.5) / 5.0);
        third_edge_access(node, 0, (4.5 - real'(node)) / 5.0);
      end
      third_edge_access(3, 2, 0.5);
      third_edge_access(3, 3, 0.5);
      reconfigure_windows();
      set_capture_all(1'b1);
      handshake_sweep(1'b0, 1'b1);
      pause_capture = 1'b1;
      handshake_sweep(1'b1, 1'b0);
      // the swept table entry starts from a written value, not from the SRAM's start contents
      check_access(3, 1'b1, CHANNEL_TABLE_LOW + 16'd200, 32'h0C35_A5C3, "table entry before the sweep");
      handshake_sweep(1'b1, 1'b1);
      check_access(3, 1'b0, CHANNEL_TABLE_LOW + 16'd3, '0, "table after the sweeps");
      reset_edge_checks();
    endtask

    // RESETS BETWEEN CLK EDGES
    // rst_n falls at a random point of the clk cycle, away from the edges, while histogram words are
    // counted, while a clear runs and while a ring write reaches the table. The SRAM models flag any
    // macro pin that changes between edges. Updates of words whose fifth edge came before the fall
    // count (the model applies them there), a clear writes at most four more bins, and a table write
    // is made whole or not at all.
    localparam int EDGE_RESET_CAPTURES = 6;
    localparam int EDGE_RESET_CLEARS = 4;
    localparam int EDGE_RESET_WRITES = 16;
    localparam int CLEAR_AFTER_FALL = 4;          // bins a running clear may still write

    // A fall at the given fraction of the clk cycle after the next rising edge, kept clear of both clocks.
    task automatic fall_in_cycle(real fraction);
      realtime moment;
      @(posedge pins.clk);
      moment = clear_time($realtime + fraction * period_ns);
      #(moment - $realtime);
      pins.rst_n = 1'b0;
    endtask

    task automatic release_core_reset();
      wait_clear(RESET_NS);
      pins.rst_n = 1'b1;
      wait_ring(4);
    endtask

    function automatic real random_fraction();
      return 0.05 + 0.9 * real'($urandom_range(999)) / 1000.0;
    endfunction

    task automatic reset_in_capture(int trial);
      access_t items [$];
      real     fraction = random_fraction();
      clear_histograms();
      set_capture_all(1'b1);
      @(negedge pins.clk);
      for (int channel = 0; channel < 4; channel++) begin
        for (int index = 0; index < 200; index++) begin
          push_word(channel, clear_sample(index + channel), make_vector(CLEAR_SET, 4'b1001, 1'b0, 1'b1));
        end
      end
      wait_clk(20 + int'($urandom_range(60)));
      fall_in_cycle(fraction);
      $display("reset in capture %0d: rst_n fell %0.3f ns after clk edge %0d", trial, $realtime - last_clk_edge_ns, cycle);
      release_core_reset();
      for (int channel = 0; channel < 4; channel++) begin
        stimulus_queue[channel].delete();
        for (int index = 0; index < 3; index++) begin
          add_read(items, channel + 1, CHANNEL_HIST_RISE + 16'(clear_bin(index, 1'b0)));
          add_read(items, channel + 1, CHANNEL_HIST_FALL + 16'(clear_bin(index, 1'b1)));
        end
      end
      ring_batch(items, $sformatf("bins after rst_n in capture %0d", trial));
      $display("reset in capture %0d: ch0 rise bins at %0d %0d %0d", trial, channels[0].hist_rise[clear_bin(0, 1'b0)],
               channels[0].hist_rise[clear_bin(1, 1'b0)], channels[0].hist_rise[clear_bin(2, 1'b0)]);
    endtask

    // One channel per trial clears both banks, preloaded with values of their own, and rst_n falls while
    // the clear runs. The models' records give the last bin written before the fall and the bins written
    // after it, and the bins around that place are read back.
    function automatic logic [31:0] preload_value(int trial, int channel, int bank, int bin);
      return 32'h0100_0000 + 32'(trial << 20) + 32'(channel << 16) + 32'(bank << 12) + 32'(bin);
    endfunction

    task automatic reset_in_clear(int trial);
      string       banks [2] = '{"u_hist_rise", "u_hist_fall"};
      int          channel = trial % 4;
      int          node = channel + 1;
      int          entries [2];
      int          writes_before [2];
      int          last_before [2];
      realtime     write_before_ns [2];
      realtime     fall_edge_ns;
      realtime     status_time;
      realtime     fall_time;
      access_t     items [$];
      int          applied = sram_fault_pkg::preloads_applied;
      frame_t      sent = make_frame(OPCODE_WRITE, 4'(node), CHANNEL_HIST_CLEAR, 32'h3);
      frame_t      back;
      bit          lost;
      int          tag;
      logic [7:0]  status;
      logic [31:0] data;
      logic [31:0] unused;
      bit          known;

      foreach (banks[bank]) begin
        string name = $sformatf("u_ch%0d.%s.u_ram.u_macro", channel, banks[bank]);
        entries[bank] = 2 * model_of(name) + 1;
        for (int bin = 0; bin < 256; bin++) void'(sram_fault_pkg::add_preload(name, bin, int'(preload_value(trial, channel, bank, bin))));
      end
      wait_clk(4);
      if (sram_fault_pkg::preloads_applied - applied != 2 * 256) begin
        report_error($sformatf("%0d of %0d bin preloads applied", sram_fault_pkg::preloads_applied - applied, 2 * 256));
      end

      // the fall lands at least 80 ns after the WRITE's status byte and well before the clear's end
      tag = ring_send(sent);
      while (!ring_tag_edge.exists(tag)) @(negedge pins.ring_clk);
      status_time = ring_edge_time(status_edge(ring_tag_edge[tag], node));
      fall_time   = clear_time(status_time + 2.0 * 2.0 * RING_HALF_NS +
                               random_fraction() * real'(CLEAR_CYCLES - 40) * period_ns);
      #(fall_time - $realtime);
      pins.rst_n   = 1'b0;
      fall_edge_ns = last_clk_edge_ns;
      foreach (banks[bank]) begin
        writes_before[bank]   = sram_fault_pkg::functional_writes[entries[bank]];
        last_before[bank]     = sram_fault_pkg::functional_write_address[entries[bank]];
        write_before_ns[bank] = sram_fault_pkg::functional_write_ns[entries[bank]];
      end
      release_core_reset();
      ring_receive(tag, back, lost);
      if (!lost) judge_frame(sent, back, status, data);
      if (lost || status != STATUS_ACCEPTED) report_error($sformatf("HIST_CLEAR before a reset answered %h", status));
      void'(channels[channel].access(1'b1, CHANNEL_HIST_CLEAR, 32'h3, unused, known));
      channels[channel].clear_rise_running = 1'b0;
      channels[channel].clear_fall_running = 1'b0;

      foreach (banks[bank]) begin
        int entry = entries[bank];
        int after = sram_fault_pkg::functional_writes[entry] - writes_before[bank];
        int last  = after > 0 ? sram_fault_pkg::functional_write_address[entry] : last_before[bank];
        int read_bins [$];
        if (write_before_ns[bank] - fall_edge_ns > TIME_STEP_NS / 2.0 || fall_edge_ns - write_before_ns[bank] > TIME_STEP_NS / 2.0) begin
          report_error($sformatf("ch%0d %s: the clear was not writing at the clk edge before rst_n fell", channel, banks[bank]));
        end
        if (after > CLEAR_AFTER_FALL || last != last_before[bank] + after) begin
          report_error($sformatf("ch%0d %s: the clear was at bin %0d when rst_n fell and wrote %0d more, up to bin %0d",
                                 channel, banks[bank], last_before[bank], after, last));
        end
        $display("reset in clear %0d: ch%0d %s at bin %0d when rst_n fell %0.3f ns after a clk edge, %0d bins written after it",
                 trial, channel, banks[bank], last_before[bank], fall_time - fall_edge_ns, after);
        for (int bin = 0; bin < 256; bin++) begin
          logic [31:0] value = bin <= last ? '0 : preload_value(trial, channel, bank, bin);
          if (bank == 0) channels[channel].hist_rise[bin] = value;
          else channels[channel].hist_fall[bin] = value;
        end
        read_bins = '{0, 255};
        for (int bin = last_before[bank] - 2; bin <= last_before[bank] + CLEAR_AFTER_FALL + 2; bin++) begin
          if (bin > 0 && bin < 255) read_bins.push_back(bin);
        end
        foreach (read_bins[index]) begin
          add_read(items, node, (bank == 0 ? CHANNEL_HIST_RISE : CHANNEL_HIST_FALL) + 16'(read_bins[index]));
        end
      end
      add_read(items, node, CHANNEL_STATUS);
      ring_batch(items, $sformatf("bins after rst_n in a clear %0d", trial));
    endtask

    // One write without a reset gives the time from the WRITE's status byte to the macro's write; the
    // resets then fall from 5.5 cycles before that to 1.5 after it, each at its own point of the cycle.
    task automatic reset_in_table_writes();
      access_t     items [$];
      int          made_before = 0;
      int          made_after = 0;
      int          not_made = 0;
      real         write_offset_ns = -1.0;
      logic [31:0] old_values [EDGE_RESET_WRITES];

      for (int trial = 0; trial < EDGE_RESET_WRITES; trial++) begin
        old_values[trial] = 32'h5A00_0000 + 32'(trial * 32'h0001_0101);
        add_write(items, 1 + trial % 4, CHANNEL_TABLE_LOW + 16'(60 + trial), old_values[trial]);
        add_write(items, 1 + trial % 4, CHANNEL_TABLE_HIGH + 16'(60 + trial), 32'h0000_3C00 + trial);
      end
      ring_batch(items, "table entries before the resets");

      for (int trial = -1; trial < EDGE_RESET_WRITES; trial++) begin
        int          node = trial < 0 ? 1 : 1 + trial % 4;
        int          entry = trial < 0 ? 59 : 60 + trial;
        int          model = 2 * model_of($sformatf("u_ch%0d.u_table.u_ram.u_macro", node - 1));
        logic [31:0] value = {8'(trial), 24'($urandom)};
        frame_t      sent = make_frame(OPCODE_WRITE, 4'(node), CHANNEL_TABLE_LOW + 16'(entry), value);
        frame_t      back;
        bit          lost;
        int          tag;
        int          writes_before = sram_fault_pkg::functional_writes[model];
        realtime     status_time;
        realtime     fall_time;
        logic [7:0]  status;
        logic [31:0] data;
        bit          known;
        bit          made;

        tag = ring_send(sent);
        while (!ring_tag_edge.exists(tag)) @(negedge pins.ring_clk);
        status_time = ring_edge_time(status_edge(ring_tag_edge[tag], node));
        if (trial < 0) begin
          ring_receive(tag, back, lost);
          judge_frame(sent, back, status, data);
          wait_clk(40);
          write_offset_ns = sram_fault_pkg::functional_write_ns[model] - status_time;
          if (sram_fault_pkg::functional_writes[model] != writes_before + 1 || write_offset_ns <= 0.0) begin
            report_error($sformatf("table write without a reset: %0d macro writes, %0.3f ns after the status byte",
                                   sram_fault_pkg::functional_writes[model] - writes_before, write_offset_ns));
          end
          $display("table write: the macro writes %0.3f ns after the WRITE's status byte passes node %0d", write_offset_ns,
                   node);
          for (int poll = 0; poll < 20; poll++) begin
            ring_access(OPCODE_FETCH, node, '0, '0, status, data);
            if (status != STATUS_BUSY) break;
          end
          judge_access(node, 1'b1, CHANNEL_TABLE_LOW + 16'(entry), value, status == STATUS_OK ? OUTCOME_OK : OUTCOME_ERROR,
                       data, "table write before the resets");
          continue;
        end

        fall_time = status_time + write_offset_ns +
                    period_ns * (-5.5 + 7.0 * (real'(trial) + random_fraction()) / real'(EDGE_RESET_WRITES));
        if (fall_time < status_time + EDGE_MARGIN_NS) fall_time = status_time + EDGE_MARGIN_NS;
        fall_time = clear_time(fall_time);
        if (fall_time <= $realtime) begin
          report_error($sformatf("table write %0d: the reset time %0.3f ns has passed", trial, fall_time));
          fall_time = clear_time($realtime + 1.0);
        end
        #(fall_time - $realtime);
        pins.rst_n = 1'b0;
        release_core_reset();
        ring_receive(tag, back, lost);
        if (lost) begin
          report_error($sformatf("table write %0d lost", trial));
          continue;
        end
        judge_frame(sent, back, status, data);
        if (status != STATUS_ACCEPTED) report_error($sformatf("table write %0d answered %h", trial, status));
        made = sram_fault_pkg::functional_writes[model] > writes_before;
        if (made && (sram_fault_pkg::functional_writes[model] != writes_before + 1 ||
                     sram_fault_pkg::functional_write_address[model] != entry)) begin
          report_error($sformatf("table write %0d: %0d macro writes, the last at entry %0d", trial,
                                 sram_fault_pkg::functional_writes[model] - writes_before,
                                 sram_fault_pkg::functional_write_address[model]));
        end
        ring_access(OPCODE_FETCH, node, '0, '0, status, data);
        if (status == STATUS_OK && !made) report_error($sformatf("table write %0d answered OK and was not made", trial));
        else if (status != STATUS_OK && status != STATUS_ERROR) report_error($sformatf("table write %0d fetched %h", trial, status));
        void'(channels[node - 1].access(1'b1, CHANNEL_TABLE_LOW + 16'(entry), made ? value : old_values[trial], data,
                                        known));
        if (!made) not_made++;
        else if (sram_fault_pkg::functional_write_ns[model] > fall_time) made_after++;
        else made_before++;
        check_access(node, 1'b0, CHANNEL_TABLE_LOW + 16'(entry), '0, "table entry after rst_n at its write");
        check_access(node, 1'b0, CHANNEL_TABLE_HIGH + 16'(entry), '0, "table entry after rst_n at its write");
      end
      $display("table writes cut by rst_n: %0d made before the fall, %0d made after it, %0d not made", made_before,
               made_after, not_made);
      if (not_made == 0 || made_before + made_after == 0) begin
        report_error("the resets did not straddle the table's write");
      end
    endtask

    task automatic reset_edge_checks();
      pause_capture = 1'b1;
      for (int channel = 0; channel < 4; channel++) profile[channel] = PROFILE_IDLE;
      set_capture_all(1'b0);
      clear_then_capture_setup();
      for (int trial = 0; trial < EDGE_RESET_CAPTURES; trial++) reset_in_capture(trial);
      for (int trial = 0; trial < EDGE_RESET_CLEARS; trial++) reset_in_clear(trial);
      reset_in_table_writes();
    endtask

    task automatic test_reset_edges();
      power_up(1'b0);
      reset_edge_checks();
    endtask

    // MBIST
    // Bit 3n is channel n's rise bank, 3n+1 its fall bank, 3n+2 its table. Bits 12 and 13 are the
    // buffer's low and high halves, or on the derivative bits 12 to 15 its lanes 0 to 3.
    function automatic string macro_name(int fail_bit);
      if (TWO_PORT && fail_bit >= 12) return $sformatf("u_buffer.u_lane%0d", fail_bit - 12);
      if (fail_bit == 12) return "u_buffer.u_ram_low";
      if (fail_bit == 13) return "u_buffer.u_ram_high";
      if (fail_bit % 3 == 0) return $sformatf("u_ch%0d.u_hist_rise", fail_bit / 3);
      if (fail_bit % 3 == 1) return $sformatf("u_ch%0d.u_hist_fall", fail_bit / 3);
      return $sformatf("u_ch%0d.u_table", fail_bit / 3);
    endfunction

    function automatic void print_mbist_fail(logic [31:0] result, logic [15:0] expected);
      $display("MBIST_FAIL %04h, expected %04h", result, expected);
      for (int fail_bit = MBIST_MACROS - 1; fail_bit >= 0; fail_bit--) begin
        $display("  bit %2d %b (expected %b) %s", fail_bit, result[fail_bit], expected[fail_bit], macro_name(fail_bit));
      end
    endfunction

    // MBIST FAIL RISE
    // Clears the model's record before a start that is to be accepted. A low mbist_fail stays low from
    // here to the rise; one still high from a failing run is judged once the start has cleared it.
    function automatic void open_mbist_run();
      clear_fail_record();
      sram_fault_pkg::clear_bist_counts();
      mbist_done_edge   = -1;
      mbist_quiet_first = pins.mbist_fail ? 64'h7FFF_FFFF_FFFF : cycle;
      mbist_quiet_last  = 64'h7FFF_FFFF_FFFF;
    endfunction

    task automatic wait_mbist_rise(int limit);
      int waited = 0;
      while (mbist_rise_edge < 0 && !pins.mbist_done && waited < limit) begin
        @(negedge pins.clk);
        waited++;
      end
      if (mbist_rise_edge < 0) report_error($sformatf("mbist_fail had not risen %0d cycles into the run", waited));
    endtask

    // One line per failing run; start_edge is the edge that took the start, or -1 where no done gives it.
    function automatic void print_fail_rise(longint start_edge);
      longint compare_edge = mbist_read_edge + READ_TO_COMPARE;
      string  after_start = start_edge < 0 ? "" : $sformatf(", %0d after the start", mbist_read_edge - start_edge);
      if (mbist_read_edge < 0) begin
        report_error("no faulty read recorded in a run with a stuck bit");
        return;
      end
      if (mbist_rise_edge < 0) begin
        report_error($sformatf("mbist_fail never rose after the faulty read at edge %0d", mbist_read_edge));
        return;
      end
      $display("MBIST fail rise in %s: faulty read at edge %0d%s, compare at %0d, mbist_fail rose at %0d; compare to port %0d, read to port %0d, %0d faulty reads",
               mbist_read_name, mbist_read_edge, after_start, compare_edge, mbist_rise_edge, mbist_rise_edge - compare_edge,
               mbist_rise_edge - mbist_read_edge, mbist_read_count);
    endfunction

    // BIST ACCESS COUNTS
    // A port must see the run's March C- steps on its BIST pins and nothing more. A write enable that
    // also rises on a read step, or a read enable on a write step, leaves the compared words as
    // expected, so only the models' counts show it.
    function automatic void check_bist_counts();
      int expected = MARCH_BACKGROUNDS * MARCH_WORDS * MARCH_STEPS;
      int two_port = 0;
      int ports_checked = 0;
      if (!bist_counts_shown) begin
        $display("MBIST accesses expected on each port of every macro: %0d BIST writes, %0d BIST reads, none that both writes and reads",
                 expected, expected);
        bist_counts_shown = 1'b1;
      end
      if (sram_fault_pkg::model_names.size() != MBIST_MACROS) begin
        report_error($sformatf("%0d SRAM models registered, expected %0d", sram_fault_pkg::model_names.size(),
                               MBIST_MACROS));
      end
      foreach (sram_fault_pkg::model_names[model]) begin
        int ports = sram_fault_pkg::model_ports[model];
        if (ports == 2) two_port++;
        for (int port = 0; port < 2; port++) begin
          int entry  = 2 * model + port;
          int wanted = port < ports ? expected : 0;
          int writes = sram_fault_pkg::bist_writes[entry];
          int reads  = sram_fault_pkg::bist_reads[entry];
          int both   = sram_fault_pkg::bist_both[entry];
          if (port < ports) ports_checked++;
          if (writes != wanted || reads != wanted || both != 0) begin
            report_error($sformatf("%s port %s: %0d BIST writes, %0d reads, %0d steps that write and read; expected %0d, %0d and 0",
                                   sram_fault_pkg::model_names[model], port == 0 ? "A" : "B", writes, reads, both,
                                   wanted, wanted));
          end
        end
      end
      if (two_port != TWO_PORT_MACROS) report_error($sformatf("%0d two-port models registered, expected %0d", two_port,
                                                              TWO_PORT_MACROS));
      $display("MBIST accesses counted on %0d ports of %0d macros", ports_checked, sram_fault_pkg::model_names.size());
    endfunction

    task automatic ring_reset_pulse();
      wait_clear();
      pins.ring_rst_n = 1'b0;
      wait_clear(RESET_NS);
      pins.ring_rst_n = 1'b1;
      wait_ring(4);
    endtask

    // With ring_reset, ring_rst_n is held from the faulty read for the reset length, across the rise of
    // mbist_fail. The fault must then come after the start's FETCH, with no frame on the ring.
    task automatic run_mbist(logic [15:0] expected, output longint cycles, input bit ring_reset = 1'b0);
      frame_t      sent = make_frame(OPCODE_WRITE, 4'd0, TOP_MBIST_CTRL, 32'h1);
      frame_t      back;
      bit          lost;
      int          tag;
      longint      start;
      longint      start_cycle;
      longint      start_edge;
      logic [7:0]  status;
      logic [31:0] data;
      outcome_e    outcome;
      logic [31:0] result;
      int          waited = 0;

      open_mbist_run();
      tag = ring_send(sent);
      mbist_starting = 1'b1;
      while (!ring_tag_edge.exists(tag)) @(negedge pins.ring_clk);
      start = ring_tag_edge[tag];
      while (ring_cycle < start + 9) @(negedge pins.ring_clk);
      start_cycle = cycle;
      // The start reaches the controller well within 60 cycles of this edge, and the first element only writes.
      if (mbist_quiet_first > start_cycle + 60) mbist_quiet_first = start_cycle + 60;
      ring_receive(tag, back, lost);
      judge_frame(sent, back, status, data);
      if (status != STATUS_ACCEPTED) report_error($sformatf("MBIST start answered %h", status));
      for (int poll = 0; poll < 20; poll++) begin
        ring_access(OPCODE_FETCH, 0, '0, '0, status, data);
        if (status != STATUS_BUSY) break;
      end
      judge_access(0, 1'b1, TOP_MBIST_CTRL, 32'h1, status == STATUS_OK ? OUTCOME_OK : OUTCOME_ERROR, data, "MBIST start");
      mbist_starting = 1'b0;
      if (pins.mbist_done) report_error("mbist_done still high after a start");

      if (ring_reset) begin
        if (mbist_read_edge >= 0) report_error($sformatf("faulty read at edge %0d, before the ring reset", mbist_read_edge));
        while (mbist_read_edge < 0 && !pins.mbist_done) @(negedge pins.clk);
        ring_reset_pulse();
        if (mbist_rise_edge < 0) report_error("mbist_fail had not risen by the end of the ring reset");
      end

      check_access(0, 1'b1, TOP_MBIST_CTRL, 32'h1, "MBIST start while a run is busy");
      check_access(0, 1'b0, TOP_MBIST_STATUS, '0, "MBIST_STATUS during a run");
      read_register(0, TOP_MBIST_FAIL, result, outcome);
      if (outcome != OUTCOME_OK || (result & ~{16'b0, expected}) != '0) begin
        report_error($sformatf("MBIST_FAIL %h during a run that can fail only in %h", result, expected));
      end

      // the fail bits once mbist_fail has risen, with the run still busy
      if (expected != '0) begin
        wait_mbist_rise(30000);
        check_access(0, 1'b0, TOP_MBIST_STATUS, '0, "MBIST_STATUS after mbist_fail rose");
        read_register(0, TOP_MBIST_FAIL, result, outcome);
        if (outcome != OUTCOME_OK || result != {16'b0, expected}) begin
          report_error($sformatf("MBIST_FAIL %h after mbist_fail rose, expected %h", result, expected));
        end
      end

      while (!pins.mbist_done && waited < 30000) begin
        @(negedge pins.clk);
        waited++;
      end
      // the pins show the done edge at the edge after it
      wait_clk(1);
      cycles                = mbist_done_edge - start_cycle;
      mbist_running         = 1'b0;
      mbist_done_expected   = 1'b1;
      mbist_vector_expected = expected;
      mbist_vector_known    = 1'b1;
      $display("MBIST: done after %0d cycles from the accepted start, mbist_fail %b", cycles, pins.mbist_fail);
      if (!pins.mbist_done) report_error("mbist_done never rose");
      if (pins.mbist_fail != (expected != '0)) report_error($sformatf("mbist_fail %b, expected %b", pins.mbist_fail, expected != '0));
      if (expected == '0 && mbist_read_edge >= 0) report_error("faulty read recorded in a run without a stuck bit");
      check_access(0, 1'b0, TOP_MBIST_STATUS, '0, "MBIST_STATUS after the run");
      read_register(0, TOP_MBIST_FAIL, result, outcome);
      print_mbist_fail(result, expected);
      if (outcome != OUTCOME_OK || result != {16'b0, expected}) begin
        report_error($sformatf("MBIST_FAIL %h, expected %h", result, expected));
      end
      read_register(0, TOP_MBIST_CYCLES, result, outcome);
      $display("MBIST_CYCLES %0d", result);
      if (outcome != OUTCOME_OK || result == 0 || longint'(result) > cycles || result >= 20000) begin
        report_error($sformatf("MBIST_CYCLES %0d against %0d measured", result, cycles));
      end
      // The bench counts from the edge that takes the start's status byte, a ring cycle and a synchronizer
      // ahead of the run, and every run takes the same steps, fault or not.
      if (longint'(result) < cycles - 40) report_error($sformatf("MBIST_CYCLES %0d, the run took %0d", result, cycles));
      // March C- is 10 operations per word, 256 words, two backgrounds, port A and then port B
      if (result < 32'd10240) report_error($sformatf("MBIST_CYCLES %0d, fewer than the 10240 operations", result));
      if (mbist_cycles_first < 0) mbist_cycles_first = longint'(result);
      else if (longint'(result) != mbist_cycles_first) begin
        report_error($sformatf("MBIST_CYCLES %0d, the first run took %0d", result, mbist_cycles_first));
      end

      // MBIST_CYCLES counts from the edge that takes the start to the controller's done, one edge ahead of
      // the port. The start clears mbist_fail at the edge after it.
      start_edge = mbist_done_edge - 1 - longint'(result);
      if (mbist_high_last > start_edge + 1) begin
        report_error($sformatf("mbist_fail seen high at edge %0d, after the start at edge %0d had cleared it", mbist_high_last,
                               start_edge));
      end
      if (expected != '0) print_fail_rise(start_edge);
      wait_clk(50);
      if (!pins.mbist_done) report_error("mbist_done fell before the next start");
      check_bist_counts();
    endtask

    // The tables are loaded and the banks cleared only after the return to func, as the integration
    // note's procedure has it; in MBIST mode the channels refuse those accesses.
    task automatic test_mbist();
      access_t items [$];
      longint  cycles;
      power_up(1'b1);
      for (int channel = 0; channel < 4; channel++) begin
        add_write(items, channel + 1, CHANNEL_WINDOW, make_window(-8, 8));
        active_sets[channel].delete();
        active_sets[channel].push_back(0);
        profile[channel] = PROFILE_RANDOM;
      end
      ring_batch(items, "MBIST mode setup");
      capture_percent = 100;
      set_capture_all(1'b1);
      wait_clk(200);
      set_capture_all(1'b0);
      for (int channel = 0; channel < 4; channel++) profile[channel] = PROFILE_IDLE;
      check_buffer_idle();
      if (transfers != 0) report_error("words returned while mbist_mode holds capture off");
      run_mbist('0, cycles);
      $display("FIGURE mbist_cycles %0d", cycles);
      if (cycles >= 20000) report_error("MBIST took 20,000 cycles or more");
      mbist_refusals();
      leave_mbist_mode();

      // a run cut by rst_n that also ends MBIST mode, functional capture, and a full run after it
      wait_clear();
      pins.rst_n = 1'b0;
      wait_clear(RESET_NS / 2.0);
      pins.mbist_mode = 1'b1;
      wait_clear(RESET_NS / 2.0);
      pins.rst_n = 1'b1;
      wait_ring(4);
      open_mbist_run();
      mbist_starting = 1'b1;
      check_access(0, 1'b1, TOP_MBIST_CTRL, 32'h1, "MBIST start before a reset");
      mbist_starting = 1'b0;
      wait_clk(3000);
      wait_clear();
      pins.rst_n = 1'b0;
      wait_clear(RESET_NS / 2.0);
      pins.mbist_mode = 1'b0;
      wait_clear(RESET_NS / 2.0);
      pins.rst_n = 1'b1;
      wait_ring(4);
      check_registers("registers after a run cut by rst_n");
      for (int channel = 0; channel < 4; channel++) channels[channel].hist_known = 1'b0;
      capture_after_mbist();
      wait_clear();
      pins.rst_n = 1'b0;
      wait_clear(RESET_NS / 2.0);
      pins.mbist_mode = 1'b1;
      wait_clear(RESET_NS / 2.0);
      pins.rst_n = 1'b1;
      wait_ring(4);
      run_mbist('0, cycles);
    endtask

    task automatic core_reset_pulse();
      wait_clear();
      pins.rst_n = 1'b0;
      wait_clear(RESET_NS);
      pins.rst_n = 1'b1;
      wait_ring(4);
    endtask

    // March C- ends with up(r0) over the checkerboard background, so every word holds it with data 0:
    // bit i of word a is the XOR of the lowest bits of i and a.
    function automatic logic [47:0] checkerboard(int address);
      logic [47:0] word;
      for (int index = 0; index < 48; index++) word[index] = 1'(index % 2) ^ 1'(address % 2);
      return word;
    endfunction

    // MBIST MODE ACCESSES
    // While mbist_mode is high every table access, bin read and HIST_CLEAR is refused with ERROR and
    // changes nothing; CTRL, STATUS and the windows still answer. The words touched here are read in
    // func after the return.
    function automatic int refused_entry(int channel, bit write);
      return write ? 2 + channel : 5 + channel;
    endfunction

    function automatic int refused_bin(int channel, bit fall);
      return fall ? 129 + channel : 128 + channel;
    endfunction

    task automatic mbist_refusals();
      access_t items [$];
      if (!pins.mbist_mode) report_error("MBIST mode accesses checked with mbist_mode low");
      for (int channel = 0; channel < 4; channel++) begin
        int node = channel + 1;
        add_write(items, node, CHANNEL_TABLE_LOW + 16'(refused_entry(channel, 1'b1)), 32'h0BAD_0000 + channel);
        add_write(items, node, CHANNEL_TABLE_HIGH + 16'(refused_entry(channel, 1'b1)), 32'h0000_1234);
        add_read(items, node, CHANNEL_TABLE_LOW + 16'(refused_entry(channel, 1'b0)));
        add_read(items, node, CHANNEL_TABLE_HIGH + 16'(refused_entry(channel, 1'b0)));
        add_read(items, node, CHANNEL_HIST_RISE + 16'(refused_bin(channel, 1'b0)));
        add_read(items, node, CHANNEL_HIST_FALL + 16'(refused_bin(channel, 1'b1)));
        add_write(items, node, CHANNEL_HIST_CLEAR, 32'h3);
        add_read(items, node, CHANNEL_STATUS);
        add_write(items, node, CHANNEL_WINDOW + 16'(8 * 3 + 1), make_window(-5 - channel, 7 + channel));
        add_read(items, node, CHANNEL_WINDOW + 16'(8 * 3 + 1));
        add_read(items, node, CHANNEL_CTRL);
      end
      ring_batch(items, "MBIST mode access");
    endtask

    // Leaves MBIST mode through rst_n, reads the cleared registers and the contents that MBIST left in every
    // channel's macros, then captures in functional mode.
    task automatic leave_mbist_mode();
      stream_item_t items [$];
      int           addresses [$];
      wait_clear();
      pins.rst_n = 1'b0;
      wait_clear(RESET_NS / 2.0);
      pins.mbist_mode = 1'b0;
      wait_clear(RESET_NS / 2.0);
      pins.rst_n = 1'b1;
      wait_ring(4);
      check_registers("registers after leaving MBIST mode");
      for (int channel = 0; channel < 4; channel++) begin
        for (int address = 0; address < 256; address++) begin
          logic [47:0] pattern = checkerboard(address);
          channels[channel].hist_rise[address]        = pattern[31:0];
          channels[channel].hist_fall[address]        = pattern[31:0];
          channels[channel].table_entry[address]      = pattern;
          channels[channel].table_low_known[address]  = 1'b1;
          channels[channel].table_high_known[address] = 1'b1;
        end
        channels[channel].hist_known = 1'b1;
        addresses = '{0, 1, 254, 255};
        addresses.push_back(refused_entry(channel, 1'b1));
        addresses.push_back(refused_entry(channel, 1'b0));
        addresses.push_back(refused_bin(channel, 1'b0));
        addresses.push_back(refused_bin(channel, 1'b1));
        foreach (addresses[index]) begin
          logic [47:0] pattern = checkerboard(addresses[index]);
          add_expected(items, channel + 1, CHANNEL_HIST_RISE + 16'(addresses[index]), pattern[31:0]);
          add_expected(items, channel + 1, CHANNEL_HIST_FALL + 16'(addresses[index]), pattern[31:0]);
          add_expected(items, channel + 1, CHANNEL_TABLE_LOW + 16'(addresses[index]), pattern[31:0]);
          add_expected(items, channel + 1, CHANNEL_TABLE_HIGH + 16'(addresses[index]), {16'b0, pattern[47:32]});
        end
      end
      ring_stream(items, "contents after MBIST");
      capture_after_mbist();
    endtask

    // MBIST MODE ACCESS RUN
    task automatic test_mbist_access();
      longint cycles;
      power_up(1'b1);
      run_mbist('0, cycles);
      mbist_refusals();
      leave_mbist_mode();
    endtask

    // Table entries and windows written and read back, histograms cleared, and capture checked in
    // functional mode.
    task automatic capture_after_mbist();
      stream_item_t items [$];
      longint       transfers_before = transfers;
      pause_capture = 1'b0;
      configure_random(4, 2);
      for (int channel = 0; channel < 4; channel++) begin
        for (int set = 0; set < 4; set++) begin
          add_stream(items, channel + 1, 1'b0, CHANNEL_TABLE_LOW + 16'(set));
          add_stream(items, channel + 1, 1'b0, CHANNEL_TABLE_HIGH + 16'(set));
        end
      end
      ring_stream(items, "table after MBIST mode");
      clear_histograms();
      for (int channel = 0; channel < 4; channel++) profile[channel] = PROFILE_RANDOM;
      set_capture_all(1'b1);
      wait_clk(300);
      pause_capture = 1'b1;
      set_capture_all(1'b0);
      for (int channel = 0; channel < 4; channel++) profile[channel] = PROFILE_IDLE;
      check_buffer_idle();
      check_channel_status();
      read_histograms(4);
      if (transfers == transfers_before) report_error("no words returned after leaving MBIST mode");
    endtask

    function automatic void set_stuck(string instance_name, int address, int bit_index, int value, int fail_bit);
      sram_fault_pkg::stuck_enable   = 1;
      sram_fault_pkg::stuck_instance = instance_name;
      sram_fault_pkg::stuck_address  = address;
      sram_fault_pkg::stuck_bit      = bit_index;
      sram_fault_pkg::stuck_value    = value;
      $display("stuck bit %0d at %0d of %s held at %0d, MBIST_FAIL bit %0d (%s)", bit_index, address, instance_name,
               value, fail_bit, macro_name(fail_bit));
    endfunction

    task automatic stuck_run(string instance_name, int address, int bit_index, int value, int fail_bit,
                             bit ring_reset = 1'b0);
      longint cycles;
      set_stuck(instance_name, address, bit_index, value, fail_bit);
      run_mbist(16'(1 << fail_bit), cycles, ring_reset);
    endtask

    task automatic test_mbist_stuck();
      longint cycles;
      power_up(1'b1);
      stuck_run("u_ch2.u_hist_fall.u_ram.u_macro", 77, 13, 1, 7);
      if (TWO_PORT) begin
        stuck_run("u_buffer.u_lane3.u_macro", 200, 31, 0, 15);
        stuck_run("u_buffer.u_lane0.u_macro", 128, 0, 1, 12);
        stuck_run("u_buffer.u_lane1.u_macro", 77, 16, 1, 13);
        stuck_run("u_buffer.u_lane2.u_macro", 255, 5, 0, 14);
      end else begin
        stuck_run("u_buffer.u_ram_high.u_macro", 200, 63, 0, 13);
        stuck_run("u_buffer.u_ram_low.u_macro", 128, 0, 1, 12);
      end
      stuck_run("u_ch1.u_hist_rise.u_ram.u_macro", 255, 31, 0, 3);
      stuck_run("u_ch3.u_table.u_ram.u_macro", 64, 47, 0, 11);
      stuck_run("u_ch0.u_table.u_ram.u_macro", 3, 40, 1, 2);
      stuck_run("u_ch0.u_hist_rise.u_ram.u_macro", 0, 0, 1, 0);
      stuck_run("u_ch0.u_hist_fall.u_ram.u_macro", 129, 17, 0, 1);
      stuck_run("u_ch1.u_hist_fall.u_ram.u_macro", 254, 30, 1, 4);
      stuck_run("u_ch1.u_table.u_ram.u_macro", 255, 0, 0, 5);
      stuck_run("u_ch2.u_hist_rise.u_ram.u_macro", 90, 6, 0, 6);
      stuck_run("u_ch2.u_table.u_ram.u_macro", 1, 24, 1, 8);
      stuck_run("u_ch3.u_hist_rise.u_ram.u_macro", 170, 21, 1, 9);
      stuck_run("u_ch3.u_hist_fall.u_ram.u_macro", 31, 9, 0, 10);

      // a clean run whose collars start with the sticky fails of a failing one
      sram_fault_pkg::stuck_enable = 0;
      run_mbist('0, cycles);

      // a failing run after a clean one, with ring_rst_n across the rise
      stuck_run("u_ch1.u_hist_fall.u_ram.u_macro", 250, 22, 0, 4, 1'b1);

      // rst_n after a failing run, and in the middle of one after mbist_fail has risen
      core_reset_pulse();
      check_registers("registers after rst_n following a failing run");
      if (TWO_PORT) set_stuck("u_buffer.u_lane2.u_macro", 37, 18, 1, 14);
      else set_stuck("u_buffer.u_ram_low.u_macro", 37, 50, 1, 12);
      open_mbist_run();
      mbist_starting = 1'b1;
      check_access(0, 1'b1, TOP_MBIST_CTRL, 32'h1, "MBIST start before a reset");
      mbist_starting = 1'b0;
      wait_mbist_rise(3000);
      print_fail_rise(-1);
      wait_clk(500);
      core_reset_pulse();
      check_registers("registers after rst_n in the middle of a run");

      // a clean run and a failing one after the reset
      sram_fault_pkg::stuck_enable = 0;
      run_mbist('0, cycles);
      stuck_run("u_ch2.u_table.u_ram.u_macro", 140, 33, 0, 8);
    endtask

    function new(virtual decorah_tmu_pins pins);
      this.pins = pins;
      period_ns     = 7.5;
      ring_phase_ns = 3.3;
      release_shift = 0.0;
      void'($value$plusargs("period_ns=%f", period_ns));
      void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
      void'($value$plusargs("release_shift=%f", release_shift));
      void'($value$plusargs("print_limit=%d", print_limit));
      cycle                = 0;
      ring_cycle           = 0;
      checking             = 1'b0;
      errors               = 0;
      first_error          = "";
      edges_since_release  = 0;
      port_in_reset        = 1'b1;
      core_reset_seen      = 1'b0;
      core_reset_count     = 0;
      capture_percent      = 100;
      histogram_percent    = 80;
      compare_percent      = 85;
      bubble_percent       = 10;
      noise_percent        = 1;
      pause_capture        = 1'b0;
      capture_last_edge    = 64'h7FFF_FFFF_FFFF;
      strict_valid         = 1'b1;
      ready_drops          = 1'b0;
      ready_toggle         = 1'b0;
      ready_drop_percent   = 0;
      stall_first          = -1;
      stall_last           = -2;
      ready_last           = 1'b1;
      transfers            = 0;
      gap_words_seen       = 0;
      measure_first        = -1;
      measure_last         = -2;
      measured_words       = 0;
      last_transfer_edge   = 0;
      last_valid           = 1'b0;
      last_transfer        = 1'b0;
      last_data            = '0;
      fail_latency         = -1;
      return_latency       = -1;
      mbist_running        = 1'b0;
      mbist_done_expected  = 1'b0;
      mbist_vector_expected = '0;
      mbist_vector_known   = 1'b1;
      mbist_cycles_cleared = 1'b1;
      mbist_starting       = 1'b0;
      mbist_done_last      = 1'b0;
      mbist_quiet_first    = 0;
      mbist_quiet_last     = 64'h7FFF_FFFF_FFFF;
      mbist_cycles_first   = -1;
      bist_counts_shown    = 1'b0;
      buffer_quiet         = 1'b0;
      access_first_cycle   = 0;
      mbist_high_last      = -1;
      mbist_done_edge      = -1;
      mbist_fail_last      = 1'b0;
      previous_clk_edge_ns = -1.0;
      last_clk_edge_ns     = -1.0;
      planned_release      = -1.0;
      repeat_ring_cycles   = 0;
      repeat_clk_cycles    = 0;
      clear_fail_record();
      ring_next_tag        = 0;
      ring_reset_last_edge = 0;
      ring_release_edge    = 0;
      changing_graded      = 1'b0;
      pin_seen_all         = 0;
      top_pin_changes      = 0;
      foreach (ring_sent[index]) begin
        ring_sent[index]      = '0;
        ring_sent_idle[index] = 1'b0;
        ring_seen[index]      = '0;
      end
      returns = new(TWO_PORT);
      for (int channel = 0; channel < 4; channel++) begin
        channels[channel]          = new(channel);
        windows_old[channel]       = new();
        windows_new[channel]       = new();
        profile[channel]           = PROFILE_IDLE;
        wave_level[channel][0]     = 1'b0;
        wave_level[channel][1]     = 1'b0;
        capture_state[channel]     = CAPTURE_OFF;
        changing_enable[channel]   = 1'b0;
        changing_sentinel[channel] = 1'b0;
        changing_histogram[channel] = 1'b0;
        steady_word[channel]       = '0;
        taken_seen[channel]        = 1'b0;
        untaken_seen[channel]      = 1'b0;
        window_changing[channel]   = 1'b0;
        window_switched[channel]   = 1'b0;
        status_changing[channel]   = 1'b0;
        first_taken_index[channel] = -1;
        last_taken_index[channel]  = -1;
        count_valid[channel]       = 1'b1;
        sticky_known[channel]      = 1'b1;
        taken_certain[channel]     = 0;
        taken_possible[channel]    = 0;
        probe_edge[channel]        = -1;
        probe_lane[channel]        = '0;
        for (int slot = 0; slot < SLOTS; slot++) slots[channel][slot] = '0;
        pins.sample_pins[channel]       = '0;
        pins.vector_pins[channel]       = '0;
        pins.channel_scan_in[channel]   = '0;
      end
      pins.rst_n      = 1'b0;
      pins.ring_rst_n = 1'b0;
      pins.ret_ready  = 1'b1;
      pins.ring_in    = '0;
      pins.mbist_mode = 1'b0;
      pins.scan_en    = 1'b0;
      pins.test_mode  = 1'b0;
      pins.scan_in    = '0;

    endfunction

    task automatic run();
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      $display("run %s, clk period %0.3f ns, ring phase %0.3f ns, release shift %0.3f", test_name, period_ns,
               ring_phase_ns, release_shift);
      check_clocks();
      if (errors > 0) begin
        end_run();
        return;
      end
      case (test_name)
        "workload":     test_workload();
        "latency":      test_latency();
        "timing_sets":  test_timing_sets();
        "boundary":     test_boundary();
        "histogram":    test_histogram();
        "ready_drops":  test_ready_drops();
        "backpressure": test_backpressure();
        "stall_drop":   test_stall_drop();
        "ring":         test_ring();
        "resets":       test_resets();
        "mbist":        test_mbist();
        "mbist_stuck":  test_mbist_stuck();
        "mbist_access": test_mbist_access();
        "clear_capture": test_clear_capture();
        "reset_edges":  test_reset_edges();
        default:        report_error({"unknown test ", test_name});
      endcase
      end_run();
    endtask

  endclass

  // CLOCKS
  real period_ns = 7.5;
  real ring_phase_ns = 3.3;

  decorah_tmu_pins pins ();
  tmu_bench        bench;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    pins.clk = 1'b0;
    forever #(period_ns / 2.0) pins.clk = ~pins.clk;
  end

  initial begin
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    pins.ring_clk = 1'b0;
    #(ring_phase_ns);
    forever begin
      pins.ring_clk = 1'b1;
      #(RING_HALF_NS);
      pins.ring_clk = 1'b0;
      #(RING_HALF_NS);
    end
  end

  // PIN DRIVERS
  // The class drives the synchronous and static inputs at the rising clock edge; these processes pass
  // them on at the falling edge, which the design samples at the same rising edge as before. Verilator
  // 5.046 does not re-evaluate logic in the design whose only source is an interface variable written
  // from a class through a virtual interface, so a pin connected straight to the interface reads frozen
  // in a flattened netlist. The resets keep their exact times, since their timing is their test: each is
  // copied in the same time step by a process of its own.
  logic ret_ready_drive;
  logic scan_en_drive;
  logic test_mode_drive;
  logic [5:0] scan_in_drive;
  logic mbist_mode_drive;
  logic [127:0] ch0_sample_drive;
  logic [15:0] ch0_vector_drive;
  logic [5:0] ch0_scan_in_drive;
  logic [127:0] ch1_sample_drive;
  logic [15:0] ch1_vector_drive;
  logic [5:0] ch1_scan_in_drive;
  logic [127:0] ch2_sample_drive;
  logic [15:0] ch2_vector_drive;
  logic [5:0] ch2_scan_in_drive;
  logic [127:0] ch3_sample_drive;
  logic [15:0] ch3_vector_drive;
  logic [5:0] ch3_scan_in_drive;
  logic [8:0] ring_in_drive;

  always @(negedge pins.clk) begin
    ret_ready_drive <= pins.ret_ready;
    scan_en_drive <= pins.scan_en;
    test_mode_drive <= pins.test_mode;
    scan_in_drive <= pins.scan_in;
    ch0_sample_drive <= pins.sample_pins[0];
    ch0_vector_drive <= pins.vector_pins[0];
    ch0_scan_in_drive <= pins.channel_scan_in[0];
    ch1_sample_drive <= pins.sample_pins[1];
    ch1_vector_drive <= pins.vector_pins[1];
    ch1_scan_in_drive <= pins.channel_scan_in[1];
    ch2_sample_drive <= pins.sample_pins[2];
    ch2_vector_drive <= pins.vector_pins[2];
    ch2_scan_in_drive <= pins.channel_scan_in[2];
    ch3_sample_drive <= pins.sample_pins[3];
    ch3_vector_drive <= pins.vector_pins[3];
    ch3_scan_in_drive <= pins.channel_scan_in[3];
  end

  always @(negedge pins.ring_clk) ring_in_drive <= pins.ring_in;

  // mbist_mode changes only while rst_n is low, and it reaches the table's memory enable through
  // logic. It is passed on at the rising clk edge after the bench sets it, so that this macro pin too
  // changes only at an edge, which the SRAM models require of every functional pin.
  always @(posedge pins.clk) mbist_mode_drive <= pins.mbist_mode;

  logic rst_n_drive = 1'b0;
  logic ring_rst_n_drive = 1'b0;

  always @(posedge pins.rst_n or negedge pins.rst_n) rst_n_drive = pins.rst_n;

  always @(posedge pins.ring_rst_n or negedge pins.ring_rst_n) ring_rst_n_drive = pins.ring_rst_n;

  // The asynchronous inputs never change at a clock edge, where the order of events would decide.
  always @(posedge pins.rst_n or negedge pins.rst_n) if (bench != null && $realtime > 0.0) bench.check_clear("rst_n");

  always @(posedge pins.ring_rst_n or negedge pins.ring_rst_n) begin
    if (bench != null && $realtime > 0.0) bench.check_clear("ring_rst_n");
  end

  always @(posedge pins.mbist_mode or negedge pins.mbist_mode) begin
    if (bench != null && $realtime > 0.0) bench.check_clear("mbist_mode");
  end

  // DESIGN
`ifdef TMU_2P
  decorah_tmu_2p dut (
`else
  decorah_tmu dut (
`endif
    .clk            (pins.clk),
    .ring_clk       (pins.ring_clk),
    .rst_n          (rst_n_drive),
    .ring_rst_n     (ring_rst_n_drive),
    .ch0_sample     (ch0_sample_drive),
    .ch0_vector     (ch0_vector_drive),
    .ch0_fail       (pins.fail_pins[0]),
    .ch1_sample     (ch1_sample_drive),
    .ch1_vector     (ch1_vector_drive),
    .ch1_fail       (pins.fail_pins[1]),
    .ret_data       (pins.ret_data),
    .ret_valid      (pins.ret_valid),
    .ret_ready      (ret_ready_drive),
    .ch2_sample     (ch2_sample_drive),
    .ch2_vector     (ch2_vector_drive),
    .ch2_fail       (pins.fail_pins[2]),
    .ch3_sample     (ch3_sample_drive),
    .ch3_vector     (ch3_vector_drive),
    .ch3_fail       (pins.fail_pins[3]),
    .ring_in        (ring_in_drive),
    .ring_out       (pins.ring_out),
    .scan_en        (scan_en_drive),
    .test_mode      (test_mode_drive),
    .scan_in        (scan_in_drive),
    .scan_out       (pins.scan_out),
    .ch0_scan_in    (ch0_scan_in_drive),
    .ch0_scan_out   (pins.channel_scan_out[0]),
    .ch1_scan_in    (ch1_scan_in_drive),
    .ch1_scan_out   (pins.channel_scan_out[1]),
    .ch2_scan_in    (ch2_scan_in_drive),
    .ch2_scan_out   (pins.channel_scan_out[2]),
    .ch3_scan_in    (ch3_scan_in_drive),
    .ch3_scan_out   (pins.channel_scan_out[3]),
    .mbist_mode     (mbist_mode_drive),
    .mbist_done     (pins.mbist_done),
    .mbist_fail     (pins.mbist_fail)
  );

  always @(posedge pins.clk) if (bench != null) bench.clock_edge();

  always @(posedge pins.ring_clk) if (bench != null) bench.ring_edge();

  // WATCHDOG
  initial begin
    #1;
    #(bench.watchdog_us * 1000.0);
    bench.report_error("watchdog: the run did not finish");
    $display("BENCH FAIL watchdog after %0.0f us in %s", bench.watchdog_us, bench.test_name);
    $finish;
  end

  initial begin
    bench = new(pins);
    bench.run();
  end

endmodule
