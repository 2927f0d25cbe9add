// Four-way minima of the slices' path minima, each into the register that drives min_in_*
module sgm_min_exchange
  import sgm_pkg::*;
(
  input  logic                            clk,

  input  logic [SLICES-1:0][PATH_BITS-1:0] left_minima,
  input  logic [SLICES-1:0][PATH_BITS-1:0] up_left_minima,
  input  logic [SLICES-1:0][PATH_BITS-1:0] up_minima,
  input  logic [SLICES-1:0][PATH_BITS-1:0] up_right_minima,

  output logic [PATH_BITS-1:0]             left_minimum,
  output logic [PATH_BITS-1:0]             up_left_minimum,
  output logic [PATH_BITS-1:0]             up_minimum,
  output logic [PATH_BITS-1:0]             up_right_minimum
);

  function automatic logic [PATH_BITS-1:0] minimum(
    input logic [PATH_BITS-1:0] a,
    input logic [PATH_BITS-1:0] b
  );
    return b < a ? b : a;
  endfunction

  function automatic logic [PATH_BITS-1:0] minimum4(input logic [SLICES-1:0][PATH_BITS-1:0] values);
    return minimum(minimum(values[0], values[1]), minimum(values[2], values[3]));
  endfunction

  // The left minimum closes the two-cycle left-path loop, so it has no stage of its own and takes the
  // single-level compare of all pairs.
  logic [PATH_BITS-1:0] left_minimum_next;

  sgm_min_select #(
    .COUNT(SLICES),
    .WIDTH(PATH_BITS)
  ) u_left_select (
    .values(left_minima),
    .minimum(left_minimum_next)
  );

  always_ff @(posedge clk) begin
    left_minimum <= left_minimum_next;
    up_left_minimum <= minimum4(up_left_minima);
    up_minimum <= minimum4(up_minima);
    up_right_minimum <= minimum4(up_right_minima);
  end

endmodule
