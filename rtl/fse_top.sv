// Focus-stacking merge engine

module fse_top #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  input  logic [31:0] s_frame_tdata,
  input  logic        s_frame_tvalid,
  input  logic        s_frame_tlast,
  output logic        s_frame_tready,

  input  logic [63:0] s_map_tdata,
  input  logic        s_map_tvalid,
  input  logic        s_map_tlast,
  output logic        s_map_tready,

  output logic [63:0] m_map_tdata,
  output logic        m_map_tvalid,
  output logic        m_map_tlast,
  input  logic        m_map_tready,

  output logic [31:0] m_pix_tdata,
  output logic        m_pix_tvalid,
  output logic        m_pix_tlast,
  input  logic        m_pix_tready,

  // Scan is stitched in the layout, so the shift ports are unused here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        scan_mode,
  output logic [8:0]  scan_out
);

  // Refuse every lane count but two, the only one that is built and verified
  if (LANES != 2) begin : g_lanes_check
    $fatal(1, "fse_top: LANES = %0d is not supported, only LANES = 2 is built and verified", LANES);
  end

  localparam logic [1:0] KindAlignment = 2'd0;
  localparam logic [1:0] KindSmoothing = 2'd1;
  localparam logic [1:0] KindBlending = 2'd2;

  // Resets
  logic core_rst_n;
  logic ring_side_rst_n;
  logic core_reset_active;
  logic ring_reset_active;

  fse_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  fse_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_side_rst_n)
  );

  assign core_reset_active = !core_rst_n;
  assign ring_reset_active = !ring_side_rst_n;

  // Ring node
  logic         cmd_req;
  logic [158:0] cmd_payload;
  logic         cmd_ack;
  logic         sts_req;
  logic [22:0]  sts_payload;
  logic         sts_ack;

  fse_ring u_ring (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_side_rst_n),
    .ring_in_data      (ring_in_data),
    .ring_in_frame     (ring_in_frame),
    .ring_out_data     (ring_out_data),
    .ring_out_frame    (ring_out_frame),
    .cmd_req           (cmd_req),
    .cmd_payload       (cmd_payload),
    .cmd_ack           (cmd_ack),
    .sts_req           (sts_req),
    .sts_payload       (sts_payload),
    .sts_ack           (sts_ack),
    .core_reset_active (core_reset_active)
  );

  // Control
  logic        pass_start;
  logic [1:0]  pass_kind;
  logic [4:0]  pass_slice;
  logic        pass_last_slice;
  logic [10:0] pass_rows_m1;
  logic [11:0] pass_src_rows;
  logic [16:0] pass_x_start;
  logic [16:0] pass_y_start;
  logic [11:0] pass_x_step;
  logic [11:0] pass_y_step;
  logic [63:0] pass_range;
  logic        gate_resample;
  logic        gate_focus;
  logic        gate_mapupd;
  logic        gate_smooth;
  logic        gate_blend;
  logic        in_done;
  logic        out_done;
  logic        frame_tlast_error;
  logic        map_tlast_error;

  fse_ctrl u_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .cmd_req           (cmd_req),
    .cmd_payload       (cmd_payload),
    .cmd_ack           (cmd_ack),
    .sts_req           (sts_req),
    .sts_payload       (sts_payload),
    .sts_ack           (sts_ack),
    .ring_reset_active (ring_reset_active),
    .pass_start        (pass_start),
    .pass_kind         (pass_kind),
    .pass_slice        (pass_slice),
    .pass_last_slice   (pass_last_slice),
    .pass_rows_m1      (pass_rows_m1),
    .pass_src_rows     (pass_src_rows),
    .pass_x_start      (pass_x_start),
    .pass_y_start      (pass_y_start),
    .pass_x_step       (pass_x_step),
    .pass_y_step       (pass_y_step),
    .pass_range        (pass_range),
    .gate_resample     (gate_resample),
    .gate_focus        (gate_focus),
    .gate_mapupd       (gate_mapupd),
    .gate_smooth       (gate_smooth),
    .gate_blend        (gate_blend),
    .in_done           (in_done),
    .out_done          (out_done),
    .frame_tlast_error (frame_tlast_error),
    .map_tlast_error   (map_tlast_error)
  );

  // Clock gates
  logic resample_clk;
  logic focus_clk;
  logic mapupd_clk;
  logic smooth_clk;
  logic blend_clk;

  fse_clock_gate u_gate_resample (
    .clk         (clk),
    .enable      (gate_resample),
    .test_enable (scan_mode),
    .gated_clk   (resample_clk)
  );

  fse_clock_gate u_gate_focus (
    .clk         (clk),
    .enable      (gate_focus),
    .test_enable (scan_mode),
    .gated_clk   (focus_clk)
  );

  fse_clock_gate u_gate_mapupd (
    .clk         (clk),
    .enable      (gate_mapupd),
    .test_enable (scan_mode),
    .gated_clk   (mapupd_clk)
  );

  fse_clock_gate u_gate_smooth (
    .clk         (clk),
    .enable      (gate_smooth),
    .test_enable (scan_mode),
    .gated_clk   (smooth_clk)
  );

  fse_clock_gate u_gate_blend (
    .clk         (clk),
    .enable      (gate_blend),
    .test_enable (scan_mode),
    .gated_clk   (blend_clk)
  );

  // Input streams
  logic        src_valid;
  logic        src_ready;
  logic [31:0] src_data;
  logic        map_in_valid;
  logic        map_in_ready;
  logic [63:0] map_in_data;

  fse_stream_in #(
    .LANES (LANES)
  ) u_stream_in (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .pass_start        (pass_start),
    .pass_kind         (pass_kind),
    .pass_slice        (pass_slice),
    .pass_rows_m1      (pass_rows_m1),
    .pass_src_rows     (pass_src_rows),
    .s_frame_tdata     (s_frame_tdata),
    .s_frame_tvalid    (s_frame_tvalid),
    .s_frame_tlast     (s_frame_tlast),
    .s_frame_tready    (s_frame_tready),
    .s_map_tdata       (s_map_tdata),
    .s_map_tvalid      (s_map_tvalid),
    .s_map_tlast       (s_map_tlast),
    .s_map_tready      (s_map_tready),
    .src_valid         (src_valid),
    .src_ready         (src_ready),
    .src_data          (src_data),
    .map_in_valid      (map_in_valid),
    .map_in_ready      (map_in_ready),
    .map_in_data       (map_in_data),
    .in_done           (in_done),
    .frame_tlast_error (frame_tlast_error),
    .map_tlast_error   (map_tlast_error)
  );

  // Route the map input by pass kind
  logic mapupd_map_valid;
  logic mapupd_map_ready;
  logic smooth_map_valid;
  logic smooth_map_ready;
  logic blend_map_valid;
  logic blend_map_ready;

  assign mapupd_map_valid = map_in_valid && (pass_kind == KindAlignment);
  assign smooth_map_valid = map_in_valid && (pass_kind == KindSmoothing);
  assign blend_map_valid = map_in_valid && (pass_kind == KindBlending);

  always_comb begin
    case (pass_kind)
      KindAlignment: map_in_ready = mapupd_map_ready;
      KindSmoothing: map_in_ready = smooth_map_ready;
      KindBlending: map_in_ready = blend_map_ready;
      default: map_in_ready = 1'b0;
    endcase
  end

  // Resampler
  logic        aln_valid;
  logic        aln_ready;
  logic [15:0] aln_luma;
  logic [15:0] aln_chroma;

  fse_resample #(
    .LANES (LANES)
  ) u_resample (
    .clk           (resample_clk),
    .rst_n         (core_rst_n),
    .pass_start    (pass_start),
    .pass_kind     (pass_kind),
    .pass_rows_m1  (pass_rows_m1),
    .pass_src_rows (pass_src_rows),
    .pass_x_start  (pass_x_start),
    .pass_y_start  (pass_y_start),
    .pass_x_step   (pass_x_step),
    .pass_y_step   (pass_y_step),
    .src_valid     (src_valid),
    .src_ready     (src_ready),
    .src_data      (src_data),
    .aln_valid     (aln_valid),
    .aln_ready     (aln_ready),
    .aln_luma      (aln_luma),
    .aln_chroma    (aln_chroma)
  );

  // Route the aligned stream by pass kind
  logic focus_aln_valid;
  logic focus_aln_ready;
  logic blend_aln_valid;
  logic blend_aln_ready;

  assign focus_aln_valid = aln_valid && (pass_kind == KindAlignment);
  assign blend_aln_valid = aln_valid && (pass_kind == KindBlending);

  always_comb begin
    case (pass_kind)
      KindAlignment: aln_ready = focus_aln_ready;
      KindBlending: aln_ready = blend_aln_ready;
      default: aln_ready = 1'b0;
    endcase
  end

  // Focus measure
  logic        score_valid;
  logic        score_ready;
  logic [33:0] score_sum;
  logic [15:0] score_guide;

  fse_focus #(
    .LANES (LANES)
  ) u_focus (
    .clk          (focus_clk),
    .rst_n        (core_rst_n),
    .pass_start   (pass_start),
    .pass_rows_m1 (pass_rows_m1),
    .aln_valid    (focus_aln_valid),
    .aln_ready    (focus_aln_ready),
    .aln_luma     (aln_luma),
    .score_valid  (score_valid),
    .score_ready  (score_ready),
    .score_sum    (score_sum),
    .score_guide  (score_guide)
  );

  // Map update
  logic        mapupd_valid;
  logic        mapupd_ready;
  logic [63:0] mapupd_data;

  fse_mapupd #(
    .LANES (LANES)
  ) u_mapupd (
    .clk          (mapupd_clk),
    .rst_n        (core_rst_n),
    .pass_start   (pass_start),
    .pass_slice   (pass_slice),
    .pass_rows_m1 (pass_rows_m1),
    .score_valid  (score_valid),
    .score_ready  (score_ready),
    .score_sum    (score_sum),
    .score_guide  (score_guide),
    .map_in_valid (mapupd_map_valid),
    .map_in_ready (mapupd_map_ready),
    .map_in_data  (map_in_data),
    .mapupd_valid (mapupd_valid),
    .mapupd_ready (mapupd_ready),
    .mapupd_data  (mapupd_data)
  );

  // Smoothing
  logic        smooth_valid;
  logic        smooth_ready;
  logic [63:0] smooth_data;

  fse_smooth #(
    .LANES (LANES)
  ) u_smooth (
    .clk          (smooth_clk),
    .rst_n        (core_rst_n),
    .pass_start   (pass_start),
    .pass_rows_m1 (pass_rows_m1),
    .pass_range   (pass_range),
    .map_in_valid (smooth_map_valid),
    .map_in_ready (smooth_map_ready),
    .map_in_data  (map_in_data),
    .smooth_valid (smooth_valid),
    .smooth_ready (smooth_ready),
    .smooth_data  (smooth_data)
  );

  // Blending
  logic        blend_valid;
  logic        blend_ready;
  logic [63:0] blend_data;

  fse_blend #(
    .LANES (LANES)
  ) u_blend (
    .clk             (blend_clk),
    .rst_n           (core_rst_n),
    .pass_start      (pass_start),
    .pass_slice      (pass_slice),
    .pass_last_slice (pass_last_slice),
    .pass_rows_m1    (pass_rows_m1),
    .aln_valid       (blend_aln_valid),
    .aln_ready       (blend_aln_ready),
    .aln_luma        (aln_luma),
    .aln_chroma      (aln_chroma),
    .map_in_valid    (blend_map_valid),
    .map_in_ready    (blend_map_ready),
    .map_in_data     (map_in_data),
    .blend_valid     (blend_valid),
    .blend_ready     (blend_ready),
    .blend_data      (blend_data)
  );

  // Output streams
  fse_stream_out #(
    .LANES (LANES)
  ) u_stream_out (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .pass_start      (pass_start),
    .pass_kind       (pass_kind),
    .pass_last_slice (pass_last_slice),
    .pass_rows_m1    (pass_rows_m1),
    .mapupd_valid    (mapupd_valid),
    .mapupd_ready    (mapupd_ready),
    .mapupd_data     (mapupd_data),
    .smooth_valid    (smooth_valid),
    .smooth_ready    (smooth_ready),
    .smooth_data     (smooth_data),
    .blend_valid     (blend_valid),
    .blend_ready     (blend_ready),
    .blend_data      (blend_data),
    .m_map_tdata     (m_map_tdata),
    .m_map_tvalid    (m_map_tvalid),
    .m_map_tlast     (m_map_tlast),
    .m_map_tready    (m_map_tready),
    .m_pix_tdata     (m_pix_tdata),
    .m_pix_tvalid    (m_pix_tvalid),
    .m_pix_tlast     (m_pix_tlast),
    .m_pix_tready    (m_pix_tready),
    .out_done        (out_done)
  );

  assign scan_out = '0;

endmodule
