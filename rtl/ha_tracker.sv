// Tracker: conflict stage, entries, recalls, acknowledgments and completions.
module ha_tracker
  import ha_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [2:0] slice_id,
  input  logic init_done,
  input  logic stop,
  output logic empty,

  // LOOKUP RESULT
  input  logic result_valid,
  input  logic result_replay,
  input  logic [ENTRY_W-1:0] result_entry,
  input  logic result_fill,
  input  logic result_write,
  input  logic [1:0] result_cluster,
  input  logic result_excl,
  input  logic [HOST_TAG_W-1:0] result_tag,
  input  logic [1:0] result_index,
  input  logic [LOCAL_LINE_W-1:0] result_line,
  input  logic result_hit,
  input  logic [1:0] result_hit_state,
  input  logic [CLUSTERS-1:0] result_hit_presence,
  input  logic [2:0] result_hit_way,
  input  logic result_any_bad,
  input  logic [2:0] result_way,
  input  logic result_free,
  input  logic result_evict,
  input  logic [TAG_W-1:0] result_victim_tag,
  input  logic [CLUSTERS-1:0] result_victim_presence,
  input  logic result_writer,
  input  logic lookup_new,
  input  logic result_new,

  // LAUNCH CONTROL
  output logic host_enable,
  output logic fill_enable,
  output logic flush,

  // QUEUE ALLOCATION
  output logic host_alloc,
  output logic host_alloc_fast,
  output logic [4:0] host_alloc_slot,
  output logic [ENTRY_W-1:0] host_alloc_entry,
  input  logic [REQ_CREDITS-1:0] second_beat_valid,
  output logic fill_alloc,
  input  logic copy_done,
  input  logic [ENTRY_W-1:0] copy_done_entry,

  // REPLAY
  output logic replay_valid,
  output logic [ENTRY_W-1:0] replay_entry,
  output logic replay_fill,
  output logic replay_write,
  output logic [1:0] replay_cluster,
  output logic replay_excl,
  output logic [LOCAL_LINE_W-1:0] replay_line,
  input  logic replay_take,

  // FILTER UPDATE
  output logic update_valid,
  output logic [ENTRY_W-1:0] update_entry,
  output logic [SET_W-1:0] update_set,
  output logic [2:0] update_way,
  output logic [TAG_W-1:0] update_tag,
  output logic [CLUSTERS-1:0] update_presence,
  output logic [1:0] update_state,
  output logic update_fill,
  output logic [TAG_W-1:0] update_expect_tag,
  output logic update_expect_invalid,
  input  logic update_take,
  input  logic update_done,
  input  logic [ENTRY_W-1:0] update_done_entry,
  input  logic update_ok,

  // FABRIC ISSUE
  output logic issue_valid,
  output logic [ENTRY_W-1:0] issue_entry,
  output logic issue_write,
  output logic [LOCAL_LINE_W-1:0] issue_line,
  output logic [2:0] issue_fold,
  output logic [4:0] issue_slot,
  output logic issue_fast,
  output logic [1:0] issue_index,
  input  logic issue_take,

  // FABRIC RESPONSE
  input  logic response_valid,
  input  logic [ENTRY_W-1:0] response_id,
  input  logic response_last,
  input  logic response_error,
  input  logic response_busy,               // a read response is part way in
  output logic [4:0] response_slot,
  output logic response_write,

  // RESPONSE QUEUE
  output logic complete_valid,
  output logic [4:0] complete_slot,
  output logic complete_error,
  output logic describe_valid,
  output logic [4:0] describe_slot,
  output logic [HOST_TAG_W-1:0] describe_tag,
  output logic describe_write,
  output logic snoop_valid,
  output logic [4:0] snoop_slot,
  output logic [1:0] snoop_value,
  input  logic slot_release,
  input  logic [4:0] slot_release_number,

  // RECALLS AND GRANTS
  output logic rcl_valid,
  output logic [1:0] rcl_type,
  output logic [CLUSTERS-1:0] rcl_dest,
  output logic [LINE_W-1:0] rcl_line,
  output logic [ENTRY_W-1:0] rcl_entry,
  input  logic rcl_ready,

  // ACKNOWLEDGMENTS
  input  logic ack_valid,
  input  logic [1:0] ack_cluster,
  input  logic [ENTRY_W-1:0] ack_entry
);

  localparam int N = TRACKER_ENTRIES;
  localparam int INDEX_W = $clog2(N);
  localparam int COUNT_W = $clog2(N + 1);

  typedef enum logic [3:0] {
    FREE,
    WAIT,                                   // parked behind older entries
    REPLAY,
    LOOKUP,                                 // replay on its way through the filter
    RECALL,
    ACK,
    UPDATE,
    UPDATING,
    ISSUE,
    FABRIC,
    GRANT,
    RELEASING                               // grant waits to leave the slice
  } state_t;

  // ENTRY STATE
  state_t [N-1:0] state;
  logic [N-1:0][LOCAL_LINE_W-1:0] line;
  logic [N-1:0][2:0] line_fold;             // slice hash of the line, before the slice number
  logic [N-1:0][2:0] victim_fold;
  logic [N-1:0] is_fill;
  logic [N-1:0] is_write;
  logic [N-1:0][1:0] cluster;
  logic [N-1:0] excl;
  logic [N-1:0][4:0] slot;
  logic [N-1:0][1:0] queue_index;
  logic [N-1:0] fast;
  logic [N-1:0] data_ready;
  logic [N-1:0][N-1:0] wait_mask;
  logic [N-1:0] writer;
  logic [N-1:0] own_pending;
  logic [N-1:0] own_shared;                 // RECALL_SHR rather than RECALL_INV
  logic [N-1:0][CLUSTERS-1:0] own_dest;
  logic [N-1:0] victim_pending;
  logic [N-1:0][CLUSTERS-1:0] victim_dest;
  logic [N-1:0] victim_valid;
  logic [N-1:0][TAG_W-1:0] victim_tag;
  logic [N-1:0][CLUSTERS-1:0] ack_mask;
  logic [N-1:0] update_needed;
  logic [N-1:0][2:0] update_way_field;
  logic [N-1:0][1:0] update_state_field;
  logic [N-1:0][CLUSTERS-1:0] update_presence_field;
  logic [N-1:0] expect_invalid;
  logic [N-1:0] expect_victim;
  logic [N-1:0] error;

  logic [INDEX_W-1:0] response_index;
  logic [INDEX_W-1:0] result_index_entry;

  assign response_index = response_id[INDEX_W-1:0];
  assign result_index_entry = result_entry[INDEX_W-1:0];

  logic message_valid;                      // copy of rcl_valid for use inside
  logic [N-1:0] busy;
  logic [N-1:0] release_fabric;
  logic [N-1:0] release_grant;
  logic [N-1:0] release_now;

  for (genvar entry = 0; entry < N; entry++) begin : g_busy
    assign busy[entry] = state[entry] != FREE;
    assign release_fabric[entry] = response_valid && response_last && response_id == ENTRY_W'(entry);
    assign release_grant[entry] = state[entry] == RELEASING && !message_valid;
  end

  assign release_now = release_fabric | release_grant;

  // CONFLICT STAGE
  // The new line is compared against the tracker as it stands at the end of
  // this cycle: an entry released now is neither a holder nor busy.
  logic [N-1:0] live;
  logic [N-1:0] same_line;
  logic [N-1:0] set_writer;
  logic [N-1:0] conflict;
  logic potential_writer;
  logic park;

  assign live = busy & ~release_now;

  for (genvar entry = 0; entry < N; entry++) begin : g_compare
    logic set_equal;
    logic line_equal;
    logic victim_equal;

    assign set_equal = line[entry][SET_W-1:0] == result_line[SET_W-1:0];
    assign line_equal = line[entry] == result_line;
    assign victim_equal = victim_valid[entry] && set_equal && victim_tag[entry] == result_line[LOCAL_LINE_W-1:SET_W];
    assign same_line[entry] = live[entry] && (line_equal || victim_equal);
    assign set_writer[entry] = live[entry] && writer[entry] && set_equal;
  end

  // A request that parks may find a different filter state when it replays,
  // so it waits for every writer of its set as well.
  assign potential_writer = result_writer || |same_line;
  assign conflict = same_line | (potential_writer ? set_writer : '0);

  // The slice hash of each line is kept beside it, so that the recall and
  // fabric registers rebuild the full address with a 3-bit multiplexer.
  logic [2:0] result_fold;
  logic [2:0] result_victim_fold;

  assign result_fold = slice_of({result_line, 3'b000});
  assign result_victim_fold = slice_of({result_victim_tag, result_line[SET_W-1:0], 3'b000});

  // ALLOCATION
  logic [N-1:0] free_next;
  logic any_free_entry;
  logic [ENTRY_W-1:0] free_entry;
  logic [INDEX_W-1:0] free_entry_index;
  logic [LINE_SLOTS-1:0] slot_busy;
  logic any_free_slot;
  logic [4:0] free_slot;
  logic decide;
  logic decide_new;
  logic fail;
  logic alloc;
  logic [ENTRY_W-1:0] target;

  assign free_next = ~busy | release_now;

  ha_first_one #(.WIDTH(N)) u_free_entry (.request(free_next), .found(any_free_entry), .index(free_entry_index));

  assign free_entry = ENTRY_W'(free_entry_index);

  ha_first_one #(.WIDTH(LINE_SLOTS)) u_free_slot (.request(~slot_busy), .found(any_free_slot), .index(free_slot));

  assign decide_new = result_valid && !result_replay;
  assign fail = decide_new && (!any_free_entry || (!result_fill && !any_free_slot));
  assign decide = result_valid && !fail;
  assign alloc = decide_new && !fail;
  assign park = alloc && |conflict;
  assign target = result_replay ? result_entry : free_entry;
  assign flush = fail;

  // ACTION
  // Outcome of the lookup for the request in this stage, following the
  // tables for host accesses and fills.
  logic [CLUSTERS-1:0] requester;
  logic action_own;
  logic action_own_shared;
  logic [CLUSTERS-1:0] action_own_dest;
  logic action_victim;
  logic action_update;
  logic [1:0] action_update_state;
  logic [CLUSTERS-1:0] action_update_presence;
  logic [2:0] action_update_way;
  logic action_expect_invalid;
  logic action_expect_victim;
  logic [1:0] action_snoop;
  state_t action_state;

  assign requester = CLUSTERS'(1) << result_cluster;

  always_comb begin
    action_own = 1'b0;
    action_own_shared = 1'b0;
    action_own_dest = '0;
    action_victim = 1'b0;
    action_update = 1'b0;
    action_update_state = STATE_INVALID;
    action_update_presence = '0;
    action_update_way = result_hit_way;
    action_expect_invalid = 1'b0;
    action_expect_victim = 1'b0;
    action_snoop = SNOOP_NONE;

    // A fill that finds all eight ways bad is granted without an entry. The
    // line stays safe, because every request to a set with a bad way recalls
    // from all four clusters.
    if (result_fill) begin
      action_update = result_hit || result_free || result_evict;
      action_update_way = result_way;
      action_expect_invalid = result_free;
      action_expect_victim = result_evict;
      action_victim = result_evict;
      action_update_state = result_excl ? STATE_EXCLUSIVE : STATE_SHARED;
      action_update_presence = requester;
      if (result_any_bad) begin
        action_own = 1'b1;
        action_own_shared = !result_excl;
        action_own_dest = ~requester;
        if (!result_excl) begin
          action_update_presence = '1;
        end
      end else if (result_hit) begin
        if (result_hit_state == STATE_EXCLUSIVE && result_hit_presence != requester) begin
          action_own = 1'b1;
          action_own_shared = !result_excl;
          action_own_dest = result_hit_presence & ~requester;
          if (!result_excl) begin
            action_update_presence = result_hit_presence | requester;
          end
        end else if (result_hit_state == STATE_SHARED) begin
          if (result_excl) begin
            action_own = 1'b1;
            action_own_dest = result_hit_presence & ~requester;
          end else begin
            action_update_presence = result_hit_presence | requester;
          end
        end
      end
    end else if (result_write) begin
      action_update_state = STATE_INVALID;
      if (result_any_bad) begin
        action_own = 1'b1;
        action_own_dest = '1;
        action_update = result_hit;
        action_snoop = SNOOP_RECALLED;
      end else if (result_hit) begin
        action_own = 1'b1;
        action_own_dest = result_hit_presence;
        action_update = 1'b1;
        action_snoop = result_hit_state == STATE_EXCLUSIVE ? SNOOP_RECALLED : SNOOP_SHARED;
      end
    end else begin
      action_update_state = STATE_SHARED;
      action_own_shared = 1'b1;
      if (result_any_bad) begin
        action_own = 1'b1;
        action_own_dest = '1;
        action_update = result_hit && result_hit_state == STATE_EXCLUSIVE;
        action_update_presence = result_hit_presence;
        action_snoop = SNOOP_RECALLED;
      end else if (result_hit && result_hit_state == STATE_EXCLUSIVE) begin
        action_own = 1'b1;
        action_own_dest = result_hit_presence;
        action_update = 1'b1;
        action_update_presence = result_hit_presence;
        action_snoop = SNOOP_RECALLED;
      end else if (result_hit) begin
        action_snoop = SNOOP_SHARED;
      end
    end
  end

  // A recall to no cluster is skipped.
  logic action_own_sent;
  logic action_victim_sent;

  assign action_own_sent = action_own && action_own_dest != '0;
  assign action_victim_sent = action_victim && result_victim_presence != '0;

  always_comb begin
    if (park) begin
      action_state = WAIT;
    end else if (action_own_sent || action_victim_sent) begin
      action_state = RECALL;
    end else if (action_update) begin
      action_state = UPDATE;
    end else if (result_fill) begin
      action_state = GRANT;
    end else begin
      action_state = ISSUE;
    end
  end

  // A host request with nothing to wait for goes to the fabric in the next
  // cycle, its write data straight from the input queue. A host request
  // that will not write the filter parks only behind an entry for its own
  // line, and needs no recall unless a bad way is in its set.
  logic take_fast;

  assign take_fast = alloc && !result_fill && !result_writer && !result_any_bad && !(|same_line)
                     && (!result_write || second_beat_valid[result_index]);

  assign host_alloc = alloc && !result_fill;
  assign host_alloc_fast = take_fast && result_write;
  assign host_alloc_slot = free_slot;
  assign host_alloc_entry = free_entry;
  assign fill_alloc = alloc && result_fill;

  // ACKNOWLEDGMENT INPUT
  logic ack_in_valid;
  logic [1:0] ack_in_cluster;
  logic [ENTRY_W-1:0] ack_in_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_in_valid <= 1'b0;
    end else begin
      ack_in_valid <= ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    ack_in_cluster <= ack_cluster;
    ack_in_entry <= ack_entry;
  end

  logic [INDEX_W-1:0] ack_index;

  assign ack_index = ack_in_entry[INDEX_W-1:0];

  // RECALL AND GRANT SENDER
  logic [N-1:0] send_ready;
  logic send_found;
  logic [ENTRY_W-1:0] send_entry;
  logic [INDEX_W-1:0] send_entry_index;
  logic send_load;

  for (genvar entry = 0; entry < N; entry++) begin : g_send
    assign send_ready[entry] = state[entry] == RECALL || state[entry] == GRANT;
  end

  ha_round_robin #(.WIDTH(N)) u_send_pick (
    .clk(clk),
    .rst_n(rst_n),
    .request(send_ready),
    .advance(send_load),
    .found(send_found),
    .index(send_entry_index)
  );

  assign send_entry = ENTRY_W'(send_entry_index);

  // The message register loads only while empty, so rcl_ready reaches
  // nothing but the valid flop.
  assign send_load = send_found && !message_valid;

  // Every entry's message is formed beside the entry, so that the pick
  // selects finished fields and nothing waits for the picked entry's state.
  logic [N-1:0][1:0] message_type;
  logic [N-1:0][CLUSTERS-1:0] message_dest;
  logic [N-1:0][TAG_W-1:0] message_tag;
  logic [N-1:0][2:0] message_fold;

  for (genvar entry = 0; entry < N; entry++) begin : g_message
    logic grant;
    logic own_line;
    logic [1:0] type_value;
    logic [CLUSTERS-1:0] dest_value;

    assign grant = state[entry] == GRANT;
    assign own_line = grant || own_pending[entry];

    always_comb begin
      if (grant) begin
        type_value = excl[entry] ? GRANT_E : GRANT_S;
        dest_value = CLUSTERS'(1) << cluster[entry];
      end else if (own_pending[entry]) begin
        type_value = own_shared[entry] ? RECALL_SHR : RECALL_INV;
        dest_value = own_dest[entry];
      end else begin
        type_value = RECALL_INV;
        dest_value = victim_dest[entry];
      end
    end

    assign message_type[entry] = type_value;
    assign message_dest[entry] = dest_value;
    assign message_tag[entry] = own_line ? line[entry][LOCAL_LINE_W-1:SET_W] : victim_tag[entry];
    assign message_fold[entry] = own_line ? line_fold[entry] : victim_fold[entry];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rcl_valid <= 1'b0;
      message_valid <= 1'b0;
    end else if (send_load) begin
      rcl_valid <= 1'b1;
      message_valid <= 1'b1;
    end else if (rcl_ready) begin
      rcl_valid <= 1'b0;
      message_valid <= 1'b0;
    end
  end

  logic message_clk;

  ha_clock_gate u_message_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(send_load),
    .scan_en(scan_en),
    .gated_clk(message_clk)
  );

  always_ff @(posedge message_clk) begin
    rcl_entry <= send_entry;
    rcl_line <= {message_tag[send_entry_index], line[send_entry_index][SET_W-1:0],
                 slice_id ^ message_fold[send_entry_index]};
    rcl_type <= message_type[send_entry_index];
    rcl_dest <= message_dest[send_entry_index];
  end

  // REPLAY CANDIDATE
  logic [N-1:0] replay_ready;
  logic replay_found;
  logic [ENTRY_W-1:0] replay_pick;
  logic [INDEX_W-1:0] replay_pick_index;
  logic replay_load;

  for (genvar entry = 0; entry < N; entry++) begin : g_replay
    assign replay_ready[entry] = state[entry] == REPLAY;
  end

  ha_round_robin #(.WIDTH(N)) u_replay_pick (
    .clk(clk),
    .rst_n(rst_n),
    .request(replay_ready),
    .advance(replay_load),
    .found(replay_found),
    .index(replay_pick_index)
  );

  assign replay_pick = ENTRY_W'(replay_pick_index);

  assign replay_load = replay_found && (!replay_valid || replay_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
    end else if (replay_load) begin
      replay_valid <= 1'b1;
    end else if (replay_take) begin
      replay_valid <= 1'b0;
    end
  end

  logic replay_clk;

  ha_clock_gate u_replay_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(replay_load),
    .scan_en(scan_en),
    .gated_clk(replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    replay_entry <= replay_pick;
    replay_fill <= is_fill[replay_pick_index];
    replay_write <= is_write[replay_pick_index];
    replay_cluster <= cluster[replay_pick_index];
    replay_excl <= excl[replay_pick_index];
    replay_line <= line[replay_pick_index];
  end

  // UPDATE CANDIDATE
  logic [N-1:0] update_ready;
  logic update_found;
  logic [ENTRY_W-1:0] update_pick;
  logic [INDEX_W-1:0] update_pick_index;
  logic update_load;

  for (genvar entry = 0; entry < N; entry++) begin : g_update
    assign update_ready[entry] = state[entry] == UPDATE;
  end

  ha_round_robin #(.WIDTH(N)) u_update_pick (
    .clk(clk),
    .rst_n(rst_n),
    .request(update_ready),
    .advance(update_load),
    .found(update_found),
    .index(update_pick_index)
  );

  assign update_pick = ENTRY_W'(update_pick_index);

  assign update_load = update_found && (!update_valid || update_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else if (update_load) begin
      update_valid <= 1'b1;
    end else if (update_take) begin
      update_valid <= 1'b0;
    end
  end

  logic update_clk;

  ha_clock_gate u_update_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(update_load),
    .scan_en(scan_en),
    .gated_clk(update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_entry <= update_pick;
    update_set <= line[update_pick_index][SET_W-1:0];
    update_way <= update_way_field[update_pick_index];
    update_tag <= line[update_pick_index][LOCAL_LINE_W-1:SET_W];
    update_presence <= update_presence_field[update_pick_index];
    update_state <= update_state_field[update_pick_index];
    update_fill <= is_fill[update_pick_index];
    update_expect_tag <= expect_victim[update_pick_index] ? victim_tag[update_pick_index]
                                                    : line[update_pick_index][LOCAL_LINE_W-1:SET_W];
    update_expect_invalid <= expect_invalid[update_pick_index];
  end

  // ISSUE
  // The fast candidate holds the request decided in the last cycle. Entries
  // that waited for recalls or for their data go first.
  logic fast_valid;
  logic [ENTRY_W-1:0] fast_entry;
  logic fast_write;
  logic [LOCAL_LINE_W-1:0] fast_line;
  logic [2:0] fast_fold;
  logic [4:0] fast_slot;
  logic [1:0] fast_index;
  logic [N-1:0] issue_ready;
  logic waiting_found;
  logic [ENTRY_W-1:0] waiting_entry;
  logic [INDEX_W-1:0] waiting_entry_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fast_valid <= 1'b0;
    end else begin
      fast_valid <= take_fast;
    end
  end

  always_ff @(posedge clk) begin
    fast_entry <= free_entry;
    fast_write <= result_write;
    fast_line <= result_line;
    fast_fold <= result_fold;
    fast_slot <= free_slot;
    fast_index <= result_index;
  end

  for (genvar entry = 0; entry < N; entry++) begin : g_issue
    assign issue_ready[entry] = state[entry] == ISSUE && (!is_write[entry] || fast[entry] || data_ready[entry])
                                && !(fast_valid && fast_entry == ENTRY_W'(entry));
  end

  ha_round_robin #(.WIDTH(N)) u_issue_pick (
    .clk(clk),
    .rst_n(rst_n),
    .request(issue_ready),
    .advance(issue_take && waiting_found),
    .found(waiting_found),
    .index(waiting_entry_index)
  );

  assign waiting_entry = ENTRY_W'(waiting_entry_index);

  always_comb begin
    if (waiting_found) begin
      issue_valid = 1'b1;
      issue_entry = waiting_entry;
      issue_write = is_write[waiting_entry_index];
      issue_line = line[waiting_entry_index];
      issue_fold = line_fold[waiting_entry_index];
      issue_slot = slot[waiting_entry_index];
      issue_fast = fast[waiting_entry_index];
      issue_index = queue_index[waiting_entry_index];
    end else begin
      issue_valid = fast_valid;
      issue_entry = fast_entry;
      issue_write = fast_write;
      issue_line = fast_line;
      issue_fold = fast_fold;
      issue_slot = fast_slot;
      issue_fast = 1'b1;
      issue_index = fast_index;
    end
  end

  // ENTRY UPDATES
  logic [CLUSTERS-1:0] ack_clear;

  assign ack_clear = CLUSTERS'(ack_in_valid) << ack_in_cluster;

  for (genvar entry = 0; entry < N; entry++) begin : g_entry
    logic alloc_here;
    logic decide_here;
    logic send_here;
    logic ack_here;
    logic [CLUSTERS-1:0] ack_left;
    logic alloc_clk;
    logic decide_clk;

    assign alloc_here = alloc && free_entry == ENTRY_W'(entry);
    assign decide_here = decide && target == ENTRY_W'(entry);
    assign send_here = send_load && send_entry == ENTRY_W'(entry);
    assign ack_here = ack_in_entry == ENTRY_W'(entry);
    assign ack_left = ack_mask[entry] & ~(ack_here ? ack_clear : '0);

    ha_clock_gate u_alloc_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(alloc_here),
      .scan_en(scan_en),
      .gated_clk(alloc_clk)
    );

    ha_clock_gate u_decide_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(decide_here),
      .scan_en(scan_en),
      .gated_clk(decide_clk)
    );

    // Fields of the request, written once
    logic [LOCAL_LINE_W-1:0] line_field;
    logic [2:0] line_fold_field;
    logic is_fill_field;
    logic is_write_field;
    logic [1:0] cluster_field;
    logic excl_field;
    logic [4:0] slot_field;
    logic [1:0] queue_index_field;
    logic fast_field;

    always_ff @(posedge alloc_clk) begin
      line_field <= result_line;
      line_fold_field <= result_fold;
      is_fill_field <= result_fill;
      is_write_field <= result_write;
      cluster_field <= result_cluster;
      excl_field <= result_excl;
      slot_field <= free_slot;
      queue_index_field <= result_index;
      fast_field <= take_fast;
    end

    assign line[entry] = line_field;
    assign line_fold[entry] = line_fold_field;
    assign is_fill[entry] = is_fill_field;
    assign is_write[entry] = is_write_field;
    assign cluster[entry] = cluster_field;
    assign excl[entry] = excl_field;
    assign slot[entry] = slot_field;
    assign queue_index[entry] = queue_index_field;
    assign fast[entry] = fast_field;

    // Outcome of the last lookup
    logic own_shared_field;
    logic [CLUSTERS-1:0] own_dest_field;
    logic [CLUSTERS-1:0] victim_dest_field;
    logic [TAG_W-1:0] victim_tag_field;
    logic [2:0] victim_fold_field;
    logic update_needed_field;
    logic [2:0] update_way_value;
    logic [1:0] update_state_value;
    logic [CLUSTERS-1:0] update_presence_value;
    logic expect_invalid_field;
    logic expect_victim_field;

    always_ff @(posedge decide_clk) begin
      own_shared_field <= action_own_shared;
      own_dest_field <= action_own_dest;
      victim_dest_field <= result_victim_presence;
      victim_tag_field <= result_victim_tag;
      victim_fold_field <= result_victim_fold;
      update_needed_field <= action_update;
      update_way_value <= action_update_way;
      update_state_value <= action_update_state;
      update_presence_value <= action_update_presence;
      expect_invalid_field <= action_expect_invalid;
      expect_victim_field <= action_expect_victim;
    end

    assign own_shared[entry] = own_shared_field;
    assign own_dest[entry] = own_dest_field;
    assign victim_dest[entry] = victim_dest_field;
    assign victim_tag[entry] = victim_tag_field;
    assign victim_fold[entry] = victim_fold_field;
    assign update_needed[entry] = update_needed_field;
    assign update_way_field[entry] = update_way_value;
    assign update_state_field[entry] = update_state_value;
    assign update_presence_field[entry] = update_presence_value;
    assign expect_invalid[entry] = expect_invalid_field;
    assign expect_victim[entry] = expect_victim_field;

    // State and flags
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[entry] <= FREE;
        wait_mask[entry] <= '0;
        writer[entry] <= 1'b0;
        own_pending[entry] <= 1'b0;
        victim_pending[entry] <= 1'b0;
        victim_valid[entry] <= 1'b0;
        ack_mask[entry] <= '0;
        data_ready[entry] <= 1'b0;
        error[entry] <= 1'b0;
      end else begin
        wait_mask[entry] <= wait_mask[entry] & ~release_now;
        ack_mask[entry] <= ack_left;

        if (alloc_here) begin
          wait_mask[entry] <= conflict;
          data_ready[entry] <= 1'b0;
          error[entry] <= 1'b0;
        end else if (copy_done && copy_done_entry == ENTRY_W'(entry)) begin
          data_ready[entry] <= 1'b1;
        end

        // The last beat's error goes straight to the completion, and the
        // entry may be allocated again in that cycle.
        if (response_valid && !response_last && response_id == ENTRY_W'(entry) && response_error) begin
          error[entry] <= 1'b1;
        end

        if (decide_here) begin
          state[entry] <= action_state;
          writer[entry] <= result_writer || park;
          own_pending[entry] <= action_own_sent && !park;
          victim_pending[entry] <= action_victim_sent && !park;
          victim_valid[entry] <= result_evict && !park;
        end else begin
          case (state[entry])
            WAIT: begin
              if ((wait_mask[entry] & ~release_now) == '0) begin
                state[entry] <= REPLAY;
              end
            end
            REPLAY: begin
              if (replay_load && replay_pick == ENTRY_W'(entry)) begin
                state[entry] <= LOOKUP;
              end
            end
            RECALL: begin
              if (send_here) begin
                state[entry] <= ACK;
                if (own_pending[entry]) begin
                  own_pending[entry] <= 1'b0;
                  ack_mask[entry] <= own_dest[entry];
                end else begin
                  victim_pending[entry] <= 1'b0;
                  ack_mask[entry] <= victim_dest[entry];
                end
              end
            end
            ACK: begin
              if (ack_left == '0) begin
                if (victim_pending[entry]) begin
                  state[entry] <= RECALL;
                end else if (update_needed[entry]) begin
                  state[entry] <= UPDATE;
                end else if (is_fill[entry]) begin
                  state[entry] <= GRANT;
                end else begin
                  state[entry] <= ISSUE;
                end
              end
            end
            UPDATE: begin
              if (update_load && update_pick == ENTRY_W'(entry)) begin
                state[entry] <= UPDATING;
              end
            end
            UPDATING: begin
              if (update_done && update_done_entry == ENTRY_W'(entry)) begin
                if (!update_ok) begin
                  state[entry] <= REPLAY;
                end else if (is_fill[entry]) begin
                  state[entry] <= GRANT;
                end else begin
                  state[entry] <= ISSUE;
                end
              end
            end
            ISSUE: begin
              if (issue_take && issue_entry == ENTRY_W'(entry)) begin
                state[entry] <= FABRIC;
              end
            end
            FABRIC: begin
              if (release_fabric[entry]) begin
                state[entry] <= FREE;
                victim_valid[entry] <= 1'b0;
                writer[entry] <= 1'b0;
              end
            end
            GRANT: begin
              if (send_here) begin
                state[entry] <= RELEASING;
              end
            end
            RELEASING: begin
              if (release_grant[entry]) begin
                state[entry] <= FREE;
                victim_valid[entry] <= 1'b0;
                writer[entry] <= 1'b0;
              end
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  // COUNTS
  // Launches run ahead of the tracker by up to two requests. A read whose
  // response is arriving counts as free, because its entry is released in
  // the cycle its last beat is captured.
  logic [COUNT_W-1:0] free_count;
  logic [5:0] slot_count;
  logic [COUNT_W:0] entry_supply;
  logic [1:0] in_flight;

  // After one failed guess the count waits for the response to end, so a
  // response with idle cycles between its beats costs one flush at most.
  logic guess_failed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guess_failed <= 1'b0;
    end else if (fail) begin
      guess_failed <= 1'b1;
    end else if (!response_busy) begin
      guess_failed <= 1'b0;
    end
  end

  assign entry_supply = (COUNT_W+1)'(free_count) + (COUNT_W+1)'(response_busy && !guess_failed);
  assign in_flight = 2'(lookup_new) + 2'(result_new);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= COUNT_W'(N);
      slot_count <= 6'(LINE_SLOTS);
    end else begin
      free_count <= free_count + COUNT_W'(|release_fabric) + COUNT_W'(|release_grant) - COUNT_W'(alloc);
      slot_count <= slot_count + 6'(slot_release) - 6'(host_alloc);
    end
  end

  assign fill_enable = init_done && !stop && entry_supply > (COUNT_W+1)'(in_flight);
  assign host_enable = fill_enable && slot_count > 6'd2;
  assign empty = free_count == COUNT_W'(N);

  // LINE SLOTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
    end else begin
      for (int number = 0; number < LINE_SLOTS; number++) begin
        if (host_alloc && free_slot == 5'(number)) begin
          slot_busy[number] <= 1'b1;
        end else if (slot_release && slot_release_number == 5'(number)) begin
          slot_busy[number] <= 1'b0;
        end
      end
    end
  end

  // COMPLETIONS
  assign response_slot = slot[response_index];
  assign response_write = is_write[response_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_valid <= 1'b0;
      describe_valid <= 1'b0;
      snoop_valid <= 1'b0;
    end else begin
      complete_valid <= response_valid && response_last;
      describe_valid <= host_alloc;
      snoop_valid <= decide && !result_fill && !park;
    end
  end

  always_ff @(posedge clk) begin
    complete_slot <= slot[response_index];
    complete_error <= error[response_index] || response_error;
    describe_slot <= free_slot;
    describe_tag <= result_tag;
    describe_write <= result_write;
    snoop_slot <= result_replay ? slot[result_index_entry] : free_slot;
    snoop_value <= action_snoop;
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(rst_n, RESET_DEPTH) !== 1'b1 || !ack_in_valid || state[ack_index] == ACK);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(rst_n, RESET_DEPTH) !== 1'b1 || !response_valid || state[response_index] == FABRIC);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(rst_n, RESET_DEPTH) !== 1'b1 || !(result_valid && result_replay) || state[result_index_entry] == LOOKUP);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(rst_n, RESET_DEPTH) !== 1'b1 || !take_fast || action_state == ISSUE);

endmodule
