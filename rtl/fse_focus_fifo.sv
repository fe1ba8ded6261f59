// Score output queue

module fse_focus_fifo #(
  parameter int WIDTH = 50,
  parameter int DEPTH = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // The head register is one of the DEPTH places, the store holds the rest
  localparam int ENTRIES = DEPTH - 1;
  localparam int POINTER = pointer_width(ENTRIES);

  function automatic int pointer_width(input int entries);
    int width;
    width = 1;
    while ((1 << width) < entries) begin
      width = width + 1;
    end
    return width;
  endfunction

  function automatic logic [POINTER-1:0] advance(input logic [POINTER-1:0] pointer);
    if (pointer == POINTER'(ENTRIES - 1)) begin
      return '0;
    end
    return pointer + POINTER'(1);
  endfunction

  // Read through a match on every place, so that no pointer value reads past the store
  function automatic logic [WIDTH-1:0] pick(input logic [WIDTH-1:0] places [ENTRIES], input logic [POINTER-1:0] pointer);
    logic [WIDTH-1:0] value;
    value = places[0];
    for (int place = 1; place < ENTRIES; place++) begin
      if (pointer == POINTER'(place)) begin
        value = places[place];
      end
    end
    return value;
  endfunction

  logic [WIDTH-1:0]   store [ENTRIES];
  logic [POINTER-1:0] read_pointer;
  logic [POINTER-1:0] write_pointer;
  logic [POINTER:0]   count;
  logic               head_load;
  logic               store_empty;
  logic               from_store;
  logic               to_store;

  assign head_load = !out_valid || out_ready;
  assign store_empty = count == '0;
  assign from_store = head_load && !store_empty;
  assign to_store = push && !(head_load && store_empty);

  // Move the control state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (head_load) begin
        out_valid <= !store_empty || push;
      end

      if (from_store) begin
        read_pointer <= advance(read_pointer);
      end

      if (to_store) begin
        write_pointer <= advance(write_pointer);
      end

      if (to_store && !from_store) begin
        count <= count + 1'b1;
      end else if (from_store && !to_store) begin
        count <= count - 1'b1;
      end
    end
  end

  // Move the data, straight to the head when the store is empty
  always_ff @(posedge clk) begin
    if (to_store) begin
      store[write_pointer] <= push_data;
    end

    if (head_load) begin
      if (store_empty) begin
        out_data <= push_data;
      end else begin
        out_data <= pick(store, read_pointer);
      end
    end
  end

endmodule
