// Ring node and register file

module fse_ring (
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  output logic         cmd_req,
  output logic [158:0] cmd_payload,
  input  logic         cmd_ack,

  input  logic         sts_req,
  input  logic [22:0]  sts_payload,
  output logic         sts_ack,

  input  logic         core_reset_active
);

  localparam logic [6:0] NodeAddress = 7'h15;
  localparam logic [7:0] IdValue = 8'hF5;

  localparam logic [7:0] AddressCommand = 8'h20;
  localparam logic [7:0] AddressStatus = 8'h21;
  localparam logic [7:0] AddressErrors = 8'h22;
  localparam logic [7:0] AddressAccepted = 8'h23;
  localparam logic [7:0] AddressCompleted = 8'h24;
  localparam logic [7:0] AddressId = 8'h25;

  // Synchronize the core side
  logic cmd_ack_seen;
  logic sts_req_seen;
  logic core_in_reset;

  fse_sync u_cmd_ack_sync (
    .clk      (ring_clk),
    .data_in  (cmd_ack),
    .data_out (cmd_ack_seen)
  );

  fse_sync u_sts_req_sync (
    .clk      (ring_clk),
    .data_in  (sts_req),
    .data_out (sts_req_seen)
  );

  fse_sync u_core_reset_sync (
    .clk      (ring_clk),
    .data_in  (core_reset_active),
    .data_out (core_in_reset)
  );

  // Register the input byte
  // These flops have no reset, so that a byte on the pins at the edge that releases the reset is kept.
  logic [7:0] in_data;
  logic       in_frame;

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
    in_frame <= ring_in_frame;
  end

  // Track the packet position
  logic [1:0] position;
  logic       header_write;
  logic       header_match;
  logic [7:0] register_address;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      position <= 2'd0;
      header_write <= 1'b0;
      header_match <= 1'b0;
      register_address <= 8'h00;
    end else begin
      if (!in_frame) begin
        position <= 2'd0;
      end else if (position != 2'd3) begin
        position <= position + 2'd1;
      end

      if (in_frame && position == 2'd0) begin
        header_write <= in_data[7];
        header_match <= (in_data[6:0] == NodeAddress);
      end

      if (in_frame && position == 2'd1) begin
        register_address <= in_data;
      end
    end
  end

  // Decode the access on the data byte
  logic access;
  logic write_strobe;
  logic read_strobe;
  logic address_mapped;

  assign access = in_frame && (position == 2'd2) && header_match;
  assign write_strobe = access && header_write;
  assign read_strobe = access && !header_write;
  assign address_mapped = (register_address <= 8'h10) || ((register_address >= 8'h18) && (register_address <= AddressId));

  // Write the shadow set
  logic [1:0]  shadow_kind;
  logic [4:0]  shadow_slice;
  logic [4:0]  shadow_slices_m1;
  logic [10:0] shadow_rows_m1;
  logic [11:0] shadow_src_rows;
  logic [16:0] shadow_x_start;
  logic [16:0] shadow_y_start;
  logic [11:0] shadow_x_step;
  logic [11:0] shadow_y_step;
  logic [63:0] shadow_range;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shadow_kind <= '0;
      shadow_slice <= '0;
      shadow_slices_m1 <= '0;
      shadow_rows_m1 <= '0;
      shadow_src_rows <= '0;
      shadow_x_start <= '0;
      shadow_y_start <= '0;
      shadow_x_step <= '0;
      shadow_y_step <= '0;
      shadow_range <= '0;
    end else if (write_strobe) begin
      case (register_address)
        8'h00: shadow_kind <= in_data[1:0];
        8'h01: shadow_slice <= in_data[4:0];
        8'h02: shadow_slices_m1 <= in_data[4:0];
        8'h03: shadow_rows_m1[7:0] <= in_data;
        8'h04: shadow_rows_m1[10:8] <= in_data[2:0];
        8'h05: shadow_src_rows[7:0] <= in_data;
        8'h06: shadow_src_rows[11:8] <= in_data[3:0];
        8'h07: shadow_x_start[7:0] <= in_data;
        8'h08: shadow_x_start[15:8] <= in_data;
        8'h09: shadow_x_start[16] <= in_data[0];
        8'h0A: shadow_y_start[7:0] <= in_data;
        8'h0B: shadow_y_start[15:8] <= in_data;
        8'h0C: shadow_y_start[16] <= in_data[0];
        8'h0D: shadow_x_step[7:0] <= in_data;
        8'h0E: shadow_x_step[11:8] <= in_data[3:0];
        8'h0F: shadow_y_step[7:0] <= in_data;
        8'h10: shadow_y_step[11:8] <= in_data[3:0];
        8'h18: shadow_range[7:0] <= in_data;
        8'h19: shadow_range[15:8] <= in_data;
        8'h1A: shadow_range[23:16] <= in_data;
        8'h1B: shadow_range[31:24] <= in_data;
        8'h1C: shadow_range[39:32] <= in_data;
        8'h1D: shadow_range[47:40] <= in_data;
        8'h1E: shadow_range[55:48] <= in_data;
        8'h1F: shadow_range[63:56] <= in_data;
        default: ;
      endcase
    end
  end

  // Take or refuse a command
  logic command_write;
  logic transfer_busy;
  logic command_taken;
  logic command_refused;

  assign command_write = write_strobe && (register_address == AddressCommand) && (in_data[1:0] != 2'b00);
  assign transfer_busy = cmd_req || cmd_ack_seen;
  assign command_refused = command_write && (transfer_busy || core_in_reset);
  assign command_taken = command_write && !transfer_busy && !core_in_reset;

  // Freeze the shadow set with the command bits
  always_ff @(posedge ring_clk) begin
    if (command_taken) begin
      cmd_payload <= {in_data[1],
                      in_data[0],
                      shadow_kind,
                      shadow_slice,
                      shadow_slices_m1,
                      shadow_rows_m1,
                      shadow_src_rows,
                      shadow_x_start,
                      shadow_y_start,
                      shadow_x_step,
                      shadow_y_step,
                      shadow_range};
    end
  end

  // Raise and drop the request
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      cmd_req <= 1'b0;
    end else if (core_in_reset) begin
      cmd_req <= 1'b0;
    end else if (command_taken) begin
      cmd_req <= 1'b1;
    end else if (cmd_ack_seen) begin
      cmd_req <= 1'b0;
    end
  end

  // Set and clear the sticky flags
  logic overrun;
  logic bad_address;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      overrun <= 1'b0;
      bad_address <= 1'b0;
    end else begin
      if (command_refused) begin
        overrun <= 1'b1;
      end else if (command_taken && in_data[1]) begin
        overrun <= 1'b0;
      end

      if (access && !address_mapped) begin
        bad_address <= 1'b1;
      end else if (command_taken && in_data[1]) begin
        bad_address <= 1'b0;
      end
    end
  end

  // Capture the core status
  logic [22:0] core_status;

  always_ff @(posedge ring_clk) begin
    if (sts_req_seen && !sts_ack && !core_in_reset) begin
      core_status <= sts_payload;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      sts_ack <= 1'b0;
    end else begin
      sts_ack <= sts_req_seen && !core_in_reset;
    end
  end

  // Unpack the status fields
  logic       core_busy;
  logic       core_queue_full;
  logic       core_reset_seen;
  logic       ring_reset_seen;
  logic [2:0] core_errors;
  logic [7:0] core_accepted;
  logic [7:0] core_completed;
  logic [7:0] status_byte;

  assign core_busy = core_status[22];
  assign core_queue_full = core_status[21];
  assign core_reset_seen = core_status[20];
  assign ring_reset_seen = core_status[19];
  assign core_errors = core_status[18:16];
  assign core_accepted = core_status[15:8];
  assign core_completed = core_status[7:0];

  assign status_byte = {core_in_reset,
                        ring_reset_seen,
                        core_reset_seen,
                        bad_address,
                        overrun,
                        transfer_busy,
                        core_queue_full,
                        core_busy};

  // Select the read data
  logic [7:0] read_value;

  always_comb begin
    case (register_address)
      8'h00: read_value = {6'b0, shadow_kind};
      8'h01: read_value = {3'b0, shadow_slice};
      8'h02: read_value = {3'b0, shadow_slices_m1};
      8'h03: read_value = shadow_rows_m1[7:0];
      8'h04: read_value = {5'b0, shadow_rows_m1[10:8]};
      8'h05: read_value = shadow_src_rows[7:0];
      8'h06: read_value = {4'b0, shadow_src_rows[11:8]};
      8'h07: read_value = shadow_x_start[7:0];
      8'h08: read_value = shadow_x_start[15:8];
      8'h09: read_value = {7'b0, shadow_x_start[16]};
      8'h0A: read_value = shadow_y_start[7:0];
      8'h0B: read_value = shadow_y_start[15:8];
      8'h0C: read_value = {7'b0, shadow_y_start[16]};
      8'h0D: read_value = shadow_x_step[7:0];
      8'h0E: read_value = {4'b0, shadow_x_step[11:8]};
      8'h0F: read_value = shadow_y_step[7:0];
      8'h10: read_value = {4'b0, shadow_y_step[11:8]};
      8'h18: read_value = shadow_range[7:0];
      8'h19: read_value = shadow_range[15:8];
      8'h1A: read_value = shadow_range[23:16];
      8'h1B: read_value = shadow_range[31:24];
      8'h1C: read_value = shadow_range[39:32];
      8'h1D: read_value = shadow_range[47:40];
      8'h1E: read_value = shadow_range[55:48];
      8'h1F: read_value = shadow_range[63:56];
      AddressStatus: read_value = status_byte;
      AddressErrors: read_value = {5'b0, core_errors};
      AddressAccepted: read_value = core_accepted;
      AddressCompleted: read_value = core_completed;
      AddressId: read_value = IdValue;
      default: read_value = 8'h00;
    endcase
  end

  // Replace the data byte of a read
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_data <= 8'h00;
      ring_out_frame <= 1'b0;
    end else begin
      if (read_strobe) begin
        ring_out_data <= read_value;
      end else begin
        ring_out_data <= in_data;
      end
      ring_out_frame <= in_frame;
    end
  end

endmodule
