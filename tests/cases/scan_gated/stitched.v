// Small stitched netlist with inferred clock gates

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
 wire \u_core_reset_sync.second_stage ;
 wire core_rst_n_bypassed;
 wire \u_ring_reset_sync.second_stage ;
 wire ring_rst_n_bypassed;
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
 wire \u_stream_in.state[0] ;
 wire \u_stream_in._0001_ ;
 wire \u_stream_in.state[1] ;
 wire \u_stream_in._0002_ ;
 wire \u_stream_in.state[2] ;
 wire \u_stream_in._0003_ ;
 wire \u_stream_in.state[3] ;
 wire \u_stream_in._0004_ ;
 wire \u_stream_in.state[4] ;
 wire \u_stream_in._0005_ ;
 wire scan_out_gated_0;
 wire scan_out_0;
 wire \u_resample.state[0] ;
 wire \u_resample._0006_ ;
 wire \u_resample.state[1] ;
 wire \u_resample._0007_ ;
 wire \u_resample.state[2] ;
 wire \u_resample._0008_ ;
 wire \u_resample.state[3] ;
 wire \u_resample._0009_ ;
 wire \u_resample.state[4] ;
 wire \u_resample._0010_ ;
 wire scan_out_gated_1;
 wire scan_out_1;
 wire \u_smooth.state[0] ;
 wire \u_smooth._0011_ ;
 wire \u_smooth.state[1] ;
 wire \u_smooth._0012_ ;
 wire \u_smooth.state[2] ;
 wire \u_smooth._0013_ ;
 wire \u_smooth.state[3] ;
 wire \u_smooth._0014_ ;
 wire \u_smooth.state[4] ;
 wire \u_smooth._0015_ ;
 wire scan_out_gated_2;
 wire scan_out_2;
 wire \u_core_reset_sync.first_stage ;
 wire \u_ctrl._0016_ ;
 wire \u_ctrl._0017_ ;
 wire \u_ctrl._0018_ ;
 wire \u_ctrl._0019_ ;
 wire \u_ctrl._0020_ ;
 wire scan_out_gated_3;
 wire scan_out_3;
 wire \u_focus.state[0] ;
 wire \u_focus._0021_ ;
 wire \u_focus.state[1] ;
 wire \u_focus._0022_ ;
 wire \u_focus.state[2] ;
 wire \u_focus._0023_ ;
 wire scan_out_gated_4;
 wire scan_out_4;
 wire \u_blend.state[0] ;
 wire \u_blend._0024_ ;
 wire \u_blend.state[1] ;
 wire \u_blend._0025_ ;
 wire \u_blend.state[2] ;
 wire \u_blend._0026_ ;
 wire \u_blend.state[3] ;
 wire \u_blend._0027_ ;
 wire \u_blend.state[4] ;
 wire \u_blend._0028_ ;
 wire \u_blend.state[5] ;
 wire \u_blend._0029_ ;
 wire scan_out_gated_5;
 wire scan_out_5;
 wire \u_mapupd.state[0] ;
 wire \u_mapupd._0030_ ;
 wire \u_mapupd.state[1] ;
 wire \u_mapupd._0031_ ;
 wire \u_mapupd.state[2] ;
 wire \u_mapupd._0032_ ;
 wire scan_out_gated_6;
 wire scan_out_6;
 wire \u_stream_out.state[0] ;
 wire \u_stream_out._0033_ ;
 wire \u_stream_out.state[1] ;
 wire \u_stream_out._0034_ ;
 wire \u_stream_out.state[2] ;
 wire \u_stream_out._0035_ ;
 wire \u_stream_out.state_n[2] ;
 wire \u_stream_out.state[3] ;
 wire \u_stream_out._0036_ ;
 wire \u_stream_out.state[4] ;
 wire \u_stream_out._0037_ ;
 wire \u_stream_out.state[5] ;
 wire \u_stream_out._0038_ ;
 wire scan_out_gated_7;
 wire scan_out_7;
 wire \u_ring_reset_sync.first_stage ;
 wire \u_ring.state[0] ;
 wire \u_ring._0039_ ;
 wire \u_ring.state[1] ;
 wire \u_ring._0040_ ;
 wire \u_ring.state[2] ;
 wire \u_ring._0041_ ;
 wire \u_ring.state[3] ;
 wire \u_ring._0042_ ;
 wire scan_out_gated_8;
 wire scan_out_8;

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
 sky130_fd_sc_hd__mux2_1 \u_core_reset_sync._0_  (.A0(\u_core_reset_sync.second_stage ),
    .A1(rst_n),
    .S(scan_mode_root_net),
    .X(core_rst_n_bypassed));
 sky130_fd_sc_hd__mux2_1 \u_ring_reset_sync._0_  (.A0(\u_ring_reset_sync.second_stage ),
    .A1(ring_rst_n),
    .S(scan_mode_root_net),
    .X(ring_rst_n_bypassed));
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
    .SCE(scan_enable_0_1_net),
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
    .SCE(scan_enable_0_1_net),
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
 sky130_fd_sc_hd__nand2_1 \u_stream_in._0001_driver  (.A(s_frame_tvalid),
    .B(s_map_tvalid),
    .Y(\u_stream_in._0001_ ));
 sky130_fd_sc_hd__sdfxtp_1 \u_stream_in.state_reg[0]  (.CLK(clk),
    .D(\u_stream_in._0001_ ),
    .SCD(scan_in[0]),
    .SCE(scan_enable_0_0_net),
    .Q(\u_stream_in.state[0] ));
 sky130_fd_sc_hd__nand2_1 \u_stream_in._0002_driver  (.A(\u_stream_in.state[0] ),
    .B(s_map_tvalid),
    .Y(\u_stream_in._0002_ ));
 sky130_fd_sc_hd__sdfxtp_1 \u_stream_in.state_reg[1]  (.CLK(clk),
    .D(\u_stream_in._0002_ ),
    .SCD(\u_stream_in.state[0] ),
    .SCE(scan_enable_0_0_net),
    .Q(\u_stream_in.state[1] ));
 sky130_fd_sc_hd__inv_1 \u_stream_in._0003_driver  (.A(\u_stream_in.state[2] ),
    .Y(\u_stream_in._0003_ ));
 sky130_fd_sc_hd__sdfxtp_1 \u_stream_in.state_reg[2]  (.CLK(\u_stream_in._gated_clk_1_ ),
    .D(\u_stream_in._0003_ ),
    .SCD(\u_stream_in.state[1] ),
    .SCE(scan_enable_0_0_net),
    .Q(\u_stream_in.state[2] ));
 sky130_fd_sc_hd__inv_1 \u_stream_in._0004_driver  (.A(\u_stream_in.state[3] ),
    .Y(\u_stream_in._0004_ ));
 sky130_fd_sc_hd__sdfxtp_1 \u_stream_in.state_reg[3]  (.CLK(\u_stream_in._gated_clk_1_ ),
    .D(\u_stream_in._0004_ ),
    .SCD(\u_stream_in.state[2] ),
    .SCE(scan_enable_0_0_net),
    .Q(\u_stream_in.state[3] ));
 sky130_fd_sc_hd__nand2_1 \u_stream_in._0005_driver  (.A(\u_stream_in.state[3] ),
    .B(s_map_tvalid),
    .Y(\u_stream_in._0005_ ));
 sky130_fd_sc_hd__sdfxtp_1 \u_stream_in.state_reg[4]  (.CLK(clk),
    .D(\u_stream_in._0005_ ),
    .SCD(\u_stream_in.state[3] ),
    .SCE(scan_enable_0_0_net),
    .Q(\u_stream_in.state[4] ));
 sky130_fd_sc_hd__and2_2 scan_out_gate_0 (.A(\u_stream_in.state[4] ),
    .B(scan_mode_root_net),
    .X(scan_out_gated_0));
 sky130_fd_sc_hd__buf_2 scan_out_buffer_0 (.A(scan_out_gated_0),
    .X(scan_out_0));
 sky130_fd_sc_hd__nand2_1 \u_resample._0006_driver  (.A(s_frame_tvalid),
    .B(s_map_tvalid),
    .Y(\u_resample._0006_ ));
 sky130_fd_sc_hd__sdfxtp_1 \u_resample.state_reg[0]  (.CLK(resample_clk),
    .D(\u_resample._0006_ ),
    .SCD(scan_in[1]),
    .SCE(scan_enable_0_0_net),
    .Q(\u_resample.state[0] ));
 sky130_fd_sc_hd__inv_1 \u_resample._0007_driver  (.A(\u_resample.state[1] ),
    .Y(\u_resample._0007_ ));
 sky130_fd_sc_hd__sdfxtp_1 \u_resample.state_reg[1]  (.CLK(\u_resample._gated_clk_1_ ),
    .D(\u_resample._0007_ ),
    .SCD(\u_resample.state[0] ),
    .SCE(scan_enable_0_0_net),
    .Q(\u_resample.state[1] ));
 sky130_fd_sc_hd__inv_1 \u_resample._0008_driver  (.A(\u_resample.state[2] ),
    .Y(\u_resample._0008_ ));
 sky130_fd_sc_hd__sdfxtp_1 \u_resample.state_reg[2]  (.CLK(\u_resample._gated_clk_1_ ),
    .D(\u_resample._0008_ ),
    .SCD(\u_resample.state[1] ),
    .SCE(scan_enable_0_0_net),
    .Q(\u_resample.state[2] ));
 sky130_fd_sc_hd__inv_1 \u_resample._0009_driver  (.A(\u_resample.state[3] ),
    .Y(\u_resample._0009_ ));
 sky130_fd_sc_hd__sdfxtp_1 \u_resample.state_reg[3]  (.CLK(\u_resample._gated_clk_1_ ),
    .D(\u_resample._0009_ ),
    .SCD(\u_resample.state[2] ),
    .SCE(scan_enable_0_0_net),
    .Q(\u_resample.state[3] ));
 sky130_fd_sc_hd__nand2_1 \u_resample._0010_driver  (.A(\u_resample.state[3] ),
    .B(s_map_tvalid),
    .Y(\u_resample._0010_ ));
 sky130_fd_sc_hd__sdfxtp_1 \u_resample.state_reg[4]  (.CLK(resample_clk),
    .D(\u_resample._0010_ ),
    .SCD(\u_resample.state[3] ),
    .SCE(scan_enable_0_0_net),
    .Q(\u_resample.state[4] ));
 sky130_fd_sc_hd__and2_2 scan_out_gate_1 (.A(\u_resample.state[4] ),
    .B(scan_mode_root_net),
    .X(scan_out_gated_1));
 sky130_fd_sc_hd__buf_2 scan_out_buffer_1 (.A(scan_out_gated_1),
    .X(scan_out_1));
 sky130_fd_sc_hd__inv_1 \u_smooth._0011_driver  (.A(\u_smooth.state[0] ),
    .Y(\u_smooth._0011_ ));
 sky130_fd_sc_hd__sdfxtp_1 \u_smooth.state_reg[0]  (.CLK(\u_smooth._gated_clk_1_ ),
    .D(\u_smooth._0011_ ),
    .SCD(scan_in[2]),
    .SCE(scan_enable_0_1_net),
    .Q(\u_smooth.state[0] ));
 sky130_fd_sc_hd__inv_1 \u_smooth._0012_driver  (.A(\u_smooth.state[1] ),
    .Y(\u_smooth._0012_ ));
 sky130_fd_sc_hd__sdfxtp_1 \u_smooth.state_reg[1]  (.CLK(\u_smooth._gated_clk_1_ ),
    .D(\u_smooth._0012_ ),
    .SCD(\u_smooth.state[0] ),
    .SCE(scan_enable_0_1_net),
    .Q(\u_smooth.state[1] ));
 sky130_fd_sc_hd__nand2_1 \u_smooth._0013_driver  (.A(\u_smooth.state[1] ),
    .B(s_map_tvalid),
    .Y(\u_smooth._0013_ ));
 sky130_fd_sc_hd__sdfxtp_1 \u_smooth.state_reg[2]  (.CLK(smooth_clk),
    .D(\u_smooth._0013_ ),
    .SCD(\u_smooth.state[1] ),
    .SCE(scan_enable_0_1_net),
    .Q(\u_smooth.state[2] ));
 sky130_fd_sc_hd__inv_1 \u_smooth._0014_driver  (.A(\u_smooth.state[3] ),
    .Y(\u_smooth._0014_ ));
 sky130_fd_sc_hd__sdfxtp_1 \u_smooth.state_reg[3]  (.CLK(\u_smooth._gated_clk_2_ ),
    .D(\u_smooth._0014_ ),
    .SCD(\u_smooth.state[2] ),
    .SCE(scan_enable_0_1_net),
    .Q(\u_smooth.state[3] ));
 sky130_fd_sc_hd__inv_1 \u_smooth._0015_driver  (.A(\u_smooth.state[4] ),
    .Y(\u_smooth._0015_ ));
 sky130_fd_sc_hd__sdfxtp_1 \u_smooth.state_reg[4]  (.CLK(\u_smooth._gated_clk_2_ ),
    .D(\u_smooth._0015_ ),
    .SCD(\u_smooth.state[3] ),
    .SCE(scan_enable_0_1_net),
    .Q(\u_smooth.state[4] ));
 sky130_fd_sc_hd__and2_2 scan_out_gate_2 (.A(\u_smooth.state[4] ),
    .B(scan_mode_root_net),
    .X(scan_out_gated_2));
 sky130_fd_sc_hd__buf_2 scan_out_buffer_2 (.A(scan_out_gated_2),
    .X(scan_out_2));
 sky130_fd_sc_hd__sdfrtp_1 \u_core_reset_sync.first_stage_reg  (.CLK(clk),
    .D(tie_high),
    .RESET_B(rst_n),
    .SCD(scan_in[3]),
    .SCE(scan_enable_0_1_net),
    .Q(\u_core_reset_sync.first_stage ));
 sky130_fd_sc_hd__sdfrtp_1 \u_core_reset_sync.second_stage_reg  (.CLK(clk),
    .D(\u_core_reset_sync.first_stage ),
    .RESET_B(rst_n),
    .SCD(\u_core_reset_sync.first_stage ),
    .SCE(scan_enable_0_1_net),
    .Q(\u_core_reset_sync.second_stage ));
 sky130_fd_sc_hd__nand2_1 \u_ctrl._0016_driver  (.A(\u_core_reset_sync.second_stage ),
    .B(s_map_tvalid),
    .Y(\u_ctrl._0016_ ));
 sky130_fd_sc_hd__sdfrtp_1 \u_ctrl.gate_resample_reg  (.CLK(clk),
    .D(\u_ctrl._0016_ ),
    .RESET_B(core_rst_n_bypassed),
    .SCD(\u_core_reset_sync.second_stage ),
    .SCE(scan_enable_0_1_net),
    .Q(\u_ctrl.gate_resample ));
 sky130_fd_sc_hd__nand2_1 \u_ctrl._0017_driver  (.A(\u_ctrl.gate_resample ),
    .B(s_map_tvalid),
    .Y(\u_ctrl._0017_ ));
 sky130_fd_sc_hd__sdfrtp_1 \u_ctrl.gate_focus_reg  (.CLK(clk),
    .D(\u_ctrl._0017_ ),
    .RESET_B(core_rst_n_bypassed),
    .SCD(\u_ctrl.gate_resample ),
    .SCE(scan_enable_0_1_net),
    .Q(\u_ctrl.gate_focus ));
 sky130_fd_sc_hd__nand2_1 \u_ctrl._0018_driver  (.A(\u_ctrl.gate_focus ),
    .B(s_map_tvalid),
    .Y(\u_ctrl._0018_ ));
 sky130_fd_sc_hd__sdfrtp_1 \u_ctrl.gate_mapupd_reg  (.CLK(clk),
    .D(\u_ctrl._0018_ ),
    .RESET_B(core_rst_n_bypassed),
    .SCD(\u_ctrl.gate_focus ),
    .SCE(scan_enable_0_1_net),
    .Q(\u_ctrl.gate_mapupd ));
 sky130_fd_sc_hd__nand2_1 \u_ctrl._0019_driver  (.A(\u_ctrl.gate_mapupd ),
    .B(s_map_tvalid),
    .Y(\u_ctrl._0019_ ));
 sky130_fd_sc_hd__sdfrtp_1 \u_ctrl.gate_smooth_reg  (.CLK(clk),
    .D(\u_ctrl._0019_ ),
    .RESET_B(core_rst_n_bypassed),
    .SCD(\u_ctrl.gate_mapupd ),
    .SCE(scan_enable_0_1_net),
    .Q(\u_ctrl.gate_smooth ));
 sky130_fd_sc_hd__nand2_1 \u_ctrl._0020_driver  (.A(\u_ctrl.gate_smooth ),
    .B(s_map_tvalid),
    .Y(\u_ctrl._0020_ ));
 sky130_fd_sc_hd__sdfrtp_1 \u_ctrl.gate_blend_reg  (.CLK(clk),
    .D(\u_ctrl._0020_ ),
    .RESET_B(core_rst_n_bypassed),
    .SCD(\u_ctrl.gate_smooth ),
    .SCE(scan_enable_0_1_net),
    .Q(\u_ctrl.gate_blend ));
 sky130_fd_sc_hd__and2_2 scan_out_gate_3 (.A(\u_ctrl.gate_blend ),
    .B(scan_mode_root_net),
    .X(scan_out_gated_3));
 sky130_fd_sc_hd__buf_2 scan_out_buffer_3 (.A(scan_out_gated_3),
    .X(scan_out_3));
 sky130_fd_sc_hd__inv_1 \u_focus._0021_driver  (.A(\u_focus.state[0] ),
    .Y(\u_focus._0021_ ));
 sky130_fd_sc_hd__sdfxtp_1 \u_focus.state_reg[0]  (.CLK(\u_focus._gated_clk_1_ ),
    .D(\u_focus._0021_ ),
    .SCD(scan_in[4]),
    .SCE(scan_enable_0_1_net),
    .Q(\u_focus.state[0] ));
 sky130_fd_sc_hd__nand2_1 \u_focus._0022_driver  (.A(\u_focus.state[0] ),
    .B(s_map_tvalid),
    .Y(\u_focus._0022_ ));
 sky130_fd_sc_hd__sdfxtp_1 \u_focus.state_reg[1]  (.CLK(focus_clk),
    .D(\u_focus._0022_ ),
    .SCD(\u_focus.state[0] ),
    .SCE(scan_enable_0_1_net),
    .Q(\u_focus.state[1] ));
 sky130_fd_sc_hd__inv_1 \u_focus._0023_driver  (.A(\u_focus.state[2] ),
    .Y(\u_focus._0023_ ));
 sky130_fd_sc_hd__sdfxtp_1 \u_focus.state_reg[2]  (.CLK(\u_focus._gated_clk_1_ ),
    .D(\u_focus._0023_ ),
    .SCD(\u_focus.state[1] ),
    .SCE(scan_enable_0_1_net),
    .Q(\u_focus.state[2] ));
 sky130_fd_sc_hd__and2_2 scan_out_gate_4 (.A(\u_focus.state[2] ),
    .B(scan_mode_root_net),
    .X(scan_out_gated_4));
 sky130_fd_sc_hd__buf_2 scan_out_buffer_4 (.A(scan_out_gated_4),
    .X(scan_out_4));
 sky130_fd_sc_hd__nand2_1 \u_blend._0024_driver  (.A(s_frame_tvalid),
    .B(s_map_tvalid),
    .Y(\u_blend._0024_ ));
 sky130_fd_sc_hd__sdfrtp_1 \u_blend.state_reg[0]  (.CLK(blend_clk),
    .D(\u_blend._0024_ ),
    .RESET_B(core_rst_n_bypassed),
    .SCD(scan_in[5]),
    .SCE(scan_enable_0_2_net),
    .Q(\u_blend.state[0] ));
 sky130_fd_sc_hd__inv_1 \u_blend._0025_driver  (.A(\u_blend.state[1] ),
    .Y(\u_blend._0025_ ));
 sky130_fd_sc_hd__sdfrtp_1 \u_blend.state_reg[1]  (.CLK(\u_blend._gated_clk_1_ ),
    .D(\u_blend._0025_ ),
    .RESET_B(core_rst_n_bypassed),
    .SCD(\u_blend.state[0] ),
    .SCE(scan_enable_0_2_net),
    .Q(\u_blend.state[1] ));
 sky130_fd_sc_hd__nand2_1 \u_blend._0026_driver  (.A(\u_blend.state[1] ),
    .B(s_map_tvalid),
    .Y(\u_blend._0026_ ));
 sky130_fd_sc_hd__sdfrtp_1 \u_blend.state_reg[2]  (.CLK(blend_clk),
    .D(\u_blend._0026_ ),
    .RESET_B(core_rst_n_bypassed),
    .SCD(\u_blend.state[1] ),
    .SCE(scan_enable_0_2_net),
    .Q(\u_blend.state[2] ));
 sky130_fd_sc_hd__inv_1 \u_blend._0027_driver  (.A(\u_blend.state[3] ),
    .Y(\u_blend._0027_ ));
 sky130_fd_sc_hd__sdfrtp_1 \u_blend.state_reg[3]  (.CLK(\u_blend._gated_clk_1_ ),
    .D(\u_blend._0027_ ),
    .RESET_B(core_rst_n_bypassed),
    .SCD(\u_blend.state[2] ),
    .SCE(scan_enable_0_2_net),
    .Q(\u_blend.state[3] ));
 sky130_fd_sc_hd__nand2_1 \u_blend._0028_driver  (.A(\u_blend.state[3] ),
    .B(s_map_tvalid),
    .Y(\u_blend._0028_ ));
 sky130_fd_sc_hd__sdfrtp_1 \u_blend.state_reg[4]  (.CLK(blend_clk),
    .D(\u_blend._0028_ ),
    .RESET_B(core_rst_n_bypassed),
    .SCD(\u_blend.state[3] ),
    .SCE(scan_enable_0_2_net),
    .Q(\u_blend.state[4] ));
 sky130_fd_sc_hd__inv_1 \u_blend._0029_driver  (.A(\u_blend.state[5] ),
    .Y(\u_blend._0029_ ));
 sky130_fd_sc_hd__sdfrtp_1 \u_blend.state_reg[5]  (.CLK(\u_blend._gated_clk_1_ ),
    .D(\u_blend._0029_ ),
    .RESET_B(core_rst_n_bypassed),
    .SCD(\u_blend.state[4] ),
    .SCE(scan_enable_0_2_net),
    .Q(\u_blend.state[5] ));
 sky130_fd_sc_hd__and2_2 scan_out_gate_5 (.A(\u_blend.state[5] ),
    .B(scan_mode_root_net),
    .X(scan_out_gated_5));
 sky130_fd_sc_hd__buf_2 scan_out_buffer_5 (.A(scan_out_gated_5),
    .X(scan_out_5));
 sky130_fd_sc_hd__nand2_1 \u_mapupd._0030_driver  (.A(s_frame_tvalid),
    .B(s_map_tvalid),
    .Y(\u_mapupd._0030_ ));
 sky130_fd_sc_hd__sdfxtp_1 \u_mapupd.state_reg[0]  (.CLK(mapupd_clk),
    .D(\u_mapupd._0030_ ),
    .SCD(scan_in[6]),
    .SCE(scan_enable_0_2_net),
    .Q(\u_mapupd.state[0] ));
 sky130_fd_sc_hd__inv_1 \u_mapupd._0031_driver  (.A(\u_mapupd.state[1] ),
    .Y(\u_mapupd._0031_ ));
 sky130_fd_sc_hd__sdfxtp_1 \u_mapupd.state_reg[1]  (.CLK(\u_mapupd._gated_clk_1_ ),
    .D(\u_mapupd._0031_ ),
    .SCD(\u_mapupd.state[0] ),
    .SCE(scan_enable_0_2_net),
    .Q(\u_mapupd.state[1] ));
 sky130_fd_sc_hd__inv_1 \u_mapupd._0032_driver  (.A(\u_mapupd.state[2] ),
    .Y(\u_mapupd._0032_ ));
 sky130_fd_sc_hd__sdfxtp_1 \u_mapupd.state_reg[2]  (.CLK(\u_mapupd._gated_clk_1_ ),
    .D(\u_mapupd._0032_ ),
    .SCD(\u_mapupd.state[1] ),
    .SCE(scan_enable_0_2_net),
    .Q(\u_mapupd.state[2] ));
 sky130_fd_sc_hd__and2_2 scan_out_gate_6 (.A(\u_mapupd.state[2] ),
    .B(scan_mode_root_net),
    .X(scan_out_gated_6));
 sky130_fd_sc_hd__buf_2 scan_out_buffer_6 (.A(scan_out_gated_6),
    .X(scan_out_6));
 sky130_fd_sc_hd__nand2_1 \u_stream_out._0033_driver  (.A(s_frame_tvalid),
    .B(s_map_tvalid),
    .Y(\u_stream_out._0033_ ));
 sky130_fd_sc_hd__sdfxtp_1 \u_stream_out.state_reg[0]  (.CLK(clk),
    .D(\u_stream_out._0033_ ),
    .SCD(scan_in[7]),
    .SCE(scan_enable_0_2_net),
    .Q(\u_stream_out.state[0] ));
 sky130_fd_sc_hd__nand2_1 \u_stream_out._0034_driver  (.A(\u_stream_out.state[0] ),
    .B(s_map_tvalid),
    .Y(\u_stream_out._0034_ ));
 sky130_fd_sc_hd__sdfxtp_1 \u_stream_out.state_reg[1]  (.CLK(clk),
    .D(\u_stream_out._0034_ ),
    .SCD(\u_stream_out.state[0] ),
    .SCE(scan_enable_0_2_net),
    .Q(\u_stream_out.state[1] ));
 sky130_fd_sc_hd__nand2_1 \u_stream_out._0035_driver  (.A(\u_stream_out.state[1] ),
    .B(s_map_tvalid),
    .Y(\u_stream_out._0035_ ));
 sky130_fd_sc_hd__sdfxbp_1 \u_stream_out.state_reg[2]  (.CLK(clk),
    .D(\u_stream_out._0035_ ),
    .SCD(\u_stream_out.state[1] ),
    .SCE(scan_enable_0_2_net),
    .Q(\u_stream_out.state[2] ),
    .Q_N(\u_stream_out.state_n[2] ));
 sky130_fd_sc_hd__inv_1 \u_stream_out._0036_driver  (.A(\u_stream_out.state[3] ),
    .Y(\u_stream_out._0036_ ));
 sky130_fd_sc_hd__sdfxtp_1 \u_stream_out.state_reg[3]  (.CLK(\u_stream_out._gated_clk_1_ ),
    .D(\u_stream_out._0036_ ),
    .SCD(\u_stream_out.state_n[2] ),
    .SCE(scan_enable_0_2_net),
    .Q(\u_stream_out.state[3] ));
 sky130_fd_sc_hd__inv_1 \u_stream_out._0037_driver  (.A(\u_stream_out.state[4] ),
    .Y(\u_stream_out._0037_ ));
 sky130_fd_sc_hd__sdfxtp_1 \u_stream_out.state_reg[4]  (.CLK(\u_stream_out._gated_clk_1_ ),
    .D(\u_stream_out._0037_ ),
    .SCD(\u_stream_out.state[3] ),
    .SCE(scan_enable_0_2_net),
    .Q(\u_stream_out.state[4] ));
 sky130_fd_sc_hd__nand2_1 \u_stream_out._0038_driver  (.A(\u_stream_out.state[4] ),
    .B(s_map_tvalid),
    .Y(\u_stream_out._0038_ ));
 sky130_fd_sc_hd__sdfxtp_1 \u_stream_out.state_reg[5]  (.CLK(clk),
    .D(\u_stream_out._0038_ ),
    .SCD(\u_stream_out.state[4] ),
    .SCE(scan_enable_0_2_net),
    .Q(\u_stream_out.state[5] ));
 sky130_fd_sc_hd__and2_2 scan_out_gate_7 (.A(\u_stream_out.state[5] ),
    .B(scan_mode_root_net),
    .X(scan_out_gated_7));
 sky130_fd_sc_hd__buf_2 scan_out_buffer_7 (.A(scan_out_gated_7),
    .X(scan_out_7));
 sky130_fd_sc_hd__sdfrtp_1 \u_ring_reset_sync.first_stage_reg  (.CLK(ring_clk),
    .D(tie_high),
    .RESET_B(ring_rst_n),
    .SCD(scan_in[8]),
    .SCE(scan_enable_0_2_net),
    .Q(\u_ring_reset_sync.first_stage ));
 sky130_fd_sc_hd__sdfrtp_1 \u_ring_reset_sync.second_stage_reg  (.CLK(ring_clk),
    .D(\u_ring_reset_sync.first_stage ),
    .RESET_B(ring_rst_n),
    .SCD(\u_ring_reset_sync.first_stage ),
    .SCE(scan_enable_0_2_net),
    .Q(\u_ring_reset_sync.second_stage ));
 sky130_fd_sc_hd__nand2_1 \u_ring._0039_driver  (.A(\u_ring_reset_sync.second_stage ),
    .B(s_map_tvalid),
    .Y(\u_ring._0039_ ));
 sky130_fd_sc_hd__sdfrtp_1 \u_ring.state_reg[0]  (.CLK(ring_clk),
    .D(\u_ring._0039_ ),
    .RESET_B(ring_rst_n_bypassed),
    .SCD(\u_ring_reset_sync.second_stage ),
    .SCE(scan_enable_0_2_net),
    .Q(\u_ring.state[0] ));
 sky130_fd_sc_hd__inv_1 \u_ring._0040_driver  (.A(\u_ring.state[1] ),
    .Y(\u_ring._0040_ ));
 sky130_fd_sc_hd__sdfrtp_1 \u_ring.state_reg[1]  (.CLK(\u_ring._gated_clk_1_ ),
    .D(\u_ring._0040_ ),
    .RESET_B(ring_rst_n_bypassed),
    .SCD(\u_ring.state[0] ),
    .SCE(scan_enable_0_2_net),
    .Q(\u_ring.state[1] ));
 sky130_fd_sc_hd__inv_1 \u_ring._0041_driver  (.A(\u_ring.state[2] ),
    .Y(\u_ring._0041_ ));
 sky130_fd_sc_hd__sdfrtp_1 \u_ring.state_reg[2]  (.CLK(\u_ring._gated_clk_1_ ),
    .D(\u_ring._0041_ ),
    .RESET_B(ring_rst_n_bypassed),
    .SCD(\u_ring.state[1] ),
    .SCE(scan_enable_0_2_net),
    .Q(\u_ring.state[2] ));
 sky130_fd_sc_hd__nand2_1 \u_ring._0042_driver  (.A(\u_ring.state[2] ),
    .B(s_map_tvalid),
    .Y(\u_ring._0042_ ));
 sky130_fd_sc_hd__sdfrtp_1 \u_ring.state_reg[3]  (.CLK(ring_clk),
    .D(\u_ring._0042_ ),
    .RESET_B(ring_rst_n_bypassed),
    .SCD(\u_ring.state[2] ),
    .SCE(scan_enable_0_2_net),
    .Q(\u_ring.state[3] ));
 sky130_fd_sc_hd__and2_2 scan_out_gate_8 (.A(\u_ring.state[3] ),
    .B(scan_mode_root_net),
    .X(scan_out_gated_8));
 sky130_fd_sc_hd__buf_2 scan_out_buffer_8 (.A(scan_out_gated_8),
    .X(scan_out_8));
 assign scan_out[0] = scan_out_0;
 assign scan_out[1] = scan_out_1;
 assign scan_out[2] = scan_out_2;
 assign scan_out[3] = scan_out_3;
 assign scan_out[4] = scan_out_4;
 assign scan_out[5] = scan_out_5;
 assign scan_out[6] = scan_out_6;
 assign scan_out[7] = scan_out_7;
 assign scan_out[8] = scan_out_8;
endmodule
