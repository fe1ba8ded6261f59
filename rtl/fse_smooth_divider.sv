// Pipelined depth divider

module fse_smooth_divider (
  input  logic        clk,
  input  logic [21:0] dividend,
  input  logic [11:0] divisor,
  output logic [9:0]  quotient
);

  logic [21:0] remainder [10];
  logic [11:0] divisor_stage [10];
  logic [9:0]  quotient_stage [11];

  assign remainder[0] = dividend;
  assign divisor_stage[0] = divisor;
  assign quotient_stage[0] = '0;

  // Find one quotient bit a stage, most significant first
  for (genvar i = 0; i < 10; i++) begin : g_stage
    localparam int K = 9 - i;

    logic fits;

    always_ff @(posedge clk) begin
      quotient_stage[i+1] <= {quotient_stage[i][8:0], fits};
    end

    if (i < 9) begin : g_carry
      logic [12:0] trial;
      logic [21:0] next_remainder;

      // Subtract the divisor from the aligned remainder, which stays below twice the divisor
      assign trial = remainder[i][K+12:K] - {1'b0, divisor_stage[i]};
      assign fits = !trial[12];

      // Keep the difference when it is not negative
      always_comb begin
        next_remainder = remainder[i];
        next_remainder[21:K+11] = '0;
        if (fits) begin
          next_remainder[K+11:K] = trial[11:0];
        end else begin
          next_remainder[K+11:K] = remainder[i][K+11:K];
        end
      end

      always_ff @(posedge clk) begin
        remainder[i+1] <= next_remainder;
        divisor_stage[i+1] <= divisor_stage[i];
      end
    end else begin : g_last
      // Compare only, since the last remainder is not needed
      assign fits = (remainder[i][12:0] >= {1'b0, divisor_stage[i]});
    end
  end

  assign quotient = quotient_stage[10];

endmodule
