module ha_cluster_model #(
  parameter int CLUSTER = 0,
  parameter int AGENT = 0                 // home agent at the far end of these channels
) (
  input  logic        clk,
  input  logic        rst_n,              // reset with the core
  input  logic        rcl_valid,
  input  logic [1:0]  rcl_type,
  input  logic [33:0] rcl_addr,
  input  logic [2:0]  rcl_slice,
  input  logic [4:0]  rcl_entry,
  output logic        rcl_credit,
  output logic        ack_valid,
  output logic [2:0]  ack_slice,
  output logic [4:0]  ack_entry,
  input  logic        ack_credit,
  output logic        fill_valid,
  output logic        fill_excl,
  output logic [33:0] fill_addr,
  input  logic        fill_credit
);

  import ha_pkg::*;
  import ha_tb_pkg::*;
  import ha_ref::*;
  import ha_tb_tests::link_ready_mid;

  localparam int QUEUE_DEPTH = CLUSTER_CREDITS;

  typedef struct {
    int kind;
    logic [33:0] line;
    logic [2:0] slice;
    logic [4:0] entry;
    longint due;                            // cycle from which it may be handled
  } queued_t;

  queued_t queue[$];
  int ack_credits;
  int fill_credits;
  int credits_to_return;
  longint first_credit_cycle;
  longint first_fill_cycle;
  int fills_outstanding;
  int ack_credit_pulses;
  int fill_credit_pulses;
  int acks_sent;
  int fills_sent;
  int messages_taken;                       // recall channel places freed since reset
  int credits_returned;
  bit ports_open;                           // link_req_ready has been high since reset

  // COPIES
  // What the cluster holds, with its data, read from memory when the grant
  // arrives. A written copy is dirty until it goes back on the cluster's own
  // memory path, which the model does before it acknowledges or drops.
  int holding[logic [33:0]];                // 1 shared, 2 exclusive
  logic [511:0] copy[logic [33:0]];
  bit dirty[logic [33:0]];
  logic [33:0] held_lines[$];               // may hold lines no longer held
  bit random_fill[logic [33:0]];            // outstanding fills drawn from the pool

  function automatic void clear_all();
    queue.delete();
    ack_credits = 0;
    fill_credits = 0;
    credits_to_return = 0;
    first_credit_cycle = -1;
    first_fill_cycle = -1;
    fills_outstanding = 0;
    ack_credit_pulses = 0;
    fill_credit_pulses = 0;
    acks_sent = 0;
    fills_sent = 0;
    messages_taken = 0;
    credits_returned = 0;
    ports_open = 0;
    cluster_rcl_credit_cycles[CLUSTER].delete();
    holding.delete();
    copy.delete();
    dirty.delete();
    held_lines.delete();
    foreach (random_fill[line]) fills_in_set[set_key(line)]--;
    random_fill.delete();
  endfunction

  function automatic int set_key(logic [33:0] line);
    return 256 * int'(slice_of(line)) + set_of(line);
  endfunction

  function automatic int set_load(logic [33:0] line);
    return fills_in_set.exists(set_key(line)) ? fills_in_set[set_key(line)] : 0;
  endfunction

  function automatic void write_back(logic [33:0] line);
    if (dirty.exists(line)) begin
      fabric_memory[line] = copy[line];
      reference.write_back(line, copy[line]);
      dirty.delete(line);
    end
  endfunction

  function automatic void drop(logic [33:0] line);
    write_back(line);
    holding.delete(line);
    copy.delete(line);
    coherence.drop(CLUSTER, line);
  endfunction

  function automatic void write_copy(logic [33:0] line);
    copy[line] = random_line_data();
    dirty[line] = 1;
  endfunction

  function automatic logic [33:0] pick_held(int state);
    int pick;
    logic [33:0] line;
    for (int attempt = 0; attempt < 4 && held_lines.size() > 0; attempt++) begin
      pick = random_range(0, held_lines.size() - 1);
      line = held_lines[pick];
      if (!holding.exists(line)) held_lines.delete(pick);
      else if (holding[line] == state) return line;
    end
    return '1;
  endfunction

  initial begin
    rcl_credit = 0;
    ack_valid = 0;
    ack_slice = 0;
    ack_entry = 0;
    fill_valid = 0;
    fill_excl = 0;
    fill_addr = 0;
    clear_all();
  end

  always @(posedge clk) begin : step
    longint now;
    queued_t message;
    queued_t head;
    bit sent_ack;
    bit sent_fill;
    logic [33:0] line;
    bit excl;
    message_t record;
    cluster_action_t action;
    fill_command_t command;
    now = cycle;
    sent_ack = 0;
    sent_fill = 0;

    if (!rst_n) begin
      clear_all();
      rcl_credit <= 0;
      ack_valid <= 0;
      fill_valid <= 0;
    end else begin
      // CREDITS FROM THE HOME AGENT
      // None may come before the clear walk has finished, which the link
      // shows by raising link_req_ready.
      if (link_ready_mid) ports_open = 1;
      if (ack_credit || fill_credit)
        if (!check(ports_open))
          error($sformatf("cluster %0d: %s credit before link_req_ready rose after the core reset", CLUSTER, ack_credit ? "acknowledgment" : "fill"));
      if (ack_credit) begin
        ack_credits++;
        ack_credit_pulses++;
        if (!check(ack_credits <= CLUSTER_CREDITS))
          error($sformatf("cluster %0d holds %0d acknowledgment credits, limit %0d", CLUSTER, ack_credits, CLUSTER_CREDITS));
      end
      if (fill_credit) begin
        fill_credits++;
        fill_credit_pulses++;
        if (first_credit_cycle < 0) first_credit_cycle = now;
        if (!check(fill_credits <= CLUSTER_CREDITS))
          error($sformatf("cluster %0d holds %0d fill credits, limit %0d", CLUSTER, fill_credits, CLUSTER_CREDITS));
      end

      // RECALL CHANNEL
      if (rcl_valid) begin
        message.kind = rcl_type;
        message.line = rcl_addr;
        message.slice = rcl_slice;
        message.entry = rcl_entry;
        record.kind = rcl_type;
        record.line = rcl_addr;
        record.slice = rcl_slice;
        record.entry = rcl_entry;
        record.cycle = now;
        received[CLUSTER].push_back(record);
        if (!check(rcl_slice == slice_of(rcl_addr)))
          error($sformatf("cluster %0d: message type %0d for line %h names slice %0d, the line's slice is %0d",
                          CLUSTER, rcl_type, rcl_addr, rcl_slice, slice_of(rcl_addr)));
        if (!check(queue.size() < QUEUE_DEPTH))
          error($sformatf("cluster %0d: recall channel message with the queue full (credits exceeded)", CLUSTER));
        if (rcl_type == GRANT_S || rcl_type == GRANT_E) begin
          // The grant says the filter stands written, so no host write of the line may still be at the fabric.
          if (!check(!reference.write_at_fabric(rcl_addr)))
            error($sformatf("cluster %0d granted line %h while a host write of it waits for the fabric", CLUSTER, rcl_addr));
          coherence.grant(CLUSTER, rcl_addr, rcl_type == GRANT_E);
          fills_outstanding--;
          if (random_fill.exists(rcl_addr)) begin
            random_fill.delete(rcl_addr);
            fills_in_set[set_key(rcl_addr)]--;
          end
          holding[rcl_addr] = rcl_type == GRANT_E ? 2 : 1;
          copy[rcl_addr] = fabric_line(rcl_addr);
          dirty.delete(rcl_addr);
          held_lines.push_back(rcl_addr);
          message.due = now + random_range(grant_delay_min, grant_delay_max) + cluster_slow[CLUSTER];
        end else begin
          coherence.recalls++;
          if (strict_recalls)
            if (!check(holding.exists(rcl_addr)))
              error($sformatf("cluster %0d: recall type %0d of line %h, which it does not hold", CLUSTER, rcl_type, rcl_addr));
          if (recall_delay_line.exists(rcl_addr)) message.due = now + recall_delay_line[rcl_addr];
          else message.due = now + random_range(recall_delay_min, recall_delay_max) + cluster_slow[CLUSTER];
        end
        queue.push_back(message);
      end

      // HEAD OF THE QUEUE
      // Handled in arrival order: a grant frees its place, a recall writes
      // back, drops or downgrades the copy and is acknowledged once an
      // acknowledgment credit is held.
      if (queue.size() > 0 && queue[0].due <= now && !recall_queue_hold[CLUSTER]) begin
        head = queue[0];
        if (head.kind == GRANT_S || head.kind == GRANT_E) begin
          void'(queue.pop_front());
          messages_taken++;
          credits_to_return++;
        end else if (ack_credits > 0) begin
          write_back(head.line);
          if (head.kind == RECALL_INV) begin
            holding.delete(head.line);
            copy.delete(head.line);
          end else if (holding.exists(head.line)) begin
            holding[head.line] = 1;
          end
          coherence.recall_done(CLUSTER, head.line, head.kind == RECALL_INV);
          ack_valid <= 1;
          ack_slice <= head.slice;
          ack_entry <= head.entry;
          ack_credits--;
          acks_sent++;
          sent_ack = 1;
          void'(queue.pop_front());
          messages_taken++;
          credits_to_return++;
          if (head.kind == RECALL_INV && refill_after_ack.exists({CLUSTER[1:0], head.line})) begin
            command.line = head.line;
            command.excl = 0;
            command.not_before = now + 1 + refill_after_ack[{CLUSTER[1:0], head.line}];
            fill_commands[CLUSTER].push_back(command);
            refill_after_ack.delete({CLUSTER[1:0], head.line});
          end
        end
      end
      if (!sent_ack) begin
        ack_valid <= 0;
        ack_slice <= $urandom;
        ack_entry <= $urandom;
      end

      // A credit only for a message taken from the queue
      if (credits_to_return > 0) begin
        rcl_credit <= 1;
        credits_to_return--;
        credits_returned++;
        cluster_rcl_credit_cycles[CLUSTER].push_back(now + 1);
        if (!check(credits_returned <= messages_taken))
          error($sformatf("cluster %0d: recall credit %0d returned with %0d messages taken from its queue", CLUSTER,
                          credits_returned, messages_taken));
      end else begin
        rcl_credit <= 0;
      end

      // DIRECTED ACTIONS ON COPIES
      if (cluster_actions[CLUSTER].size() > 0) begin
        action = cluster_actions[CLUSTER][0];
        if (action.drop && holding.exists(action.line)) begin
          drop(action.line);
          void'(cluster_actions[CLUSTER].pop_front());
        end else if (!action.drop && holding.exists(action.line) && holding[action.line] == 2) begin
          write_copy(action.line);
          void'(cluster_actions[CLUSTER].pop_front());
        end
      end

      // RANDOM WRITES AND SILENT DROPS
      if (write_percent > 0 && chance(write_percent)) begin
        line = pick_held(2);
        if (line != '1) write_copy(line);
      end
      if (drop_percent > 0 && chance(drop_percent)) begin
        line = pick_held(chance(drop_exclusive_percent) ? 2 : 1);
        if (line != '1) drop(line);
      end

      // FILLS
      if (fill_credits > 0) begin
        if (fill_commands[CLUSTER].size() > 0) begin
          line = fill_commands[CLUSTER][0].line;
          excl = fill_commands[CLUSTER][0].excl;
          if (home_of(line) == AGENT && !coherence.fill_pending(CLUSTER, line) && fill_commands[CLUSTER][0].not_before <= now + 1) begin
            void'(fill_commands[CLUSTER].pop_front());
            sent_fill = 1;
          end
        end else if (fill_percent > 0 && fill_pool.size() > 0 && fills_outstanding < max_fills_outstanding
                     && chance(fill_percent)) begin
          line = fill_pool[random_range(0, fill_pool.size() - 1)];
          excl = chance(fill_excl_percent);
          sent_fill = home_of(line) == AGENT && !coherence.fill_pending(CLUSTER, line);

          // With a limit a set, a few more lines are tried before the cycle is given up
          if (fill_set_limit > 0)
            for (int attempt = 0; attempt < 8 && !(sent_fill && set_load(line) < fill_set_limit); attempt++) begin
              line = fill_pool[random_range(0, fill_pool.size() - 1)];
              sent_fill = home_of(line) == AGENT && !coherence.fill_pending(CLUSTER, line);
            end
          if (fill_set_limit > 0 && set_load(line) >= fill_set_limit) sent_fill = 0;
          if (sent_fill) random_fill[line] = 1;
        end
      end
      if (sent_fill) begin
        if (random_fill.exists(line)) fills_in_set[set_key(line)]++;
        coherence.fill_sent(CLUSTER, line, excl);
        fills_outstanding++;
        fills_sent++;
        fill_credits--;
        fill_valid <= 1;
        fill_excl <= excl;
        fill_addr <= line;
        fill_sent_cycle[{CLUSTER[1:0], line}] = now + 1;
        if (first_fill_cycle < 0) first_fill_cycle = now + 1;
      end else begin
        fill_valid <= 0;
        fill_excl <= $urandom;
        fill_addr <= {$urandom, 2'b00};
      end
    end
    if (rst_n && queue.size() == QUEUE_DEPTH) recall_queue_full_cycles++;
    if (rst_n && fill_credits == 0) fill_credit_empty_cycles++;
    cluster_idle[CLUSTER] = queue.size() == 0 && credits_to_return == 0 && fills_outstanding == 0 && fill_commands[CLUSTER].size() == 0
                            && cluster_actions[CLUSTER].size() == 0;
    cluster_ack_credits[CLUSTER] = ack_credits;
    cluster_fill_credits[CLUSTER] = fill_credits;
    cluster_first_credit_cycle[CLUSTER] = first_credit_cycle;
    cluster_first_fill_cycle[CLUSTER] = first_fill_cycle;
    cluster_ack_credit_pulses[CLUSTER] = ack_credit_pulses;
    cluster_fill_credit_pulses[CLUSTER] = fill_credit_pulses;
    cluster_acks_sent[CLUSTER] = acks_sent;
    cluster_fills_sent[CLUSTER] = fills_sent;
  end

endmodule
