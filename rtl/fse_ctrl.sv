// Command queue and pass sequencer

module fse_ctrl (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cmd_req,
  input  logic [158:0] cmd_payload,
  output logic         cmd_ack,

  output logic         sts_req,
  output logic [22:0]  sts_payload,
  input  logic         sts_ack,

  input  logic         ring_reset_active,

  output logic         pass_start,
  output logic [1:0]   pass_kind,
  output logic [4:0]   pass_slice,
  output logic         pass_last_slice,
  output logic [10:0]  pass_rows_m1,
  output logic [11:0]  pass_src_rows,
  output logic [16:0]  pass_x_start,
  output logic [16:0]  pass_y_start,
  output logic [11:0]  pass_x_step,
  output logic [11:0]  pass_y_step,
  output logic [63:0]  pass_range,

  output logic         gate_resample,
  output logic         gate_focus,
  output logic         gate_mapupd,
  output logic         gate_smooth,
  output logic         gate_blend,

  input  logic         in_done,
  input  logic         out_done,
  input  logic         frame_tlast_error,
  input  logic         map_tlast_error
);

  localparam logic [1:0] KindAlignment = 2'd0;
  localparam logic [1:0] KindSmoothing = 2'd1;
  localparam logic [1:0] KindBlending = 2'd2;
  localparam logic [1:0] KindUnused = 2'd3;

  // Units keep their clocks this many cycles after the pass ends, so that their input buffers drain
  localparam logic [2:0] DrainCycles = 3'd7;

  // Synchronize the ring side
  logic request_seen;
  logic status_ack_seen;
  logic ring_in_reset;

  fse_sync u_cmd_req_sync (
    .clk      (clk),
    .data_in  (cmd_req),
    .data_out (request_seen)
  );

  fse_sync u_sts_ack_sync (
    .clk      (clk),
    .data_in  (sts_ack),
    .data_out (status_ack_seen)
  );

  fse_sync u_ring_reset_sync (
    .clk      (clk),
    .data_in  (ring_reset_active),
    .data_out (ring_in_reset)
  );

  // Split the command
  logic         command_clear;
  logic         command_start;
  logic [156:0] command_set;

  assign command_clear = cmd_payload[158];
  assign command_start = cmd_payload[157];
  assign command_set = cmd_payload[156:0];

  // Take a command into the queue, or at once if it only clears
  logic queue_valid;
  logic take;
  logic clear_now;

  assign take = request_seen && !cmd_ack && !ring_in_reset && (!command_start || !queue_valid);
  assign clear_now = take && command_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_ack <= 1'b0;
    end else if (ring_in_reset) begin
      cmd_ack <= 1'b0;
    end else if (take) begin
      cmd_ack <= 1'b1;
    end else if (!request_seen) begin
      cmd_ack <= 1'b0;
    end
  end

  // Hold the queued set
  logic [156:0] queue_set;

  always_ff @(posedge clk) begin
    if (take && command_start) begin
      queue_set <= command_set;
    end
  end

  logic [1:0]  queue_kind;
  logic [4:0]  queue_slice;
  logic [4:0]  queue_slices_m1;
  logic [10:0] queue_rows_m1;
  logic [11:0] queue_src_rows;
  logic [16:0] queue_x_start;
  logic [16:0] queue_y_start;
  logic [11:0] queue_x_step;
  logic [11:0] queue_y_step;
  logic [63:0] queue_range;

  assign queue_kind = queue_set[156:155];
  assign queue_slice = queue_set[154:150];
  assign queue_slices_m1 = queue_set[149:145];
  assign queue_rows_m1 = queue_set[144:134];
  assign queue_src_rows = queue_set[133:122];
  assign queue_x_start = queue_set[121:105];
  assign queue_y_start = queue_set[104:88];
  assign queue_x_step = queue_set[87:76];
  assign queue_y_step = queue_set[75:64];
  assign queue_range = queue_set[63:0];

  // Sequence the pass
  typedef enum logic [2:0] {
    StateIdle,
    StateCheck,
    StatePrepare,
    StateRun,
    StateDrain
  } state_t;

  state_t state;

  // Multiply (R - 1) by Y_STEP and add Y_START
  logic [23:0] product;
  logic [22:0] multiplicand;
  logic [10:0] multiplier;

  always_ff @(posedge clk) begin
    if (state == StateIdle) begin
      product <= {7'b0, queue_y_start};
      multiplicand <= {11'b0, queue_y_step};
      multiplier <= queue_rows_m1;
    end else if (state == StateCheck) begin
      if (multiplier[0]) begin
        product <= product + {1'b0, multiplicand};
      end
      multiplicand <= {multiplicand[21:0], 1'b0};
      multiplier <= {1'b0, multiplier[10:1]};
    end
  end

  // Check the set
  logic        check_done;
  logic [11:0] last_source_row;
  logic [11:0] rows_needed;
  logic        reads_source;
  logic        set_valid;
  logic        pass_accepted;
  logic        pass_dropped;

  assign check_done = (state == StateCheck) && (multiplier == 11'd0);
  assign last_source_row = {1'b0, queue_rows_m1} + {4'b0, product[23:16]};
  assign rows_needed = last_source_row + 12'd3;
  assign reads_source = (queue_kind == KindAlignment) || (queue_kind == KindBlending);

  assign set_valid = (queue_kind != KindUnused)
                     && (queue_slice <= queue_slices_m1)
                     && (queue_src_rows != 12'd0)
                     && !(reads_source && (queue_src_rows < rows_needed));

  assign pass_accepted = check_done && set_valid;
  assign pass_dropped = check_done && !set_valid;

  // Detect the pass end
  logic pass_end;
  logic prepare_count;
  logic [2:0] drain_count;

  assign pass_end = (state == StateRun) && !pass_start && in_done && out_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= StateIdle;
      prepare_count <= 1'b0;
      drain_count <= 3'd0;
      pass_start <= 1'b0;
    end else begin
      pass_start <= 1'b0;
      case (state)
        StateIdle: begin
          if (queue_valid) begin
            state <= StateCheck;
          end
        end
        StateCheck: begin
          if (pass_accepted) begin
            state <= StatePrepare;
            prepare_count <= 1'b0;
          end else if (pass_dropped) begin
            state <= StateIdle;
          end
        end
        StatePrepare: begin
          prepare_count <= 1'b1;
          if (prepare_count) begin
            pass_start <= 1'b1;
            state <= StateRun;
          end
        end
        StateRun: begin
          if (pass_end) begin
            state <= StateDrain;
            drain_count <= DrainCycles;
          end
        end
        StateDrain: begin
          drain_count <= drain_count - 3'd1;
          if (drain_count == 3'd0) begin
            state <= StateIdle;
          end
        end
        default: begin
          state <= StateIdle;
        end
      endcase
    end
  end

  // Fill and empty the queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 1'b0;
    end else if (take && command_start) begin
      queue_valid <= 1'b1;
    end else if (check_done) begin
      queue_valid <= 1'b0;
    end
  end

  // Load the active set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_kind <= '0;
      pass_slice <= '0;
      pass_last_slice <= 1'b0;
      pass_rows_m1 <= '0;
      pass_src_rows <= '0;
      pass_x_start <= '0;
      pass_y_start <= '0;
      pass_x_step <= '0;
      pass_y_step <= '0;
      pass_range <= '0;
    end else if (pass_accepted) begin
      pass_kind <= queue_kind;
      pass_slice <= queue_slice;
      pass_last_slice <= (queue_slice == queue_slices_m1);
      pass_rows_m1 <= queue_rows_m1;
      pass_src_rows <= queue_src_rows;
      pass_x_start <= queue_x_start;
      pass_y_start <= queue_y_start;
      pass_x_step <= queue_x_step;
      pass_y_step <= queue_y_step;
      pass_range <= queue_range;
    end
  end

  // Enable the unit clocks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_resample <= 1'b0;
      gate_focus <= 1'b0;
      gate_mapupd <= 1'b0;
      gate_smooth <= 1'b0;
      gate_blend <= 1'b0;
    end else if (pass_accepted) begin
      gate_resample <= (queue_kind == KindAlignment) || (queue_kind == KindBlending);
      gate_focus <= (queue_kind == KindAlignment);
      gate_mapupd <= (queue_kind == KindAlignment);
      gate_smooth <= (queue_kind == KindSmoothing);
      gate_blend <= (queue_kind == KindBlending);
    end else if (state == StateDrain && drain_count == 3'd0) begin
      gate_resample <= 1'b0;
      gate_focus <= 1'b0;
      gate_mapupd <= 1'b0;
      gate_smooth <= 1'b0;
      gate_blend <= 1'b0;
    end
  end

  // Count commands and passes
  logic [7:0] accepted;
  logic [7:0] completed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= 8'd0;
      completed <= 8'd0;
    end else begin
      if (take) begin
        accepted <= accepted + 8'd1;
      end

      if (pass_end) begin
        completed <= completed + 8'd1;
      end
    end
  end

  // Set and clear the sticky flags
  // The core reset sets its own flag, so that flop resets to one.
  logic       core_reset_seen;
  logic       ring_reset_seen;
  logic [2:0] errors;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_seen <= 1'b1;
      ring_reset_seen <= 1'b0;
      errors <= 3'b000;
    end else begin
      if (clear_now) begin
        core_reset_seen <= 1'b0;
      end

      if (ring_in_reset) begin
        ring_reset_seen <= 1'b1;
      end else if (clear_now) begin
        ring_reset_seen <= 1'b0;
      end

      if (frame_tlast_error) begin
        errors[0] <= 1'b1;
      end else if (clear_now) begin
        errors[0] <= 1'b0;
      end

      if (map_tlast_error) begin
        errors[1] <= 1'b1;
      end else if (clear_now) begin
        errors[1] <= 1'b0;
      end

      if (pass_dropped) begin
        errors[2] <= 1'b1;
      end else if (clear_now) begin
        errors[2] <= 1'b0;
      end
    end
  end

  // Send the status
  // The payload loads only once the reset has ended, because the ring side may still sample it for two of its cycles after the reset asserts.
  logic busy;
  logic status_running;
  logic status_load;

  assign busy = (state == StatePrepare) || (state == StateRun);
  assign status_load = status_running && !sts_req && !status_ack_seen && !ring_in_reset;

  always_ff @(posedge clk) begin
    if (status_load) begin
      sts_payload <= {busy,
                      queue_valid,
                      core_reset_seen,
                      ring_reset_seen,
                      errors,
                      accepted,
                      completed};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_running <= 1'b0;
      sts_req <= 1'b0;
    end else begin
      status_running <= 1'b1;
      if (ring_in_reset) begin
        sts_req <= 1'b0;
      end else if (status_load) begin
        sts_req <= 1'b1;
      end else if (status_ack_seen) begin
        sts_req <= 1'b0;
      end
    end
  end

endmodule
