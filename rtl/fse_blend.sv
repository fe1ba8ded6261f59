// Blending unit

module fse_blend #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pass_start,
  input  logic [4:0]  pass_slice,
  input  logic        pass_last_slice,
  input  logic [10:0] pass_rows_m1,
  input  logic        aln_valid,
  output logic        aln_ready,
  input  logic [15:0] aln_luma,
  input  logic [15:0] aln_chroma,
  input  logic        map_in_valid,
  output logic        map_in_ready,
  input  logic [63:0] map_in_data,
  output logic        blend_valid,
  input  logic        blend_ready,
  output logic [63:0] blend_data
);

  // Pass parameters
  logic [4:0]  slice;
  logic        last_slice;
  logic [10:0] rows_m1;

  always_ff @(posedge clk) begin
    slice <= pass_slice;
    last_slice <= pass_last_slice;
    rows_m1 <= pass_rows_m1;
  end

  // Input windows, closed after the last beat of the pass
  logic        aln_open;
  logic        map_open;
  logic [18:0] aln_count;
  logic [18:0] map_count;
  logic        aln_skid_ready;
  logic        map_skid_ready;

  assign aln_ready = aln_open && aln_skid_ready;
  assign map_in_ready = map_open && map_skid_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aln_open <= 1'b0;
      map_open <= 1'b0;
      aln_count <= '0;
      map_count <= '0;
    end else if (pass_start) begin
      aln_open <= 1'b1;
      map_open <= 1'b1;
      aln_count <= '0;
      map_count <= '0;
    end else begin
      if (aln_valid && aln_ready) begin
        aln_count <= aln_count + 1'b1;
        if (aln_count == {rows_m1, 8'hff}) begin
          aln_open <= 1'b0;
        end
      end

      if (map_in_valid && map_in_ready) begin
        map_count <= map_count + 1'b1;
        if (map_count == {rows_m1, 8'hff}) begin
          map_open <= 1'b0;
        end
      end
    end
  end

  // Input skid buffers
  logic        aln_skid_valid;
  logic [31:0] aln_skid_data;
  logic        map_skid_valid;
  logic [63:0] map_skid_data;
  logic        advance;
  logic        take;

  assign advance = !blend_valid || blend_ready;
  assign take = advance && aln_skid_valid && map_skid_valid;

  fse_skid #(
    .WIDTH (32)
  ) u_aln_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (aln_valid && aln_open),
    .in_ready  (aln_skid_ready),
    .in_data   ({aln_chroma, aln_luma}),
    .out_valid (aln_skid_valid),
    .out_ready (take),
    .out_data  (aln_skid_data)
  );

  fse_skid #(
    .WIDTH (64)
  ) u_map_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (map_in_valid && map_open),
    .in_ready  (map_skid_ready),
    .in_data   (map_in_data),
    .out_valid (map_skid_valid),
    .out_ready (take),
    .out_data  (map_skid_data)
  );

  // Stage valids, all moving together
  logic distance_valid;
  logic weight_valid;
  logic product_valid;
  logic sum_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_valid <= 1'b0;
      weight_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      blend_valid <= 1'b0;
    end else if (advance) begin
      distance_valid <= aln_skid_valid && map_skid_valid;
      weight_valid <= distance_valid;
      product_valid <= weight_valid;
      sum_valid <= product_valid;
      blend_valid <= sum_valid;
    end
  end

  // Unpack the pair
  logic [LANES-1:0][9:0]  depth_in;
  logic [LANES-1:0][10:0] luma_sum_in;
  logic [LANES-1:0][10:0] chroma_sum_in;
  logic [LANES-1:0][7:0]  luma_in;
  logic [LANES-1:0][7:0]  chroma_in;
  logic [9:0]       slice_depth;

  assign slice_depth = {slice, 5'b00000};

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      depth_in[p] = map_skid_data[32*p+31 -: 10];
      luma_sum_in[p] = map_skid_data[32*p+21 -: 11];
      chroma_sum_in[p] = map_skid_data[32*p+10 -: 11];
      luma_in[p] = aln_skid_data[8*p+7 -: 8];
      chroma_in[p] = aln_skid_data[8*p+23 -: 8];
    end
  end

  // Distance of each depth from the slice, and the pair's mean depth
  logic [LANES-1:0][9:0]  distance;
  logic [9:0]       mean_depth;
  logic [LANES-1:0][9:0]  depth_1;
  logic [LANES-1:0][10:0] luma_sum_1;
  logic [LANES-1:0][10:0] chroma_sum_1;
  logic [LANES-1:0][7:0]  luma_1;
  logic [LANES-1:0][7:0]  chroma_1;

  function automatic logic [9:0] absolute_difference(input logic [9:0] a, input logic [9:0] b);
    logic [10:0] forward;
    logic [9:0]  backward;

    forward = {1'b0, a} - {1'b0, b};
    backward = b - a;
    return forward[10] ? backward : forward[9:0];
  endfunction

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int p = 0; p < LANES; p++) begin
        distance[p] <= absolute_difference(depth_in[p], slice_depth);
      end

      // Halve before adding, carrying in the dropped bits
      mean_depth <= {1'b0, depth_in[0][9:1]} + {1'b0, depth_in[1][9:1]} + {9'd0, depth_in[0][0] && depth_in[1][0]};
      depth_1 <= depth_in;
      luma_sum_1 <= luma_sum_in;
      chroma_sum_1 <= chroma_sum_in;
      luma_1 <= luma_in;
      chroma_1 <= chroma_in;
    end
  end

  // Triangle weights, the chroma one shared by the pair
  logic [LANES-1:0][5:0]  luma_weight;
  logic [5:0]       chroma_weight;
  logic [LANES-1:0][9:0]  depth_2;
  logic [LANES-1:0][10:0] luma_sum_2;
  logic [LANES-1:0][10:0] chroma_sum_2;
  logic [LANES-1:0][7:0]  luma_2;
  logic [LANES-1:0][7:0]  chroma_2;

  function automatic logic [5:0] triangle(input logic [9:0] offset);
    if (offset[9:5] != 5'd0) begin
      return 6'd0;
    end else begin
      return 6'd32 - {1'b0, offset[4:0]};
    end
  endfunction

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int p = 0; p < LANES; p++) begin
        luma_weight[p] <= triangle(distance[p]);
      end
      chroma_weight <= triangle(absolute_difference(mean_depth, slice_depth));
      depth_2 <= depth_1;
      luma_sum_2 <= luma_sum_1;
      chroma_sum_2 <= chroma_sum_1;
      luma_2 <= luma_1;
      chroma_2 <= chroma_1;
    end
  end

  // Partial products, split on the weight's middle bit
  logic [LANES-1:0][10:0] luma_low;
  logic [LANES-1:0][10:0] luma_high;
  logic [LANES-1:0][10:0] chroma_low;
  logic [LANES-1:0][10:0] chroma_high;
  logic [LANES-1:0][9:0]  depth_3;
  logic [LANES-1:0][10:0] luma_sum_3;
  logic [LANES-1:0][10:0] chroma_sum_3;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int p = 0; p < LANES; p++) begin
        luma_low[p] <= {8'd0, luma_weight[p][2:0]} * {3'd0, luma_2[p]};
        luma_high[p] <= {8'd0, luma_weight[p][5:3]} * {3'd0, luma_2[p]};
        chroma_low[p] <= {8'd0, chroma_weight[2:0]} * {3'd0, chroma_2[p]};
        chroma_high[p] <= {8'd0, chroma_weight[5:3]} * {3'd0, chroma_2[p]};
      end
      depth_3 <= depth_2;
      luma_sum_3 <= luma_sum_2;
      chroma_sum_3 <= chroma_sum_2;
    end
  end

  // Rounded accumulation, saturated at 2047
  logic [LANES-1:0][10:0] luma_sum_4;
  logic [LANES-1:0][10:0] chroma_sum_4;
  logic [LANES-1:0][9:0]  depth_4;

  function automatic logic [10:0] accumulate(
    input logic [10:0] sum,
    input logic [10:0] low,
    input logic [10:0] high
  );
    logic [12:0] total;

    // Round only the low partial product, since the high one is a multiple of eight
    total = {2'b00, sum} + {1'b0, high, 1'b0} + {2'b00, 11'((low + 11'd2) >> 2)};
    return (total[12:11] != 2'd0) ? 11'd2047 : total[10:0];
  endfunction

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int p = 0; p < LANES; p++) begin
        luma_sum_4[p] <= accumulate(luma_sum_3[p], luma_low[p], luma_high[p]);
        chroma_sum_4[p] <= accumulate(chroma_sum_3[p], chroma_low[p], chroma_high[p]);
      end
      depth_4 <= depth_3;
    end
  end

  // Output word, or the rounded composite in the last pass
  function automatic logic [7:0] composite(input logic [10:0] sum);
    logic [8:0] rounded;

    rounded = 9'(({1'b0, sum} + 12'd4) >> 3);
    return rounded[8] ? 8'd255 : rounded[7:0];
  endfunction

  always_ff @(posedge clk) begin
    if (advance) begin
      if (last_slice) begin
        blend_data <= {32'd0,
                       composite(chroma_sum_4[1]), composite(luma_sum_4[1]),
                       composite(chroma_sum_4[0]), composite(luma_sum_4[0])};
      end else begin
        blend_data <= {depth_4[1], luma_sum_4[1], chroma_sum_4[1],
                       depth_4[0], luma_sum_4[0], chroma_sum_4[0]};
      end
    end
  end

endmodule
