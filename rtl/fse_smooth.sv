// Smoothing unit

module fse_smooth #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pass_start,
  input  logic [10:0] pass_rows_m1,
  input  logic [63:0] pass_range,
  input  logic        map_in_valid,
  output logic        map_in_ready,
  input  logic [63:0] map_in_data,
  output logic        smooth_valid,
  input  logic        smooth_ready,
  output logic [63:0] smooth_data
);

  // Register count of a filter lane, from its tap window to its depth
  localparam int LANE_LATENCY = 17;

  // Queue size, enough to cover every emitting slot between issue and output
  localparam int QUEUE_DEPTH = 25;
  localparam logic [5:0] CAPACITY = 6'(QUEUE_DEPTH + 1);

  // Slot source code of the arriving row, since codes 0 to 3 name a buffer
  localparam logic [2:0] ARRIVING = 3'd4;

  typedef enum logic [1:0] {
    ISSUE_IDLE,
    ISSUE_ROWS,
    ISSUE_FLUSH,
    ISSUE_TAIL
  } issue_state_t;

  // Pass parameters
  logic [10:0] rows_m1;
  logic [63:0] range_table;

  always_ff @(posedge clk) begin
    rows_m1 <= pass_rows_m1;
    range_table <= pass_range;
  end

  // Map input
  logic        input_open;
  logic [18:0] input_count;
  logic        skid_in_ready;
  logic        skid_valid;
  logic        skid_ready;

  // The lowest bit of each best score never reaches a confidence
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] skid_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign map_in_ready = input_open && skid_in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_open <= 1'b0;
      input_count <= '0;
    end else if (pass_start) begin
      input_open <= 1'b1;
      input_count <= '0;
    end else if (map_in_valid && map_in_ready) begin
      input_count <= input_count + 1'b1;
      if (input_count == {rows_m1, 8'hff}) begin
        input_open <= 1'b0;
      end
    end
  end

  fse_skid #(
    .WIDTH (64)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (map_in_valid && input_open),
    .in_ready  (skid_in_ready),
    .in_data   (map_in_data),
    .out_valid (skid_valid),
    .out_ready (skid_ready),
    .out_data  (skid_data)
  );

  // Issue state
  issue_state_t issue_state;
  logic [10:0]  row_index;
  logic         flush_second;
  logic [7:0]   beat;
  logic         phase_emits;
  logic         previous_emits;
  logic [2:0]   slot_map [5];
  logic [1:0]   write_buffer;
  logic [5:0]   outstanding;

  logic slot_available;
  logic slot_emits;
  logic take;
  logic phase_end;
  logic last_row;
  logic last_flush;
  logic next_is_row;
  logic sent;

  assign slot_emits = (beat == 8'd0) ? previous_emits : phase_emits;
  assign slot_available = (issue_state == ISSUE_ROWS) ? skid_valid : (issue_state != ISSUE_IDLE);
  assign take = slot_available && (!slot_emits || outstanding < CAPACITY);
  assign skid_ready = take && (issue_state == ISSUE_ROWS);
  assign phase_end = (beat == 8'hff);
  assign last_row = (row_index == rows_m1);
  assign last_flush = flush_second || (rows_m1 == 11'd0);
  assign next_is_row = (issue_state == ISSUE_ROWS) && !last_row;
  assign sent = smooth_valid && smooth_ready;

  // Step through the arriving rows, the two flush rows and a final slot for the last pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_state <= ISSUE_IDLE;
      row_index <= '0;
      flush_second <= 1'b0;
      beat <= '0;
      phase_emits <= 1'b0;
      previous_emits <= 1'b0;
      write_buffer <= '0;
      for (int s = 0; s < 5; s++) begin
        slot_map[s] <= ARRIVING;
      end
    end else if (pass_start) begin
      issue_state <= ISSUE_ROWS;
      row_index <= '0;
      flush_second <= 1'b0;
      beat <= '0;
      phase_emits <= 1'b0;
      previous_emits <= 1'b0;
      write_buffer <= '0;
      for (int s = 0; s < 5; s++) begin
        slot_map[s] <= ARRIVING;
      end
    end else if (take) begin
      beat <= beat + 1'b1;

      if (issue_state == ISSUE_TAIL) begin
        issue_state <= ISSUE_IDLE;
      end else if (phase_end) begin
        previous_emits <= phase_emits;

        // Move the window down a row, reading the row just written from its buffer
        for (int s = 0; s < 4; s++) begin
          slot_map[s] <= (slot_map[s+1] == ARRIVING) ? {1'b0, write_buffer} : slot_map[s+1];
        end
        if (next_is_row) begin
          slot_map[4] <= ARRIVING;
        end else begin
          slot_map[4] <= (slot_map[4] == ARRIVING) ? {1'b0, write_buffer} : slot_map[4];
        end

        if (issue_state == ISSUE_ROWS) begin
          write_buffer <= write_buffer + 1'b1;
          if (last_row) begin
            issue_state <= ISSUE_FLUSH;
            phase_emits <= 1'b1;
          end else begin
            row_index <= row_index + 1'b1;
            phase_emits <= (row_index != 11'd0);
          end
        end else if (last_flush) begin
          issue_state <= ISSUE_TAIL;
        end else begin
          flush_second <= 1'b1;
        end
      end
    end
  end

  // Count emitting slots until they leave the unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if ((take && slot_emits) && !sent) begin
      outstanding <= outstanding + 1'b1;
    end else if (!(take && slot_emits) && sent) begin
      outstanding <= outstanding - 1'b1;
    end
  end

  // Issue buffer reads and convert entries
  logic        read_en;
  logic [7:0]  read_addr;
  logic        fetch_valid;
  logic        fetch_emits;
  logic        fetch_write;
  logic [1:0]  fetch_buffer;
  logic [7:0]  fetch_beat;
  logic [2:0]  fetch_map [5];
  logic [31:0] fetch_entries;

  function automatic logic [15:0] make_entry(
    input logic [7:0] luma,
    input logic [4:0] index,
    input logic [8:0] half_best,
    input logic [8:0] runner_up
  );
    logic [6:0] margin;
    logic [2:0] conf;

    // Take the margin over eight directly, with a borrow from the low bits
    margin = {1'b0, half_best[8:3]} - {1'b0, runner_up[8:3]} - {6'd0, half_best[2:0] < runner_up[2:0]};
    if (margin[6]) begin
      conf = 3'd0;
    end else if (margin[5:3] != 3'd0) begin
      conf = 3'd7;
    end else begin
      conf = margin[2:0];
    end
    return {luma, index, conf};
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      read_en <= take;
      fetch_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= beat;
    fetch_emits <= slot_emits;
    fetch_write <= (issue_state == ISSUE_ROWS);
    fetch_buffer <= write_buffer;
    fetch_beat <= beat;
    fetch_map <= slot_map;
    fetch_entries[15:0] <= make_entry(skid_data[31:24], skid_data[23:19], skid_data[18:10], skid_data[8:0]);
    fetch_entries[31:16] <= make_entry(skid_data[63:56], skid_data[55:51], skid_data[50:42], skid_data[40:32]);
  end

  // Write the arriving pair over the oldest row, which was read two cycles before
  logic [3:0]  write_en;
  logic        write_valid;
  logic        write_emits;
  logic [7:0]  write_addr;
  logic [2:0]  write_map [5];
  logic [31:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= '0;
      write_valid <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        write_en[b] <= fetch_valid && fetch_write && (fetch_buffer == 2'(b));
      end
      write_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_emits <= fetch_emits;
    write_addr <= fetch_beat;
    write_map <= fetch_map;
    write_data <= fetch_entries;
  end

  // Row buffers
  logic [31:0] read_data [4];

  fse_sram u_smooth0 (
    .clk        (clk),
    .write_en   (write_en[0]),
    .write_addr (write_addr),
    .write_mask (4'hf),
    .write_data (write_data),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_data[0])
  );

  fse_sram u_smooth1 (
    .clk        (clk),
    .write_en   (write_en[1]),
    .write_addr (write_addr),
    .write_mask (4'hf),
    .write_data (write_data),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_data[1])
  );

  fse_sram u_smooth2 (
    .clk        (clk),
    .write_en   (write_en[2]),
    .write_addr (write_addr),
    .write_mask (4'hf),
    .write_data (write_data),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_data[2])
  );

  fse_sram u_smooth3 (
    .clk        (clk),
    .write_en   (write_en[3]),
    .write_addr (write_addr),
    .write_mask (4'hf),
    .write_data (write_data),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_data[3])
  );

  // Gather read data with the delayed slot
  logic        gather_valid;
  logic        gather_emits;
  logic [7:0]  gather_beat;
  logic [2:0]  gather_map [5];
  logic [31:0] gather_entries;
  logic [31:0] row_word [5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    gather_emits <= write_emits;
    gather_beat <= write_addr;
    gather_map <= write_map;
    gather_entries <= write_data;
  end

  always_comb begin
    for (int s = 0; s < 5; s++) begin
      if (gather_map[s] == ARRIVING) begin
        row_word[s] = gather_entries;
      end else begin
        row_word[s] = read_data[gather_map[s][1:0]];
      end
    end
  end

  // Window of five rows by six columns, edges replicated
  logic [15:0] window [5][6];
  logic [31:0] held [5];
  logic        window_valid;

  always_ff @(posedge clk) begin
    if (gather_valid) begin
      for (int s = 0; s < 5; s++) begin
        if (gather_beat == 8'd0) begin
          for (int c = 0; c < 4; c++) begin
            window[s][c] <= window[s][c+2];
          end
          window[s][4] <= window[s][5];
          held[s] <= row_word[s];
        end else if (gather_beat == 8'd1) begin
          window[s][0] <= held[s][15:0];
          window[s][1] <= held[s][15:0];
          window[s][2] <= held[s][15:0];
          window[s][3] <= held[s][31:16];
          window[s][4] <= row_word[s][15:0];
          window[s][5] <= row_word[s][31:16];
        end else begin
          for (int c = 0; c < 4; c++) begin
            window[s][c] <= window[s][c+2];
          end
          window[s][4] <= row_word[s][15:0];
          window[s][5] <= row_word[s][31:16];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= gather_valid && gather_emits;
    end
  end

  // Filter lanes, one pixel each
  logic [LANES-1:0][9:0] lane_depth;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [24:0][15:0] taps;

    always_comb begin
      for (int r = 0; r < 5; r++) begin
        for (int c = 0; c < 5; c++) begin
          taps[5*r+c] = window[r][c+lane];
        end
      end
    end

    fse_smooth_lane u_lane (
      .clk         (clk),
      .range_table (range_table),
      .taps        (taps),
      .depth       (lane_depth[lane])
    );
  end

  // Track the emitting slots through the lanes
  logic [LANE_LATENCY-1:0] emit_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_pipe <= '0;
    end else begin
      emit_pipe <= {emit_pipe[LANE_LATENCY-2:0], window_valid};
    end
  end

  // Output queue
  logic [19:0] queue_data;

  fse_smooth_fifo #(
    .WIDTH         (20),
    .DEPTH         (QUEUE_DEPTH),
    .POINTER_WIDTH (5)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .write_en   (emit_pipe[LANE_LATENCY-1]),
    .write_data (lane_depth),
    .out_valid  (smooth_valid),
    .out_ready  (smooth_ready),
    .out_data   (queue_data)
  );

  assign smooth_data = {queue_data[19:10], 22'd0, queue_data[9:0], 22'd0};

endmodule
