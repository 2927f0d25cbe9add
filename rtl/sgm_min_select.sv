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
  for (genvar i = 0; i < COUNT; i++) begin : g_select
    logic [COUNT-1:0] wins;

    for (genvar j = 0; j < COUNT; j++) begin : g_against
      if (j < i) begin : g_lower
        assign wins[j] = less[i][j];
      end else if (j > i) begin : g_higher
        assign wins[j] = !less[j][i];
      end else begin : g_self
        assign wins[j] = 1'b1;
      end
    end

    assign selected[i] = &wins;
  end

  // AND-OR select, bit by bit
  for (genvar k = 0; k < WIDTH; k++) begin : g_bit
    logic [COUNT-1:0] terms;

    for (genvar i = 0; i < COUNT; i++) begin : g_term
      assign terms[i] = selected[i] & values[i][k];
    end

    assign minimum[k] = |terms;
  end

endmodule
