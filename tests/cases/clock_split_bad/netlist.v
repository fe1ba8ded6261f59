// Small clock tree for scripts/clock_split.py: a buffer, a unit gate, an inferred gate below it, an inferred gate
// without a unit gate, and one register on each
module tiny (clk, d, en, q);
  input clk;
  input d;
  input en;
  output [3:0] q;
  wire clk_root;
  wire unit_clock;
  wire inferred_clock;
  wire plain_gated;
  sky130_fd_sc_hd__clkbuf_4 clkbuf_0_clk (.A(clk), .X(clk_root));
  sky130_fd_sc_hd__sdlclkp_4 \u_unit.u_gate  (.CLK(clk_root), .GATE(en), .SCE(1'b0), .GCLK(unit_clock));
  sky130_fd_sc_hd__sdlclkp_4 \u_a.clockgate$_1  (.CLK(unit_clock), .GATE(en), .SCE(1'b0), .GCLK(inferred_clock));
  sky130_fd_sc_hd__sdlclkp_4 \u_b.clockgate$_2  (.CLK(clk_root), .GATE(en), .SCE(1'b0), .GCLK(plain_gated));
  sky130_fd_sc_hd__dfxtp_1 \u_a.gated[0]$_DFFE_PP_  (.CLK(inferred_clock), .D(d), .Q(q[0]));
  sky130_fd_sc_hd__dfxtp_1 \u_unit.free[0]$_DFF_P_  (.CLK(unit_clock), .D(d), .Q(q[1]));
  sky130_fd_sc_hd__dfxtp_1 \u_b.gated[0]$_DFFE_PP_  (.CLK(plain_gated), .D(d), .Q(q[2]));
  sky130_fd_sc_hd__dfxtp_1 \top_free$_DFF_P_  (.CLK(clk_root), .D(d), .Q(q[3]));
endmodule
