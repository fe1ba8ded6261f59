// Flops on clk, one of them a buffer late, and one SRAM clocked late through a chain of small buffers

module clock_bad (clk, din, dout);
  input clk;
  input din;
  output dout;

  wire [2:0] stage;
  wire [8:0] sram_clock;
  wire [31:0] sram_data;

  // Port registers and one between them
  sky130_fd_sc_hd__dfxtp_1 first (.CLK(clk), .D(din), .Q(stage[0]));
  sky130_fd_sc_hd__dfxtp_1 middle (.CLK(clk), .D(stage[0]), .Q(stage[1]));
  sky130_fd_sc_hd__dfxtp_1 last (.CLK(clk), .D(stage[1]), .Q(dout));
  sky130_fd_sc_hd__dfxtp_1 capture (.CLK(sram_clock[1]), .D(sram_data[0]), .Q(stage[2]));

  // Delay the SRAM clock through eight buffers
  assign sram_clock[0] = clk;
  sky130_fd_sc_hd__clkbuf_1 delay1 (.A(sram_clock[0]), .X(sram_clock[1]));
  sky130_fd_sc_hd__clkbuf_1 delay2 (.A(sram_clock[1]), .X(sram_clock[2]));
  sky130_fd_sc_hd__clkbuf_1 delay3 (.A(sram_clock[2]), .X(sram_clock[3]));
  sky130_fd_sc_hd__clkbuf_1 delay4 (.A(sram_clock[3]), .X(sram_clock[4]));
  sky130_fd_sc_hd__clkbuf_1 delay5 (.A(sram_clock[4]), .X(sram_clock[5]));
  sky130_fd_sc_hd__clkbuf_1 delay6 (.A(sram_clock[5]), .X(sram_clock[6]));
  sky130_fd_sc_hd__clkbuf_1 delay7 (.A(sram_clock[6]), .X(sram_clock[7]));
  sky130_fd_sc_hd__clkbuf_1 delay8 (.A(sram_clock[7]), .X(sram_clock[8]));

  sky130_sram_1kbyte_1rw1r_32x256_8 memory (
    .clk0(sram_clock[8]), .csb0(stage[1]), .web0(stage[1]), .wmask0({4{stage[0]}}),
    .addr0({8{stage[0]}}), .din0({32{stage[1]}}), .dout0(sram_data),
    .clk1(sram_clock[8]), .csb1(stage[1]), .addr1({8{stage[0]}}), .dout1()
  );
endmodule
