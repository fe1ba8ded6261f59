// Stream input port

module fse_stream_in_port #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic [11:0]      rows,

  input  logic [WIDTH-1:0] tdata,
  input  logic             tvalid,
  input  logic             tlast,
  output logic             tready,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic             idle,
  output logic             tlast_error
);

  // Register the pins
  logic             beat_valid;
  logic [WIDTH-1:0] beat_data;
  logic             beat_last;
  logic             beat_expect_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= tvalid && tready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= tdata;
    beat_last <= tlast;
  end

  // Count the beats left
  // The count drops one cycle after the pin accepts, so the ready below also subtracts the beat in the pin registers.
  logic [19:0] left;
  logic [1:0]  pending;

  assign pending = {1'b0, beat_valid} + {1'b0, tready};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left <= 20'd0;
    end else if (start) begin
      left <= {rows, 8'h00};
    end else if (beat_valid) begin
      left <= left - 20'd1;
    end
  end

  // Check tlast on the last beat of each row
  logic [7:0] column_left;

  assign column_left = left[7:0] - {7'b0, beat_valid};

  always_ff @(posedge clk) begin
    beat_expect_last <= (column_left == 8'd1);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tlast_error <= 1'b0;
    end else begin
      tlast_error <= beat_valid && (beat_last != beat_expect_last);
    end
  end

  // Buffer four beats
  logic [WIDTH-1:0] entries [4];
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;
  logic             pop;

  assign out_valid = (count != 3'd0);
  assign out_data = entries[read_pointer];
  assign pop = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      entries[write_pointer] <= beat_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (beat_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end

      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end

      count <= count + {2'b0, beat_valid} - {2'b0, pop};
    end
  end

  // Decide the next ready
  // Room is counted as if the downstream never pops and the source sends on every ready cycle, which keeps the full rate with four entries.
  logic room;
  logic more_wanted;

  assign room = ({1'b0, count} + {2'b0, pending}) <= 4'd3;
  assign more_wanted = (left > {18'b0, pending});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tready <= 1'b0;
    end else begin
      tready <= !start && room && more_wanted;
    end
  end

  assign idle = (left == 20'd0) && !beat_valid && (count == 3'd0);

endmodule
