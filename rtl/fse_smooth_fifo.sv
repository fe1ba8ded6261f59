// Depth output queue

module fse_smooth_fifo #(
  parameter int WIDTH = 20,
  parameter int DEPTH = 24,
  parameter int POINTER_WIDTH = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write_en,
  input  logic [WIDTH-1:0] write_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam logic [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'(DEPTH - 1);

  logic [WIDTH-1:0]         storage [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic                     load;

  assign load = (count != '0) && (!out_valid || out_ready);

  // Pointers, fill count and output valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      out_valid <= 1'b0;
    end else begin
      if (write_en) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end

      if (load) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end

      if (write_en && !load) begin
        count <= count + 1'b1;
      end else if (load && !write_en) begin
        count <= count - 1'b1;
      end

      if (!out_valid || out_ready) begin
        out_valid <= (count != '0);
      end
    end
  end

  // Store and present the data
  always_ff @(posedge clk) begin
    if (write_en) begin
      storage[write_pointer] <= write_data;
    end

    // Match each entry's address, so that no read falls past the last entry
    if (load) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (read_pointer == POINTER_WIDTH'(i)) begin
          out_data <= storage[i];
        end
      end
    end
  end

endmodule
