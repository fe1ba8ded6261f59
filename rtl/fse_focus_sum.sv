// Five by five energy sum

module fse_focus_sum #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic [11:0] tap [5][LANES],
  input  logic        column_shift,
  input  logic        at_first,
  input  logic        at_last,
  output logic [16:0] sum [LANES]
);

  // Add the five rows in two steps
  logic [12:0] row_pair [2][LANES];
  logic [11:0] row_single [LANES];
  logic [13:0] column [LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      row_pair[0][lane] <= 13'(tap[0][lane]) + 13'(tap[1][lane]);
      row_pair[1][lane] <= 13'(tap[2][lane]) + 13'(tap[3][lane]);
      row_single[lane] <= tap[4][lane];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      column[lane] = (14'(row_pair[0][lane]) + 14'(row_pair[1][lane])) + 14'(row_single[lane]);
    end
  end

  // Keep column sums of beats y - 1, y and y + 1, the newest in place 0
  logic [13:0] window [3][LANES];

  always_ff @(posedge clk) begin
    if (column_shift) begin
      window[0] <= column;
      window[1] <= window[0];
      window[2] <= window[1];
    end
  end

  // Pick the five columns of each pixel, replicating columns 0 and 511
  logic [14:0] middle;
  logic [14:0] left_pair;
  logic [14:0] right_pair;
  logic [13:0] left_single;
  logic [13:0] right_single;
  logic        hold_first;
  logic        hold_last;

  always_ff @(posedge clk) begin
    hold_first <= at_first;
    hold_last <= at_last;
  end

  always_ff @(posedge clk) begin
    middle <= 15'(window[1][0]) + 15'(window[1][1]);
    left_pair <= hold_first ? 15'(window[1][0]) + 15'(window[1][0]) : 15'(window[2][0]) + 15'(window[2][1]);
    right_pair <= hold_last ? 15'(window[1][1]) + 15'(window[1][1]) : 15'(window[0][0]) + 15'(window[0][1]);
    left_single <= hold_first ? window[1][0] : window[2][1];
    right_single <= hold_last ? window[1][1] : window[0][0];
  end

  // Finish both sums
  assign sum[0] = 17'(left_pair) + 17'(middle) + 17'(right_single);
  assign sum[1] = 17'(left_single) + 17'(middle) + 17'(right_pair);

endmodule
