// Four-phase request and acknowledge crossing with a held data register. The sending side loads its held
// register and raises the request, the receiving side takes the held data when it sees the synchronized
// request and raises the acknowledge, and the loop runs again once the acknowledge has fallen. The held
// register has no reset and loads only when a request starts, so the receiving side never reads it changing.
// After its own reset the receiving side acknowledges the first request that it sees without taking its data,
// since that request may have started before or during the reset; the request after it starts only once that
// acknowledge has been seen, so the first data taken after a reset were loaded after the reset ended.
module sgm_handshake #(
  parameter int WIDTH = 1
) (
  input  logic             send_clk,
  input  logic             send_reset_n,
  input  logic [WIDTH-1:0] send_data,

  input  logic             receive_clk,
  input  logic             receive_reset_n,
  output logic [WIDTH-1:0] held_data,
  output logic             receive_load
);

  logic       request;
  logic       request_synced;
  logic       acknowledge;
  logic       acknowledge_synced;
  logic [1:0] start_count;
  logic       started;
  logic       request_start;
  logic       armed;

  // sending side
  sgm_sync u_acknowledge_sync (
    .clk(send_clk),
    .reset_n(send_reset_n),
    .data_in(acknowledge),
    .data_out(acknowledge_synced)
  );

  // After a sending-side reset we hold off the first request for four cycles, because the receiving side
  // may still be taking the held data of a request that the reset cut short.
  assign started = start_count == 2'd3;
  assign request_start = started && !request && !acknowledge_synced;

  always_ff @(posedge send_clk or negedge send_reset_n) begin
    if (!send_reset_n) begin
      start_count <= 2'd0;
      request <= 1'b0;
    end else begin
      if (!started) begin
        start_count <= start_count + 2'd1;
      end

      if (request_start) begin
        request <= 1'b1;
      end else if (acknowledge_synced) begin
        request <= 1'b0;
      end
    end
  end

  always_ff @(posedge send_clk) begin
    if (request_start) begin
      held_data <= send_data;
    end
  end

  // receiving side
  sgm_sync u_request_sync (
    .clk(receive_clk),
    .reset_n(receive_reset_n),
    .data_in(request),
    .data_out(request_synced)
  );

  always_ff @(posedge receive_clk or negedge receive_reset_n) begin
    if (!receive_reset_n) begin
      acknowledge <= 1'b0;
      armed <= 1'b0;
    end else begin
      acknowledge <= request_synced;
      if (request_synced) begin
        armed <= 1'b1;
      end
    end
  end

  assign receive_load = request_synced && !acknowledge && armed;

endmodule
