// Two-tap linear filter

module fse_resample_linear #(
  parameter int IN_WIDTH = 8,
  parameter int OUT_WIDTH = 13,
  parameter int SHIFT = 0
) (
  input  logic                 clk,
  input  logic [IN_WIDTH-1:0]  sample0,
  input  logic [IN_WIDTH-1:0]  sample1,
  input  logic [4:0]           phase,
  output logic [OUT_WIDTH-1:0] result
);

  localparam int SUM_WIDTH = IN_WIDTH + 7;

  logic signed [IN_WIDTH:0]    difference;
  logic [IN_WIDTH-1:0]         base_first;
  logic [4:0]                  phase_first;
  logic signed [IN_WIDTH+3:0]  product_low;
  logic signed [IN_WIDTH+2:0]  product_high;
  logic [IN_WIDTH-1:0]         base_second;
  logic signed [SUM_WIDTH-1:0] total;

  // Form the step between the taps, so that the weights 32 - p and p become one product
  always_ff @(posedge clk) begin
    difference <= $signed({1'b0, sample1}) - $signed({1'b0, sample0});
    base_first <= sample0;
    phase_first <= phase;
  end

  // Multiply by the phase in two slices
  always_ff @(posedge clk) begin
    product_low <= (IN_WIDTH+4)'(difference) * (IN_WIDTH+4)'($signed({1'b0, phase_first[2:0]}));
    product_high <= (IN_WIDTH+3)'(difference) * (IN_WIDTH+3)'($signed({1'b0, phase_first[4:3]}));
    base_second <= base_first;
  end

  // Sum, round and scale
  generate
    if (SHIFT > 0) begin : gen_round
      assign total = $signed({2'b00, base_second, 5'b00000})
                   + SUM_WIDTH'(product_low)
                   + (SUM_WIDTH'(product_high) <<< 3)
                   + $signed(SUM_WIDTH'(1) <<< (SHIFT - 1));
    end else begin : gen_exact
      assign total = $signed({2'b00, base_second, 5'b00000})
                   + SUM_WIDTH'(product_low)
                   + (SUM_WIDTH'(product_high) <<< 3);
    end
  endgenerate

  always_ff @(posedge clk) begin
    result <= OUT_WIDTH'(total >>> SHIFT);
  end

endmodule
