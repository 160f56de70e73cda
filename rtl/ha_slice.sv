// One snoop-filter slice of the home agent.
module ha_slice
  import ha_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic [2:0] slice_id,
  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0] scan_out,
  output logic init_done,

  // REQUESTS
  input  logic req_valid,
  input  logic req_beat,
  input  logic req_write,
  input  logic [HOST_TAG_W-1:0] req_tag,
  input  logic [LOCAL_LINE_W-1:0] req_line,
  input  logic [LINK_DATA_W-1:0] req_data,
  output logic req_credit,

  // RESPONSES
  output logic rsp_avail,
  output logic rsp_two,
  input  logic rsp_grant,
  output logic rsp_valid,
  output logic [31:0] rsp_hdr,
  output logic [LINK_DATA_W-1:0] rsp_data,

  // MEMORY FABRIC
  output logic mf_req_valid,
  output logic mf_req_write,
  output logic [ENTRY_W-1:0] mf_req_id,
  output logic [LINE_W-1:0] mf_req_addr,
  output logic [FABRIC_DATA_W-1:0] mf_req_data,
  output logic mf_req_last,
  input  logic mf_req_ready,
  input  logic mf_rsp_valid,
  input  logic [ENTRY_W-1:0] mf_rsp_id,
  input  logic [FABRIC_DATA_W-1:0] mf_rsp_data,
  input  logic mf_rsp_last,
  input  logic mf_rsp_error,

  // RECALLS, ACKNOWLEDGMENTS AND FILLS
  output logic rcl_valid,
  output logic [1:0] rcl_type,
  output logic [CLUSTERS-1:0] rcl_dest,
  output logic [LINE_W-1:0] rcl_line,
  output logic [ENTRY_W-1:0] rcl_entry,
  input  logic rcl_ready,
  input  logic ack_valid,
  input  logic [1:0] ack_cluster,
  input  logic [ENTRY_W-1:0] ack_entry,
  input  logic fill_valid,
  input  logic [1:0] fill_cluster,
  input  logic fill_excl,
  input  logic [LOCAL_LINE_W-1:0] fill_line,
  output logic fill_credit,

  // RING
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data
);

  // Chains are stitched in layout
  assign scan_out = '0;

  // RESETS AND SLICE NUMBER
  // The resets and slice_id arrive from the top's registers with most of the
  // cycle spent, so each unit takes them from a flop of its own. Every slice
  // therefore leaves reset one cycle after the top's last reset register.
  logic queue_reset_n;
  logic filter_reset_n;
  logic tracker_reset_n;
  logic fabric_reset_n;
  logic response_reset_n;
  logic config_reset_n;
  logic ring_reset_n;
  logic [2:0] core_slice_id;
  logic [2:0] ring_slice_id;

  always_ff @(posedge clk) begin
    queue_reset_n <= rst_n;
    filter_reset_n <= rst_n;
    tracker_reset_n <= rst_n;
    fabric_reset_n <= rst_n;
    response_reset_n <= rst_n;
    config_reset_n <= rst_n;
    core_slice_id <= slice_id;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
    ring_slice_id <= slice_id;
  end

  // INPUT QUEUES
  logic host_launch_valid;
  logic [1:0] host_launch_index;
  logic host_launch_write;
  logic [HOST_TAG_W-1:0] host_launch_tag;
  logic [LOCAL_LINE_W-1:0] host_launch_line;
  logic host_take;
  logic fill_launch_valid;
  logic [1:0] fill_launch_cluster;
  logic fill_launch_excl;
  logic [LOCAL_LINE_W-1:0] fill_launch_line;
  logic fill_take;
  logic flush;
  logic host_alloc;
  logic host_alloc_fast;
  logic [4:0] host_alloc_slot;
  logic [ENTRY_W-1:0] host_alloc_entry;
  logic [1:0] alloc_index;
  logic [REQ_CREDITS-1:0] second_beat_valid;
  logic fill_alloc;
  logic [1:0] queue_index;
  logic [1:0] queue_beat;
  logic [FABRIC_DATA_W-1:0] queue_data;
  logic queue_done;
  logic [1:0] queue_done_index;
  logic copy_valid;
  logic copy_row;
  logic [4:0] copy_slot;
  logic [LINK_DATA_W-1:0] copy_data;
  logic copy_take;
  logic copy_done;
  logic [ENTRY_W-1:0] copy_done_entry;

  ha_request_queue u_request_queue (
    .clk(clk),
    .rst_n(queue_reset_n),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_beat(req_beat),
    .req_write(req_write),
    .req_tag(req_tag),
    .req_line(req_line),
    .req_data(req_data),
    .req_credit(req_credit),
    .launch_valid(host_launch_valid),
    .launch_index(host_launch_index),
    .launch_write(host_launch_write),
    .launch_tag(host_launch_tag),
    .launch_line(host_launch_line),
    .launch_take(host_take),
    .flush(flush),
    .alloc(host_alloc),
    .alloc_fast(host_alloc_fast),
    .alloc_slot(host_alloc_slot),
    .alloc_entry(host_alloc_entry),
    .alloc_index(alloc_index),
    .second_beat_valid(second_beat_valid),
    .issue_index(queue_index),
    .issue_beat(queue_beat),
    .issue_data(queue_data),
    .issue_done(queue_done),
    .issue_done_index(queue_done_index),
    .copy_valid(copy_valid),
    .copy_row(copy_row),
    .copy_slot(copy_slot),
    .copy_data(copy_data),
    .copy_take(copy_take),
    .copy_done(copy_done),
    .copy_done_entry(copy_done_entry)
  );

  ha_fill_queue u_fill_queue (
    .clk(clk),
    .rst_n(queue_reset_n),
    .fill_valid(fill_valid),
    .fill_cluster(fill_cluster),
    .fill_excl(fill_excl),
    .fill_line(fill_line),
    .fill_credit(fill_credit),
    .launch_valid(fill_launch_valid),
    .launch_cluster(fill_launch_cluster),
    .launch_excl(fill_launch_excl),
    .launch_line(fill_launch_line),
    .launch_take(fill_take),
    .flush(flush),
    .alloc(fill_alloc)
  );

  // FILTER
  logic filter_init_done;
  logic host_enable;
  logic fill_enable;
  logic replay_valid;
  logic [ENTRY_W-1:0] replay_entry;
  logic replay_fill;
  logic replay_write;
  logic [1:0] replay_cluster;
  logic replay_excl;
  logic [LOCAL_LINE_W-1:0] replay_line;
  logic replay_take;
  logic update_valid;
  logic [ENTRY_W-1:0] update_entry;
  logic [SET_W-1:0] update_set;
  logic [2:0] update_way;
  logic [TAG_W-1:0] update_tag;
  logic [CLUSTERS-1:0] update_presence;
  logic [1:0] update_state;
  logic update_fill;
  logic [TAG_W-1:0] update_expect_tag;
  logic update_expect_invalid;
  logic update_take;
  logic update_done;
  logic [ENTRY_W-1:0] update_done_entry;
  logic update_ok;
  logic debug_valid;
  logic debug_write;
  logic [SET_W-1:0] debug_set;
  logic [2:0] debug_way;
  logic [31:0] debug_data;
  logic debug_take;
  logic debug_done;
  logic [31:0] debug_read_data;
  logic lookup_new;
  logic result_new;
  logic result_valid;
  logic result_replay;
  logic [ENTRY_W-1:0] result_entry;
  logic result_fill;
  logic result_write;
  logic [1:0] result_cluster;
  logic result_excl;
  logic [HOST_TAG_W-1:0] result_tag;
  logic [1:0] result_index;
  logic [LOCAL_LINE_W-1:0] result_line;
  logic result_hit;
  logic [1:0] result_hit_state;
  logic [CLUSTERS-1:0] result_hit_presence;
  logic [2:0] result_hit_way;
  logic result_any_bad;
  logic [2:0] result_way;
  logic result_free;
  logic result_evict;
  logic [TAG_W-1:0] result_victim_tag;
  logic [CLUSTERS-1:0] result_victim_presence;
  logic [2:0] result_bad_way;
  logic result_writer;

  ha_filter u_filter (
    .clk(clk),
    .rst_n(filter_reset_n),
    .scan_en(scan_en),
    .init_done(filter_init_done),
    .host_valid(host_launch_valid),
    .host_enable(host_enable),
    .host_index(host_launch_index),
    .host_write(host_launch_write),
    .host_tag(host_launch_tag),
    .host_line(host_launch_line),
    .host_take(host_take),
    .fill_valid(fill_launch_valid),
    .fill_enable(fill_enable),
    .fill_cluster(fill_launch_cluster),
    .fill_excl(fill_launch_excl),
    .fill_line(fill_launch_line),
    .fill_take(fill_take),
    .flush(flush),
    .replay_valid(replay_valid),
    .replay_entry(replay_entry),
    .replay_fill(replay_fill),
    .replay_write(replay_write),
    .replay_cluster(replay_cluster),
    .replay_excl(replay_excl),
    .replay_line(replay_line),
    .replay_take(replay_take),
    .update_valid(update_valid),
    .update_entry(update_entry),
    .update_set(update_set),
    .update_way(update_way),
    .update_tag(update_tag),
    .update_presence(update_presence),
    .update_state(update_state),
    .update_fill(update_fill),
    .update_expect_tag(update_expect_tag),
    .update_expect_invalid(update_expect_invalid),
    .update_take(update_take),
    .update_done(update_done),
    .update_done_entry(update_done_entry),
    .update_ok(update_ok),
    .debug_valid(debug_valid),
    .debug_write(debug_write),
    .debug_set(debug_set),
    .debug_way(debug_way),
    .debug_data(debug_data),
    .debug_take(debug_take),
    .debug_done(debug_done),
    .debug_read_data(debug_read_data),
    .lookup_new(lookup_new),
    .result_new(result_new),
    .result_valid(result_valid),
    .result_replay(result_replay),
    .result_entry(result_entry),
    .result_fill(result_fill),
    .result_write(result_write),
    .result_cluster(result_cluster),
    .result_excl(result_excl),
    .result_tag(result_tag),
    .result_index(result_index),
    .result_line(result_line),
    .result_hit(result_hit),
    .result_hit_state(result_hit_state),
    .result_hit_presence(result_hit_presence),
    .result_hit_way(result_hit_way),
    .result_any_bad(result_any_bad),
    .result_way(result_way),
    .result_free(result_free),
    .result_evict(result_evict),
    .result_victim_tag(result_victim_tag),
    .result_victim_presence(result_victim_presence),
    .result_bad_way(result_bad_way),
    .result_writer(result_writer)
  );

  // TRACKER
  logic stop;
  logic tracker_empty;
  logic issue_valid;
  logic [ENTRY_W-1:0] issue_entry;
  logic issue_write;
  logic [LOCAL_LINE_W-1:0] issue_line;
  logic [2:0] issue_fold;
  logic [4:0] issue_slot;
  logic issue_fast;
  logic [1:0] issue_index;
  logic issue_take;
  logic response_valid;
  logic [ENTRY_W-1:0] response_id;
  logic response_last;
  logic response_error;
  logic [1:0] response_beat;
  logic [FABRIC_DATA_W-1:0] response_data;
  logic response_busy;
  logic [4:0] response_slot;
  logic response_write;
  logic complete_valid;
  logic [4:0] complete_slot;
  logic complete_error;
  logic describe_valid;
  logic [4:0] describe_slot;
  logic [HOST_TAG_W-1:0] describe_tag;
  logic describe_write;
  logic snoop_valid;
  logic [4:0] snoop_slot;
  logic [1:0] snoop_value;
  logic slot_release;
  logic [4:0] slot_release_number;

  ha_tracker u_tracker (
    .clk(clk),
    .rst_n(tracker_reset_n),
    .scan_en(scan_en),
    .slice_id(core_slice_id),
    .init_done(filter_init_done),
    .stop(stop),
    .empty(tracker_empty),
    .result_valid(result_valid),
    .result_replay(result_replay),
    .result_entry(result_entry),
    .result_fill(result_fill),
    .result_write(result_write),
    .result_cluster(result_cluster),
    .result_excl(result_excl),
    .result_tag(result_tag),
    .result_index(result_index),
    .result_line(result_line),
    .result_hit(result_hit),
    .result_hit_state(result_hit_state),
    .result_hit_presence(result_hit_presence),
    .result_hit_way(result_hit_way),
    .result_any_bad(result_any_bad),
    .result_way(result_way),
    .result_free(result_free),
    .result_evict(result_evict),
    .result_victim_tag(result_victim_tag),
    .result_victim_presence(result_victim_presence),
    .result_writer(result_writer),
    .lookup_new(lookup_new),
    .result_new(result_new),
    .host_enable(host_enable),
    .fill_enable(fill_enable),
    .flush(flush),
    .host_alloc(host_alloc),
    .host_alloc_fast(host_alloc_fast),
    .host_alloc_slot(host_alloc_slot),
    .host_alloc_entry(host_alloc_entry),
    .second_beat_valid(second_beat_valid),
    .fill_alloc(fill_alloc),
    .copy_done(copy_done),
    .copy_done_entry(copy_done_entry),
    .replay_valid(replay_valid),
    .replay_entry(replay_entry),
    .replay_fill(replay_fill),
    .replay_write(replay_write),
    .replay_cluster(replay_cluster),
    .replay_excl(replay_excl),
    .replay_line(replay_line),
    .replay_take(replay_take),
    .update_valid(update_valid),
    .update_entry(update_entry),
    .update_set(update_set),
    .update_way(update_way),
    .update_tag(update_tag),
    .update_presence(update_presence),
    .update_state(update_state),
    .update_fill(update_fill),
    .update_expect_tag(update_expect_tag),
    .update_expect_invalid(update_expect_invalid),
    .update_take(update_take),
    .update_done(update_done),
    .update_done_entry(update_done_entry),
    .update_ok(update_ok),
    .issue_valid(issue_valid),
    .issue_entry(issue_entry),
    .issue_write(issue_write),
    .issue_line(issue_line),
    .issue_fold(issue_fold),
    .issue_slot(issue_slot),
    .issue_fast(issue_fast),
    .issue_index(issue_index),
    .issue_take(issue_take),
    .response_valid(response_valid),
    .response_id(response_id),
    .response_last(response_last),
    .response_error(response_error),
    .response_busy(response_busy),
    .response_slot(response_slot),
    .response_write(response_write),
    .complete_valid(complete_valid),
    .complete_slot(complete_slot),
    .complete_error(complete_error),
    .describe_valid(describe_valid),
    .describe_slot(describe_slot),
    .describe_tag(describe_tag),
    .describe_write(describe_write),
    .snoop_valid(snoop_valid),
    .snoop_slot(snoop_slot),
    .snoop_value(snoop_value),
    .slot_release(slot_release),
    .slot_release_number(slot_release_number),
    .rcl_valid(rcl_valid),
    .rcl_type(rcl_type),
    .rcl_dest(rcl_dest),
    .rcl_line(rcl_line),
    .rcl_entry(rcl_entry),
    .rcl_ready(rcl_ready),
    .ack_valid(ack_valid),
    .ack_cluster(ack_cluster),
    .ack_entry(ack_entry)
  );

  // FABRIC PORT
  logic fabric_buffer_read;
  logic [5:0] fabric_buffer_row;
  logic fabric_buffer_grant;
  logic [LINK_DATA_W-1:0] buffer_read_data;

  ha_fabric u_fabric (
    .clk(clk),
    .rst_n(fabric_reset_n),
    .scan_en(scan_en),
    .slice_id(core_slice_id),
    .mf_req_valid(mf_req_valid),
    .mf_req_write(mf_req_write),
    .mf_req_id(mf_req_id),
    .mf_req_addr(mf_req_addr),
    .mf_req_data(mf_req_data),
    .mf_req_last(mf_req_last),
    .mf_req_ready(mf_req_ready),
    .mf_rsp_valid(mf_rsp_valid),
    .mf_rsp_id(mf_rsp_id),
    .mf_rsp_data(mf_rsp_data),
    .mf_rsp_last(mf_rsp_last),
    .mf_rsp_error(mf_rsp_error),
    .issue_valid(issue_valid),
    .issue_entry(issue_entry),
    .issue_write(issue_write),
    .issue_line(issue_line),
    .issue_fold(issue_fold),
    .issue_slot(issue_slot),
    .issue_fast(issue_fast),
    .issue_index(issue_index),
    .issue_take(issue_take),
    .queue_index(queue_index),
    .queue_beat(queue_beat),
    .queue_data(queue_data),
    .queue_done(queue_done),
    .queue_done_index(queue_done_index),
    .buffer_read(fabric_buffer_read),
    .buffer_read_row(fabric_buffer_row),
    .buffer_read_grant(fabric_buffer_grant),
    .buffer_read_data(buffer_read_data),
    .response_valid(response_valid),
    .response_id(response_id),
    .response_last(response_last),
    .response_error(response_error),
    .response_beat(response_beat),
    .response_data(response_data),
    .response_busy(response_busy)
  );

  // LINE BUFFER
  logic response_buffer_read;
  logic [5:0] response_buffer_row;

  ha_line_buffer u_line_buffer (
    .clk(clk),
    .fabric_write(response_valid && !response_write),
    .fabric_row({response_slot, response_beat[1]}),
    .fabric_half(response_beat[0]),
    .fabric_data(response_data),
    .copy_valid(copy_valid),
    .copy_row({copy_slot, copy_row}),
    .copy_data(copy_data),
    .copy_take(copy_take),
    .response_read(response_buffer_read),
    .response_row(response_buffer_row),
    .issue_read(fabric_buffer_read),
    .issue_row(fabric_buffer_row),
    .issue_grant(fabric_buffer_grant),
    .read_data(buffer_read_data)
  );

  // RESPONSES
  ha_response u_response (
    .clk(clk),
    .rst_n(response_reset_n),
    .scan_en(scan_en),
    .complete_valid(complete_valid),
    .complete_slot(complete_slot),
    .complete_error(complete_error),
    .describe_valid(describe_valid),
    .describe_slot(describe_slot),
    .describe_tag(describe_tag),
    .describe_write(describe_write),
    .snoop_valid(snoop_valid),
    .snoop_slot(snoop_slot),
    .snoop_value(snoop_value),
    .slot_release(slot_release),
    .slot_release_number(slot_release_number),
    .buffer_read(response_buffer_read),
    .buffer_read_row(response_buffer_row),
    .buffer_read_data(buffer_read_data),
    .rsp_avail(rsp_avail),
    .rsp_two(rsp_two),
    .rsp_grant(rsp_grant),
    .rsp_valid(rsp_valid),
    .rsp_hdr(rsp_hdr),
    .rsp_data(rsp_data)
  );

  // CONFIGURATION
  logic command_request;
  logic command_stop;
  logic [1:0] command_op;
  logic [10:0] command_index;
  logic [31:0] command_data;
  logic command_acknowledge;
  logic [31:0] command_result;
  logic command_refused;
  logic status_request;
  logic [13:0] status_data;
  logic status_acknowledge;

  ha_config u_config (
    .clk(clk),
    .rst_n(config_reset_n),
    .ring_rst_n(ring_reset_n),
    .scan_en(scan_en),
    .init_done(filter_init_done),
    .tracker_idle(tracker_empty && !lookup_new && !result_new),
    .stop(stop),
    .command_request(command_request),
    .command_stop(command_stop),
    .command_op(command_op),
    .command_index(command_index),
    .command_data(command_data),
    .command_acknowledge(command_acknowledge),
    .command_result(command_result),
    .command_refused(command_refused),
    .status_request(status_request),
    .status_data(status_data),
    .status_acknowledge(status_acknowledge),
    .debug_valid(debug_valid),
    .debug_write(debug_write),
    .debug_set(debug_set),
    .debug_way(debug_way),
    .debug_data(debug_data),
    .debug_take(debug_take),
    .debug_done(debug_done),
    .debug_read_data(debug_read_data),
    .lookup_valid(result_valid),
    .lookup_bad(result_any_bad),
    .lookup_set(result_line[SET_W-1:0]),
    .lookup_way(result_bad_way)
  );

  ha_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .scan_en(scan_en),
    .slice_id(ring_slice_id),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .command_request(command_request),
    .command_stop(command_stop),
    .command_op(command_op),
    .command_index(command_index),
    .command_data(command_data),
    .command_acknowledge(command_acknowledge),
    .command_result(command_result),
    .command_refused(command_refused),
    .status_request(status_request),
    .status_data(status_data),
    .status_acknowledge(status_acknowledge)
  );

  // The port has a flop of its own.
  always_ff @(posedge clk) begin
    if (!filter_reset_n) begin
      init_done <= 1'b0;
    end else begin
      init_done <= filter_init_done;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (tracker_reset_n !== 1'b1)
    $past(tracker_reset_n, RESET_DEPTH) !== 1'b1 || !host_alloc || result_index == alloc_index);

endmodule
