// Minimum of COUNT values in one compare level: every pair is compared at once, the value that is no larger
// than all others (the lowest index among equal values) is flagged, and an AND-OR selects it. Used where the
// minimum closes the left-path loop, which a tree of compare-and-select levels would lengthen.
module sgm_min_select #(
  parameter int COUNT = 4,
  parameter int WIDTH = 6
) (
  input  logic [COUNT-1:0][WIDTH-1:0] values,
  output logic [WIDTH-1:0]            minimum
);

  // less[b][a], for a < b: values[b] is strictly less than values[a]
  logic [COUNT-1:0][COUNT-1:0] less;
  logic [COUNT-1:0]            selected;

  for (genvar b = 0; b < COUNT; b++) begin : g_row
    for (genvar a = 0; a < COUNT; a++) begin : g_column
      if (a < b) begin : g_compare
        assign less[b][a] = values[b] < values[a];
      end else begin : g_unused
        assign less[b][a] = 1'b0;
      end
    end
  end

  // value i is selected when it is below every lower index and no larger than every higher one
  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      selected[i] = 1'b1;
      for (int j = 0; j < COUNT; j++) begin
        if (j < i) begin
          selected[i] &= less[i][j];
        end else if (j > i) begin
          selected[i] &= !less[j][i];
        end
      end
    end
  end

  always_comb begin
    minimum = '0;
    for (int i = 0; i < COUNT; i++) begin
      minimum |= selected[i] ? values[i] : '0;
    end
  end

endmodule
