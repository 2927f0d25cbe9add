// Report-only probes for tb/run_bench.sh, bound into the design. No run decides on what they print, and the
// sign-off tool, which builds the bench from tb/sgm_tb.sv alone, does not read this file.
`timescale 1ns/1ps

module sgm_tb_frame_probe (
  input logic        clk,
  input logic        pending_enable,
  input logic        settings_load,
  input logic [30:0] settings_data,
  input logic        take,
  input logic        flush_end
);

  // ENABLE 1 pending, ENABLE 0 arriving, last flush slot entering, all at one edge
  always @(posedge clk)
    if (pending_enable && settings_load && !settings_data[0] && take && flush_end)
      $display("probe: ENABLE 0 and width %0d arrive at the edge that takes a frame's last flush slot, %0.0f ns",
               settings_data[20:11], $realtime);

endmodule

module sgm_tb_crossing_probe #(
  parameter int WIDTH = 1
) (
  input logic             receive_reset_n,
  input logic             request,
  input logic             acknowledge,
  input logic [WIDTH-1:0] held_data
);

  // the settings crossing is the 31-bit one, and the case is the bench's, which may follow another in its run
  always @(negedge receive_reset_n)
    if (WIDTH == 31 && sgm_tb.case_name == "rst_core_settings")
      $display("probe: rst_n reaches the settings crossing with request %0d, acknowledge %0d, held P1 %0d, P2 %0d",
               request, acknowledge, held_data[5:1], held_data[10:6]);

endmodule

bind sgm_frame_control sgm_tb_frame_probe u_probe (
  .clk(clk),
  .pending_enable(pending_enable),
  .settings_load(settings_load),
  .settings_data(settings_data),
  .take(take),
  .flush_end(flush_end)
);

bind sgm_handshake sgm_tb_crossing_probe #(
  .WIDTH(WIDTH)
) u_probe (
  .receive_reset_n(receive_reset_n),
  .request(request),
  .acknowledge(acknowledge),
  .held_data(held_data)
);
