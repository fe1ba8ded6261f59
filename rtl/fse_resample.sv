// Resampler

// The unit is built for two lanes only, so the lane count sets no width here
/* verilator lint_off UNUSEDPARAM */
module fse_resample #(
  parameter int LANES = 2
) (
/* verilator lint_on UNUSEDPARAM */
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pass_start,
  input  logic [1:0]  pass_kind,
  input  logic [10:0] pass_rows_m1,
  input  logic [11:0] pass_src_rows,
  input  logic [16:0] pass_x_start,
  input  logic [16:0] pass_y_start,
  input  logic [11:0] pass_x_step,
  input  logic [11:0] pass_y_step,
  input  logic        src_valid,
  output logic        src_ready,
  input  logic [31:0] src_data,
  output logic        aln_valid,
  input  logic        aln_ready,
  output logic [15:0] aln_luma,
  output logic [15:0] aln_chroma
);

  // Column queue of vertically filtered beats. The largest step needs 26 entries, and two more
  // are kept so that one added pipeline stage cannot stall the source.
  localparam int COLUMN_DEPTH = 28;
  localparam int OUTPUT_DEPTH = 8;

  logic        start;

  logic        input_open;
  logic [11:0] input_rows_left;
  logic [7:0]  input_beat;
  logic        skid_ready;

  logic        beat_valid;
  logic        beat_ready;
  logic [31:0] beat_data;
  logic        beat_taken;

  logic [7:0]  source_beat;
  logic [11:0] source_row;
  logic [11:0] target_row;
  logic [15:0] row_fraction;
  logic [16:0] row_step_sum;
  logic        vertical_open;
  logic [10:0] completed_rows;
  logic [1:0]  oldest_bank;
  logic        row_filtered;
  logic        top_clamped;

  logic        fetch_valid;
  logic        fetch_filtered;
  logic        fetch_stored;
  logic        fetch_clamped;
  logic [1:0]  fetch_bank;
  logic [4:0]  fetch_phase;
  logic [7:0]  fetch_beat;
  logic [31:0] fetch_data;

  logic        wait_filtered;
  logic        wait_clamped;
  logic [1:0]  wait_bank;
  logic [4:0]  wait_phase;
  logic [23:0] wait_weights;
  logic [15:0] wait_luma;
  logic [3:0]  lookup_weight0;
  logic [7:0]  lookup_weight1;
  logic [7:0]  lookup_weight2;
  logic [3:0]  lookup_weight3;

  logic        read_filtered;
  logic        read_clamped;
  logic [1:0]  read_bank;
  logic [4:0]  read_phase;
  logic [23:0] read_weights;
  logic [15:0] read_arriving;

  logic        sram_read_en;
  logic [7:0]  sram_read_addr;
  logic [2:0]  sram_write_en;
  logic [7:0]  sram_write_addr;
  logic [31:0] sram_write_data;
  logic [31:0] bank_data [3];
  logic [15:0] row_minus3;
  logic [31:0] row_minus2;
  logic [31:0] row_minus1;

  logic        align_valid;
  logic [15:0] align_top;
  logic [31:0] align_upper;
  logic [31:0] align_lower;
  logic [15:0] align_bottom;
  logic [23:0] align_weights;
  logic [4:0]  align_phase;

  logic [2:0]  vertical_valid;
  logic [9:0]  vertical_even;
  logic [9:0]  vertical_odd;
  logic [12:0] vertical_blue;
  logic [12:0] vertical_red;

  logic [5:0]  column_used;
  logic [2:0]  column_valid;
  logic [3*46-1:0] column_head;
  logic [1:0]  column_pop;
  logic        column_room;

  logic        issue;
  logic        output_room;
  logic [3:0]  output_used;
  logic        tap_valid;
  logic [39:0] even_taps;
  logic [39:0] odd_taps;
  logic [23:0] even_weights;
  logic [23:0] odd_weights;
  logic [12:0] blue_left;
  logic [12:0] blue_right;
  logic [12:0] red_left;
  logic [12:0] red_right;
  logic [4:0]  chroma_phase;

  logic [2:0]  horizontal_valid;
  logic [7:0]  luma_even;
  logic [7:0]  luma_odd;
  logic [7:0]  blue;
  logic [7:0]  red;

  logic        aligned_taken;
  logic        output_valid;
  logic [31:0] output_head;

  // Run in alignment and blending passes only
  assign start = pass_start && (pass_kind == 2'd0 || pass_kind == 2'd2);

  // Close the source port after exactly S rows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_open <= 1'b0;
      input_rows_left <= '0;
      input_beat <= '0;
    end else if (start) begin
      input_open <= (pass_src_rows != 12'd0);
      input_rows_left <= pass_src_rows;
      input_beat <= '0;
    end else if (src_valid && src_ready) begin
      input_beat <= input_beat + 8'd1;
      if (input_beat == 8'd255) begin
        input_rows_left <= input_rows_left - 12'd1;
        if (input_rows_left == 12'd1) begin
          input_open <= 1'b0;
        end
      end
    end
  end

  assign src_ready = input_open && skid_ready;

  fse_skid #(
    .WIDTH (32)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (src_valid && input_open),
    .in_ready  (skid_ready),
    .in_data   (src_data),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  (beat_data)
  );

  // Decide per source row whether it completes an output row
  assign row_filtered = vertical_open && (source_row == target_row);
  assign top_clamped = (target_row == 12'd2);
  assign column_room = (column_used < 6'(COLUMN_DEPTH));
  assign beat_ready = !row_filtered || column_room;
  assign beat_taken = beat_valid && beat_ready;

  // Add the row step ahead of time, since the row accumulator moves at most once every 256 beats
  always_ff @(posedge clk) begin
    row_step_sum <= {1'b0, row_fraction} + {5'b00000, pass_y_step};
  end

  // Count source beats and advance the row accumulator at each completed output row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_beat <= '0;
      source_row <= '0;
      target_row <= '0;
      row_fraction <= '0;
      vertical_open <= 1'b0;
      completed_rows <= '0;
      oldest_bank <= '0;
    end else if (start) begin
      source_beat <= '0;
      source_row <= '0;
      target_row <= {11'd0, pass_y_start[16]} + 12'd2;
      row_fraction <= pass_y_start[15:0];
      vertical_open <= 1'b1;
      completed_rows <= '0;
      oldest_bank <= '0;
    end else if (beat_taken) begin
      source_beat <= source_beat + 8'd1;
      if (source_beat == 8'd255) begin
        source_row <= source_row + 12'd1;
        if (oldest_bank == 2'd2) begin
          oldest_bank <= 2'd0;
        end else begin
          oldest_bank <= oldest_bank + 2'd1;
        end

        if (row_filtered) begin
          row_fraction <= row_step_sum[15:0];
          target_row <= target_row + {11'd0, row_step_sum[16]} + 12'd1;
          completed_rows <= completed_rows + 11'd1;
          if (completed_rows == pass_rows_m1) begin
            vertical_open <= 1'b0;
          end
        end
      end
    end
  end

  // Capture the taken beat and read the stored rows at its column
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_filtered <= 1'b0;
      fetch_stored <= 1'b0;
      sram_read_en <= 1'b0;
    end else begin
      fetch_valid <= beat_taken;
      fetch_filtered <= beat_taken && row_filtered;
      fetch_stored <= beat_taken && vertical_open;
      sram_read_en <= beat_taken && row_filtered;
    end
  end

  always_ff @(posedge clk) begin
    fetch_clamped <= top_clamped;
    fetch_bank <= oldest_bank;
    fetch_phase <= row_fraction[15:11];
    fetch_beat <= source_beat;
    fetch_data <= beat_data;
    sram_read_addr <= source_beat;
  end

  // Write the beat over the oldest row one cycle after its read was issued
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_write_en <= '0;
    end else begin
      for (int b = 0; b < 3; b++) begin
        sram_write_en[b] <= fetch_valid && fetch_stored && (fetch_bank == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    sram_write_addr <= fetch_beat;
    sram_write_data <= fetch_data;
  end

  fse_sram u_src0 (
    .clk        (clk),
    .write_en   (sram_write_en[0]),
    .write_addr (sram_write_addr),
    .write_mask (4'hF),
    .write_data (sram_write_data),
    .read_en    (sram_read_en),
    .read_addr  (sram_read_addr),
    .read_data  (bank_data[0])
  );

  fse_sram u_src1 (
    .clk        (clk),
    .write_en   (sram_write_en[1]),
    .write_addr (sram_write_addr),
    .write_mask (4'hF),
    .write_data (sram_write_data),
    .read_en    (sram_read_en),
    .read_addr  (sram_read_addr),
    .read_data  (bank_data[1])
  );

  fse_sram u_src2 (
    .clk        (clk),
    .write_en   (sram_write_en[2]),
    .write_addr (sram_write_addr),
    .write_mask (4'hF),
    .write_data (sram_write_data),
    .read_en    (sram_read_en),
    .read_addr  (sram_read_addr),
    .read_data  (bank_data[2])
  );

  // Look up the row weights while the reads are in flight
  fse_resample_kernel u_row_kernel (
    .phase             (fetch_phase),
    .weight0_magnitude (lookup_weight0),
    .weight1           (lookup_weight1),
    .weight2           (lookup_weight2),
    .weight3_magnitude (lookup_weight3)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_filtered <= 1'b0;
      read_filtered <= 1'b0;
      align_valid <= 1'b0;
    end else begin
      wait_filtered <= fetch_filtered;
      read_filtered <= wait_filtered;
      align_valid <= read_filtered;
    end
  end

  always_ff @(posedge clk) begin
    wait_clamped <= fetch_clamped;
    wait_bank <= fetch_bank;
    wait_phase <= fetch_phase;
    wait_weights <= {lookup_weight0, lookup_weight1, lookup_weight2, lookup_weight3};
    wait_luma <= {fetch_data[23:16], fetch_data[7:0]};
    read_clamped <= wait_clamped;
    read_bank <= wait_bank;
    read_phase <= wait_phase;
    read_weights <= wait_weights;
    read_arriving <= wait_luma;
  end

  // Sort the banks into window rows; row -1 repeats row 0 at the top edge
  always_comb begin
    case (read_bank)
      2'd0: begin
        row_minus3 = {bank_data[0][23:16], bank_data[0][7:0]};
        row_minus2 = bank_data[1];
        row_minus1 = bank_data[2];
      end
      2'd1: begin
        row_minus3 = {bank_data[1][23:16], bank_data[1][7:0]};
        row_minus2 = bank_data[2];
        row_minus1 = bank_data[0];
      end
      default: begin
        row_minus3 = {bank_data[2][23:16], bank_data[2][7:0]};
        row_minus2 = bank_data[0];
        row_minus1 = bank_data[1];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_clamped) begin
      align_top <= {row_minus2[23:16], row_minus2[7:0]};
    end else begin
      align_top <= row_minus3;
    end
    align_upper <= row_minus2;
    align_lower <= row_minus1;
    align_bottom <= read_arriving;
    align_weights <= read_weights;
    align_phase <= read_phase;
  end

  // Filter each source column vertically
  fse_resample_cubic #(
    .OUT_WIDTH (10),
    .CLAMP     (1'b0)
  ) u_vertical_even (
    .clk               (clk),
    .sample0           ({2'b00, align_top[7:0]}),
    .sample1           ({2'b00, align_upper[7:0]}),
    .sample2           ({2'b00, align_lower[7:0]}),
    .sample3           ({2'b00, align_bottom[7:0]}),
    .weight0_magnitude (align_weights[23:20]),
    .weight1           (align_weights[19:12]),
    .weight2           (align_weights[11:4]),
    .weight3_magnitude (align_weights[3:0]),
    .result            (vertical_even)
  );

  fse_resample_cubic #(
    .OUT_WIDTH (10),
    .CLAMP     (1'b0)
  ) u_vertical_odd (
    .clk               (clk),
    .sample0           ({2'b00, align_top[15:8]}),
    .sample1           ({2'b00, align_upper[23:16]}),
    .sample2           ({2'b00, align_lower[23:16]}),
    .sample3           ({2'b00, align_bottom[15:8]}),
    .weight0_magnitude (align_weights[23:20]),
    .weight1           (align_weights[19:12]),
    .weight2           (align_weights[11:4]),
    .weight3_magnitude (align_weights[3:0]),
    .result            (vertical_odd)
  );

  fse_resample_linear #(
    .IN_WIDTH  (8),
    .OUT_WIDTH (13),
    .SHIFT     (0)
  ) u_vertical_blue (
    .clk     (clk),
    .sample0 (align_upper[15:8]),
    .sample1 (align_lower[15:8]),
    .phase   (align_phase),
    .result  (vertical_blue)
  );

  fse_resample_linear #(
    .IN_WIDTH  (8),
    .OUT_WIDTH (13),
    .SHIFT     (0)
  ) u_vertical_red (
    .clk     (clk),
    .sample0 (align_upper[31:24]),
    .sample1 (align_lower[31:24]),
    .phase   (align_phase),
    .result  (vertical_red)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vertical_valid <= '0;
    end else begin
      vertical_valid <= {vertical_valid[1:0], align_valid};
    end
  end

  // Queue the filtered columns until the horizontal window takes them
  fse_resample_fifo #(
    .WIDTH     (46),
    .DEPTH     (COLUMN_DEPTH),
    .POP_WIDTH (2),
    .PEEK      (3)
  ) u_column_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (start),
    .push      (vertical_valid[2]),
    .push_data ({vertical_red, vertical_blue, vertical_odd, vertical_even}),
    .pop       (column_pop),
    .head_valid (column_valid),
    .head_data (column_head)
  );

  // Reserve queue space when a beat is taken, so that the filter pipeline never stalls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_used <= '0;
    end else if (start) begin
      column_used <= '0;
    end else begin
      column_used <= column_used + {5'd0, beat_taken && row_filtered} - {4'd0, column_pop};
    end
  end

  fse_resample_window u_window (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .rows_m1      (pass_rows_m1),
    .x_start      (pass_x_start),
    .x_step       (pass_x_step),
    .column_valid (column_valid),
    .column_data  (column_head),
    .output_room  (output_room),
    .column_pop   (column_pop),
    .issue        (issue),
    .tap_valid    (tap_valid),
    .even_taps    (even_taps),
    .odd_taps     (odd_taps),
    .even_weights (even_weights),
    .odd_weights  (odd_weights),
    .blue_left    (blue_left),
    .blue_right   (blue_right),
    .red_left     (red_left),
    .red_right    (red_right),
    .chroma_phase (chroma_phase)
  );

  // Filter each output pair horizontally
  fse_resample_cubic #(
    .OUT_WIDTH (8),
    .CLAMP     (1'b1)
  ) u_horizontal_even (
    .clk               (clk),
    .sample0           (even_taps[9:0]),
    .sample1           (even_taps[19:10]),
    .sample2           (even_taps[29:20]),
    .sample3           (even_taps[39:30]),
    .weight0_magnitude (even_weights[23:20]),
    .weight1           (even_weights[19:12]),
    .weight2           (even_weights[11:4]),
    .weight3_magnitude (even_weights[3:0]),
    .result            (luma_even)
  );

  fse_resample_cubic #(
    .OUT_WIDTH (8),
    .CLAMP     (1'b1)
  ) u_horizontal_odd (
    .clk               (clk),
    .sample0           (odd_taps[9:0]),
    .sample1           (odd_taps[19:10]),
    .sample2           (odd_taps[29:20]),
    .sample3           (odd_taps[39:30]),
    .weight0_magnitude (odd_weights[23:20]),
    .weight1           (odd_weights[19:12]),
    .weight2           (odd_weights[11:4]),
    .weight3_magnitude (odd_weights[3:0]),
    .result            (luma_odd)
  );

  fse_resample_linear #(
    .IN_WIDTH  (13),
    .OUT_WIDTH (8),
    .SHIFT     (10)
  ) u_horizontal_blue (
    .clk     (clk),
    .sample0 (blue_left),
    .sample1 (blue_right),
    .phase   (chroma_phase),
    .result  (blue)
  );

  fse_resample_linear #(
    .IN_WIDTH  (13),
    .OUT_WIDTH (8),
    .SHIFT     (10)
  ) u_horizontal_red (
    .clk     (clk),
    .sample0 (red_left),
    .sample1 (red_right),
    .phase   (chroma_phase),
    .result  (red)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      horizontal_valid <= '0;
    end else begin
      horizontal_valid <= {horizontal_valid[1:0], tap_valid};
    end
  end

  // Hold finished pairs in the output queue, whose head drives the aligned stream
  assign aligned_taken = aln_valid && aln_ready;

  fse_resample_fifo #(
    .WIDTH     (32),
    .DEPTH     (OUTPUT_DEPTH),
    .POP_WIDTH (1),
    .PEEK      (1)
  ) u_output_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (start),
    .push      (horizontal_valid[2]),
    .push_data ({red, blue, luma_odd, luma_even}),
    .pop       (aligned_taken),
    .head_valid (output_valid),
    .head_data (output_head)
  );

  assign aln_valid = output_valid;
  assign aln_luma = output_head[15:0];
  assign aln_chroma = output_head[31:16];

  // Issue a pair only when the output queue is sure to have room for it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_used <= '0;
    end else if (start) begin
      output_used <= '0;
    end else begin
      output_used <= output_used + {3'd0, issue} - {3'd0, aligned_taken};
    end
  end

  assign output_room = (output_used < 4'(OUTPUT_DEPTH));

endmodule
