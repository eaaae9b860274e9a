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
  localparam real RING_PHASE_NS = 3.3;         // ring edges never meet clk edges
  localparam real RESET_NS = 400.0;            // the specification's minimum reset length
  localparam int  SLOTS = 64;
  localparam int  RING_HISTORY = 512;
  localparam int  FAIL_DELAY = 8;              // drive edge to the edge that samples fail (latency 7)
  localparam int  ERROR_LIMIT = 200;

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
    real                     watchdog_us = 4000.0;
    int                      print_limit = 40;
    realtime                 last_clk_edge_ns;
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
    bit     mbist_fail_expected;
    logic [13:0] mbist_vector_expected;
    bit     mbist_vector_known;
    bit     mbist_cycles_cleared;
    bit     mbist_starting;
    bit     mbist_done_last;
    longint mbist_quiet_first;        // mbist_fail must stay low from this edge
    longint mbist_quiet_last;         // to this one
    longint mbist_cycles_first;
    bit     buffer_quiet;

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

    // REPORTING
    function automatic void report_error(string message);
      errors++;
      if (first_error == "") first_error = $sformatf("cycle %0d: %s", cycle, message);
      if (errors <= print_limit) $display("ERROR cycle %0d ring %0d (%0t): %s", cycle, ring_cycle, $time, message);
      if (errors == ERROR_LIMIT) end_run();
    endfunction

    function automatic void end_run();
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
      mbist_fail_expected   = 1'b0;
      mbist_vector_expected = '0;
      mbist_vector_known    = 1'b1;
      mbist_cycles_cleared  = 1'b1;
      mbist_quiet_first     = cycle;
      mbist_quiet_last      = 64'h7FFF_FFFF_FFFF;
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
            end else if (observed == '0) begin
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

    function automatic void apply_histograms();
      longint index = cycle - FAIL_DELAY;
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
        result = channels[channel].push(sample, vector);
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
                        changing_graded ? {word.vector[15:14], 2'b0, word.vector[11:0]} :
                        {word.vector[15:14], 6'b0, word.vector[7:0]};
          slot.sentinel = changing_sentinel[channel];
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
      end
      ready_last = ready;
      return ready;
    endfunction

    // MBIST PINS
    function automatic void check_mbist_pins();
      if (pins.rst_n && pins.mbist_fail && cycle >= mbist_quiet_first && cycle <= mbist_quiet_last) begin
        report_error($sformatf("mbist_fail high %0d cycles after the quiet span began, with no faulty read in it",
                               cycle - mbist_quiet_first));
        mbist_quiet_last = cycle - 1;
      end
      if (pins.rst_n && mbist_done_last && !pins.mbist_done && !mbist_starting) report_error("mbist_done fell with no start or reset");
      if (!mbist_done_last && pins.mbist_done && !mbist_running && !mbist_starting && !mbist_done_expected) begin
        report_error("mbist_done rose with no run");
      end
      mbist_done_last = pins.mbist_done;
    endfunction

    // CLOCK EDGES
    function void clock_edge();
      cycle++;
      last_clk_edge_ns = $realtime;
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

    function automatic outcome_e top_predict(bit write, logic [15:0] address, logic [31:0] data,
                                             output logic [31:0] read_data, output bit data_known);
      read_data  = '0;
      data_known = 1'b1;
      case (address)
        TOP_ID: begin
          read_data = TOP_ID_VALUE;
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
          read_data = {29'b0, mbist_fail_expected, mbist_done_expected, mbist_running};
          return write ? OUTCOME_ERROR : OUTCOME_OK;
        end
        TOP_MBIST_FAIL: begin
          read_data  = {18'b0, mbist_vector_expected};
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
      reg_access(node, write, address, data, outcome, result);
      if (outcome == OUTCOME_UNKNOWN) return;
      judge_access(node, write, address, data, outcome, result, label);
    endtask

    task automatic read_register(input int node, input logic [15:0] address, output logic [31:0] result,
                                 output outcome_e outcome);
      reg_access(node, 1'b0, address, '0, outcome, result);
    endtask

    // Sends accesses to several nodes back to back and fetches each outcome.
    task automatic ring_batch(input access_t items [$], input string label = "batch");
      access_t pending [$];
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
            item = pending[first[node]];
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
                judge_access(node, item.access.write, item.access.address, item.access.data, outcome, data, label);
              end
            end
          end
        end
      end
    endtask

    // WAITS
    task automatic wait_clk(int count);
      repeat (count) @(negedge pins.clk);
    endtask

    task automatic wait_ring(int count);
      repeat (count) @(negedge pins.ring_clk);
    endtask

    // CAPTURE, WINDOWS AND STATUS WHILE WORDS FLOW
    task automatic set_capture(int channel, bit on, bit sentinel = 1'b0);
      @(negedge pins.clk);
      capture_state[channel]     = CAPTURE_CHANGING;
      changing_enable[channel]   = on;
      changing_sentinel[channel] = sentinel;
      taken_seen[channel]        = 1'b0;
      untaken_seen[channel]      = 1'b0;
      if (on) begin
        first_taken_index[channel] = -1;
        last_taken_index[channel]  = -1;
        count_valid[channel]       = 1'b1;
        taken_certain[channel]     = 0;
        taken_possible[channel]    = 0;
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
    task automatic power_up(bit mbist);
      pins.rst_n      = 1'b0;
      pins.ring_rst_n = 1'b0;
      pins.mbist_mode = mbist;
      #(RESET_NS + 1.7);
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
      longint      first_clear_done;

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
      first_clear_done = cycle;
      while (cycle < first_clear_done + 150) @(negedge pins.clk);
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
        foreach (frames[index]) tags[index] = ring_send(frames[index]);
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
                real bound_ns = real'(edges[index] + 4 - edges[0]) * 2.0 * RING_HALF_NS;
                read_seen = 1'b1;
                $display("clear restart: STATUS %h read at most %0.0f ns after the second clear",
                         data, bound_ns);
                if (bound_ns >= 256.0 * period_ns) report_error("restart check timing: status read too late");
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
    endtask

    // STALL WITH CAPTURE CONTINUING
    task automatic test_stall_drop();
      access_t     items [$];
      outcome_e    outcome;
      logic [31:0] dropped;
      standard_start(12, 6);
      for (int channel = 0; channel < 4; channel++) profile[channel] = PROFILE_RANDOM;
      capture_percent = 100;
      set_capture_all(1'b1);
      wait_clk(40);
      @(negedge pins.clk);
      stall_first = cycle + 5;
      stall_last  = cycle + 44;
      wait_clk(900);
      pause_capture = 1'b1;
      wait_until_drained(3000);
      $display("stall_drop: model dropped %0d words in %0d gap words", returns.words_dropped, returns.gap_words);
      if (returns.words_dropped == 0) report_error("the stall dropped nothing");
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
    function automatic longint ring_edge_after(realtime moment);
      return longint'($floor((moment - RING_PHASE_NS) / (2.0 * RING_HALF_NS))) + 2;
    endfunction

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
      for (int channel = 0; channel < 4; channel++) begin
        add_entry(items, channel, SENTINEL_SET, make_entry(0, 0, 0, 0, SENTINEL_WINDOWS, SENTINEL_WINDOWS));
        for (int window = 0; window < NUM_WINDOWS; window++) begin
          add_write(items, channel + 1, CHANNEL_WINDOW + 16'(8 * SENTINEL_WINDOWS + window), make_window(1, 0));
        end
      end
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
      #1.0;
      pins.rst_n = 1'b0;
      ring_receive(tag, back, lost);
      judge_frame(sent, back, status, data);
      if (status != STATUS_ACCEPTED) report_error($sformatf("WRITE before a core reset answered %h", status));
      #(RESET_NS - 1.0);
      pins.rst_n = 1'b1;
      wait_ring(3);
      expect_fetch(4, STATUS_ERROR, "FETCH after a WRITE aborted by a core reset");
      check_access(4, 1'b0, CHANNEL_TABLE_LOW + 16'd20, '0, "table after an aborted WRITE");
      check_access(4, 1'b0, CHANNEL_TABLE_LOW + 16'd9, '0, "table kept through a core reset");
      check_registers("registers after rst_n", 1'b1);

      // a ring reset leaves no outcome to fetch
      check_access(3, 1'b0, CHANNEL_CTRL, '0, "CTRL before a ring reset");
      pins.ring_rst_n = 1'b0;
      #(RESET_NS);
      pins.ring_rst_n = 1'b1;
      wait_ring(3);
      expect_fetch(3, STATUS_ERROR, "FETCH after a ring reset");
      check_access(3, 1'b0, CHANNEL_CTRL, '0, "CTRL after a ring reset");
      check_registers("registers after ring_rst_n", 1'b1);
    endtask

    // STATUS WRITE AT ONE EDGE
    // The CTRL write that starts capture shows its clk edge through the first sentinel word taken, and a
    // STATUS write sent a multiple of three ring cycles (16 clk cycles each) later reaches the core the same
    // number of cycles later. The last failing word's flags arrive just after that write, so HR must stay
    // set in STATUS and FIRST_FAIL must name a word.
    localparam int STATUS_FLAG_OFFSET = 3;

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
      longint      last_failing;
      logic [7:0]  status;
      logic [31:0] data;
      outcome_e    outcome;

      steady_word[channel]        = '0;
      steady_word[channel].vector = sentinel_vector();
      profile[channel]            = PROFILE_STEADY;
      sticky_known[channel]       = 1'b0;
      wait_clk(20);
      @(negedge pins.clk);
      capture_state[channel]     = CAPTURE_CHANGING;
      changing_enable[channel]   = 1'b1;
      changing_sentinel[channel] = 1'b1;
      taken_seen[channel]        = 1'b0;
      untaken_seen[channel]      = 1'b0;
      first_taken_index[channel] = -1;
      last_taken_index[channel]  = -1;
      count_valid[channel]       = 1'b1;
      channels[channel].first_fail_known = 1'b0;
      enable_edge = ring_cycle + 3 - ring_cycle % 3;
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

      clear_edge   = enable_edge + 3 * ((ring_cycle - enable_edge) / 3 + 4);
      last_failing = capture_write + 16 * (clear_edge - enable_edge) / 3 + STATUS_FLAG_OFFSET - FAIL_DELAY + 1;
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
               capture_write, capture_write + 16 * (clear_edge - enable_edge) / 3, last_failing, data);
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
      realtime     release_time = $realtime + RESET_NS;
      longint      third_edge = ring_edge_after(release_time) + 2;
      longint      byte0_edge;
      frame_t      sent = make_frame(OPCODE_READ, 4'(node), address, '0);
      frame_t      back;
      bit          lost;
      int          tag = 0;
      logic [7:0]  status;
      logic [31:0] data;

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
               release_time, RING_PHASE_NS + 2.0 * RING_HALF_NS * real'(third_edge - 3) - release_time,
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

    // Waits until a reset asserted then is released the given time before a ring edge. A frame to be cut by
    // a ring reset is sent 5 ring cycles before the assertion. For a core reset, a READ to node 4 has its
    // status byte leave the node at the fourth ring edge after the assertion.
    task automatic wait_release_phase(real before_edge_ns, bit frame, bit core, output int tag);
      realtime edge_time = RING_PHASE_NS + 2.0 * RING_HALF_NS *
                           real'(ring_edge_after($realtime + RESET_NS + 600.0) - 1);
      realtime assert_time = edge_time - before_edge_ns - RESET_NS;
      longint  first_edge = ring_edge_after(assert_time);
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
        #2.5;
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
    // be ACCEPTED only when that clk edge comes before the first ring edge.
    task automatic third_edge_access(int node, real before_edge_ns);
      realtime     edge_time = RING_PHASE_NS + 2.0 * RING_HALF_NS *
                               real'(ring_edge_after($realtime + RESET_NS + 600.0) - 1);
      realtime     release_time = edge_time - before_edge_ns;
      longint      first_edge = ring_edge_after(release_time);
      longint      byte0_edge = first_edge + 2 - 9 - node;
      int          clk_edges = int'($floor((edge_time - period_ns / 2.0) / period_ns) -
                                    $floor((release_time - period_ns / 2.0) / period_ns));
      logic [15:0] address = node == 0 ? TOP_ID : CHANNEL_CTRL;
      frame_t      sent = make_frame(OPCODE_READ, 4'(node), address, '0);
      frame_t      back;
      bit          lost;
      int          tag;
      logic [7:0]  status;
      logic [31:0] data;

      tag = ring_send(sent, byte0_edge);
      #(release_time - RESET_NS - $realtime);
      pins.rst_n = 1'b0;
      #(RESET_NS);
      pins.rst_n = 1'b1;
      ring_receive(tag, back, lost);
      if (lost || ring_last_start != byte0_edge) begin
        report_error($sformatf("READ at the third ring edge: frame started at ring edge %0d, not %0d", ring_last_start,
                               byte0_edge));
        return;
      end
      judge_frame(sent, back, status, data);
      $display("rst_n released %0.1f ns before a ring edge, %0d clk edges between: node %0d answered %h at the third edge",
               before_edge_ns, clk_edges, node, status);
      if (status == STATUS_ACCEPTED && clk_edges < 2) begin
        report_error($sformatf("node %0d ACCEPTED a READ at the third ring edge after rst_n rose, %0.1f ns after the rise with %0d clk edge between",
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
        third_edge_access(node, 8.3);
        third_edge_access(node, 1.5);
      end
      third_edge_access(3, 25.0);
      reconfigure_windows();
      set_capture_all(1'b1);
      handshake_sweep(1'b0, 1'b1);
      pause_capture = 1'b1;
      handshake_sweep(1'b1, 1'b0);
      // the swept table entry starts from a written value, not from the SRAM's start contents
      check_access(3, 1'b1, CHANNEL_TABLE_LOW + 16'd200, 32'h0C35_A5C3, "table entry before the sweep");
      handshake_sweep(1'b1, 1'b1);
      check_access(3, 1'b0, CHANNEL_TABLE_LOW + 16'd3, '0, "table after the sweeps");
    endtask

    // MBIST
    // Bit 3n is channel n's rise bank, 3n+1 its fall bank, 3n+2 its table; bits 12 and 13 the buffer's
    // low and high halves.
    function automatic string macro_name(int fail_bit);
      if (fail_bit == 12) return "u_buffer.u_ram_low";
      if (fail_bit == 13) return "u_buffer.u_ram_high";
      if (fail_bit % 3 == 0) return $sformatf("u_ch%0d.u_hist_rise", fail_bit / 3);
      if (fail_bit % 3 == 1) return $sformatf("u_ch%0d.u_hist_fall", fail_bit / 3);
      return $sformatf("u_ch%0d.u_table", fail_bit / 3);
    endfunction

    function automatic void print_mbist_fail(logic [31:0] result, logic [13:0] expected);
      $display("MBIST_FAIL %04h, expected %04h", result, expected);
      for (int fail_bit = 13; fail_bit >= 0; fail_bit--) begin
        $display("  bit %2d %b (expected %b) %s", fail_bit, result[fail_bit], expected[fail_bit], macro_name(fail_bit));
      end
    endfunction

    task automatic run_mbist(logic [13:0] expected, output longint cycles);
      frame_t      sent = make_frame(OPCODE_WRITE, 4'd0, TOP_MBIST_CTRL, 32'h1);
      frame_t      back;
      bit          lost;
      int          tag;
      longint      start;
      longint      start_cycle;
      logic [7:0]  status;
      logic [31:0] data;
      outcome_e    outcome;
      logic [31:0] result;
      int          waited = 0;

      tag = ring_send(sent);
      mbist_starting = 1'b1;
      while (!ring_tag_edge.exists(tag)) @(negedge pins.ring_clk);
      start = ring_tag_edge[tag];
      while (ring_cycle < start + 9) @(negedge pins.ring_clk);
      start_cycle = cycle;
      // The start clears every fail bit and the first element only writes, so no fail bit may be set between
      // the clear and the end of its 256 writes, nor at all in a run without a fault.
      mbist_quiet_first = start_cycle + 60;
      mbist_quiet_last  = expected == '0 ? 64'h7FFF_FFFF_FFFF : start_cycle + 256;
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
      check_access(0, 1'b1, TOP_MBIST_CTRL, 32'h1, "MBIST start while a run is busy");
      read_register(0, TOP_MBIST_STATUS, result, outcome);
      if (outcome != OUTCOME_OK || result[1:0] != 2'b01) report_error($sformatf("MBIST_STATUS %h during a run", result));
      read_register(0, TOP_MBIST_FAIL, result, outcome);
      if (outcome != OUTCOME_OK || (result & ~{18'b0, expected}) != '0) begin
        report_error($sformatf("MBIST_FAIL %h during a run that can fail only in %h", result, expected));
      end

      while (!pins.mbist_done && waited < 30000) begin
        @(negedge pins.clk);
        waited++;
      end
      cycles = cycle - start_cycle;
      mbist_running         = 1'b0;
      mbist_done_expected   = 1'b1;
      mbist_fail_expected   = expected != '0;
      mbist_vector_expected = expected;
      mbist_vector_known    = 1'b1;
      $display("MBIST: done after %0d cycles from the accepted start, mbist_fail %b", cycles, pins.mbist_fail);
      if (!pins.mbist_done) report_error("mbist_done never rose");
      if (pins.mbist_fail != (expected != '0)) report_error($sformatf("mbist_fail %b, expected %b", pins.mbist_fail, expected != '0));
      check_access(0, 1'b0, TOP_MBIST_STATUS, '0, "MBIST_STATUS after the run");
      read_register(0, TOP_MBIST_FAIL, result, outcome);
      print_mbist_fail(result, expected);
      if (outcome != OUTCOME_OK || result != {18'b0, expected}) begin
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
      wait_clk(50);
      if (!pins.mbist_done) report_error("mbist_done fell before the next start");
    endtask

    task automatic test_mbist();
      access_t items [$];
      longint  cycles;
      power_up(1'b1);
      for (int channel = 0; channel < 4; channel++) begin
        add_entry(items, channel, 0, make_entry(128, 100, 60, 200, 0, 0));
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
      leave_mbist_mode();

      // a run cut by rst_n that also ends MBIST mode, functional capture, and a full run after it
      pins.rst_n = 1'b0;
      #(RESET_NS / 2.0);
      pins.mbist_mode = 1'b1;
      #(RESET_NS / 2.0);
      pins.rst_n = 1'b1;
      wait_ring(4);
      mbist_starting = 1'b1;
      check_access(0, 1'b1, TOP_MBIST_CTRL, 32'h1, "MBIST start before a reset");
      mbist_starting = 1'b0;
      wait_clk(3000);
      pins.rst_n = 1'b0;
      #(RESET_NS / 2.0);
      pins.mbist_mode = 1'b0;
      #(RESET_NS / 2.0);
      pins.rst_n = 1'b1;
      wait_ring(4);
      check_registers("registers after a run cut by rst_n");
      for (int channel = 0; channel < 4; channel++) channels[channel].hist_known = 1'b0;
      capture_after_mbist();
      pins.rst_n = 1'b0;
      #(RESET_NS / 2.0);
      pins.mbist_mode = 1'b1;
      #(RESET_NS / 2.0);
      pins.rst_n = 1'b1;
      wait_ring(4);
      run_mbist('0, cycles);
    endtask

    task automatic core_reset_pulse();
      pins.rst_n = 1'b0;
      #(RESET_NS);
      pins.rst_n = 1'b1;
      wait_ring(4);
    endtask

    // MBIST ends with the checkerboard written with data 0 in every macro: bit i of word a is i[0] ^ a[0].
    function automatic logic [31:0] checkerboard(int address);
      return address % 2 == 0 ? 32'hAAAA_AAAA : 32'h5555_5555;
    endfunction

    // Leaves MBIST mode through rst_n, reads the cleared registers and the contents that MBIST left in every
    // channel's macros, then captures in functional mode.
    task automatic leave_mbist_mode();
      stream_item_t items [$];
      int           addresses [6] = '{0, 1, 2, 3, 254, 255};
      pins.rst_n = 1'b0;
      #(RESET_NS / 2.0);
      pins.mbist_mode = 1'b0;
      #(RESET_NS / 2.0);
      pins.rst_n = 1'b1;
      wait_ring(4);
      check_registers("registers after leaving MBIST mode");
      for (int channel = 0; channel < 4; channel++) begin
        for (int address = 0; address < 256; address++) begin
          logic [31:0] pattern = checkerboard(address);
          channels[channel].hist_rise[address]        = pattern;
          channels[channel].hist_fall[address]        = pattern;
          channels[channel].table_entry[address]      = {pattern[15:0], pattern};
          channels[channel].table_low_known[address]  = 1'b1;
          channels[channel].table_high_known[address] = 1'b1;
        end
        channels[channel].hist_known = 1'b1;
        foreach (addresses[index]) begin
          logic [31:0] pattern = checkerboard(addresses[index]);
          add_expected(items, channel + 1, CHANNEL_HIST_RISE + 16'(addresses[index]), pattern);
          add_expected(items, channel + 1, CHANNEL_HIST_FALL + 16'(addresses[index]), pattern);
          add_expected(items, channel + 1, CHANNEL_TABLE_LOW + 16'(addresses[index]), pattern);
          add_expected(items, channel + 1, CHANNEL_TABLE_HIGH + 16'(addresses[index]), {16'b0, pattern[15:0]});
        end
      end
      ring_stream(items, "contents after MBIST");
      capture_after_mbist();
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

    task automatic stuck_run(string instance_name, int address, int bit_index, int value, int fail_bit);
      longint cycles;
      sram_fault_pkg::stuck_enable   = 1;
      sram_fault_pkg::stuck_instance = instance_name;
      sram_fault_pkg::stuck_address  = address;
      sram_fault_pkg::stuck_bit      = bit_index;
      sram_fault_pkg::stuck_value    = value;
      $display("stuck bit %0d at %0d of %s held at %0d, MBIST_FAIL bit %0d (%s)", bit_index, address, instance_name,
               value, fail_bit, macro_name(fail_bit));
      run_mbist(14'(1 << fail_bit), cycles);
    endtask

    task automatic test_mbist_stuck();
      longint cycles;
      power_up(1'b1);
      stuck_run("u_ch2.u_hist_fall.u_ram.u_macro", 77, 13, 1, 7);
      stuck_run("u_buffer.u_ram_high.u_macro", 200, 63, 0, 13);
      stuck_run("u_buffer.u_ram_low.u_macro", 128, 0, 1, 12);
      stuck_run("u_ch1.u_hist_rise.u_ram.u_macro", 255, 31, 0, 3);
      stuck_run("u_ch3.u_table.u_ram.u_macro", 64, 47, 0, 11);
      stuck_run("u_ch0.u_table.u_ram.u_macro", 3, 40, 1, 2);

      // rst_n after a failing run and in the middle of one
      core_reset_pulse();
      check_registers("registers after rst_n following a failing run");
      mbist_quiet_first = cycle;
      mbist_quiet_last  = cycle + 256;
      mbist_starting    = 1'b1;
      check_access(0, 1'b1, TOP_MBIST_CTRL, 32'h1, "MBIST start before a reset");
      mbist_starting = 1'b0;
      wait_clk(2000);
      core_reset_pulse();
      check_registers("registers after rst_n in the middle of a run");

      sram_fault_pkg::stuck_enable = 0;
      run_mbist('0, cycles);
    endtask

    function new(virtual decorah_tmu_pins pins);
      this.pins = pins;
      period_ns = 7.5;
      void'($value$plusargs("period_ns=%f", period_ns));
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
      mbist_fail_expected  = 1'b0;
      mbist_vector_expected = '0;
      mbist_vector_known   = 1'b1;
      mbist_cycles_cleared = 1'b1;
      mbist_starting       = 1'b0;
      mbist_done_last      = 1'b0;
      mbist_quiet_first    = 0;
      mbist_quiet_last     = 64'h7FFF_FFFF_FFFF;
      mbist_cycles_first   = -1;
      buffer_quiet         = 1'b0;
      ring_next_tag        = 0;
      ring_reset_last_edge = 0;
      ring_release_edge    = 0;
      changing_graded      = 1'b0;
      foreach (ring_sent[index]) begin
        ring_sent[index]      = '0;
        ring_sent_idle[index] = 1'b0;
        ring_seen[index]      = '0;
      end
      returns = new();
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
      $display("run %s, clk period %0.3f ns", test_name, period_ns);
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
        default:        report_error({"unknown test ", test_name});
      endcase
      end_run();
    endtask

  endclass

  // CLOCKS
  real period_ns = 7.5;

  decorah_tmu_pins pins ();
  tmu_bench        bench;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    pins.clk = 1'b0;
    forever #(period_ns / 2.0) pins.clk = ~pins.clk;
  end

  initial begin
    pins.ring_clk = 1'b0;
    #(RING_PHASE_NS);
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
    mbist_mode_drive <= pins.mbist_mode;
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

  logic rst_n_drive = 1'b0;
  logic ring_rst_n_drive = 1'b0;

  always @(posedge pins.rst_n or negedge pins.rst_n) rst_n_drive = pins.rst_n;

  always @(posedge pins.ring_rst_n or negedge pins.ring_rst_n) ring_rst_n_drive = pins.ring_rst_n;

  // DESIGN
  decorah_tmu dut (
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
