// Hardened slice of LANES disparity lanes. The slice carries the right census chain through its lanes, closes
// the left-path loop with the top in two register stages (cycle A in S1, cycle B in S2) and keeps the previous
// row of the three vertical paths as offsets in its SRAMs, two lanes per SRAM. Per-pair state runs on clock gates
// opened by the slots of its pair, and everything else moves down the pipeline every cycle with a valid bit.
module sgm_slice
  import sgm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [4:0]                  cfg_base,
  input  logic [PENALTY_BITS-1:0]     cfg_p1,
  input  logic [PENALTY_BITS-1:0]     cfg_p2,

  input  logic                        cen_valid,
  input  logic                        cen_pair,
  input  logic [COLUMN_BITS-1:0]      cen_column,
  input  logic                        cen_row_first,
  input  logic                        cen_column_last,
  input  logic                        cen_frame_first,
  input  logic [CENSUS_BITS-1:0]      cen_census,

  input  logic [CENSUS_BITS-1:0]      chain_in_census,
  output logic [CENSUS_BITS-1:0]      chain_out_census,

  output logic [PATH_BITS-1:0]        min_out_left,
  input  logic [PATH_BITS-1:0]        min_in_left,
  output logic [PATH_BITS-1:0]        nbr_lo_out_left,
  input  logic [PATH_BITS-1:0]        nbr_lo_in_left,
  output logic [PATH_BITS-1:0]        nbr_hi_out_left,
  input  logic [PATH_BITS-1:0]        nbr_hi_in_left,

  output logic [3*OFFSET_BITS-1:0]    nbr_lo_out_offset,
  input  logic [3*OFFSET_BITS-1:0]    nbr_lo_in_offset,
  output logic [3*OFFSET_BITS-1:0]    nbr_hi_out_offset,
  input  logic [3*OFFSET_BITS-1:0]    nbr_hi_in_offset,

  output logic [PATH_BITS-1:0]        min_out_up_left,
  output logic [PATH_BITS-1:0]        min_out_up,
  output logic [PATH_BITS-1:0]        min_out_up_right,
  input  logic [PATH_BITS-1:0]        min_in_up_left,
  input  logic [PATH_BITS-1:0]        min_in_up,
  input  logic [PATH_BITS-1:0]        min_in_up_right,

  output logic [COST_BITS*LANES-1:0]  cost_sum,

  input  logic                        scan_en,
  input  logic                        scan_in,
  output logic                        scan_out
);

  // Path costs never exceed 24 + 31 = 55, so they and their minima take PATH_BITS = 6 bits, ports included.
  // The all-ones neighbours at the ends of the range read as 63, which is never selected.
  localparam int WORD_BITS = 3 * OFFSET_BITS;
  localparam int LANE_PAIRS = (LANES + 1) / 2;

  // scan chains are stitched after synthesis
  assign scan_out = 1'b0;

  // pipeline control
  logic [10:1]                    valid_stage;
  logic                           pair_s1;
  logic [COLUMN_BITS-1:0]         column_s1;
  logic                           row_first_s1;
  logic                           column_last_s1;
  logic                           frame_first_s1;
  logic [CENSUS_BITS-1:0]         census_s1;
  logic [10:2]                    pair_stage;
  logic [10:2][COLUMN_BITS-1:0]   column_stage;
  logic [3:2]                     row_first_stage;
  logic [3:2]                     column_last_stage;
  logic [8:2]                     frame_first_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[9:1], cen_valid};
    end
  end

  // port registers
  logic chain_clk;

  sgm_clock_gate u_chain_gate (
    .clk(clk),
    .enable(cen_valid),
    .test_enable(scan_en),
    .gated_clk(chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    pair_s1 <= cen_pair;
    column_s1 <= cen_column;
    row_first_s1 <= cen_row_first;
    column_last_s1 <= cen_column_last;
    frame_first_s1 <= cen_frame_first;
    census_s1 <= cen_census;
  end

  always_ff @(posedge clk) begin
    pair_stage <= {pair_stage[9:2], pair_s1};
    column_stage <= {column_stage[9:2], column_s1};
    row_first_stage <= {row_first_stage[2], row_first_s1};
    column_last_stage <= {column_last_stage[2], column_last_s1};
    frame_first_stage <= {frame_first_stage[7:2], frame_first_s1};
  end

  // settings copies, loaded when the frame's first slot enters the stage
  logic [PENALTY_BITS-1:0] p1_s1;
  logic [PENALTY_BITS-1:0] p2_s2;
  logic [PENALTY_BITS-1:0] p1_s5;
  logic [PENALTY_BITS-1:0] p2_s5;
  logic [PENALTY_BITS-1:0] p2_s9;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_s1 <= '0;
    end else if (cen_valid && cen_frame_first) begin
      p1_s1 <= cfg_p1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_s2 <= '0;
    end else if (valid_stage[1] && frame_first_s1) begin
      p2_s2 <= cfg_p2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_s5 <= '0;
      p2_s5 <= '0;
    end else if (valid_stage[4] && frame_first_stage[4]) begin
      p1_s5 <= cfg_p1;
      p2_s5 <= cfg_p2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_s9 <= '0;
    end else if (valid_stage[8] && frame_first_stage[8]) begin
      p2_s9 <= cfg_p2;
    end
  end

  // per-pair clock gates
  logic [1:0] pair_clk;
  logic [1:0] window_clk;

  for (genvar g = 0; g < 2; g++) begin : g_pair_gate
    sgm_clock_gate u_left_gate (
      .clk(clk),
      .enable(valid_stage[2] && pair_stage[2] == 1'(g)),
      .test_enable(scan_en),
      .gated_clk(pair_clk[g])
    );

    sgm_clock_gate u_window_gate (
      .clk(clk),
      .enable(valid_stage[3] && pair_stage[3] == 1'(g)),
      .test_enable(scan_en),
      .gated_clk(window_clk[g])
    );
  end

  // lanes without a right pixel, x < cfg_base + j
  logic [COLUMN_BITS:0] column_offset_s1;
  logic [LANES-1:0]     right_absent_s1;

  assign column_offset_s1 = {1'b0, column_s1} - (COLUMN_BITS + 1)'(cfg_base);

  for (genvar j = 0; j < LANES; j++) begin : g_absent
    assign right_absent_s1[j] = $signed(column_offset_s1) < $signed((COLUMN_BITS + 1)'(j));
  end

  // cycle B operands
  logic                    column_first_s2;
  logic [PATH_BITS-1:0]    minimum_left_s2;
  logic [PATH_BITS:0]      threshold_left_s2;
  logic [PENALTY_BITS-1:0] base_offset_s2;

  assign column_first_s2 = column_stage[2] == '0;
  assign minimum_left_s2 = min_in_left;
  assign threshold_left_s2 = {1'b0, minimum_left_s2} + (PATH_BITS + 1)'(p2_s2);
  assign base_offset_s2 = column_first_s2 ? '0 : p2_s2;

  // offset forcing flags
  logic column_first_s3;

  assign column_first_s3 = column_stage[3] == '0;

  // neighbour offsets in
  logic [WORD_BITS-1:0] lower_offsets_s5;
  logic [WORD_BITS-1:0] upper_offsets_s5;

  always_ff @(posedge clk) begin
    lower_offsets_s5 <= nbr_lo_in_offset;
    upper_offsets_s5 <= nbr_hi_in_offset;
  end

  // vertical minima in
  logic [2:0][PATH_BITS-1:0] minimum_vertical_s9;

  always_ff @(posedge clk) begin
    minimum_vertical_s9[0] <= min_in_up_left;
    minimum_vertical_s9[1] <= min_in_up;
    minimum_vertical_s9[2] <= min_in_up_right;
  end

  // lane band
  // Index j + 1 of each band array is lane j, and the two ends hold the neighbouring slices' lanes.
  logic [LANES:0][CENSUS_BITS-1:0]      chain_band;
  logic [LANES+1:0][PATH_BITS-1:0]      left_band;
  logic [LANES+1:0][WORD_BITS-1:0]      offset_band;
  logic [LANES-1:0][PATH_BITS-1:0]      left_new;
  logic [LANES-1:0][1:0][PATH_BITS-1:0] left_stored;
  logic [LANES-1:0][WORD_BITS-1:0]      offsets_s4;
  logic [LANES-1:0][2:0][PATH_BITS-1:0] vertical_s6;
  logic [LANES-1:0][WORD_BITS-1:0]      offsets_new_s10;
  logic [LANE_PAIRS-1:0][31:0]          read_data;

  assign chain_band[0] = chain_in_census;
  assign chain_out_census = chain_band[LANES];
  assign left_band[0] = nbr_lo_in_left;
  assign left_band[LANES+1] = nbr_hi_in_left;
  assign offset_band[0] = lower_offsets_s5;
  assign offset_band[LANES+1] = upper_offsets_s5;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    sgm_lane u_lane (
      .clk(clk),
      .chain_clk(chain_clk),
      .pair_clk(pair_clk),
      .window_clk(window_clk),
      .chain_in(chain_band[j]),
      .chain_out(chain_band[j + 1]),
      .census_s1(census_s1),
      .right_absent_s1(right_absent_s1[j]),
      .pair_s1(pair_s1),
      .p1_s1(p1_s1),
      .lower_left(left_band[j]),
      .upper_left(left_band[j + 2]),
      .left_current(left_band[j + 1]),
      .minimum_left_s2(minimum_left_s2),
      .threshold_left_s2(threshold_left_s2),
      .base_offset_s2(base_offset_s2),
      .force_base_s2(column_first_s2),
      .left_new(left_new[j]),
      .left_stored(left_stored[j]),
      .read_data(read_data[j / 2][WORD_BITS * (j % 2) +: WORD_BITS]),
      .pair_s3(pair_stage[3]),
      .row_first_s3(row_first_stage[3]),
      .column_first_s3(column_first_s3),
      .column_last_s3(column_last_stage[3]),
      .offsets_s4(offsets_s4[j]),
      .offsets_s5(offset_band[j + 1]),
      .lower_offsets_s5(offset_band[j]),
      .upper_offsets_s5(offset_band[j + 2]),
      .pair_s4(pair_stage[4]),
      .p1_s5(p1_s5),
      .p2_s5(p2_s5),
      .vertical_s6(vertical_s6[j]),
      .cost_sum_s7(cost_sum[COST_BITS * j +: COST_BITS]),
      .minimum_vertical_s9(minimum_vertical_s9),
      .p2_s9(p2_s9),
      .offsets_new_s10(offsets_new_s10[j])
    );
  end

  // offset memories, two lanes each
  logic [COLUMN_BITS:0] read_address_s1;
  logic [COLUMN_BITS:0] write_address_s10;

  assign read_address_s1 = {pair_s1, column_last_s1 ? COLUMN_BITS'(0) : column_s1 + 1'b1};
  assign write_address_s10 = {pair_stage[10], column_stage[10]};

  for (genvar s = 0; s < LANE_PAIRS; s++) begin : g_memory
    logic [31:0] write_data;

    if (2 * s + 1 < LANES) begin : g_two
      assign write_data = {(32 - 2 * WORD_BITS)'(0), offsets_new_s10[2 * s + 1], offsets_new_s10[2 * s]};
    end else begin : g_one
      assign write_data = {(32 - WORD_BITS)'(0), offsets_new_s10[2 * s]};
    end

    sgm_sram_2p u_memory (
      .clk(clk),
      .write_enable(valid_stage[10]),
      .write_address(write_address_s10),
      .write_data(write_data),
      .read_enable(valid_stage[1]),
      .read_address(read_address_s1),
      .read_data(read_data[s])
    );
  end

  // left costs for the next cycle A
  // Every register of this group loads on the port edge with the value that the lanes will read in the next
  // cycle A, which is the new cost when the slot in cycle B belongs to the same pair as the slot on the port.
  logic                            refresh;
  logic [LANES-1:0][PATH_BITS-1:0] left_next;

  assign refresh = valid_stage[2] && pair_stage[2] == cen_pair;

  for (genvar j = 0; j < LANES; j++) begin : g_left_next
    assign left_next[j] = refresh ? left_new[j] : (cen_pair ? left_stored[j][1] : left_stored[j][0]);
  end

  // left path minimum
  // The first level of the tree runs in cycle B into the lane pairs' registers, which keeps cycle A at two levels.
  logic [LANE_PAIRS-1:0][PATH_BITS-1:0] pair_minimum_next;
  logic [LANE_PAIRS-1:0][PATH_BITS-1:0] pair_minimum;
  logic [PATH_BITS-1:0]                 minimum_left_s1;

  for (genvar i = 0; i < LANE_PAIRS; i++) begin : g_pair_minimum
    if (2 * i + 1 < LANES) begin : g_two
      assign pair_minimum_next[i] = (left_next[2 * i + 1] < left_next[2 * i]) ? left_next[2 * i + 1] : left_next[2 * i];
    end else begin : g_one
      assign pair_minimum_next[i] = left_next[2 * i];
    end
  end

  always_ff @(posedge chain_clk) begin
    pair_minimum <= pair_minimum_next;
  end

  sgm_min_select #(
    .COUNT(LANE_PAIRS),
    .WIDTH(PATH_BITS)
  ) u_left_tree (
    .values(pair_minimum),
    .minimum(minimum_left_s1)
  );

  assign min_out_left = minimum_left_s1;

  // boundary lanes' left costs for the neighbouring slices
  logic [PATH_BITS-1:0] lower_copy;
  logic [PATH_BITS-1:0] upper_copy;

  always_ff @(posedge chain_clk) begin
    lower_copy <= left_next[0];
    upper_copy <= left_next[LANES-1];
  end

  assign nbr_lo_out_left = lower_copy;
  assign nbr_hi_out_left = upper_copy;

  // boundary lanes' offsets
  assign nbr_lo_out_offset = offsets_s4[0];
  assign nbr_hi_out_offset = offsets_s4[LANES-1];

  // vertical minima out
  logic [2:0][PATH_BITS-1:0] minimum_vertical_s7;

  for (genvar k = 0; k < 3; k++) begin : g_vertical_tree
    logic [LANES-1:0][PATH_BITS-1:0] path_costs;
    logic [PATH_BITS-1:0]            minimum;

    for (genvar j = 0; j < LANES; j++) begin : g_lane_cost
      assign path_costs[j] = vertical_s6[j][k];
    end

    sgm_slice_min_tree #(
      .COUNT(LANES),
      .WIDTH(PATH_BITS)
    ) u_tree (
      .values(path_costs),
      .minimum(minimum)
    );

    always_ff @(posedge clk) begin
      minimum_vertical_s7[k] <= minimum;
    end
  end

  assign min_out_up_left = minimum_vertical_s7[0];
  assign min_out_up = minimum_vertical_s7[1];
  assign min_out_up_right = minimum_vertical_s7[2];

endmodule
