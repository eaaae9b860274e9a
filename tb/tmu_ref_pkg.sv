package tmu_ref_pkg;

  import tmu_pkg::*;

  // WORD RESULTS
  typedef struct packed {
    logic              compared;
    logic              found;
    logic signed [7:0] position;    // strobe position from strobe 0 of the graded word
    logic signed [9:0] error;       // quarter-strobes
  } edge_result_t;

  typedef struct packed {
    logic [15:0]           vector;
    logic [47:0]           entry;
    edge_result_t [3:0]    edges;
  } word_result_t;

  typedef logic [FRAME_BYTES-1:0][8:0] frame_t;

  typedef enum int {
    OUTCOME_OK,
    OUTCOME_ERROR,
    OUTCOME_UNKNOWN
  } outcome_e;

  // FIELDS
  function automatic logic [7:0] expected_time(logic [47:0] entry, int edge_index);
    case (edge_index)
      EDGE_HIGH_RISE: return entry[ENTRY_HIGH_RISE_LSB +: 8];
      EDGE_HIGH_FALL: return entry[ENTRY_HIGH_FALL_LSB +: 8];
      EDGE_LOW_RISE:  return entry[ENTRY_LOW_RISE_LSB +: 8];
      default:        return entry[ENTRY_LOW_FALL_LSB +: 8];
    endcase
  endfunction

  function automatic logic [3:0] window_set(logic [47:0] entry, int edge_index);
    if (edge_index == EDGE_HIGH_RISE || edge_index == EDGE_LOW_RISE) begin
      return entry[ENTRY_RISE_SET_LSB +: 4];
    end
    return entry[ENTRY_FALL_SET_LSB +: 4];
  endfunction

  function automatic logic [47:0] make_entry(int high_rise, int high_fall, int low_rise, int low_fall,
                                             int rise_set, int fall_set, int spare = 0);
    logic [47:0] entry = '0;
    entry[ENTRY_HIGH_RISE_LSB +: 8] = 8'(high_rise);
    entry[ENTRY_HIGH_FALL_LSB +: 8] = 8'(high_fall);
    entry[ENTRY_RISE_SET_LSB +: 4]  = 4'(rise_set);
    entry[ENTRY_FALL_SET_LSB +: 4]  = 4'(fall_set);
    entry[ENTRY_LOW_RISE_LSB +: 8]  = 8'(low_rise);
    entry[ENTRY_LOW_FALL_LSB +: 8]  = 8'(low_fall);
    entry[47:40]                    = 8'(spare);
    return entry;
  endfunction

  function automatic logic [31:0] make_window(int lower, int upper);
    logic [31:0] value = '0;
    value[8:0]   = 9'(lower);
    value[24:16] = 9'(upper);
    return value;
  endfunction

  function automatic logic [15:0] make_vector(int timing_set, logic [3:0] compare, bit capture, bit histogram,
                                              logic [1:0] reserved = 2'b00);
    return {reserved, histogram, capture, compare, 8'(timing_set)};
  endfunction

  // BUBBLE FILTER
  // Majority of each strobe and its two neighbours; left and right are the strobes just outside the word.
  function automatic logic [63:0] filter_word(logic left, logic [63:0] word, logic right);
    logic [65:0] extended;
    logic [63:0] left_side;
    logic [63:0] right_side;
    extended = {right, word, left};
    left_side  = extended[63:0];
    right_side = extended[65:2];
    return (left_side & word) | (word & right_side) | (left_side & right_side);
  endfunction

  // GRADING
  function automatic int whole_strobes(int error);
    int value = error >>> 2;
    if (value < -32) value = -32;
    if (value > 31) value = 31;
    return value;
  endfunction

  function automatic int histogram_bin(int error);
    int value = error;
    if (value < -128) value = -128;
    if (value > 127) value = 127;
    return value + 128;
  endfunction

  function automatic bit window_contains(logic [31:0] window, int error);
    int lower = int'($signed(window[8:0]));
    int upper = int'($signed(window[24:16]));
    return lower <= error && error <= upper;
  endfunction

  // WINDOW REGISTERS
  class window_file;
    logic [31:0] value [NUM_WINDOW_SETS][NUM_WINDOWS];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (value[set, window]) value[set][window] = '0;
    endfunction

    function void copy_from(window_file other);
      foreach (value[set, window]) value[set][window] = other.value[set][window];
    endfunction

    function bit passes(logic [3:0] set, int error);
      for (int window = 0; window < NUM_WINDOWS; window++) begin
        if (window_contains(value[set][window], error)) return 1'b1;
      end
      return 1'b0;
    endfunction
  endclass

  function automatic logic [3:0] fail_bits(word_result_t result, window_file windows);
    logic [3:0] fail = '0;
    for (int edge_index = 0; edge_index < NUM_EDGES; edge_index++) begin
      edge_result_t found_edge = result.edges[edge_index];
      if (found_edge.compared) begin
        fail[edge_index] = !found_edge.found ||
                           !windows.passes(window_set(result.entry, edge_index), int'(found_edge.error));
      end
    end
    return fail;
  endfunction

  function automatic logic [31:0] edge_record(word_result_t result, window_file windows);
    logic [31:0] record = '0;
    for (int edge_index = 0; edge_index < NUM_EDGES; edge_index++) begin
      edge_result_t found_edge = result.edges[edge_index];
      if (found_edge.compared && found_edge.found) begin
        record[7 * edge_index + 6]      = 1'b1;
        record[7 * edge_index +: 6]     = 6'(whole_strobes(int'(found_edge.error)));
      end
    end
    record[31:28] = fail_bits(result, windows);
    return record;
  endfunction

  function automatic logic [127:0] gap_word(logic [31:0] dropped);
    logic [127:0] word = '0;
    word[6:0]   = GAP_MARKER;
    word[63:32] = dropped;
    return word;
  endfunction

  // RING FRAMES
  function automatic logic [7:0] check_byte(frame_t frame);
    logic [7:0] value = '0;
    for (int index = 0; index < 7; index++) value ^= frame[index][7:0];
    return value;
  endfunction

  function automatic frame_t make_frame(logic [3:0] opcode, logic [3:0] node, logic [15:0] address,
                                        logic [31:0] data);
    frame_t frame;
    frame[0] = {1'b1, opcode, node};
    frame[1] = {1'b0, address[15:8]};
    frame[2] = {1'b0, address[7:0]};
    frame[3] = {1'b0, data[31:24]};
    frame[4] = {1'b0, data[23:16]};
    frame[5] = {1'b0, data[15:8]};
    frame[6] = {1'b0, data[7:0]};
    frame[7] = {1'b0, 8'h00};
    frame[7] = {1'b0, check_byte(frame)};
    frame[8] = {1'b0, STATUS_NONE};
    return frame;
  endfunction

  function automatic logic [31:0] frame_data(frame_t frame);
    return {frame[3][7:0], frame[4][7:0], frame[5][7:0], frame[6][7:0]};
  endfunction

  // CHANNEL
  // The stream is graded one word late: word k is graded when word k + 1 arrives, because the search
  // window reaches 32 strobes into the next word.
  class channel_model;
    int          number;
    logic [47:0] table_entry [256];
    bit          table_low_known [256];
    bit          table_high_known [256];
    logic [31:0] hist_rise [256];
    logic [31:0] hist_fall [256];
    bit          hist_known;
    window_file  windows;

    // registers
    bit          capture;
    logic [3:0]  sticky;
    logic [31:0] first_fail;
    bit          first_fail_known;
    logic [31:0] cycle_count;
    bit          cycle_count_known;
    bit          clear_rise_running;
    bit          clear_fall_running;
    bit          mbist_mode;

    // stream
    logic [63:0] raw_high_prev;
    logic [63:0] raw_low_prev;
    logic [63:0] raw_high;
    logic [63:0] raw_low;
    logic [63:0] filtered_high_prev;
    logic [63:0] filtered_low_prev;
    logic [15:0] vector;
    logic [47:0] entry;
    logic [3:0]  prev_compared;
    int          prev_q [NUM_EDGES];

    // stimulus coverage
    int          found_before;
    int          found_after;
    int          found_in_later_window;
    int          overlap_claimed;

    function new(int number);
      this.number = number;
      windows = new();
      foreach (table_entry[index]) begin
        table_entry[index] = '0;
        table_low_known[index]  = 1'b0;
        table_high_known[index] = 1'b0;
        hist_rise[index]   = '0;
        hist_fall[index]   = '0;
      end
      hist_known            = 1'b0;
      mbist_mode            = 1'b0;
      found_before          = 0;
      found_after           = 0;
      found_in_later_window = 0;
      overlap_claimed       = 0;
      core_reset();
    endfunction

    // rst_n clears every core register; SRAM contents stay.
    function void core_reset();
      windows.clear();
      capture            = 1'b0;
      sticky             = '0;
      first_fail         = '1;
      first_fail_known   = 1'b1;
      cycle_count        = '0;
      cycle_count_known  = 1'b1;
      clear_rise_running = 1'b0;
      clear_fall_running = 1'b0;
      raw_high_prev      = '0;
      raw_low_prev       = '0;
      raw_high           = '0;
      raw_low            = '0;
      filtered_high_prev = '0;
      filtered_low_prev  = '0;
      vector             = '0;
      entry              = '0;
      prev_compared      = '0;
      foreach (prev_q[index]) prev_q[index] = 0;
    endfunction

    // Takes the next word of the stream and returns the grading of the word before it.
    function word_result_t push(logic [127:0] sample, logic [15:0] next_vector);
      word_result_t result;
      logic [63:0]  high_next = sample[63:0];
      logic [63:0]  low_next  = sample[127:64];
      logic [63:0]  filtered_high;
      logic [63:0]  filtered_low;
      logic [63:0]  filtered_high_next;
      logic [63:0]  filtered_low_next;
      logic [127:0] span_high;
      logic [127:0] span_low;

      filtered_high      = filter_word(raw_high_prev[63], raw_high, high_next[0]);
      filtered_low       = filter_word(raw_low_prev[63], raw_low, low_next[0]);
      filtered_high_next = filter_word(raw_high[63], high_next, 1'b0);
      filtered_low_next  = filter_word(raw_low[63], low_next, 1'b0);

      // span index j holds position j - 32
      span_high = {filtered_high_next[31:0], filtered_high, filtered_high_prev[63:32]};
      span_low  = {filtered_low_next[31:0], filtered_low, filtered_low_prev[63:32]};

      result.vector = vector;
      result.entry  = entry;
      for (int edge_index = 0; edge_index < NUM_EDGES; edge_index++) begin
        result.edges[edge_index] = search_edge(edge_index, edge_index < 2 ? span_high : span_low);
      end

      for (int edge_index = 0; edge_index < NUM_EDGES; edge_index++) begin
        prev_compared[edge_index] = vector[VECTOR_COMPARE_LSB + edge_index];
        prev_q[edge_index]        = int'(expected_time(entry, edge_index)) >> 2;
      end

      filtered_high_prev = filtered_high;
      filtered_low_prev  = filtered_low;
      raw_high_prev      = raw_high;
      raw_low_prev       = raw_low;
      raw_high           = high_next;
      raw_low            = low_next;
      vector             = next_vector;
      entry              = table_entry[next_vector[VECTOR_SET_LSB +: 8]];
      return result;
    endfunction

    function edge_result_t search_edge(int edge_index, logic [127:0] span);
      edge_result_t result;
      bit           rising = edge_index == EDGE_HIGH_RISE || edge_index == EDGE_LOW_RISE;
      int           expected = int'(expected_time(entry, edge_index));
      int           q = expected >> 2;
      int           lower = q - 31;
      int           upper = q + 32;
      bit           later_window = 1'b0;

      if (prev_compared[edge_index] && prev_q[edge_index] > q) begin
        lower        = prev_q[edge_index] - 31;
        later_window = 1'b1;
      end

      result          = '0;
      result.compared = vector[VECTOR_COMPARE_LSB + edge_index];
      for (int position = lower; position <= upper; position++) begin
        bit current  = span[position + 32];
        bit previous = span[position + 31];
        if (rising ? (current && !previous) : (!current && previous)) begin
          result.found    = 1'b1;
          result.position = 8'(position);
          result.error    = 10'(4 * position - expected);
          break;
        end
      end

      if (result.compared && result.found) begin
        if (int'(result.position) < 0) found_before++;
        if (int'(result.position) > 63) found_after++;
        if (later_window) found_in_later_window++;
      end
      if (result.compared && later_window && q - 31 < lower) begin
        for (int position = q - 31; position < lower; position++) begin
          bit current  = span[position + 32];
          bit previous = span[position + 31];
          if (rising ? (current && !previous) : (!current && previous)) begin
            overlap_claimed++;
            break;
          end
        end
      end
      return result;
    endfunction

    // histogram update of a taken word
    function void count_histogram(word_result_t result);
      if (!result.vector[VECTOR_HISTOGRAM]) return;
      if (result.edges[EDGE_HIGH_RISE].compared && result.edges[EDGE_HIGH_RISE].found) begin
        int bin = histogram_bin(int'(result.edges[EDGE_HIGH_RISE].error));
        if (hist_rise[bin] != '1) hist_rise[bin]++;
      end
      if (result.edges[EDGE_LOW_FALL].compared && result.edges[EDGE_LOW_FALL].found) begin
        int bin = histogram_bin(int'(result.edges[EDGE_LOW_FALL].error));
        if (hist_fall[bin] != '1) hist_fall[bin]++;
      end
    endfunction

    // REGISTER MAP
    // Predicts a ring access and applies a write. The table and the banks take no access while the
    // capture bit is set or mbist_mode is high.
    function outcome_e access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data,
                              output bit data_known);
      read_data  = '0;
      data_known = 1'b1;
      if (address == CHANNEL_CTRL) begin
        if (write) begin
          if (!capture && data[0]) begin
            cycle_count       = '0;
            cycle_count_known = 1'b1;
          end
          capture = data[0];
        end
        read_data = {31'b0, capture};
        return OUTCOME_OK;
      end
      if (address == CHANNEL_STATUS) begin
        if (write) begin
          sticky           = sticky & ~data[3:0];
          first_fail       = '1;
          first_fail_known = 1'b1;
        end
        read_data = {22'b0, clear_fall_running, clear_rise_running, 4'b0, sticky};
        return OUTCOME_OK;
      end
      if (address == CHANNEL_CYCLE_COUNT) begin
        read_data  = cycle_count;
        data_known = cycle_count_known;
        return write ? OUTCOME_ERROR : OUTCOME_OK;
      end
      if (address == CHANNEL_FIRST_FAIL) begin
        read_data  = first_fail;
        data_known = first_fail_known;
        return write ? OUTCOME_ERROR : OUTCOME_OK;
      end
      if (address == CHANNEL_HIST_CLEAR) begin
        if (!write) begin
          data_known = 1'b0;
          return OUTCOME_UNKNOWN;
        end
        if (capture || mbist_mode) return OUTCOME_ERROR;
        if (data[0]) begin
          foreach (hist_rise[bin]) hist_rise[bin] = '0;
          clear_rise_running = 1'b1;
        end
        if (data[1]) begin
          foreach (hist_fall[bin]) hist_fall[bin] = '0;
          clear_fall_running = 1'b1;
        end
        if (data[1:0] == 2'b11) hist_known = 1'b1;
        return OUTCOME_OK;
      end
      if (address[15:8] == CHANNEL_TABLE_LOW[15:8] || address[15:8] == CHANNEL_TABLE_HIGH[15:8]) begin
        int  index = int'(address[7:0]);
        bit  high  = address[15:8] == CHANNEL_TABLE_HIGH[15:8];
        if (capture || mbist_mode) return OUTCOME_ERROR;
        if (write && high) begin
          table_entry[index][47:32] = data[15:0];
          table_high_known[index]   = 1'b1;
        end else if (write) begin
          table_entry[index][31:0] = data;
          table_low_known[index]   = 1'b1;
        end
        read_data  = high ? {16'b0, table_entry[index][47:32]} : table_entry[index][31:0];
        data_known = high ? table_high_known[index] : table_low_known[index];
        return OUTCOME_OK;
      end
      if (address[15:8] == CHANNEL_WINDOW[15:8] && address[7] == 1'b0 && int'(address[2:0]) < NUM_WINDOWS) begin
        int set    = int'(address[6:3]);
        int window = int'(address[2:0]);
        if (write) windows.value[set][window] = data & 32'h01FF_01FF;
        read_data = windows.value[set][window];
        return OUTCOME_OK;
      end
      if (address[15:8] == CHANNEL_HIST_RISE[15:8] || address[15:8] == CHANNEL_HIST_FALL[15:8]) begin
        int bin = int'(address[7:0]);
        if (write || capture || mbist_mode) return OUTCOME_ERROR;
        read_data  = address[15:8] == CHANNEL_HIST_RISE[15:8] ? hist_rise[bin] : hist_fall[bin];
        data_known = hist_known;
        return OUTCOME_OK;
      end
      return OUTCOME_ERROR;
    endfunction
  endclass

  // RETURN BUFFER AND OUTPUT STAGE
  // One call per clk edge. The decision uses the state before the edge, as the buffer control does.
  // With two ports the buffer reads in every cycle that the output stage has room, write or not, and
  // drop mode ends at 224 words or fewer.
  localparam int BUFFER_RESUME_TWO_PORT = 224;

  class return_model;
    bit           two_port;
    int           resume;
    bit           merge_valid;
    logic [127:0] merge_word;
    logic [127:0] buffer [$];
    bit           gap_pending;
    logic [31:0]  gap_count;
    bit           drop_mode;
    bit           cut_valid;
    logic [127:0] cut_word;
    bit           read_valid;
    logic [127:0] read_word;
    bit           capture_valid;
    logic [127:0] capture_word;
    logic [127:0] output_stage [$];
    logic [31:0]  drop_count;
    bit           overflow;
    logic [127:0] expected [$];   // decided order of the stream, still to be transferred
    int           words_dropped;
    int           gap_words;
    int           buffered_writes;
    int           buffer_peak;
    string        fault;

    function new(bit two_port = 1'b0);
      this.two_port   = two_port;
      resume          = two_port ? BUFFER_RESUME_TWO_PORT : BUFFER_RESUME;
      words_dropped   = 0;
      gap_words       = 0;
      buffered_writes = 0;
      buffer_peak     = 0;
      reset();
    endfunction

    function void reset();
      merge_valid     = 1'b0;
      merge_word      = '0;
      buffer.delete();
      gap_pending     = 1'b0;
      gap_count       = '0;
      drop_mode       = 1'b0;
      cut_valid       = 1'b0;
      cut_word        = '0;
      read_valid      = 1'b0;
      read_word       = '0;
      capture_valid   = 1'b0;
      capture_word    = '0;
      output_stage.delete();
      drop_count      = '0;
      overflow        = 1'b0;
      expected.delete();
      fault           = "";
    endfunction

    function bit ret_valid();
      return output_stage.size() > 0;
    endfunction

    function logic [127:0] ret_data();
      return output_stage.size() > 0 ? output_stage[0] : '0;
    endfunction

    function logic [31:0] buffer_status();
      return {14'b0, drop_mode, overflow, 7'b0, 9'(buffer.size())};
    endfunction

    function bit idle();
      return !merge_valid && buffer.size() == 0 && !gap_pending && !cut_valid && !read_valid &&
             !capture_valid && output_stage.size() == 0;
    endfunction

    function void count_drop();
      if (drop_count != '1) drop_count++;
      if (gap_count != '1) gap_count++;
      overflow = 1'b1;
      words_dropped++;
    endfunction

    function void step(bit ready, bit next_valid, logic [127:0] next_word);
      bit           transfer = output_stage.size() > 0 && ready;
      bit           room = output_stage.size() + int'(cut_valid) + int'(read_valid) + int'(capture_valid) + 1 <=
                           OUTPUT_SLOTS;
      int           count = buffer.size();
      bit           cut = 1'b0;
      bit           write = 1'b0;
      bit           read = 1'b0;
      logic [127:0] write_word = '0;
      bit           next_drop_mode = drop_mode;
      bit           next_gap_pending = gap_pending;

      // decision for the merged word
      if (merge_valid) begin
        if (count == 0 && !gap_pending && !drop_mode && room) begin
          cut = 1'b1;
        end else if (drop_mode || count == BUFFER_DEPTH) begin
          if (!drop_mode) begin
            next_drop_mode   = 1'b1;
            next_gap_pending = 1'b1;
            gap_count        = '0;
          end
          count_drop();
        end else if (gap_pending) begin
          count_drop();
          write            = 1'b1;
          write_word       = gap_word(gap_count);
          next_gap_pending = 1'b0;
          gap_words++;
        end else begin
          write      = 1'b1;
          write_word = merge_word;
        end
      end

      // cycles without a write
      if (!write && gap_pending && count < BUFFER_DEPTH && !drop_mode) begin
        write            = 1'b1;
        write_word       = gap_word(gap_count);
        next_gap_pending = 1'b0;
        gap_words++;
      end
      if ((!write || two_port) && count > 0 && room) read = 1'b1;

      // Drop mode ends at the edge that leaves the resume level or fewer, so the next arriving word brings
      // the gap word.
      if (next_drop_mode && count + int'(write) - int'(read) <= resume) next_drop_mode = 1'b0;

      // edge
      if (transfer) void'(output_stage.pop_front());
      if (capture_valid) output_stage.push_back(capture_word);
      if (cut_valid) output_stage.push_back(cut_word);
      if (output_stage.size() > OUTPUT_SLOTS && fault == "") fault = "output stage over four words";

      capture_valid = read_valid;
      capture_word  = read_word;
      read_valid    = read;
      if (read) read_word = buffer.pop_front();
      cut_valid = cut;
      if (cut) begin
        cut_word = merge_word;
        expected.push_back(merge_word);
      end
      if (write) begin
        buffer.push_back(write_word);
        expected.push_back(write_word);
        buffered_writes++;
      end
      if (buffer.size() > buffer_peak) buffer_peak = buffer.size();
      gap_pending = next_gap_pending;
      drop_mode   = next_drop_mode;
      merge_valid = next_valid;
      merge_word  = next_word;
    endfunction
  endclass

endpackage
