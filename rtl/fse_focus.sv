// Focus measure

module fse_focus #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pass_start,
  input  logic [10:0] pass_rows_m1,
  input  logic        aln_valid,
  output logic        aln_ready,
  input  logic [15:0] aln_luma,
  output logic        score_valid,
  input  logic        score_ready,
  output logic [33:0] score_sum,
  output logic [15:0] score_guide
);

  // Output places, one more than the eleven cycles from issue to the first pop
  localparam int DEPTH = 12;
  localparam logic [2:0] ARRIVING_LUMA = 3'd6;
  localparam logic [2:0] ARRIVING_ENERGY = 3'd4;

  function automatic logic [2:0] wrap6(input logic [3:0] value);
    if (value >= 4'd6) begin
      return 3'(value - 4'd6);
    end
    return value[2:0];
  endfunction

  function automatic logic [15:0] pick_luma(
    input logic [2:0]  select,
    input logic [31:0] word0,
    input logic [31:0] word1,
    input logic [31:0] word2,
    input logic [15:0] arriving
  );
    case (select)
      3'd0: return word0[15:0];
      3'd1: return word0[31:16];
      3'd2: return word1[15:0];
      3'd3: return word1[31:16];
      3'd4: return word2[15:0];
      3'd5: return word2[31:16];
      default: return arriving;
    endcase
  endfunction

  function automatic logic [11:0] pick_energy(
    input logic [2:0]  select,
    input logic [31:0] word0,
    input logic [31:0] word1,
    input logic [31:0] word2,
    input logic [31:0] word3,
    input logic [11:0] arriving,
    input int          lane
  );
    case (select)
      3'd0: return word0[16*lane +: 12];
      3'd1: return word1[16*lane +: 12];
      3'd2: return word2[16*lane +: 12];
      3'd3: return word3[16*lane +: 12];
      default: return arriving;
    endcase
  endfunction

  // Input skid
  logic        active;
  logic        input_ready;
  logic        beat_valid;
  logic        beat_take;
  logic [15:0] beat_luma;

  fse_skid #(
    .WIDTH (16)
  ) u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (aln_valid && active),
    .in_ready  (input_ready),
    .in_data   (aln_luma),
    .out_valid (beat_valid),
    .out_ready (beat_take),
    .out_data  (beat_luma)
  );

  assign aln_ready = input_ready && active;

  // Pass state
  logic        issuing;
  logic [11:0] step;
  logic [12:0] step_rel;
  logic [2:0]  step_mod6;
  logic [2:0]  last_mod6;
  logic [7:0]  beat;
  logic [1:0]  tail;
  logic [4:0]  outstanding;
  logic [4:0]  outstanding_next;

  // Step contexts, kept for the current and the previous step
  logic [20:0] context_luma [2];
  logic [2:0]  context_guide [2];
  logic        context_energy_valid [2];
  logic [1:0]  context_energy_slot [2];
  logic        context_score_valid [2];
  logic [14:0] context_energy [2];

  // Decide the slot
  logic in_step;
  logic reading;
  logic beat_ready;
  logic tail_live;
  logic previous;
  logic energy_from_tail;
  logic energy_from_beat;
  logic score_from_tail;
  logic score_from_beat;
  logic issue_score;
  logic issue;
  logic score_pop;
  logic score_push;

  assign in_step = $signed(step_rel) <= 13'sd0;
  assign reading = $signed(step_rel) <= 13'sd5;
  assign beat_ready = issuing && reading && (!in_step || beat_valid);
  assign tail_live = tail != 2'd0;
  assign previous = !step[0];
  assign energy_from_tail = tail == 2'd1 || tail == 2'd2;
  assign energy_from_beat = beat_ready && beat >= 8'd2;
  assign score_from_tail = tail_live;
  assign score_from_beat = beat_ready && beat >= 8'd3;
  assign issue_score = score_from_tail ? context_score_valid[previous] : score_from_beat && context_score_valid[step[0]];
  // Let a tail go alone only before the next row starts, so that a row's beats stay in adjacent slots
  assign issue = (beat_ready || (tail_live && beat == 8'd0)) && (!issue_score || outstanding < 5'(DEPTH));
  assign beat_take = issue && beat_ready && in_step;
  assign score_pop = score_valid && score_ready;

  always_comb begin
    outstanding_next = outstanding;
    if (issue && issue_score) begin
      outstanding_next = outstanding_next + 5'd1;
    end
    if (score_pop) begin
      outstanding_next = outstanding_next - 5'd1;
    end
  end

  // Advance beat, step and tail
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      issuing <= 1'b0;
      step <= '0;
      step_rel <= '0;
      step_mod6 <= '0;
      last_mod6 <= '0;
      beat <= '0;
      tail <= '0;
      outstanding <= '0;
    end else if (pass_start) begin
      active <= 1'b1;
      issuing <= 1'b1;
      step <= '0;
      step_rel <= -{2'b00, pass_rows_m1};
      step_mod6 <= '0;
      beat <= '0;
      tail <= '0;
      outstanding <= '0;
    end else begin
      outstanding <= outstanding_next;

      if (issue && beat_ready) begin
        beat <= beat + 8'd1;
      end

      if (issue && beat_ready && beat == 8'd255) begin
        step <= step + 12'd1;
        step_rel <= step_rel + 13'd1;
        step_mod6 <= wrap6({1'b0, step_mod6} + 4'd1);
        tail <= 2'd1;
      end else if (issue && tail_live) begin
        tail <= tail + 2'd1;
      end

      if (issue && !reading && tail == 2'd3) begin
        issuing <= 1'b0;
      end

      if (!issuing && outstanding_next == 5'd0) begin
        active <= 1'b0;
      end

      if (step_rel == 13'd0) begin
        last_mod6 <= step_mod6;
      end
    end
  end

  // Work out the taps of the current step
  logic [20:0] luma_select;
  logic [2:0]  guide_select;
  logic        energy_valid;
  logic [1:0]  energy_slot;
  logic        score_row_valid;
  logic [14:0] energy_select;

  always_comb begin
    for (int tap = 0; tap < 7; tap++) begin
      if (int'(step) < 6 - tap) begin
        luma_select[3*tap +: 3] = 3'd0;
      end else if (int'($signed(step_rel)) > 6 - tap) begin
        luma_select[3*tap +: 3] = last_mod6;
      end else if (tap == 6 && in_step) begin
        luma_select[3*tap +: 3] = ARRIVING_LUMA;
      end else begin
        luma_select[3*tap +: 3] = wrap6({1'b0, step_mod6} + 4'(tap));
      end
    end

    guide_select = wrap6({1'b0, step_mod6} + 4'd1);
    energy_valid = step >= 12'd3 && $signed(step_rel) <= 13'sd3;
    energy_slot = step[1:0] + 2'd1;
    score_row_valid = step >= 12'd5 && $signed(step_rel) <= 13'sd5;

    for (int tap = 0; tap < 5; tap++) begin
      if (int'(step) < 7 - tap) begin
        energy_select[3*tap +: 3] = 3'd0;
      end else if (int'($signed(step_rel)) > 7 - tap) begin
        energy_select[3*tap +: 3] = {1'b0, pass_rows_m1[1:0]};
      end else if (tap == 4 && energy_valid) begin
        energy_select[3*tap +: 3] = ARRIVING_ENERGY;
      end else begin
        energy_select[3*tap +: 3] = {1'b0, step[1:0] + 2'(tap + 1)};
      end
    end
  end

  // Hold the context of the step in its parity place
  always_ff @(posedge clk) begin
    context_luma[step[0]] <= luma_select;
    context_guide[step[0]] <= guide_select;
    context_energy_valid[step[0]] <= energy_valid;
    context_energy_slot[step[0]] <= energy_slot;
    context_score_valid[step[0]] <= score_row_valid;
    context_energy[step[0]] <= energy_select;
  end

  // Slot pipeline, stage n loaded n edges after issue
  logic [8:1]  slot_valid;
  logic [1:1]  slot_read;
  logic [1:1]  slot_write;
  logic [7:1]  slot_energy;
  logic [10:1] slot_score;
  logic [8:1]  slot_first;
  logic [8:1]  slot_last;
  logic [7:0]  slot_beat;
  logic [2:0]  slot_write_place;
  logic [15:0] slot_luma [1:3];
  logic [3:1]  slot_read_tag;
  logic [7:0]  slot_energy_beat [1:7];
  logic [7:1]  slot_energy_tag;
  logic [15:0] slot_guide [5:10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_read <= '0;
      slot_write <= '0;
      slot_energy <= '0;
      slot_score <= '0;
    end else begin
      slot_valid <= {slot_valid[7:1], issue};
      slot_read <= issue && beat_ready;
      slot_write <= issue && beat_ready && in_step;
      slot_energy <= {slot_energy[6:1], issue && (energy_from_tail || energy_from_beat)};
      slot_score <= {slot_score[9:1], issue && issue_score};
    end
  end

  always_ff @(posedge clk) begin
    slot_first <= {slot_first[7:1], score_from_beat && beat == 8'd3};
    slot_last <= {slot_last[7:1], tail == 2'd3};
    slot_beat <= beat;
    slot_write_place <= step_mod6;
    slot_luma[1] <= beat_luma;
    slot_luma[2] <= slot_luma[1];
    slot_luma[3] <= slot_luma[2];
    slot_read_tag <= {slot_read_tag[2:1], step[0]};
    slot_energy_beat[1] <= energy_from_tail ? {7'h7f, tail[1]} : beat - 8'd2;
    for (int stage = 2; stage <= 7; stage++) begin
      slot_energy_beat[stage] <= slot_energy_beat[stage - 1];
    end
    slot_energy_tag <= {slot_energy_tag[6:1], energy_from_tail ? previous : step[0]};
  end

  // Write the arriving row one edge after its read, into half-word step mod 6
  logic [2:0]  luma_write_en;
  logic [7:0]  luma_write_addr;
  logic [3:0]  luma_write_mask;
  logic [31:0] luma_write_data;
  logic [31:0] luma_data [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_write_en <= '0;
    end else begin
      for (int macro = 0; macro < 3; macro++) begin
        luma_write_en[macro] <= slot_write[1] && slot_write_place[2:1] == 2'(macro);
      end
    end
  end

  always_ff @(posedge clk) begin
    luma_write_addr <= slot_beat;
    luma_write_mask <= slot_write_place[0] ? 4'b1100 : 4'b0011;
    luma_write_data <= {slot_luma[1], slot_luma[1]};
  end

  fse_sram u_luma0 (
    .clk        (clk),
    .write_en   (luma_write_en[0]),
    .write_addr (luma_write_addr),
    .write_mask (luma_write_mask),
    .write_data (luma_write_data),
    .read_en    (slot_read[1]),
    .read_addr  (slot_beat),
    .read_data  (luma_data[0])
  );

  fse_sram u_luma1 (
    .clk        (clk),
    .write_en   (luma_write_en[1]),
    .write_addr (luma_write_addr),
    .write_mask (luma_write_mask),
    .write_data (luma_write_data),
    .read_en    (slot_read[1]),
    .read_addr  (slot_beat),
    .read_data  (luma_data[1])
  );

  fse_sram u_luma2 (
    .clk        (clk),
    .write_en   (luma_write_en[2]),
    .write_addr (luma_write_addr),
    .write_mask (luma_write_mask),
    .write_data (luma_write_data),
    .read_en    (slot_read[1]),
    .read_addr  (slot_beat),
    .read_data  (luma_data[2])
  );

  // Select the seven rows and the guide row
  logic [15:0] luma_tap [7];
  logic [15:0] guide_tap;
  logic [8:0]  vertical_pair [3][LANES];
  logic [20:0] read_context;

  always_comb begin
    read_context = context_luma[slot_read_tag[3]];
    for (int tap = 0; tap < 7; tap++) begin
      luma_tap[tap] = pick_luma(read_context[3*tap +: 3], luma_data[0], luma_data[1], luma_data[2], slot_luma[3]);
    end
    guide_tap = pick_luma(context_guide[slot_read_tag[3]], luma_data[0], luma_data[1], luma_data[2], slot_luma[3]);

    for (int lane = 0; lane < LANES; lane++) begin
      for (int spacing = 0; spacing < 3; spacing++) begin
        vertical_pair[spacing][lane] = {1'b0, luma_tap[2 - spacing][8*lane +: 8]} + {1'b0, luma_tap[4 + spacing][8*lane +: 8]};
      end
    end
  end

  // Delay the guide by the three slots between a read and its score
  logic [15:0] guide_window [4];

  always_ff @(posedge clk) begin
    if (slot_valid[3]) begin
      guide_window[0] <= guide_tap;
      for (int place = 1; place < 4; place++) begin
        guide_window[place] <= guide_window[place - 1];
      end
    end

    slot_guide[5] <= guide_window[3];
    for (int stage = 6; stage <= 10; stage++) begin
      slot_guide[stage] <= slot_guide[stage - 1];
    end
  end

  // Energy of beat x, two slots behind its read
  logic [11:0] energy [LANES];

  fse_focus_energy #(
    .LANES (LANES)
  ) u_energy (
    .clk           (clk),
    .window_shift  (slot_valid[3]),
    .delay_shift   (slot_valid[5]),
    .centre        (luma_tap[3]),
    .vertical_pair (vertical_pair),
    .at_first      (slot_energy_beat[3] == 8'd0),
    .at_second     (slot_energy_beat[3] == 8'd1),
    .at_near_end   (slot_energy_beat[3] == 8'd254),
    .at_last       (slot_energy_beat[3] == 8'd255),
    .energy        (energy)
  );

  // Read the four stored energy rows at x, in step with the new energy
  logic [31:0] energy_data [4];
  logic [3:0]  energy_write_en;
  logic [7:0]  energy_write_addr;
  logic [31:0] energy_write_data;
  logic        energy_tag;

  assign energy_tag = slot_energy_tag[7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_write_en <= '0;
    end else begin
      for (int macro = 0; macro < 4; macro++) begin
        energy_write_en[macro] <= slot_energy[7] && context_energy_valid[energy_tag] && context_energy_slot[energy_tag] == 2'(macro);
      end
    end
  end

  always_ff @(posedge clk) begin
    energy_write_addr <= slot_energy_beat[7];
    energy_write_data <= {4'd0, energy[1], 4'd0, energy[0]};
  end

  fse_sram u_energy0 (
    .clk        (clk),
    .write_en   (energy_write_en[0]),
    .write_addr (energy_write_addr),
    .write_mask (4'b1111),
    .write_data (energy_write_data),
    .read_en    (slot_energy[5]),
    .read_addr  (slot_energy_beat[5]),
    .read_data  (energy_data[0])
  );

  fse_sram u_energy1 (
    .clk        (clk),
    .write_en   (energy_write_en[1]),
    .write_addr (energy_write_addr),
    .write_mask (4'b1111),
    .write_data (energy_write_data),
    .read_en    (slot_energy[5]),
    .read_addr  (slot_energy_beat[5]),
    .read_data  (energy_data[1])
  );

  fse_sram u_energy2 (
    .clk        (clk),
    .write_en   (energy_write_en[2]),
    .write_addr (energy_write_addr),
    .write_mask (4'b1111),
    .write_data (energy_write_data),
    .read_en    (slot_energy[5]),
    .read_addr  (slot_energy_beat[5]),
    .read_data  (energy_data[2])
  );

  fse_sram u_energy3 (
    .clk        (clk),
    .write_en   (energy_write_en[3]),
    .write_addr (energy_write_addr),
    .write_mask (4'b1111),
    .write_data (energy_write_data),
    .read_en    (slot_energy[5]),
    .read_addr  (slot_energy_beat[5]),
    .read_data  (energy_data[3])
  );

  // Select the five energy rows
  logic [11:0] energy_tap [5][LANES];
  logic [14:0] tap_context;

  always_comb begin
    tap_context = context_energy[energy_tag];
    for (int tap = 0; tap < 5; tap++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        energy_tap[tap][lane] = pick_energy(tap_context[3*tap +: 3], energy_data[0], energy_data[1], energy_data[2], energy_data[3], energy[lane], lane);
      end
    end
  end

  // Sum the window, one slot behind the energy
  logic [16:0] sum [LANES];

  fse_focus_sum #(
    .LANES (LANES)
  ) u_sum (
    .clk          (clk),
    .tap          (energy_tap),
    .column_shift (slot_valid[8]),
    .at_first     (slot_first[8]),
    .at_last      (slot_last[8]),
    .sum          (sum)
  );

  // Queue the scores
  assign score_push = slot_score[10];

  fse_focus_fifo #(
    .WIDTH (50),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (score_push),
    .push_data ({sum[1], sum[0], slot_guide[10]}),
    .out_valid (score_valid),
    .out_ready (score_ready),
    .out_data  ({score_sum, score_guide})
  );

endmodule
