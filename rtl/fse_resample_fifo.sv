// Shifting queue

module fse_resample_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8,
  parameter int POP_WIDTH = 1,
  parameter int PEEK = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic [POP_WIDTH-1:0]  pop,
  output logic [PEEK-1:0]       head_valid,
  output logic [PEEK*WIDTH-1:0] head_data
);

  localparam int MAX_POP = (1 << POP_WIDTH) - 1;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [WIDTH-1:0] shifted_entry [DEPTH];
  logic [DEPTH-1:0] shifted_valid;
  logic [DEPTH-1:0] write_here;
  logic [DEPTH-1:0] valid;

  // Shift the queue down by the number of entries taken
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      shifted_entry[i] = entry[i];
      shifted_valid[i] = 1'b0;
      for (int k = 0; k <= MAX_POP; k++) begin
        if (int'(pop) == k) begin
          if (i + k < DEPTH) begin
            shifted_entry[i] = entry[i + k];
            shifted_valid[i] = valid[i + k];
          end
        end
      end
    end
  end

  // Write the new entry just above the last valid one
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        write_here[i] = push && !shifted_valid[0];
      end else begin
        write_here[i] = push && shifted_valid[i - 1] && !shifted_valid[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (clear) begin
      valid <= '0;
    end else begin
      valid <= shifted_valid | write_here;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_here[i]) begin
        entry[i] <= push_data;
      end else begin
        entry[i] <= shifted_entry[i];
      end
    end
  end

  // Expose the oldest entries
  always_comb begin
    for (int i = 0; i < PEEK; i++) begin
      head_data[i*WIDTH +: WIDTH] = entry[i];
      head_valid[i] = valid[i];
    end
  end

endmodule
