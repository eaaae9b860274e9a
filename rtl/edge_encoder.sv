// Finds each expected edge's first transition inside its search window.
module edge_encoder
  import tmu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 edge_rst_n,      // asserted at a clk edge
  input  logic                 test_mode,
  input  logic                 enable,

  // WORD K AT EDGE 2
  input  logic [3:0]           compare_2,
  input  logic                 capture_2,
  input  logic                 histogram_2,
  input  logic                 taken_2,
  input  logic [31:0]          count_2,

  // SPAN AND ENTRY AT EDGE 3
  input  logic [SPAN-1:0]      next_high,       // span being formed for edge 3
  input  logic [SPAN-1:0]      next_low,
  input  logic [SPAN-1:0]      span_high,
  input  logic [SPAN-1:0]      span_low,
  input  logic [47:0]          entry,
  output logic                 taken_3,

  // RESULT AT EDGE 4
  output logic [3:0]           found_4,
  output logic [3:0][6:0]      position_4,       // strobe position + 32
  output logic [3:0][7:0]      expected_4,
  output logic [3:0]           rise_set_4,
  output logic [3:0]           fall_set_4,
  output logic [3:0]           compare_4,
  output logic                 capture_4,
  output logic                 histogram_4,
  output logic                 taken_4,
  output logic [31:0]          count_4
);

  localparam int HALF = SPAN / 2;

  logic                  gated_clk;
  logic [3:0]            compare_3;
  logic                  capture_3;
  logic                  histogram_3;
  logic [31:0]           count_3;
  logic [3:0][7:0]       expected;
  logic [3:0][SPAN-1:0]  transitions;
  logic [3:0][SPAN-1:0]  next_transitions;
  logic [3:0]            late_any_3;
  logic [3:0][5:0]       late_index_3;
  logic [3:0]            found;
  logic [3:0][6:0]       position;

  // Rising or falling transitions, bit j set when strobe j - 1 differs from j.
  function automatic logic [SPAN-1:0] edges_of(logic [SPAN-1:0] span, logic rising);
    logic [SPAN-1:0] previous;
    previous = {span[SPAN-2:0], 1'b0};
    return rising ? (span & ~previous) : (~span & previous);
  endfunction

  // Lower bound of the window as a mask of the first half of the span: bit j
  // is in when j > q, and also j > q' when the previous word compared this
  // edge. Both thermometers are decoded apart, so no compare of q with q'
  // stands in the path from the table.
  function automatic logic [HALF-1:0] lower_mask_of(logic [5:0] quarter, logic [5:0] earlier, logic follows);
    logic [HALF-1:0] mask;
    for (int bit_index = 0; bit_index < HALF; bit_index++) begin
      mask[bit_index] = (6'(bit_index) > quarter) & (~follows | (6'(bit_index) > earlier));
    end
    return mask;
  endfunction

  // Half-span bits whose index has a given bit set, one row per index bit.
  function automatic logic [5:0][HALF-1:0] index_columns();
    logic [5:0][HALF-1:0] columns;
    for (int bit_index = 0; bit_index < HALF; bit_index++) begin
      columns[0][bit_index] = bit_index[0];
      columns[1][bit_index] = bit_index[1];
      columns[2][bit_index] = bit_index[2];
      columns[3][bit_index] = bit_index[3];
      columns[4][bit_index] = bit_index[4];
      columns[5][bit_index] = bit_index[5];
    end
    return columns;
  endfunction

  localparam logic [5:0][HALF-1:0] INDEX_COLUMNS = index_columns();

  // Lowest set bit, through a prefix OR so that the depth grows with log2 of the width.
  function automatic logic [5:0] lowest_of(logic [HALF-1:0] bits);
    logic [HALF-1:0] below;
    logic [HALF-1:0] lowest;
    logic [5:0]      index;
    below = {bits[HALF-2:0], 1'b0};
    for (int step = 1; step < HALF; step = step * 2) begin
      below = below | (below << step);
    end
    lowest = bits & ~below;
    for (int index_bit = 0; index_bit < 6; index_bit++) begin
      index[index_bit] = |(lowest & INDEX_COLUMNS[index_bit]);
    end
    return index;
  endfunction

  // The gate opens for the reset at a clk edge, so the registers without an
  // asynchronous clear behind it see only whole clock pulses.
  clock_gate u_gate (
    .clk         (clk),
    .rst_n       (edge_rst_n),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // LATE HALF SEARCH
  // The second half of the span depends on the filter alone, so its first
  // transition is found one cycle early, from the span as it is formed.
  assign next_transitions[EDGE_HIGH_RISE] = edges_of(next_high, 1'b1);
  assign next_transitions[EDGE_HIGH_FALL] = edges_of(next_high, 1'b0);
  assign next_transitions[EDGE_LOW_RISE] = edges_of(next_low, 1'b1);
  assign next_transitions[EDGE_LOW_FALL] = edges_of(next_low, 1'b0);

  // EDGE 3
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_3 <= '0;
      capture_3 <= 1'b0;
      histogram_3 <= 1'b0;
      count_3 <= '0;
      late_any_3 <= '0;
      late_index_3 <= '0;
    end else begin
      compare_3 <= compare_2;
      capture_3 <= capture_2;
      histogram_3 <= histogram_2;
      count_3 <= count_2;
      for (int edge_index = 0; edge_index < NUM_EDGES; edge_index++) begin
        late_any_3[edge_index] <= |next_transitions[edge_index][SPAN-1:HALF];
        late_index_3[edge_index] <= lowest_of(next_transitions[edge_index][SPAN-1:HALF]);
      end
    end
  end

  // SEARCH
  // The edge 4 registers still hold word k - 1, so they give its expected
  // strobes and compare enables for the lower bound of the window.
  assign expected[EDGE_HIGH_RISE] = entry[ENTRY_HIGH_RISE_LSB +: 8];
  assign expected[EDGE_HIGH_FALL] = entry[ENTRY_HIGH_FALL_LSB +: 8];
  assign expected[EDGE_LOW_RISE] = entry[ENTRY_LOW_RISE_LSB +: 8];
  assign expected[EDGE_LOW_FALL] = entry[ENTRY_LOW_FALL_LSB +: 8];

  assign transitions[EDGE_HIGH_RISE] = edges_of(span_high, 1'b1);
  assign transitions[EDGE_HIGH_FALL] = edges_of(span_high, 1'b0);
  assign transitions[EDGE_LOW_RISE] = edges_of(span_low, 1'b1);
  assign transitions[EDGE_LOW_FALL] = edges_of(span_low, 1'b0);

  // The window always holds bit 64, so a transition in the first half wins
  // if there is one. In the second half only the upper bound q + 64 counts.
  always_comb begin
    for (int edge_index = 0; edge_index < NUM_EDGES; edge_index++) begin
      logic [HALF-1:0] early;
      logic            late_found;
      early = transitions[edge_index][HALF-1:0] & lower_mask_of(expected[edge_index][7:2],
                                                                expected_4[edge_index][7:2],
                                                                compare_4[edge_index]);
      late_found = late_any_3[edge_index] & (late_index_3[edge_index] <= expected[edge_index][7:2]);
      found[edge_index] = (|early) | late_found;
      position[edge_index] = (|early) ? {1'b0, lowest_of(early)} : {1'b1, late_index_3[edge_index]};
    end
  end

  // TAKEN BITS
  // They open the pipeline clock, so they take the reset at a clk edge.
  always_ff @(posedge gated_clk) begin
    if (!edge_rst_n) begin
      taken_3 <= 1'b0;
      taken_4 <= 1'b0;
    end else begin
      taken_3 <= taken_2;
      taken_4 <= taken_3;
    end
  end

  // EDGE 4
  // Position and expected time have no reset: they form the histogram bins,
  // and an asynchronous clear could leave a mixed bin in the registers in
  // front of the banks.
  always_ff @(posedge gated_clk) begin
    position_4 <= position;
    expected_4 <= expected;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      found_4 <= '0;
      rise_set_4 <= '0;
      fall_set_4 <= '0;
      compare_4 <= '0;
      capture_4 <= 1'b0;
      histogram_4 <= 1'b0;
      count_4 <= '0;
    end else begin
      found_4 <= found;
      rise_set_4 <= entry[ENTRY_RISE_SET_LSB +: 4];
      fall_set_4 <= entry[ENTRY_FALL_SET_LSB +: 4];
      compare_4 <= compare_3;
      capture_4 <= capture_3;
      histogram_4 <= histogram_3;
      count_4 <= count_3;
    end
  end

endmodule
