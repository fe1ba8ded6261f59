// Map update

module fse_mapupd #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pass_start,
  input  logic [4:0]  pass_slice,
  input  logic [10:0] pass_rows_m1,
  input  logic        score_valid,
  output logic        score_ready,
  input  logic [33:0] score_sum,
  input  logic [15:0] score_guide,
  input  logic        map_in_valid,
  output logic        map_in_ready,
  input  logic [63:0] map_in_data,
  output logic        mapupd_valid,
  input  logic        mapupd_ready,
  output logic [63:0] mapupd_data
);

  logic active;
  logic read_map;

  // Input skids
  logic        score_skid_ready;
  logic        score_skid_valid;
  logic [49:0] score_skid_data;
  logic        map_skid_ready;
  logic        map_skid_valid;
  logic [63:0] map_skid_data;
  logic        take;

  fse_skid #(
    .WIDTH (50)
  ) u_score (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (score_valid && active),
    .in_ready  (score_skid_ready),
    .in_data   ({score_sum, score_guide}),
    .out_valid (score_skid_valid),
    .out_ready (take),
    .out_data  (score_skid_data)
  );

  fse_skid #(
    .WIDTH (64)
  ) u_map (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (map_in_valid && active && read_map),
    .in_ready  (map_skid_ready),
    .in_data   (map_in_data),
    .out_valid (map_skid_valid),
    .out_ready (take && read_map),
    .out_data  (map_skid_data)
  );

  assign score_ready = score_skid_ready && active;
  assign map_in_ready = map_skid_ready && active && read_map;

  // Pair a score beat with its map beat
  logic stage_valid;
  logic stage_move;
  logic output_move;
  logic joined;

  assign output_move = !mapupd_valid || mapupd_ready;
  assign stage_move = !stage_valid || output_move;
  assign joined = score_skid_valid && (!read_map || map_skid_valid);
  assign take = joined && stage_move;

  // Code the sums
  logic [9:0]  code [LANES];
  logic [9:0]  stage_code [LANES];
  logic [15:0] stage_guide;
  logic [63:0] stage_word;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_code
    fse_mapupd_code u_code (
      .sum  (score_skid_data[16 + 17*lane +: 17]),
      .code (code[lane])
    );
  end

  always_ff @(posedge clk) begin
    if (stage_move) begin
      stage_code <= code;
      stage_guide <= score_skid_data[15:0];
      stage_word <= map_skid_data;
    end
  end

  // Update best and runner-up, ties keeping the earlier slice
  logic [63:0] updated;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [7:0]  guide;
      logic [7:0]  old_guide;
      logic [4:0]  old_slice;
      logic [9:0]  old_best;
      logic [8:0]  old_runner;
      logic [9:0]  new_code;
      logic [8:0]  demoted;
      logic [8:0]  beaten;

      guide = stage_guide[8*lane +: 8];
      old_guide = stage_word[32*lane + 24 +: 8];
      old_slice = stage_word[32*lane + 19 +: 5];
      old_best = stage_word[32*lane + 9 +: 10];
      old_runner = stage_word[32*lane +: 9];
      new_code = stage_code[lane];
      demoted = (old_runner > old_best[9:1]) ? old_runner : old_best[9:1];
      beaten = (old_runner > new_code[9:1]) ? old_runner : new_code[9:1];

      if (!read_map) begin
        updated[32*lane +: 32] = {guide, 5'd0, new_code, 9'd0};
      end else if (new_code > old_best) begin
        updated[32*lane +: 32] = {guide, pass_slice, new_code, demoted};
      end else begin
        updated[32*lane +: 32] = {old_guide, old_slice, old_best, beaten};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_move) begin
      mapupd_data <= updated;
    end
  end

  // Count the output beats to the end of the pass
  logic [7:0]  beat;
  logic [10:0] row;
  logic        output_pop;

  assign output_pop = mapupd_valid && mapupd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      read_map <= 1'b0;
      stage_valid <= 1'b0;
      mapupd_valid <= 1'b0;
      beat <= '0;
      row <= '0;
    end else if (pass_start) begin
      active <= 1'b1;
      read_map <= pass_slice != 5'd0;
      stage_valid <= 1'b0;
      mapupd_valid <= 1'b0;
      beat <= '0;
      row <= '0;
    end else begin
      if (stage_move) begin
        stage_valid <= joined;
      end

      if (output_move) begin
        mapupd_valid <= stage_valid;
      end

      if (output_pop) begin
        beat <= beat + 8'd1;
        if (beat == 8'd255) begin
          row <= row + 11'd1;
        end
        if (beat == 8'd255 && row == pass_rows_m1) begin
          active <= 1'b0;
        end
      end
    end
  end

endmodule
