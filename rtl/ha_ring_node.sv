// Slice node of the configuration ring and the ring side of its crossings.
module ha_ring_node
  import ha_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_en,
  input  logic [2:0] slice_id,

  // RING
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,

  // COMMANDS TO THE CORE
  output logic command_request,
  output logic command_stop,
  output logic [1:0] command_op,
  output logic [10:0] command_index,
  output logic [31:0] command_data,
  input  logic command_acknowledge,         // from the core clock
  input  logic [31:0] command_result,
  input  logic command_refused,

  // STATUS FROM THE CORE
  input  logic status_request,              // from the core clock
  input  logic [13:0] status_data,         // parity valid, stopped, init done, way, set
  output logic status_acknowledge
);

  // BYTE PIPELINE
  // Every byte passes four registers in the node, so byte 1, the register
  // address, is at hand when byte 0 is about to leave.
  logic in_valid;
  logic [7:0] in_data;
  logic [2:0] in_position;
  logic [2:0] position;
  logic middle_valid;
  logic [7:0] middle_data;
  logic last_valid;
  logic [7:0] last_data;
  logic [2:0] last_position;

  // The input stage has no reset, like the byte stages of the top's node.
  // A byte caught here during reset is dropped by the next stage.
  always_ff @(posedge ring_clk) begin
    in_valid <= ring_in_valid;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      middle_valid <= 1'b0;
      last_valid <= 1'b0;
      position <= '0;
    end else begin
      middle_valid <= in_valid;
      last_valid <= middle_valid;
      if (!in_valid || position == 3'(FRAME_BYTES - 1)) begin
        position <= '0;
      end else begin
        position <= position + 3'd1;
      end
    end
  end

  assign in_position = in_valid ? position : 3'd0;

  logic [2:0] middle_position;

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
    middle_data <= in_data;
    middle_position <= in_position;
    last_data <= middle_data;
    last_position <= middle_position;
  end

  // DECODE
  logic frame_start;
  logic addressed;
  logic write_access;
  logic [7:0] address;
  logic known;
  logic writable;
  logic refuse;

  assign frame_start = last_valid && last_position == 3'd0;
  assign addressed = last_data[3:0] == {1'b0, slice_id};
  assign write_access = last_data[FRAME_WRITE_BIT];
  assign address = middle_data;
  assign known = address <= SLICE_DEBUG_COMMAND;
  assign writable = address == SLICE_CONTROL || address == SLICE_DEBUG_INDEX
                    || address == SLICE_DEBUG_DATA || address == SLICE_DEBUG_COMMAND;
  assign refuse = !known || (write_access && !writable);

  // REGISTERS
  logic stop;
  logic [10:0] debug_index;
  logic [31:0] debug_data;
  logic debug_busy;
  logic debug_refused;
  logic [13:0] status_copy;
  logic [31:0] read_value;
  logic frame_write;
  logic frame_read;
  logic [7:0] frame_address;
  logic [23:0] write_bytes;
  logic [31:0] write_value;
  logic write_now;

  always_comb begin
    case (address)
      SLICE_ID: read_value = {16'd0, 8'(TRACKER_ENTRIES), 5'd0, slice_id};
      SLICE_CONTROL: read_value = {31'd0, stop};
      SLICE_STATUS: read_value = {28'd0, debug_busy, status_copy[13:11]};
      SLICE_PARITY_LOG: read_value = {20'd0, status_copy[7:0], status_copy[10:8], status_copy[13]};
      SLICE_DEBUG_INDEX: read_value = {21'd0, debug_index};
      SLICE_DEBUG_DATA: read_value = debug_data;
      SLICE_DEBUG_COMMAND: read_value = {30'd0, debug_refused, debug_busy};
      default: read_value = '0;
    endcase
  end

  logic [31:0] frame_value;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_write <= 1'b0;
      frame_read <= 1'b0;
    end else if (frame_start) begin
      frame_write <= addressed && !refuse && write_access;
      frame_read <= addressed && !refuse && !write_access;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (frame_start) begin
      frame_address <= address;
      frame_value <= read_value;
    end
    if (last_valid && last_position >= 3'd2) begin
      write_bytes <= {last_data, write_bytes[23:8]};
    end
  end

  assign write_value = {last_data, write_bytes};
  assign write_now = frame_write && last_valid && last_position == 3'(FRAME_BYTES - 1);

  // OUTPUT
  logic [1:0] frame_byte;

  assign frame_byte = 2'(last_position - 3'd2);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= last_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (frame_start) begin
      ring_out_data <= last_data;
      ring_out_data[FRAME_DONE_BIT] <= last_data[FRAME_DONE_BIT] || (addressed && !refuse);
      ring_out_data[FRAME_ERROR_BIT] <= last_data[FRAME_ERROR_BIT] || (addressed && refuse);
    end else if (frame_read && last_position >= 3'd2) begin
      ring_out_data <= frame_value[8 * frame_byte +: 8];
    end else begin
      ring_out_data <= last_data;
    end
  end

  // COMMAND CROSSING
  // Four-phase handshake: the held fields stay still from the rise of the
  // request until the acknowledgment has dropped again. They have no reset,
  // and their gate stays shut in reset, so a ring reset in mid-transfer
  // leaves them still for the core to take.
  logic acknowledge_sync;
  logic send_pending;
  logic [1:0] pending_op;
  logic send;
  logic hold_clk;

  ha_sync u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .async_in(command_acknowledge),
    .sync_out(acknowledge_sync)
  );

  logic new_command;
  logic new_control;

  assign send = send_pending && !command_request && !acknowledge_sync;
  assign new_command = write_now && frame_address == SLICE_DEBUG_COMMAND && !debug_busy
                       && (write_value == 32'(DEBUG_READ) || write_value == 32'(DEBUG_WRITE));
  assign new_control = write_now && frame_address == SLICE_CONTROL;

  ha_clock_gate u_hold_gate (
    .clk(ring_clk),
    .rst_n(1'b1),
    .enable(send),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    command_stop <= stop;
    command_op <= pending_op;
    command_index <= debug_index;
    command_data <= debug_data;
  end

  logic debug_data_clk;
  logic debug_data_load;
  logic result_ready;

  assign result_ready = command_request && acknowledge_sync && command_op == DEBUG_READ && !command_refused;
  assign debug_data_load = (write_now && frame_address == SLICE_DEBUG_DATA) || result_ready;

  ha_clock_gate u_debug_data_gate (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .enable(debug_data_load),
    .scan_en(scan_en),
    .gated_clk(debug_data_clk)
  );

  always_ff @(posedge debug_data_clk) begin
    if (!ring_rst_n) begin
      debug_data <= '0;
    end else if (result_ready) begin
      debug_data <= command_result;
    end else begin
      debug_data <= write_value;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      stop <= 1'b0;
      debug_index <= '0;
      debug_busy <= 1'b0;
      debug_refused <= 1'b0;
      send_pending <= 1'b0;
      pending_op <= DEBUG_NONE;
      command_request <= 1'b0;
    end else begin
      if (write_now && frame_address == SLICE_CONTROL) begin
        stop <= write_value[0];
      end
      if (write_now && frame_address == SLICE_DEBUG_INDEX) begin
        debug_index <= write_value[10:0];
      end

      // A command written while one is busy is dropped.
      if (new_command) begin
        debug_busy <= 1'b1;
        pending_op <= write_value[1:0];
      end else if (send) begin
        pending_op <= DEBUG_NONE;
      end
      send_pending <= (send_pending && !send) || new_command || new_control;

      if (send) begin
        command_request <= 1'b1;
      end else if (command_request && acknowledge_sync) begin
        command_request <= 1'b0;
        if (command_op != DEBUG_NONE) begin
          debug_busy <= 1'b0;
          debug_refused <= command_refused;
        end
      end
    end
  end

  // STATUS CROSSING
  logic status_request_sync;

  ha_sync u_status_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .async_in(status_request),
    .sync_out(status_request_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_acknowledge <= 1'b0;
      status_copy <= '0;
    end else if (status_request_sync && !status_acknowledge) begin
      status_acknowledge <= 1'b1;
      status_copy <= status_data;
    end else if (!status_request_sync) begin
      status_acknowledge <= 1'b0;
    end
  end

endmodule
