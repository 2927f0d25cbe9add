// Input acceptance and frame sequencing on clk. The unit takes the settings from the crossing into the
// pending copy, snapshots them when a frame's first pixel is accepted, counts each slot's pair, column and
// row, and after the last pixel issues the flush slots itself. pix_ready and the flush follow the output
// credit, which counts the FIFO's entries plus the slots in flight that will write it.
module sgm_frame_control
  import sgm_pkg::*;
#(
  parameter int CAPACITY = 23
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [30:0]                 settings_data,
  input  logic                        settings_load,
  output logic [17:0]                 status,

  input  logic [2*PIXEL_BITS-1:0]     pix_data,
  input  logic                        pix_valid,
  output logic                        pix_ready,
  input  logic                        disp_taken,

  output logic [PENALTY_BITS-1:0]     frame_p1,
  output logic [PENALTY_BITS-1:0]     frame_p2,
  output logic [COLUMN_BITS-1:0]      frame_last_column,
  output logic [ROW_BITS-1:0]         frame_last_row,

  output logic                        slot_valid,
  output logic                        slot_first,
  output logic                        slot_writes,
  output logic                        slot_pair,
  output logic [COLUMN_BITS-1:0]      slot_column,
  output logic [ROW_BITS:0]           slot_row,
  output logic [2*PIXEL_BITS-1:0]     slot_pixel
);

  localparam int CREDIT_BITS = $clog2(CAPACITY + 1);

  logic                    loaded;
  logic                    pending_enable;
  logic [PENALTY_BITS-1:0] pending_p1;
  logic [PENALTY_BITS-1:0] pending_p2;
  logic [COLUMN_BITS-1:0]  pending_last_column;
  logic [ROW_BITS-1:0]     pending_last_row;
  logic [9:0]              arrived_width;
  logic [9:0]              arrived_height;
  logic [9:0]              clamped_width;
  logic [9:0]              clamped_height;

  logic                    busy;
  logic                    flushing;
  logic                    flush_go;
  logic                    next_pair;
  logic [COLUMN_BITS-1:0]  next_column;
  logic [ROW_BITS:0]       next_row;
  logic                    next_writes;
  logic [CREDIT_BITS-1:0]  credit;
  logic [15:0]             frames;

  logic                    pixel_taken;
  logic                    take;
  logic                    column_end;
  logic                    pixels_end;
  logic                    flush_end;
  logic                    writes_start;
  logic                    take_writes;
  logic                    writes_after;
  logic                    busy_after;
  logic                    flushing_after;
  logic                    room;
  logic                    enable_after;

  // settings arrival with clamping
  assign arrived_width = settings_data[20:11];
  assign arrived_height = settings_data[30:21];

  always_comb begin
    clamped_width = arrived_width;
    if (arrived_width < 10'(WIDTH_MIN)) begin
      clamped_width = 10'(WIDTH_MIN);
    end else if (arrived_width > 10'(WIDTH_MAX)) begin
      clamped_width = 10'(WIDTH_MAX);
    end
    clamped_height = arrived_height;
    if (arrived_height < 10'(HEIGHT_MIN)) begin
      clamped_height = 10'(HEIGHT_MIN);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      pending_enable <= 1'b0;
      pending_p1 <= '0;
      pending_p2 <= '0;
      pending_last_column <= '0;
      pending_last_row <= '0;
    end else if (settings_load) begin
      loaded <= 1'b1;
      pending_enable <= settings_data[0];
      pending_p1 <= settings_data[5:1];
      pending_p2 <= settings_data[10:6];
      pending_last_column <= COLUMN_BITS'(clamped_width - 10'd1);
      pending_last_row <= clamped_height - 10'd1;
    end
  end

  // frame snapshot
  always_ff @(posedge clk) begin
    if (pixel_taken && !busy) begin
      frame_p1 <= pending_p1;
      frame_p2 <= pending_p2;
      frame_last_column <= pending_last_column;
      frame_last_row <= pending_last_row;
    end
  end

  // slot sequencing
  assign pixel_taken = pix_valid && pix_ready;
  assign take = pixel_taken || flush_go;
  assign column_end = next_column == frame_last_column;
  assign pixels_end = next_pair && !flushing && column_end && next_row == {1'b0, frame_last_row};
  assign flush_end = next_pair && flushing && next_column == 2 && next_row == {1'b0, frame_last_row} + 4;
  assign writes_start = next_pair && next_column == 2 && next_row == 3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      flushing <= 1'b0;
      next_pair <= 1'b0;
      next_column <= '0;
      next_row <= '0;
      next_writes <= 1'b0;
      frames <= '0;
    end else if (take) begin
      busy <= busy_after;
      flushing <= flushing_after;
      next_pair <= !next_pair;
      next_writes <= writes_after;
      if (flush_end) begin
        next_column <= '0;
        next_row <= '0;
        frames <= frames + 16'd1;
      end else if (next_pair && column_end) begin
        next_column <= '0;
        next_row <= next_row + 1'b1;
      end else if (next_pair) begin
        next_column <= next_column + 1'b1;
      end
    end
  end

  // slot register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    slot_first <= !busy;
    slot_writes <= next_writes;
    slot_pair <= next_pair;
    slot_column <= next_column;
    slot_row <= next_row;
    slot_pixel <= pix_data;
  end

  // output credit
  assign take_writes = take && next_writes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= '0;
    end else if (take_writes != disp_taken) begin
      credit <= take_writes ? credit + 1'b1 : credit - 1'b1;
    end
  end

  // The slot that may enter next cycle needs room only if it writes. The three compares are taken on the
  // credit register so that pix_valid and disp_ready only steer a select on their way to the ready registers.
  assign writes_after = take ? (next_writes && !flush_end) || writes_start : next_writes;
  assign busy_after = take ? !(busy && flush_end) : busy;
  assign flushing_after = take ? (flushing && !flush_end) || pixels_end : flushing;

  always_comb begin
    if (take_writes && !disp_taken) begin
      room = credit <= CREDIT_BITS'(CAPACITY - 2);
    end else if (!take_writes && disp_taken) begin
      room = credit <= CREDIT_BITS'(CAPACITY);
    end else begin
      room = credit <= CREDIT_BITS'(CAPACITY - 1);
    end
  end

  // pix_ready is decided on the ENABLE that the next accepted pixel snapshots: the one that settings_load writes
  // at this edge, when it writes. LOADED is taken as it stands, which can only hold pix_ready low one cycle more.
  assign enable_after = settings_load ? settings_data[0] : pending_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_ready <= 1'b0;
      flush_go <= 1'b0;
    end else begin
      pix_ready <= loaded && !flushing_after && (busy_after || enable_after) && (room || !writes_after);
      flush_go <= flushing_after && room;
    end
  end

  assign status = {frames, loaded, busy};

endmodule
