// Score code

module fse_mapupd_code (
  input  logic [16:0] sum,
  output logic [9:0]  code
);

  // Find the leading one at or above bit 6
  logic [16:6] lead;

  always_comb begin
    for (int bit_index = 6; bit_index <= 16; bit_index++) begin
      lead[bit_index] = sum[bit_index] && (sum >> (bit_index + 1)) == 17'd0;
    end
  end

  // Take the exponent and the six bits below the leading one
  always_comb begin
    code = {4'd0, sum[5:0]};
    for (int bit_index = 6; bit_index <= 16; bit_index++) begin
      if (lead[bit_index]) begin
        code = {4'(bit_index - 5), sum[bit_index - 1 -: 6]};
      end
    end
  end

endmodule
