// Skid buffer

module fse_skid #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;

  // Register the ready so that a stall never crosses a unit boundary combinationally
  assign in_ready = !spare_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_valid && !out_ready && in_valid && in_ready) begin
        spare_valid <= 1'b1;
      end else if (out_ready) begin
        spare_valid <= 1'b0;
      end

      if (!out_valid || out_ready) begin
        out_valid <= spare_valid || in_valid;
      end
    end
  end

  // Move data without reset
  always_ff @(posedge clk) begin
    if (out_valid && !out_ready && in_valid && in_ready) begin
      spare_data <= in_data;
    end

    if (!out_valid || out_ready) begin
      if (spare_valid) begin
        out_data <= spare_data;
      end else begin
        out_data <= in_data;
      end
    end
  end

endmodule
