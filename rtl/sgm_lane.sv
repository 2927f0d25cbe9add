// One disparity lane of a slice. The lane holds two stages of the right census chain, forms the matching cost of
// its disparity, runs its part of the left-path loop and computes its three vertical path costs from the offsets
// of the previous row. Per-pair state runs on gated clocks that tick only on the slots of its own pair, while the
// slot's own data moves down a pipeline that advances every cycle, named by stage (_s5 is the slot in S5).
module sgm_lane
  import sgm_pkg::*;
#(
  localparam int WORD_BITS = 3 * OFFSET_BITS
) (
  input  logic                            clk,
  input  logic                            chain_clk,
  input  logic [1:0]                      pair_clk,
  input  logic [1:0]                      window_clk,

  // census chain and matching cost
  input  logic [CENSUS_BITS-1:0]          chain_in,
  output logic [CENSUS_BITS-1:0]          chain_out,
  input  logic [CENSUS_BITS-1:0]          census_s1,
  input  logic                            right_absent_s1,

  // left path, cycle A
  input  logic                            pair_s1,
  input  logic [PENALTY_BITS-1:0]         p1_s1,
  input  logic [PATH_BITS-1:0]            lower_left,
  input  logic [PATH_BITS-1:0]            upper_left,
  output logic [PATH_BITS-1:0]            left_current,

  // left path, cycle B
  input  logic [PATH_BITS-1:0]            minimum_left_s2,
  input  logic [PATH_BITS:0]              threshold_left_s2,
  input  logic [PENALTY_BITS-1:0]         base_offset_s2,
  input  logic                            force_base_s2,
  output logic [PATH_BITS-1:0]            left_new,
  output logic [1:0][PATH_BITS-1:0]       left_stored,

  // offsets of the previous row
  input  logic [WORD_BITS-1:0]            read_data,
  input  logic                            pair_s3,
  input  logic                            row_first_s3,
  input  logic                            column_first_s3,
  input  logic                            column_last_s3,
  output logic [WORD_BITS-1:0]            offsets_s4,
  output logic [WORD_BITS-1:0]            offsets_s5,
  input  logic [WORD_BITS-1:0]            lower_offsets_s5,
  input  logic [WORD_BITS-1:0]            upper_offsets_s5,

  // vertical paths and sum
  input  logic                            pair_s4,
  input  logic [PENALTY_BITS-1:0]         p1_s5,
  input  logic [PENALTY_BITS-1:0]         p2_s5,
  output logic [2:0][PATH_BITS-1:0]       vertical_s6,
  output logic [COST_BITS-1:0]            cost_sum_s7,
  input  logic [2:0][PATH_BITS-1:0]       minimum_vertical_s9,
  input  logic [PENALTY_BITS-1:0]         p2_s9,
  output logic [WORD_BITS-1:0]            offsets_new_s10
);

  localparam int MATCH_BITS = $clog2(CENSUS_BITS + 1);

  // census chain, stage 2j and 2j + 1
  logic [CENSUS_BITS-1:0] chain_even;
  logic [CENSUS_BITS-1:0] chain_odd;

  always_ff @(posedge chain_clk) begin
    chain_even <= chain_in;
    chain_odd <= chain_even;
  end

  assign chain_out = chain_odd;

  // matching cost
  logic [CENSUS_BITS-1:0] difference;
  logic [MATCH_BITS-1:0]  distance;
  logic [MATCH_BITS-1:0]  match_s2;
  logic [MATCH_BITS-1:0]  match_s3;
  logic [MATCH_BITS-1:0]  match_s4;
  logic [MATCH_BITS-1:0]  match_s5;

  assign difference = census_s1 ^ chain_even;

  always_comb begin
    distance = '0;
    for (int i = 0; i < CENSUS_BITS; i++) begin
      distance = distance + MATCH_BITS'(difference[i]);
    end
  end

  always_ff @(posedge clk) begin
    match_s2 <= right_absent_s1 ? MATCH_BITS'(CENSUS_BITS) : distance;
    match_s3 <= match_s2;
    match_s4 <= match_s3;
    match_s5 <= match_s4;
  end

  // cycle A
  logic [PATH_BITS-1:0] neighbour_left;
  logic [PATH_BITS:0]   neighbour_cost;
  logic [PATH_BITS-1:0] transition;
  logic [PATH_BITS-1:0] transition_s2;

  assign left_current = pair_s1 ? left_stored[1] : left_stored[0];

  always_comb begin
    neighbour_left = (upper_left < lower_left) ? upper_left : lower_left;
    neighbour_cost = {1'b0, neighbour_left} + (PATH_BITS + 1)'(p1_s1);
    transition = (neighbour_cost < {1'b0, left_current}) ? neighbour_cost[PATH_BITS-1:0] : left_current;
  end

  always_ff @(posedge clk) begin
    transition_s2 <= transition;
  end

  // cycle B
  // Costs stay at or below 55, so the sum R - m + C wraps around in PATH_BITS and still comes out exact.
  logic                 clamp;
  logic [PATH_BITS-1:0] base;
  logic [PATH_BITS-1:0] through;

  always_comb begin
    clamp = force_base_s2 || ({1'b0, transition_s2} > threshold_left_s2);
    base = PATH_BITS'(match_s2) + PATH_BITS'(base_offset_s2);
    through = transition_s2 + PATH_BITS'(match_s2) - minimum_left_s2;
    left_new = clamp ? base : through;
  end

  for (genvar p = 0; p < 2; p++) begin : g_left_state
    logic [PATH_BITS-1:0] stored;

    always_ff @(posedge pair_clk[p]) begin
      stored <= left_new;
    end

    assign left_stored[p] = stored;
  end

  // left cost of the slot
  // The next slot of the same pair writes its register at the end of our S4 at the earliest, so we read it in S4.
  logic [PATH_BITS-1:0] left_s5;
  logic [PATH_BITS-1:0] left_s6;

  always_ff @(posedge clk) begin
    left_s5 <= pair_s4 ? left_stored[1] : left_stored[0];
    left_s6 <= left_s5;
  end

  // offset capture
  logic [WORD_BITS-1:0] capture_s3;

  always_ff @(posedge clk) begin
    capture_s3 <= read_data;
  end

  // offset windows, columns x - 1 and x
  logic [1:0][OFFSET_BITS-1:0] window_up_left;
  logic [1:0][OFFSET_BITS-1:0] window_up;

  for (genvar p = 0; p < 2; p++) begin : g_window
    logic [OFFSET_BITS-1:0]   previous;
    logic [2*OFFSET_BITS-1:0] current;

    always_ff @(posedge window_clk[p]) begin
      previous <= current[OFFSET_BITS-1:0];
      current <= capture_s3[2*OFFSET_BITS-1:0];
    end

    assign window_up_left[p] = previous;
    assign window_up[p] = current[2*OFFSET_BITS-1:OFFSET_BITS];
  end

  // border forcing
  logic [OFFSET_BITS-1:0] up_left_s3;
  logic [OFFSET_BITS-1:0] up_s3;
  logic [OFFSET_BITS-1:0] up_right_s3;

  always_comb begin
    up_left_s3 = pair_s3 ? window_up_left[1] : window_up_left[0];
    up_s3 = pair_s3 ? window_up[1] : window_up[0];
    up_right_s3 = capture_s3[WORD_BITS-1:2*OFFSET_BITS];
    if (row_first_s3 || column_first_s3) begin
      up_left_s3 = '0;
    end
    if (row_first_s3) begin
      up_s3 = '0;
    end
    if (row_first_s3 || column_last_s3) begin
      up_right_s3 = '0;
    end
  end

  always_ff @(posedge clk) begin
    offsets_s4 <= {up_right_s3, up_s3, up_left_s3};
    offsets_s5 <= offsets_s4;
  end

  // vertical path costs
  logic [2:0][PATH_BITS-1:0] vertical;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [OFFSET_BITS-1:0] own;
      logic [OFFSET_BITS-1:0] lower;
      logic [OFFSET_BITS-1:0] upper;
      logic [OFFSET_BITS-1:0] neighbour;
      logic [OFFSET_BITS:0]   neighbour_step;
      logic [OFFSET_BITS-1:0] own_clamped;
      logic [OFFSET_BITS-1:0] term;
      own = offsets_s5[OFFSET_BITS * k +: OFFSET_BITS];
      lower = lower_offsets_s5[OFFSET_BITS * k +: OFFSET_BITS];
      upper = upper_offsets_s5[OFFSET_BITS * k +: OFFSET_BITS];
      neighbour = (upper < lower) ? upper : lower;
      neighbour_step = {1'b0, neighbour} + (OFFSET_BITS + 1)'(p1_s5);
      own_clamped = (p2_s5 < own) ? p2_s5 : own;
      term = (neighbour_step < {1'b0, own_clamped}) ? neighbour_step[OFFSET_BITS-1:0] : own_clamped;
      vertical[k] = PATH_BITS'(match_s5) + PATH_BITS'(term);
    end
  end

  // delay line to the returning minima
  logic [2:0][PATH_BITS-1:0] vertical_s7;
  logic [2:0][PATH_BITS-1:0] vertical_s8;
  logic [2:0][PATH_BITS-1:0] vertical_s9;

  always_ff @(posedge clk) begin
    vertical_s6 <= vertical;
    vertical_s7 <= vertical_s6;
    vertical_s8 <= vertical_s7;
    vertical_s9 <= vertical_s8;
  end

  // sum of the four paths
  always_ff @(posedge clk) begin
    cost_sum_s7 <= COST_BITS'(left_s6) + COST_BITS'(vertical_s6[0]) + COST_BITS'(vertical_s6[1]) + COST_BITS'(vertical_s6[2]);
  end

  // new offsets
  logic [2:0][OFFSET_BITS-1:0] offsets_new;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [PATH_BITS-1:0] excess;
      excess = vertical_s9[k] - minimum_vertical_s9[k];
      offsets_new[k] = (excess > PATH_BITS'(p2_s9)) ? p2_s9 : excess[OFFSET_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    offsets_new_s10 <= offsets_new;
  end

endmodule
