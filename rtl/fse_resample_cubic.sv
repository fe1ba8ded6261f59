// Four-tap cubic filter

module fse_resample_cubic #(
  parameter int OUT_WIDTH = 10,
  parameter bit CLAMP = 1'b0
) (
  input  logic                 clk,
  input  logic signed [9:0]    sample0,
  input  logic signed [9:0]    sample1,
  input  logic signed [9:0]    sample2,
  input  logic signed [9:0]    sample3,
  input  logic [3:0]           weight0_magnitude,
  input  logic [7:0]           weight1,
  input  logic [7:0]           weight2,
  input  logic [3:0]           weight3_magnitude,
  output logic [OUT_WIDTH-1:0] result
);

  logic signed [13:0] inner1_low;
  logic signed [13:0] inner1_high;
  logic signed [13:0] inner2_low;
  logic signed [13:0] inner2_high;
  logic signed [13:0] outer0;
  logic signed [13:0] outer3;
  logic signed [19:0] near_sum;
  logic signed [19:0] far_sum;
  logic signed [19:0] total;

  // Multiply by weight nibbles, which keeps each product to four partial rows
  always_ff @(posedge clk) begin
    inner1_low <= 14'(sample1) * 14'($signed({1'b0, weight1[3:0]}));
    inner1_high <= 14'(sample1) * 14'($signed({1'b0, weight1[7:4]}));
    inner2_low <= 14'(sample2) * 14'($signed({1'b0, weight2[3:0]}));
    inner2_high <= 14'(sample2) * 14'($signed({1'b0, weight2[7:4]}));
    outer0 <= 14'(sample0) * 14'($signed({1'b0, weight0_magnitude}));
    outer3 <= 14'(sample3) * 14'($signed({1'b0, weight3_magnitude}));
  end

  // Add the products in two groups of three
  always_ff @(posedge clk) begin
    near_sum <= 20'(inner1_low) + (20'(inner1_high) <<< 4) - 20'(outer0);
    far_sum <= 20'(inner2_low) + (20'(inner2_high) <<< 4) - 20'(outer3);
  end

  // Round once and scale back by 128
  assign total = near_sum + far_sum + 20'sd64;

  generate
    if (CLAMP) begin : gen_clamp
      logic signed [12:0] shifted;

      assign shifted = 13'(total >>> 7);

      always_ff @(posedge clk) begin
        if (shifted < 0) begin
          result <= '0;
        end else if (shifted > 13'sd255) begin
          result <= OUT_WIDTH'(255);
        end else begin
          result <= OUT_WIDTH'(shifted);
        end
      end
    end else begin : gen_plain
      always_ff @(posedge clk) begin
        result <= OUT_WIDTH'(total >>> 7);
      end
    end
  endgenerate

endmodule
