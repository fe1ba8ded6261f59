module fse_top (clk, rst_n, scan_en, data_in, data_out);
 input clk;
 input rst_n;
 input scan_en;
 input [1:0] data_in;
 output data_out;
 wire unused;
endmodule
