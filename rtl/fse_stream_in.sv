// Frame and map input

module fse_stream_in #(
  // The input rate follows the units' ready, so the lane count does not change this unit
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANES = 2
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pass_start,
  input  logic [1:0]  pass_kind,
  input  logic [4:0]  pass_slice,
  input  logic [10:0] pass_rows_m1,
  input  logic [11:0] pass_src_rows,

  input  logic [31:0] s_frame_tdata,
  input  logic        s_frame_tvalid,
  input  logic        s_frame_tlast,
  output logic        s_frame_tready,

  input  logic [63:0] s_map_tdata,
  input  logic        s_map_tvalid,
  input  logic        s_map_tlast,
  output logic        s_map_tready,

  output logic        src_valid,
  input  logic        src_ready,
  output logic [31:0] src_data,

  output logic        map_in_valid,
  input  logic        map_in_ready,
  output logic [63:0] map_in_data,

  output logic        in_done,
  output logic        frame_tlast_error,
  output logic        map_tlast_error
);

  localparam logic [1:0] KindAlignment = 2'd0;
  localparam logic [1:0] KindSmoothing = 2'd1;
  localparam logic [1:0] KindBlending = 2'd2;

  // Size each stream for the pass
  logic        reads_frame;
  logic        reads_map;
  logic [11:0] frame_rows;
  logic [11:0] map_rows;

  assign reads_frame = (pass_kind == KindAlignment) || (pass_kind == KindBlending);
  assign reads_map = ((pass_kind == KindAlignment) && (pass_slice != 5'd0))
                     || (pass_kind == KindSmoothing)
                     || (pass_kind == KindBlending);
  assign frame_rows = reads_frame ? pass_src_rows : 12'd0;
  assign map_rows = reads_map ? ({1'b0, pass_rows_m1} + 12'd1) : 12'd0;

  // Frame port
  logic frame_idle;

  fse_stream_in_port #(
    .WIDTH (32)
  ) u_frame_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (pass_start),
    .rows        (frame_rows),
    .tdata       (s_frame_tdata),
    .tvalid      (s_frame_tvalid),
    .tlast       (s_frame_tlast),
    .tready      (s_frame_tready),
    .out_valid   (src_valid),
    .out_ready   (src_ready),
    .out_data    (src_data),
    .idle        (frame_idle),
    .tlast_error (frame_tlast_error)
  );

  // Map port
  logic map_idle;

  fse_stream_in_port #(
    .WIDTH (64)
  ) u_map_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (pass_start),
    .rows        (map_rows),
    .tdata       (s_map_tdata),
    .tvalid      (s_map_tvalid),
    .tlast       (s_map_tlast),
    .tready      (s_map_tready),
    .out_valid   (map_in_valid),
    .out_ready   (map_in_ready),
    .out_data    (map_in_data),
    .idle        (map_idle),
    .tlast_error (map_tlast_error)
  );

  // Flag the input complete
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_done <= 1'b1;
    end else begin
      in_done <= !pass_start && frame_idle && map_idle;
    end
  end

endmodule
