// Top level of the disparity engine. The front end takes one pixel pair per slot and feeds the census to the
// four slices, the minimum exchange closes the slices' path loops, and the back end picks the winner, fits
// the subpixel offset and takes the 3 x 3 median into the output FIFO. A slot that writes the FIFO does so
// DEPTH cycles after it was accepted, and the AHB-Lite block on hclk reaches the core through two crossings.
module sgm_top
  import sgm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] pix_data,
  input  logic        pix_valid,
  output logic        pix_ready,
  output logic [15:0] disp_data,
  output logic        disp_valid,
  input  logic        disp_ready,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  // A slot's centre is on cen_* three cycles after its acceptance, and the back end's descriptor meets the
  // median in cycle 16, two cycles ahead of the raw disparity.
  localparam int DEPTH = 21;
  localparam int FIFO_ENTRIES = DEPTH + 2;
  localparam int CENTRE_STAGE = 3;
  localparam int MEDIAN_STAGE = 16;

  logic                                  core_rst_n;

  // control
  logic                                  setting_enable;
  logic [PENALTY_BITS-1:0]               setting_p1;
  logic [PENALTY_BITS-1:0]               setting_p2;
  logic [9:0]                            setting_width;
  logic [9:0]                            setting_height;
  logic [30:0]                           settings_held;
  logic                                  settings_load;
  logic [17:0]                           status;
  logic [17:0]                           status_held;
  logic                                  status_load;

  // frame
  logic [PENALTY_BITS-1:0]               frame_p1;
  logic [PENALTY_BITS-1:0]               frame_p2;
  logic [COLUMN_BITS-1:0]                frame_last_column;
  logic [ROW_BITS-1:0]                   frame_last_row;
  logic                                  slot_valid;
  logic                                  slot_first;
  logic                                  slot_writes;
  logic                                  slot_pair;
  logic [COLUMN_BITS-1:0]                slot_column;
  logic [ROW_BITS:0]                     slot_row;
  logic [15:0]                           slot_pixel;
  logic                                  disp_taken;

  // slices
  logic                                  cen_valid;
  logic                                  cen_pair;
  logic [COLUMN_BITS-1:0]                cen_column;
  logic                                  cen_row_first;
  logic                                  cen_column_last;
  logic                                  cen_frame_first;
  logic [CENSUS_BITS-1:0]                cen_census;
  logic [SLICES:0][CENSUS_BITS-1:0]      chain;
  logic [SLICES-1:0][PATH_BITS-1:0]      min_out_left;
  logic [SLICES-1:0][PATH_BITS-1:0]      min_out_up_left;
  logic [SLICES-1:0][PATH_BITS-1:0]      min_out_up;
  logic [SLICES-1:0][PATH_BITS-1:0]      min_out_up_right;
  logic [PATH_BITS-1:0]                  min_in_left;
  logic [PATH_BITS-1:0]                  min_in_up_left;
  logic [PATH_BITS-1:0]                  min_in_up;
  logic [PATH_BITS-1:0]                  min_in_up_right;
  logic [SLICES:0][PATH_BITS-1:0]        lo_left;
  logic [SLICES:0][PATH_BITS-1:0]        hi_left;
  logic [SLICES:0][3*OFFSET_BITS-1:0]    lo_offset;
  logic [SLICES:0][3*OFFSET_BITS-1:0]    hi_offset;
  logic [SLICES-1:0][COST_BITS*LANES-1:0] cost_sum;

  // back end
  logic                                  back_valid;
  logic                                  back_pair;
  logic [COLUMN_BITS-1:0]                back_column;
  logic                                  back_writes;
  logic                                  back_border;
  logic                                  median_valid;
  logic                                  median_pair;
  logic [COLUMN_BITS-1:0]                median_column;
  logic                                  median_writes;
  logic                                  median_border;
  logic [4:0]                            winner;
  logic [COST_BITS-1:0]                  winner_sum;
  logic [COST_BITS-1:0]                  minus_sum;
  logic [COST_BITS-1:0]                  plus_sum;
  logic [8:0]                            raw_disparity;
  logic                                  result_valid;
  logic [8:0]                            result;
  logic [8:0]                            fifo_data;

  // reset
  sgm_reset_sync u_reset_sync (
    .clk(clk),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(core_rst_n)
  );

  // register block and crossings
  sgm_ahb_slave u_ahb_slave (
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .enable(setting_enable),
    .p1(setting_p1),
    .p2(setting_p2),
    .width(setting_width),
    .height(setting_height),
    .status_data(status_held),
    .status_load(status_load)
  );

  sgm_handshake #(
    .WIDTH(31)
  ) u_settings_cdc (
    .send_clk(hclk),
    .send_reset_n(hresetn),
    .send_data({setting_height, setting_width, setting_p2, setting_p1, setting_enable}),
    .receive_clk(clk),
    .receive_reset_n(core_rst_n),
    .held_data(settings_held),
    .receive_load(settings_load)
  );

  sgm_handshake #(
    .WIDTH(18)
  ) u_status_cdc (
    .send_clk(clk),
    .send_reset_n(core_rst_n),
    .send_data(status),
    .receive_clk(hclk),
    .receive_reset_n(hresetn),
    .held_data(status_held),
    .receive_load(status_load)
  );

  // front end
  sgm_frame_control #(
    .CAPACITY(FIFO_ENTRIES)
  ) u_frame_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .settings_data(settings_held),
    .settings_load(settings_load),
    .status(status),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .disp_taken(disp_taken),
    .frame_p1(frame_p1),
    .frame_p2(frame_p2),
    .frame_last_column(frame_last_column),
    .frame_last_row(frame_last_row),
    .slot_valid(slot_valid),
    .slot_first(slot_first),
    .slot_writes(slot_writes),
    .slot_pair(slot_pair),
    .slot_column(slot_column),
    .slot_row(slot_row),
    .slot_pixel(slot_pixel)
  );

  sgm_census_front u_census_front (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .frame_last_column(frame_last_column),
    .frame_last_row(frame_last_row),
    .slot_valid(slot_valid),
    .slot_first(slot_first),
    .slot_writes(slot_writes),
    .slot_pair(slot_pair),
    .slot_column(slot_column),
    .slot_row(slot_row),
    .slot_pixel(slot_pixel),
    .cen_valid(cen_valid),
    .cen_pair(cen_pair),
    .cen_column(cen_column),
    .cen_row_first(cen_row_first),
    .cen_column_last(cen_column_last),
    .cen_frame_first(cen_frame_first),
    .cen_census(cen_census),
    .chain_census(chain[0]),
    .back_valid(back_valid),
    .back_pair(back_pair),
    .back_column(back_column),
    .back_writes(back_writes),
    .back_border(back_border)
  );

  // Neighbours outside the disparity range read all ones, which the lanes never select.
  assign lo_left[0] = '1;
  assign lo_offset[0] = '1;
  assign hi_left[SLICES] = '1;
  assign hi_offset[SLICES] = '1;

  // slices
  sgm_slice u_slice0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .cfg_base(5'(0 * LANES)),
    .cfg_p1(frame_p1),
    .cfg_p2(frame_p2),
    .cen_valid(cen_valid),
    .cen_pair(cen_pair),
    .cen_column(cen_column),
    .cen_row_first(cen_row_first),
    .cen_column_last(cen_column_last),
    .cen_frame_first(cen_frame_first),
    .cen_census(cen_census),
    .chain_in_census(chain[0]),
    .chain_out_census(chain[1]),
    .min_out_left(min_out_left[0]),
    .min_in_left(min_in_left),
    .nbr_lo_out_left(hi_left[0]),
    .nbr_lo_in_left(lo_left[0]),
    .nbr_hi_out_left(lo_left[1]),
    .nbr_hi_in_left(hi_left[1]),
    .nbr_lo_out_offset(hi_offset[0]),
    .nbr_lo_in_offset(lo_offset[0]),
    .nbr_hi_out_offset(lo_offset[1]),
    .nbr_hi_in_offset(hi_offset[1]),
    .min_out_up_left(min_out_up_left[0]),
    .min_out_up(min_out_up[0]),
    .min_out_up_right(min_out_up_right[0]),
    .min_in_up_left(min_in_up_left),
    .min_in_up(min_in_up),
    .min_in_up_right(min_in_up_right),
    .cost_sum(cost_sum[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[0]),
    .scan_out(scan_out[0])
  );

  sgm_slice u_slice1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .cfg_base(5'(1 * LANES)),
    .cfg_p1(frame_p1),
    .cfg_p2(frame_p2),
    .cen_valid(cen_valid),
    .cen_pair(cen_pair),
    .cen_column(cen_column),
    .cen_row_first(cen_row_first),
    .cen_column_last(cen_column_last),
    .cen_frame_first(cen_frame_first),
    .cen_census(cen_census),
    .chain_in_census(chain[1]),
    .chain_out_census(chain[2]),
    .min_out_left(min_out_left[1]),
    .min_in_left(min_in_left),
    .nbr_lo_out_left(hi_left[1]),
    .nbr_lo_in_left(lo_left[1]),
    .nbr_hi_out_left(lo_left[2]),
    .nbr_hi_in_left(hi_left[2]),
    .nbr_lo_out_offset(hi_offset[1]),
    .nbr_lo_in_offset(lo_offset[1]),
    .nbr_hi_out_offset(lo_offset[2]),
    .nbr_hi_in_offset(hi_offset[2]),
    .min_out_up_left(min_out_up_left[1]),
    .min_out_up(min_out_up[1]),
    .min_out_up_right(min_out_up_right[1]),
    .min_in_up_left(min_in_up_left),
    .min_in_up(min_in_up),
    .min_in_up_right(min_in_up_right),
    .cost_sum(cost_sum[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[1]),
    .scan_out(scan_out[1])
  );

  sgm_slice u_slice2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .cfg_base(5'(2 * LANES)),
    .cfg_p1(frame_p1),
    .cfg_p2(frame_p2),
    .cen_valid(cen_valid),
    .cen_pair(cen_pair),
    .cen_column(cen_column),
    .cen_row_first(cen_row_first),
    .cen_column_last(cen_column_last),
    .cen_frame_first(cen_frame_first),
    .cen_census(cen_census),
    .chain_in_census(chain[2]),
    .chain_out_census(chain[3]),
    .min_out_left(min_out_left[2]),
    .min_in_left(min_in_left),
    .nbr_lo_out_left(hi_left[2]),
    .nbr_lo_in_left(lo_left[2]),
    .nbr_hi_out_left(lo_left[3]),
    .nbr_hi_in_left(hi_left[3]),
    .nbr_lo_out_offset(hi_offset[2]),
    .nbr_lo_in_offset(lo_offset[2]),
    .nbr_hi_out_offset(lo_offset[3]),
    .nbr_hi_in_offset(hi_offset[3]),
    .min_out_up_left(min_out_up_left[2]),
    .min_out_up(min_out_up[2]),
    .min_out_up_right(min_out_up_right[2]),
    .min_in_up_left(min_in_up_left),
    .min_in_up(min_in_up),
    .min_in_up_right(min_in_up_right),
    .cost_sum(cost_sum[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[2]),
    .scan_out(scan_out[2])
  );

  sgm_slice u_slice3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .cfg_base(5'(3 * LANES)),
    .cfg_p1(frame_p1),
    .cfg_p2(frame_p2),
    .cen_valid(cen_valid),
    .cen_pair(cen_pair),
    .cen_column(cen_column),
    .cen_row_first(cen_row_first),
    .cen_column_last(cen_column_last),
    .cen_frame_first(cen_frame_first),
    .cen_census(cen_census),
    .chain_in_census(chain[3]),
    .chain_out_census(chain[4]),
    .min_out_left(min_out_left[3]),
    .min_in_left(min_in_left),
    .nbr_lo_out_left(hi_left[3]),
    .nbr_lo_in_left(lo_left[3]),
    .nbr_hi_out_left(lo_left[4]),
    .nbr_hi_in_left(hi_left[4]),
    .nbr_lo_out_offset(hi_offset[3]),
    .nbr_lo_in_offset(lo_offset[3]),
    .nbr_hi_out_offset(lo_offset[4]),
    .nbr_hi_in_offset(hi_offset[4]),
    .min_out_up_left(min_out_up_left[3]),
    .min_out_up(min_out_up[3]),
    .min_out_up_right(min_out_up_right[3]),
    .min_in_up_left(min_in_up_left),
    .min_in_up(min_in_up),
    .min_in_up_right(min_in_up_right),
    .cost_sum(cost_sum[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[3]),
    .scan_out(scan_out[3])
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[5:4] = 2'b00;

  // minimum exchange
  sgm_min_exchange u_min_exchange (
    .clk(clk),
    .left_minima(min_out_left),
    .up_left_minima(min_out_up_left),
    .up_minima(min_out_up),
    .up_right_minima(min_out_up_right),
    .left_minimum(min_in_left),
    .up_left_minimum(min_in_up_left),
    .up_minimum(min_in_up),
    .up_right_minimum(min_in_up_right)
  );

  // back end
  sgm_winner u_winner (
    .clk(clk),
    .sums(cost_sum),
    .winner(winner),
    .winner_sum(winner_sum),
    .minus_sum(minus_sum),
    .plus_sum(plus_sum)
  );

  sgm_subpixel u_subpixel (
    .clk(clk),
    .winner(winner),
    .winner_sum(winner_sum),
    .minus_sum(minus_sum),
    .plus_sum(plus_sum),
    .disparity(raw_disparity)
  );

  sgm_slot_delay #(
    .STAGES(MEDIAN_STAGE - CENTRE_STAGE)
  ) u_slot_delay (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(back_valid),
    .in_pair(back_pair),
    .in_column(back_column),
    .in_writes(back_writes),
    .in_border(back_border),
    .out_valid(median_valid),
    .out_pair(median_pair),
    .out_column(median_column),
    .out_writes(median_writes),
    .out_border(median_border)
  );

  sgm_median u_median (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .slot_valid(median_valid),
    .slot_pair(median_pair),
    .slot_column(median_column),
    .slot_writes(median_writes),
    .slot_border(median_border),
    .disparity(raw_disparity),
    .result_valid(result_valid),
    .result(result)
  );

  sgm_output_fifo #(
    .ENTRIES(FIFO_ENTRIES),
    .WIDTH(9)
  ) u_output_fifo (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .write_enable(result_valid),
    .write_data(result),
    .disp_valid(disp_valid),
    .disp_data(fifo_data),
    .disp_ready(disp_ready)
  );

  assign disp_data = {7'd0, fifo_data};
  assign disp_taken = disp_valid && disp_ready;

endmodule
