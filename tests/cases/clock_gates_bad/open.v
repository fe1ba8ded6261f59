// Inferred gates with open test inputs

module fse_top (clk,
    m_map_tlast,
    m_map_tready,
    m_map_tvalid,
    m_pix_tlast,
    m_pix_tready,
    m_pix_tvalid,
    ring_clk,
    ring_in_frame,
    ring_out_frame,
    ring_rst_n,
    rst_n,
    s_frame_tlast,
    s_frame_tready,
    s_frame_tvalid,
    s_map_tlast,
    s_map_tready,
    s_map_tvalid,
    scan_en,
    scan_mode,
    m_map_tdata,
    m_pix_tdata,
    ring_in_data,
    ring_out_data,
    s_frame_tdata,
    s_map_tdata,
    scan_in,
    scan_out);
 input clk;
 output m_map_tlast;
 input m_map_tready;
 output m_map_tvalid;
 output m_pix_tlast;
 input m_pix_tready;
 output m_pix_tvalid;
 input ring_clk;
 input ring_in_frame;
 output ring_out_frame;
 input ring_rst_n;
 input rst_n;
 input s_frame_tlast;
 output s_frame_tready;
 input s_frame_tvalid;
 input s_map_tlast;
 output s_map_tready;
 input s_map_tvalid;
 input scan_en;
 input scan_mode;
 output [63:0] m_map_tdata;
 output [31:0] m_pix_tdata;
 input [7:0] ring_in_data;
 output [7:0] ring_out_data;
 input [31:0] s_frame_tdata;
 input [63:0] s_map_tdata;
 input [8:0] scan_in;
 output [8:0] scan_out;

 wire tie_low;
 wire tie_high;
 wire scan_enable_root_net;
 wire scan_enable_0_0_net;
 wire scan_enable_0_1_net;
 wire scan_enable_0_2_net;
 wire scan_mode_root_net;
 wire scan_enable_spare_net;
 wire resample_clk;
 wire \u_ctrl.gate_resample ;
 wire focus_clk;
 wire \u_ctrl.gate_focus ;
 wire mapupd_clk;
 wire \u_ctrl.gate_mapupd ;
 wire smooth_clk;
 wire \u_ctrl.gate_smooth ;
 wire blend_clk;
 wire \u_ctrl.gate_blend ;
 wire \u_stream_in._enable_1_ ;
 wire \u_stream_in._gated_clk_1_ ;
 wire \u_resample._enable_1_ ;
 wire \u_resample._gated_clk_1_ ;
 wire \u_smooth._enable_1_ ;
 wire \u_smooth._gated_clk_1_ ;
 wire \u_smooth._enable_2_ ;
 wire \u_smooth._gated_clk_2_ ;
 wire \u_focus._enable_1_ ;
 wire \u_focus._gated_clk_1_ ;
 wire \u_blend._enable_1_ ;
 wire \u_blend._gated_clk_1_ ;
 wire \u_mapupd._enable_1_ ;
 wire \u_mapupd._gated_clk_1_ ;
 wire \u_stream_out._enable_1_ ;
 wire \u_stream_out._gated_clk_1_ ;
 wire \u_ring._enable_1_ ;
 wire \u_ring._gated_clk_1_ ;

 sky130_fd_sc_hd__conb_1 _0787_ (.HI(tie_high),
    .LO(tie_low));
 sky130_fd_sc_hd__buf_4 scan_enable_root (.A(scan_en),
    .X(scan_enable_root_net));
 sky130_fd_sc_hd__buf_4 scan_enable_0_0 (.A(scan_enable_root_net),
    .X(scan_enable_0_0_net));
 sky130_fd_sc_hd__buf_4 scan_enable_0_1 (.A(scan_enable_root_net),
    .X(scan_enable_0_1_net));
 sky130_fd_sc_hd__buf_4 scan_enable_0_2 (.A(scan_enable_root_net),
    .X(scan_enable_0_2_net));
 sky130_fd_sc_hd__buf_4 scan_mode_root (.A(scan_mode),
    .X(scan_mode_root_net));
 sky130_fd_sc_hd__sdlclkp_1 \u_gate_resample.u_cell  (.CLK(clk),
    .GATE(\u_ctrl.gate_resample ),
    .SCE(scan_mode_root_net),
    .GCLK(resample_clk));
 sky130_fd_sc_hd__sdlclkp_1 \u_gate_focus.u_cell  (.CLK(clk),
    .GATE(\u_ctrl.gate_focus ),
    .SCE(scan_mode_root_net),
    .GCLK(focus_clk));
 sky130_fd_sc_hd__sdlclkp_1 \u_gate_mapupd.u_cell  (.CLK(clk),
    .GATE(\u_ctrl.gate_mapupd ),
    .SCE(scan_mode_root_net),
    .GCLK(mapupd_clk));
 sky130_fd_sc_hd__sdlclkp_1 \u_gate_smooth.u_cell  (.CLK(clk),
    .GATE(\u_ctrl.gate_smooth ),
    .SCE(scan_mode_root_net),
    .GCLK(smooth_clk));
 sky130_fd_sc_hd__sdlclkp_1 \u_gate_blend.u_cell  (.CLK(clk),
    .GATE(\u_ctrl.gate_blend ),
    .SCE(scan_mode_root_net),
    .GCLK(blend_clk));
 sky130_fd_sc_hd__nand2_1 \u_stream_in._enable_1_driver  (.A(s_frame_tvalid),
    .B(s_map_tlast),
    .Y(\u_stream_in._enable_1_ ));
 sky130_fd_sc_hd__sdlclkp_4 \u_stream_in.clockgate$_1  (.CLK(clk),
    .GATE(\u_stream_in._enable_1_ ),
    .SCE(scan_enable_0_0_net),
    .GCLK(\u_stream_in._gated_clk_1_ ));
 sky130_fd_sc_hd__nand2_1 \u_resample._enable_1_driver  (.A(s_frame_tvalid),
    .B(s_map_tlast),
    .Y(\u_resample._enable_1_ ));
 sky130_fd_sc_hd__sdlclkp_4 \u_resample.clockgate$_1  (.CLK(resample_clk),
    .GATE(\u_resample._enable_1_ ),
    .SCE(scan_enable_0_0_net),
    .GCLK(\u_resample._gated_clk_1_ ));
 sky130_fd_sc_hd__nand2_1 \u_smooth._enable_1_driver  (.A(s_frame_tvalid),
    .B(s_map_tlast),
    .Y(\u_smooth._enable_1_ ));
 sky130_fd_sc_hd__sdlclkp_4 \u_smooth.clockgate$_1  (.CLK(smooth_clk),
    .GATE(\u_smooth._enable_1_ ),
    .SCE(),
    .GCLK(\u_smooth._gated_clk_1_ ));
 sky130_fd_sc_hd__nand2_1 \u_smooth._enable_2_driver  (.A(s_frame_tvalid),
    .B(s_map_tlast),
    .Y(\u_smooth._enable_2_ ));
 sky130_fd_sc_hd__sdlclkp_4 \u_smooth.clockgate$_2  (.CLK(smooth_clk),
    .GATE(\u_smooth._enable_2_ ),
    .SCE(scan_enable_0_1_net),
    .GCLK(\u_smooth._gated_clk_2_ ));
 sky130_fd_sc_hd__nand2_1 \u_focus._enable_1_driver  (.A(s_frame_tvalid),
    .B(s_map_tlast),
    .Y(\u_focus._enable_1_ ));
 sky130_fd_sc_hd__sdlclkp_4 \u_focus.clockgate$_1  (.CLK(focus_clk),
    .GATE(\u_focus._enable_1_ ),
    .SCE(scan_enable_spare_net),
    .GCLK(\u_focus._gated_clk_1_ ));
 sky130_fd_sc_hd__nand2_1 \u_blend._enable_1_driver  (.A(s_frame_tvalid),
    .B(s_map_tlast),
    .Y(\u_blend._enable_1_ ));
 sky130_fd_sc_hd__sdlclkp_4 \u_blend.clockgate$_1  (.CLK(blend_clk),
    .GATE(\u_blend._enable_1_ ),
    .SCE(scan_enable_0_2_net),
    .GCLK(\u_blend._gated_clk_1_ ));
 sky130_fd_sc_hd__nand2_1 \u_mapupd._enable_1_driver  (.A(s_frame_tvalid),
    .B(s_map_tlast),
    .Y(\u_mapupd._enable_1_ ));
 sky130_fd_sc_hd__sdlclkp_4 \u_mapupd.clockgate$_1  (.CLK(mapupd_clk),
    .GATE(\u_mapupd._enable_1_ ),
    .SCE(scan_enable_0_2_net),
    .GCLK(\u_mapupd._gated_clk_1_ ));
 sky130_fd_sc_hd__nand2_1 \u_stream_out._enable_1_driver  (.A(s_frame_tvalid),
    .B(s_map_tlast),
    .Y(\u_stream_out._enable_1_ ));
 sky130_fd_sc_hd__sdlclkp_4 \u_stream_out.clockgate$_1  (.CLK(clk),
    .GATE(\u_stream_out._enable_1_ ),
    .SCE(scan_enable_0_2_net),
    .GCLK(\u_stream_out._gated_clk_1_ ));
 sky130_fd_sc_hd__nand2_1 \u_ring._enable_1_driver  (.A(s_frame_tvalid),
    .B(s_map_tlast),
    .Y(\u_ring._enable_1_ ));
 sky130_fd_sc_hd__sdlclkp_4 \u_ring.clockgate$_1  (.CLK(ring_clk),
    .GATE(\u_ring._enable_1_ ),
    .SCE(scan_enable_0_2_net),
    .GCLK(\u_ring._gated_clk_1_ ));
endmodule
