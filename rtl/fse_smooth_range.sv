// Range table lookup

module fse_smooth_range (
  input  logic [63:0] weights,
  input  logic [3:0]  select,
  output logic [3:0]  value
);

  logic [7:0][3:0] level1;
  logic [3:0][3:0] level2;
  logic [1:0][3:0] level3;

  // Select through a tree of two-input multiplexers, one select bit a level, to keep the lookup off the mux4 cells
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      level1[i] = select[0] ? weights[8*i+7 -: 4] : weights[8*i+3 -: 4];
    end
    for (int i = 0; i < 4; i++) begin
      level2[i] = select[1] ? level1[2*i+1] : level1[2*i];
    end
    for (int i = 0; i < 2; i++) begin
      level3[i] = select[2] ? level2[2*i+1] : level2[2*i];
    end
    value = select[3] ? level3[1] : level3[0];
  end

endmodule
