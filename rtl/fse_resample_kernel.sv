// Bicubic weights

module fse_resample_kernel (
  input  logic [4:0] phase,
  output logic [3:0] weight0_magnitude,
  output logic [7:0] weight1,
  output logic [7:0] weight2,
  output logic [3:0] weight3_magnitude
);

  logic [23:0] coefficients;

  // Look up the taps at offsets -1, 0, +1 and +2. The outer two are never
  // positive, so only their magnitudes are kept and the filter subtracts them.
  always_comb begin
    case (phase)
      5'd0 : coefficients = {4'd0, 8'd128, 8'd0, 4'd0};
      5'd1 : coefficients = {4'd2, 8'd128, 8'd2, 4'd0};
      5'd2 : coefficients = {4'd4, 8'd127, 8'd5, 4'd0};
      5'd3 : coefficients = {4'd5, 8'd126, 8'd8, 4'd1};
      5'd4 : coefficients = {4'd6, 8'd123, 8'd12, 4'd1};
      5'd5 : coefficients = {4'd7, 8'd120, 8'd16, 4'd1};
      5'd6 : coefficients = {4'd8, 8'd118, 8'd20, 4'd2};
      5'd7 : coefficients = {4'd9, 8'd115, 8'd24, 4'd2};
      5'd8 : coefficients = {4'd9, 8'd111, 8'd29, 4'd3};
      5'd9 : coefficients = {4'd9, 8'd107, 8'd34, 4'd4};
      5'd10: coefficients = {4'd9, 8'd102, 8'd39, 4'd4};
      5'd11: coefficients = {4'd9, 8'd98, 8'd44, 4'd5};
      5'd12: coefficients = {4'd9, 8'd93, 8'd50, 4'd6};
      5'd13: coefficients = {4'd9, 8'd88, 8'd55, 4'd6};
      5'd14: coefficients = {4'd9, 8'd83, 8'd61, 4'd7};
      5'd15: coefficients = {4'd8, 8'd77, 8'd66, 4'd7};
      5'd16: coefficients = {4'd8, 8'd72, 8'd72, 4'd8};
      5'd17: coefficients = {4'd7, 8'd66, 8'd77, 4'd8};
      5'd18: coefficients = {4'd7, 8'd61, 8'd83, 4'd9};
      5'd19: coefficients = {4'd6, 8'd55, 8'd88, 4'd9};
      5'd20: coefficients = {4'd6, 8'd50, 8'd93, 4'd9};
      5'd21: coefficients = {4'd5, 8'd44, 8'd98, 4'd9};
      5'd22: coefficients = {4'd4, 8'd38, 8'd103, 4'd9};
      5'd23: coefficients = {4'd4, 8'd34, 8'd107, 4'd9};
      5'd24: coefficients = {4'd3, 8'd29, 8'd111, 4'd9};
      5'd25: coefficients = {4'd2, 8'd24, 8'd115, 4'd9};
      5'd26: coefficients = {4'd2, 8'd20, 8'd118, 4'd8};
      5'd27: coefficients = {4'd1, 8'd15, 8'd121, 4'd7};
      5'd28: coefficients = {4'd1, 8'd12, 8'd123, 4'd6};
      5'd29: coefficients = {4'd1, 8'd9, 8'd125, 4'd5};
      5'd30: coefficients = {4'd0, 8'd5, 8'd127, 4'd4};
      5'd31: coefficients = {4'd0, 8'd2, 8'd128, 4'd2};
      default: coefficients = 24'd0;
    endcase
  end

  assign weight0_magnitude = coefficients[23:20];
  assign weight1 = coefficients[19:12];
  assign weight2 = coefficients[11:4];
  assign weight3_magnitude = coefficients[3:0];

endmodule
