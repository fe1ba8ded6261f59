// Smoothing filter lane

module fse_smooth_lane (
  input  logic             clk,
  input  logic [63:0]      range_table,
  input  logic [24:0][15:0] taps,
  output logic [9:0]       depth
);

  localparam int CENTRE = 12;

  // Range index, confidence and slice index per tap
  logic [24:0][3:0] range_index;
  logic [24:0][2:0] tap_conf;
  logic [24:0][4:0] tap_index_1;
  logic [4:0]       centre_index_1;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 25; t++) begin
      logic [7:0] luma;
      logic [7:0] centre;
      logic [4:0] forward;
      logic [3:0] backward;

      // Shift both differences by the high nibbles with a borrow from the low ones, and keep the positive one
      luma = taps[t][15:8];
      centre = taps[CENTRE][15:8];
      forward = {1'b0, luma[7:4]} - {1'b0, centre[7:4]} - {4'd0, luma[3:0] < centre[3:0]};
      backward = centre[7:4] - luma[7:4] - {3'd0, centre[3:0] < luma[3:0]};
      range_index[t] <= forward[4] ? backward : forward[3:0];
      tap_conf[t] <= taps[t][2:0];
      tap_index_1[t] <= taps[t][7:3];
    end
    centre_index_1 <= taps[CENTRE][7:3];
  end

  // Copy the range table into the lane, which halves the fan-out of each table bit
  logic [63:0] lane_range_table;

  always_ff @(posedge clk) begin
    lane_range_table <= range_table;
  end

  // Look up the range weight per tap
  logic [24:0][3:0] range_value;
  logic [24:0][3:0] range_weight;
  logic [24:0][2:0] tap_conf_2;
  logic [24:0][4:0] tap_index_look;
  logic [4:0]       centre_index_look;

  for (genvar t = 0; t < 25; t++) begin : g_tap
    fse_smooth_range u_range (
      .weights (lane_range_table),
      .select  (range_index[t]),
      .value   (range_value[t])
    );
  end

  // Register the lookup apart from the product, since both in one stage missed the clock by 1.0 ns after placement
  always_ff @(posedge clk) begin
    for (int t = 0; t < 25; t++) begin
      range_weight[t] <= range_value[t];
      tap_conf_2[t] <= tap_conf[t];
      tap_index_look[t] <= tap_index_1[t];
    end
    centre_index_look <= centre_index_1;
  end

  // Weight per tap
  logic [24:0][6:0] weight;
  logic [24:0][4:0] tap_index_2;
  logic [4:0]       centre_index_2;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 25; t++) begin
      weight[t] <= {4'b0000, tap_conf_2[t]} * {3'b000, range_weight[t]};
      tap_index_2[t] <= tap_index_look[t];
    end
    centre_index_2 <= centre_index_look;
  end

  // Sum groups of five taps for the weight and for each index bit
  logic [5:0][4:0][9:0] group_sum;
  logic [4:0]           centre_index_3;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 5; g++) begin
      for (int plane = 0; plane < 6; plane++) begin
        logic [9:0] total;

        total = '0;
        for (int t = 5 * g; t < 5 * g + 5; t++) begin
          if (plane == 0 || tap_index_2[t][plane > 0 ? plane - 1 : 0]) begin
            total = total + {3'b000, weight[t]};
          end
        end
        group_sum[plane][g] <= total;
      end
    end
    centre_index_3 <= centre_index_2;
  end

  // Sum the groups of each plane
  logic [5:0][11:0] plane_sum;
  logic [4:0]       centre_index_4;

  always_ff @(posedge clk) begin
    for (int plane = 0; plane < 6; plane++) begin
      logic [11:0] total;

      total = '0;
      for (int g = 0; g < 5; g++) begin
        total = total + {2'b00, group_sum[plane][g]};
      end
      plane_sum[plane] <= total;
    end
    centre_index_4 <= centre_index_3;
  end

  // Weight the index planes by their bit positions
  logic [16:0] weighted_index_sum;
  logic [11:0] weight_sum;
  logic [4:0]  centre_index_5;

  always_ff @(posedge clk) begin
    weighted_index_sum <= {5'b00000, plane_sum[1]}
                        + {4'b0000, plane_sum[2], 1'b0}
                        + {3'b000, plane_sum[3], 2'b00}
                        + {2'b00, plane_sum[4], 3'b000}
                        + {1'b0, plane_sum[5], 4'b0000};
    weight_sum <= plane_sum[0];
    centre_index_5 <= centre_index_4;
  end

  // Form the rounded dividend, or the centre index over one where every weight is zero
  logic [21:0] dividend;
  logic [11:0] divisor;

  always_ff @(posedge clk) begin
    if (weight_sum == 12'd0) begin
      dividend <= {12'd0, centre_index_5, 5'b00000};
      divisor <= 12'd1;
    end else begin
      dividend <= {weighted_index_sum, 5'b00000} + {11'd0, weight_sum[11:1]};
      divisor <= weight_sum;
    end
  end

  fse_smooth_divider u_divider (
    .clk      (clk),
    .dividend (dividend),
    .divisor  (divisor),
    .quotient (depth)
  );

endmodule
