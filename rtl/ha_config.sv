// Core side of the ring crossings: STOP, debug filter access and status.
module ha_config
  import ha_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_rst_n,                  // the ring node's own reset, from the ring clock
  input  logic scan_en,
  input  logic init_done,
  input  logic tracker_idle,                // tracker empty and nothing on its way in
  output logic stop,

  // COMMANDS FROM THE RING
  input  logic command_request,             // from the ring clock
  input  logic command_stop,
  input  logic [1:0] command_op,
  input  logic [10:0] command_index,
  input  logic [31:0] command_data,
  output logic command_acknowledge,
  output logic [31:0] command_result,
  output logic command_refused,

  // STATUS TO THE RING
  output logic status_request,
  output logic [13:0] status_data,
  input  logic status_acknowledge,          // from the ring clock

  // DEBUG ACCESS TO THE FILTER
  output logic debug_valid,
  output logic debug_write,
  output logic [SET_W-1:0] debug_set,
  output logic [2:0] debug_way,
  output logic [31:0] debug_data,
  input  logic debug_take,
  input  logic debug_done,
  input  logic [31:0] debug_read_data,

  // PARITY ERRORS FOUND BY LOOKUPS
  input  logic lookup_valid,
  input  logic lookup_bad,
  input  logic [SET_W-1:0] lookup_set,
  input  logic [2:0] lookup_way
);

  // COMMAND CROSSING
  // The ring holds the command still while its request is high. A command
  // caught by a core reset is carried out again once the reset is over.
  logic request_sync;
  logic waiting;                            // debug access on the filter port
  logic stopped;

  ha_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(command_request),
    .sync_out(request_sync)
  );

  logic take_command;
  logic refuse;
  logic finish;

  assign take_command = request_sync && !waiting && !command_acknowledge && init_done;
  assign refuse = command_op == DEBUG_WRITE && !stopped;
  assign finish = (take_command && (command_op == DEBUG_NONE || refuse)) || (waiting && debug_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      debug_valid <= 1'b0;
      command_acknowledge <= 1'b0;
      stop <= 1'b0;
    end else begin
      if (take_command) begin
        stop <= command_stop;
      end

      if (take_command && command_op != DEBUG_NONE && !refuse) begin
        debug_valid <= 1'b1;
        waiting <= 1'b1;
      end else begin
        if (debug_take) begin
          debug_valid <= 1'b0;
        end
        if (debug_done) begin
          waiting <= 1'b0;
        end
      end

      if (finish) begin
        command_acknowledge <= 1'b1;
      end else if (!request_sync) begin
        command_acknowledge <= 1'b0;
      end
    end
  end

  logic command_clk;
  logic result_clk;

  // These gates stay shut in reset. Their registers have no reset, and the
  // ring node may still take command_result and command_refused on an
  // acknowledgment from before a core reset. After the reset the clear walk
  // holds off the next command for far longer than the node needs.
  ha_clock_gate u_command_gate (
    .clk(clk),
    .rst_n(1'b1),
    .enable(take_command),
    .scan_en(scan_en),
    .gated_clk(command_clk)
  );

  ha_clock_gate u_result_gate (
    .clk(clk),
    .rst_n(1'b1),
    .enable(waiting && debug_done),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge command_clk) begin
    debug_write <= command_op == DEBUG_WRITE;
    debug_set <= command_index[SET_W-1:0];
    debug_way <= command_index[SET_W +: 3];
    debug_data <= command_data;
    command_refused <= refuse;
  end

  always_ff @(posedge result_clk) begin
    command_result <= debug_read_data;
  end

  // STOPPED
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stopped <= 1'b0;
    end else begin
      stopped <= stop && tracker_idle;
    end
  end

  // PARITY LOG
  logic log_valid;
  logic [SET_W-1:0] log_set;
  logic [2:0] log_way;
  logic log_clear;

  assign log_clear = waiting && debug_done && debug_write && debug_set == log_set && debug_way == log_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_valid <= 1'b0;
    end else if (log_clear) begin
      log_valid <= 1'b0;
    end else if (lookup_valid && lookup_bad) begin
      log_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid && lookup_bad && !log_valid) begin
      log_set <= lookup_set;
      log_way <= lookup_way;
    end
  end

  // STATUS CROSSING
  // The handshake takes the ring node's reset, not the core's, so it runs on
  // through a core reset and brings the reset values of the status bits to
  // the ring. status_data loads only while request and acknowledgment are
  // both low, when the ring node has seen the request low and takes nothing.
  // A ring reset forces both low here only while the node itself is held,
  // because this side sees the reset and its release after the node does.
  logic status_reset_n;
  logic acknowledge_sync;

  ha_sync u_ring_reset_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(ring_rst_n),
    .sync_out(status_reset_n)
  );

  ha_sync u_acknowledge_sync (
    .clk(clk),
    .rst_n(status_reset_n),
    .async_in(status_acknowledge),
    .sync_out(acknowledge_sync)
  );

  always_ff @(posedge clk) begin
    if (!status_reset_n) begin
      status_request <= 1'b0;
    end else if (!status_request && !acknowledge_sync) begin
      status_request <= 1'b1;
    end else if (status_request && acknowledge_sync) begin
      status_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!status_request && !acknowledge_sync) begin
      status_data <= {log_valid, stopped, init_done, log_way, log_set};
    end
  end

endmodule
