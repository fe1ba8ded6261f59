// Map and composite output

module fse_stream_out #(
  // The output rate follows the units' valid, so the lane count does not change this unit
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANES = 2
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pass_start,
  input  logic [1:0]  pass_kind,
  input  logic        pass_last_slice,
  input  logic [10:0] pass_rows_m1,

  input  logic        mapupd_valid,
  output logic        mapupd_ready,
  input  logic [63:0] mapupd_data,

  input  logic        smooth_valid,
  output logic        smooth_ready,
  input  logic [63:0] smooth_data,

  input  logic        blend_valid,
  output logic        blend_ready,
  input  logic [63:0] blend_data,

  output logic [63:0] m_map_tdata,
  output logic        m_map_tvalid,
  output logic        m_map_tlast,
  input  logic        m_map_tready,

  output logic [31:0] m_pix_tdata,
  output logic        m_pix_tvalid,
  output logic        m_pix_tlast,
  input  logic        m_pix_tready,

  output logic        out_done
);

  localparam logic [1:0] KindAlignment = 2'd0;
  localparam logic [1:0] KindSmoothing = 2'd1;
  localparam logic [1:0] KindBlending = 2'd2;

  // Select the producing unit
  logic        unit_valid;
  logic [63:0] unit_data;
  logic        unit_ready;

  always_comb begin
    case (pass_kind)
      KindAlignment: begin
        unit_valid = mapupd_valid;
        unit_data = mapupd_data;
      end
      KindSmoothing: begin
        unit_valid = smooth_valid;
        unit_data = smooth_data;
      end
      KindBlending: begin
        unit_valid = blend_valid;
        unit_data = blend_data;
      end
      default: begin
        unit_valid = 1'b0;
        unit_data = blend_data;
      end
    endcase
  end

  assign mapupd_ready = unit_ready && (pass_kind == KindAlignment);
  assign smooth_ready = unit_ready && (pass_kind == KindSmoothing);
  assign blend_ready = unit_ready && (pass_kind == KindBlending);

  // Register the stall
  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat_data;

  fse_skid #(
    .WIDTH (64)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (unit_valid),
    .in_ready  (unit_ready),
    .in_data   (unit_data),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  (beat_data)
  );

  // Count the beats left
  logic        to_pixels;
  logic [19:0] left;
  logic        load;
  logic        row_end;

  assign to_pixels = (pass_kind == KindBlending) && pass_last_slice;
  assign row_end = (left[7:0] == 8'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left <= 20'd0;
    end else if (pass_start) begin
      left <= {{1'b0, pass_rows_m1} + 12'd1, 8'h00};
    end else if (load) begin
      left <= left - 20'd1;
    end
  end

  // Load the output registers
  logic output_free;

  assign output_free = to_pixels ? (!m_pix_tvalid || m_pix_tready) : (!m_map_tvalid || m_map_tready);
  assign beat_ready = output_free && (left != 20'd0);
  assign load = beat_valid && beat_ready;

  always_ff @(posedge clk) begin
    if (load && !to_pixels) begin
      m_map_tdata <= beat_data;
    end

    if (load && to_pixels) begin
      m_pix_tdata <= beat_data[31:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_map_tvalid <= 1'b0;
      m_map_tlast <= 1'b0;
      m_pix_tvalid <= 1'b0;
      m_pix_tlast <= 1'b0;
    end else begin
      if (load && !to_pixels) begin
        m_map_tvalid <= 1'b1;
        m_map_tlast <= row_end;
      end else if (m_map_tready) begin
        m_map_tvalid <= 1'b0;
      end

      if (load && to_pixels) begin
        m_pix_tvalid <= 1'b1;
        m_pix_tlast <= row_end;
      end else if (m_pix_tready) begin
        m_pix_tvalid <= 1'b0;
      end
    end
  end

  // Flag the output complete
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_done <= 1'b1;
    end else begin
      out_done <= !pass_start && (left == 20'd0) && !m_map_tvalid && !m_pix_tvalid;
    end
  end

endmodule
