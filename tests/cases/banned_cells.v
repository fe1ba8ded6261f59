// Netlist with banned cells above the freeze limit

module fse_top (a, b, c, d, clk, y, z);
  input a;
  input b;
  input c;
  input d;
  input clk;
  output y;
  output z;
  wire n1;
  wire n2;
  wire n3;

  sky130_fd_sc_hd__xor3_1 \u_smooth.table_xor  (.A(a), .B(b), .C(c), .X(n1));
  sky130_fd_sc_hd__mux4_2 \u_smooth.table_mux  (.A0(a), .A1(b), .A2(c), .A3(d), .S0(n1), .S1(b), .X(n2));
  sky130_fd_sc_hd__nand4b_1 \u_focus._12_  (.A_N(a), .B(b), .C(c), .D(d), .Y(n3));
  sky130_fd_sc_hd__nand4_2 \u_focus._13_  (.A(a), .B(b), .C(c), .D(n3), .Y(z));
  sky130_fd_sc_hd__dfxtp_1 \u_ring.byte_reg[0]$_DFF_P_  (.CLK(clk), .D(n2), .Q(y));
  sky130_fd_sc_hd__tapvpwrvgnd_1 TAP_1 ();
endmodule
