// Horizontal window and pair issue

module fse_resample_window (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [10:0]       rows_m1,
  input  logic [16:0]       x_start,
  input  logic [11:0]       x_step,
  input  logic [2:0]        column_valid,
  input  logic [3*46-1:0]   column_data,
  input  logic              output_room,
  output logic [1:0]        column_pop,
  output logic              issue,
  output logic              tap_valid,
  output logic [4*10-1:0]   even_taps,
  output logic [4*10-1:0]   odd_taps,
  output logic [23:0]       even_weights,
  output logic [23:0]       odd_weights,
  output logic [12:0]       blue_left,
  output logic [12:0]       blue_right,
  output logic [12:0]       red_left,
  output logic [12:0]       red_right,
  output logic [4:0]        chroma_phase
);

  logic [45:0]  window [4];
  logic [45:0]  next_window [4];
  logic [45:0]  incoming [3];

  logic         issuing;
  logic [10:0]  issued_rows;
  logic [7:0]   pair;
  logic         first_pair;
  logic [15:0]  fraction;
  logic         odd_column;
  logic         double_shift;
  logic [8:0]   fetched;
  logic [8:0]   next_fetched;

  logic [16:0]  half_step_sum;
  logic [16:0]  full_step_sum;
  logic         none_left;
  logic         one_left;
  logic [1:0]   needed;
  logic         columns_ready;

  logic         issued;
  logic [4:0]   issued_even_phase;
  logic [4:0]   issued_odd_phase;
  logic         issued_odd_carry;
  logic         issued_odd_column;
  logic [4:0]   issued_chroma_phase;

  logic [9:0]   column [8];
  logic [2:0]   even_offset;
  logic [2:0]   odd_offset;
  logic [3:0]   even_weight0;
  logic [7:0]   even_weight1;
  logic [7:0]   even_weight2;
  logic [3:0]   even_weight3;
  logic [3:0]   odd_weight0;
  logic [7:0]   odd_weight1;
  logic [7:0]   odd_weight2;
  logic [3:0]   odd_weight3;

  // Unpack the head of the column queue
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      incoming[i] = column_data[i*46 +: 46];
    end
  end

  // Step the pair coordinate by one and two pixels from the same register. Both steps stay below
  // 2^16, so each add carries at most once, as in the first-order accumulator of Digital
  // Delta-Sigma Modulators (section 1st order DDSM, digital accumulator).
  assign half_step_sum = {1'b0, fraction} + {5'b00000, x_step};
  assign full_step_sum = {1'b0, fraction} + {4'b0000, x_step, 1'b0};

  // Count the columns that the next pair brings in, up to the row end
  always_comb begin
    if (first_pair) begin
      needed = 2'd3;
    end else if (none_left) begin
      needed = 2'd0;
    end else if (one_left || !double_shift) begin
      needed = 2'd1;
    end else begin
      needed = 2'd2;
    end
  end

  always_comb begin
    case (needed)
      2'd0: columns_ready = 1'b1;
      2'd1: columns_ready = column_valid[0];
      2'd2: columns_ready = column_valid[1];
      default: columns_ready = column_valid[2];
    endcase
  end

  assign issue = issuing && columns_ready && output_room;
  assign column_pop = issue ? needed : 2'd0;

  // Shift the window, replicating the edge columns beyond either end of the row
  always_comb begin
    if (first_pair) begin
      next_window[0] = {incoming[0][45:20], incoming[0][9:0], incoming[0][9:0]};
      next_window[1] = incoming[0];
      next_window[2] = incoming[1];
      next_window[3] = incoming[2];
    end else if (!double_shift) begin
      next_window[0] = window[1];
      next_window[1] = window[2];
      next_window[2] = window[3];
      if (none_left) begin
        next_window[3] = {window[3][45:20], window[3][19:10], window[3][19:10]};
      end else begin
        next_window[3] = incoming[0];
      end
    end else begin
      next_window[0] = window[2];
      next_window[1] = window[3];
      if (none_left) begin
        next_window[2] = {window[3][45:20], window[3][19:10], window[3][19:10]};
        next_window[3] = {window[3][45:20], window[3][19:10], window[3][19:10]};
      end else if (one_left) begin
        next_window[2] = incoming[0];
        next_window[3] = {incoming[0][45:20], incoming[0][19:10], incoming[0][19:10]};
      end else begin
        next_window[2] = incoming[0];
        next_window[3] = incoming[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      for (int i = 0; i < 4; i++) begin
        window[i] <= next_window[i];
      end
    end
  end

  assign next_fetched = first_pair ? 9'd3 : fetched + {7'd0, needed};

  // Advance the pair accumulator and the row count. The row-end flags are kept in flops because
  // the issue decision that reads them fans out to every entry of the column queue.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issued_rows <= '0;
      pair <= '0;
      first_pair <= 1'b1;
      fraction <= '0;
      odd_column <= 1'b0;
      double_shift <= 1'b0;
      fetched <= '0;
      none_left <= 1'b0;
      one_left <= 1'b0;
    end else if (start) begin
      issuing <= 1'b1;
      issued_rows <= '0;
      pair <= '0;
      first_pair <= 1'b1;
      fraction <= x_start[15:0];
      odd_column <= x_start[16];
      double_shift <= 1'b0;
      fetched <= '0;
      none_left <= 1'b0;
      one_left <= 1'b0;
    end else if (issue) begin
      pair <= pair + 8'd1;
      fetched <= next_fetched;
      none_left <= (next_fetched == 9'd256);
      one_left <= (next_fetched == 9'd255);

      if (pair == 8'd255) begin
        issued_rows <= issued_rows + 11'd1;
        if (issued_rows == rows_m1) begin
          issuing <= 1'b0;
        end
        first_pair <= 1'b1;
        fraction <= x_start[15:0];
        odd_column <= x_start[16];
        double_shift <= 1'b0;
      end else begin
        first_pair <= 1'b0;
        fraction <= full_step_sum[15:0];
        odd_column <= odd_column ^ full_step_sum[16];
        double_shift <= odd_column & full_step_sum[16];
      end
    end
  end

  // Register the coordinate of the issued pair
  always_ff @(posedge clk) begin
    issued_even_phase <= fraction[15:11];
    {issued_odd_carry, issued_odd_phase} <= 6'(half_step_sum >> 11);
    issued_odd_column <= odd_column;
    issued_chroma_phase <= {odd_column, fraction[15:12]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 1'b0;
      tap_valid <= 1'b0;
    end else begin
      issued <= issue;
      tap_valid <= issued;
    end
  end

  // Select the taps of each pixel from the window
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      column[2*i] = window[i][9:0];
      column[2*i+1] = window[i][19:10];
    end
  end

  assign even_offset = {2'b00, issued_odd_column} + 3'd1;
  assign odd_offset = even_offset + {2'b00, issued_odd_carry} + 3'd1;

  fse_resample_kernel u_even_kernel (
    .phase             (issued_even_phase),
    .weight0_magnitude (even_weight0),
    .weight1           (even_weight1),
    .weight2           (even_weight2),
    .weight3_magnitude (even_weight3)
  );

  fse_resample_kernel u_odd_kernel (
    .phase             (issued_odd_phase),
    .weight0_magnitude (odd_weight0),
    .weight1           (odd_weight1),
    .weight2           (odd_weight2),
    .weight3_magnitude (odd_weight3)
  );

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (issued_odd_column) begin
        even_taps[j*10 +: 10] <= column[j + 2];
      end else begin
        even_taps[j*10 +: 10] <= column[j + 1];
      end

      case (odd_offset)
        3'd2: odd_taps[j*10 +: 10] <= column[j + 2];
        3'd3: odd_taps[j*10 +: 10] <= column[j + 3];
        default: odd_taps[j*10 +: 10] <= column[j + 4];
      endcase
    end

    even_weights <= {even_weight0, even_weight1, even_weight2, even_weight3};
    odd_weights <= {odd_weight0, odd_weight1, odd_weight2, odd_weight3};
    blue_left <= window[1][32:20];
    blue_right <= window[2][32:20];
    red_left <= window[1][45:33];
    red_right <= window[2][45:33];
    chroma_phase <= issued_chroma_phase;
  end

endmodule
