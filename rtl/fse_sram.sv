// SRAM wrapper

module fse_sram (
  input  logic        clk,
  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [3:0]  write_mask,
  input  logic [31:0] write_data,
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data
);

  logic [31:0] macro_dout1;

  // Port 0 writes, port 1 reads; an idle port keeps its chip select high
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (!write_en),
    .web0   (!write_en),
    .wmask0 (write_mask),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (!read_en),
    .addr1  (read_addr),
    .dout1  (macro_dout1)
  );

  // Capture read data at the macro pins, since dout1 settles after the falling edge and drives only 28 fF
  always_ff @(posedge clk) begin
    read_data <= macro_dout1;
  end

endmodule
