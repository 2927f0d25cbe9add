// AHB-Lite register block on hclk. OKAY transfers take no wait states, and writes land at the end of their
// data phase, so a read in the next transfer already returns the new value. Unmapped, unaligned, non-word,
// STATUS-write and ID-write transfers get the two-cycle ERROR response and change nothing.
module sgm_ahb_slave
  import sgm_pkg::*;
(
  input  logic                    hclk,
  input  logic                    hresetn,

  input  logic                    ahb_hsel,
  input  logic [7:0]              ahb_haddr,
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  input  logic [31:0]             ahb_hwdata,
  input  logic                    ahb_hready,
  output logic                    ahb_hreadyout,
  output logic                    ahb_hresp,
  output logic [31:0]             ahb_hrdata,

  output logic                    enable,
  output logic [PENALTY_BITS-1:0] p1,
  output logic [PENALTY_BITS-1:0] p2,
  output logic [9:0]              width,
  output logic [9:0]              height,

  input  logic [17:0]             status_data,
  input  logic                    status_load
);

  localparam logic [1:0] CTRL = 2'd0;
  localparam logic [1:0] PENALTY = 2'd1;
  localparam logic [1:0] SIZE = 2'd2;
  localparam logic [1:0] STATUS = 2'd3;
  localparam logic [7:0] ID_ADDRESS = 8'h10;
  localparam logic [7:0] PART_NUMBER = 8'h51;
  localparam logic [7:0] BASE_REVISION = 8'h14;

  logic        transfer;
  logic        transfer_error;
  logic        write_phase;
  logic        read_phase;
  logic        id_phase;
  logic [1:0]  phase_register;
  logic        error_first;
  logic        error_last;
  logic [17:0] status;
  logic [2:0]  metal_revision;

  // address phase
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign transfer_error = ahb_haddr > ID_ADDRESS
                       || ahb_haddr[1:0] != 2'b00
                       || ahb_hsize != 3'b010
                       || (ahb_hwrite && (ahb_haddr[4] || ahb_haddr[3:2] == STATUS));

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_phase <= 1'b0;
      read_phase <= 1'b0;
      id_phase <= 1'b0;
      phase_register <= CTRL;
      error_first <= 1'b0;
      error_last <= 1'b0;
    end else begin
      write_phase <= transfer && !transfer_error && ahb_hwrite;
      read_phase <= transfer && !transfer_error && !ahb_hwrite && !ahb_haddr[4];
      id_phase <= transfer && !transfer_error && !ahb_hwrite && ahb_haddr[4];
      error_first <= transfer && transfer_error;
      error_last <= error_first;
      if (transfer) begin
        phase_register <= ahb_haddr[3:2];
      end
    end
  end

  // registers
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      enable <= 1'b0;
      p1 <= PENALTY_BITS'(P1_RESET);
      p2 <= PENALTY_BITS'(P2_RESET);
      width <= 10'(WIDTH_RESET);
      height <= 10'(HEIGHT_RESET);
      status <= '0;
    end else begin
      if (write_phase && phase_register == CTRL) begin
        enable <= ahb_hwdata[0];
      end
      if (write_phase && phase_register == PENALTY) begin
        p1 <= ahb_hwdata[4:0];
        p2 <= ahb_hwdata[12:8];
      end
      if (write_phase && phase_register == SIZE) begin
        width <= ahb_hwdata[9:0];
        height <= ahb_hwdata[25:16];
      end
      if (status_load) begin
        status <= status_data;
      end
    end
  end

  // Metal revision: each bit is a kit tie cell of its own, which synthesis keeps with its AND gate, so that the
  // layout can change a bit in metal by moving that gate's input to the other constant.
  (* keep *) sg13g2_tielo u_metal_revision_0 (.L_LO(metal_revision[0]));
  (* keep *) sg13g2_tielo u_metal_revision_1 (.L_LO(metal_revision[1]));
  (* keep *) sg13g2_tielo u_metal_revision_2 (.L_LO(metal_revision[2]));

  // data phase response
  assign ahb_hreadyout = !error_first;
  assign ahb_hresp = error_first || error_last;

  always_comb begin
    ahb_hrdata = '0;
    if (read_phase) begin
      case (phase_register)
        CTRL: ahb_hrdata = {31'd0, enable};
        PENALTY: ahb_hrdata = {19'd0, p2, 3'd0, p1};
        SIZE: ahb_hrdata = {6'd0, height, 6'd0, width};
        default: ahb_hrdata = {status[17:2], 14'd0, status[1:0]};
      endcase
    end
    if (id_phase) begin
      ahb_hrdata = ahb_hrdata | {PART_NUMBER, BASE_REVISION, metal_revision, 13'd0};
    end
  end

endmodule
