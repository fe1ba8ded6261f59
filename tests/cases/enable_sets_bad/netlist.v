module fse_top(clk, ring_clk, scan_mode, enable, d, q);
  input clk;
  input ring_clk;
  input scan_mode;
  input [1:0] enable;
  input [3:0] d;
  output [3:0] q;
  wire _0001_;
  wire _0002_;
  wire \u_ctrl._0001_ ;
  wire \u_ctrl._0002_ ;
  wire \u_ctrl._0003_ ;
  sky130_fd_sc_hd__sdlclkp_1 \u_gate_focus.u_cell  (
    .CLK(clk),
    .GATE(enable[1]),
    .GCLK(_0001_),
    .SCE(scan_mode)
  );
  sky130_fd_sc_hd__conb_1 _1_ (
    .LO(_0002_)
  );
  sky130_fd_sc_hd__sdlclkp_4 \u_ctrl.clockgate$_1  (
    .CLK(clk),
    .GATE(enable[0]),
    .GCLK(\u_ctrl._0001_ ),
    .SCE(_0002_)
  );
  sky130_fd_sc_hd__sdlclkp_4 \u_focus.clockgate$_1  (
    .CLK(_0001_),
    .GATE(enable[0]),
    .GCLK(\u_ctrl._0002_ ),
    .SCE(_0002_)
  );
  sky130_fd_sc_hd__dfxtp_1 \u_ctrl.count[0]$_DFFE_PP_  (
    .CLK(\u_ctrl._0001_ ),
    .D(d[0]),
    .Q(q[0])
  );
  sky130_fd_sc_hd__dfxtp_1 \u_ctrl.count[1]$_DFFE_PP_  (
    .CLK(\u_ctrl._0001_ ),
    .D(d[1]),
    .Q(q[1])
  );
  sky130_fd_sc_hd__dfxtp_1 \u_focus.window[0][0]$_DFFE_PP_  (
    .CLK(\u_ctrl._0002_ ),
    .D(d[2]),
    .Q(q[2])
  );
  sky130_fd_sc_hd__dfxtp_1 \u_focus.window[0][1]$_DFFE_PP_  (
    .CLK(\u_ctrl._0002_ ),
    .D(d[3]),
    .Q(q[3])
  );
endmodule
