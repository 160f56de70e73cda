package ha_tb_tests;

  import ha_pkg::*;
  import ha_tb_pkg::*;
  import ha_ref::*;

  localparam int RING_TIMEOUT = 400;       // ring cycles for a frame to come back
  localparam int RESET_GRACE = 8;          // cycles from the reset pin to quiet ports
  localparam int CLEAR_WALK_MIN = 256;     // one filter set a cycle

  // REGISTERS ON THE RING
  localparam int REG_ID = 8'h00;
  localparam int REG_CONTROL = 8'h01;
  localparam int REG_STATUS = 8'h02;
  localparam int REG_PARITY_LOG = 8'h03;
  localparam int REG_DEBUG_INDEX = 8'h04;
  localparam int REG_DEBUG_DATA = 8'h05;
  localparam int REG_DEBUG_COMMAND = 8'h06;

  // HOST LINK QUEUE
  typedef struct {
    host_request request;
    int gap;
    int beat_gap;
  } link_item_t;

  link_item_t link_queue[$];
  int link_phase = 0;                       // 0 none, 1 header beat, 2 second write beat
  int link_stalled_cycles = 0;              // cycles a presented beat has waited for link_req_ready
  bit link_hold_in_reset = 0;               // keep offering requests while the core is in reset

  // RING QUEUES
  logic [7:0] ring_tx[$];
  logic [47:0] ring_rx[$];
  bit ring_busy = 0;
  bit ring_send_in_reset = 0;               // drive frames while the ring reset is asserted
  bit ring_drive_late = 0;                  // ring bytes change 2 ps after the edge
  int ring_frames = 0;

  // CORE RESET RECORD
  longint reset_assert_cycle = 0;
  longint reset_release_cycle = -1;
  longint ready_rise_cycle = -1;            // first cycle link_req_ready is high after a core reset
  bit ready_risen = 0;
  bit link_ready_mid = 0;                   // link_req_ready in the current cycle, valid at mid_cycle
  event mid_cycle;

  // BATCHED WORK
  typedef struct {
    int node;
    bit write;
    int address;
    logic [31:0] data;
  } frame_t;

  typedef enum { HOST_READ, HOST_WRITE, FILL_SHARED, FILL_EXCLUSIVE } operation_kind_t;

  typedef struct {
    operation_kind_t kind;
    int cluster;
    logic [33:0] line;
  } operation_t;

  // RUN STATE
  longint max_cycles = 200000;
  bit filter_known = 1;                     // the filter model follows the design while requests meet one at a time
  int next_tag = 0;
  int traffic_running = 0;
  bit traffic_halt = 0;
  int marks[CLUSTERS];
  int offset_seen[int];
  host_request sustained_sent[$];           // host requests of the sustained load
  bit sustained_failed = 0;
  logic [33:0] reset_fill_line;             // fill queued before a core reset ends

  class bench;

    // The pin falls and rises at random points of a cycle. The models of the
    // link, fabric and clusters are reset with the core.
    static task automatic core_reset_assert();
      @(posedge core_clock);
      #(period_ns * random_range(5, 95) / 100.0);
      core_reset_n = 0;
      reset_assert_cycle = cycle;
      reference.core_reset();
      coherence.reset();
      filter.clear();
      for (int cluster = 0; cluster < CLUSTERS; cluster++) fill_commands[cluster].delete();
      filter_known = 1;
    endtask

    static task automatic core_reset_release();
      @(posedge core_clock);
      #(period_ns * random_range(5, 95) / 100.0);
      core_reset_n = 1;
      reset_release_cycle = cycle;
    endtask

    static task automatic core_reset(int low_cycles);
      core_reset_assert();
      repeat (low_cycles) @(posedge core_clock);
      core_reset_release();
    endtask

    // Returns in the middle of the first cycle with link_req_ready high, so
    // that a request queued now is offered in the next cycle.
    static task automatic wait_ready(int limit);
      int waited;
      waited = 0;
      while (!link_ready_mid) begin
        @(mid_cycle);
        waited++;
        if (waited > limit) begin
          error("link_req_ready did not rise after the core reset");
          finish_run();
        end
      end
    endtask

    // RUN END
    static task automatic finish_run();
      $display("BENCH checks %0d errors %0d cycles %0d issued %0d answered %0d ring frames %0d", checks, errors, cycle,
               reference.issued, reference.answered, ring_frames);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d errors", errors);
      $finish;
    endtask

    // REQUESTS
    // Tags are handed out in turn, so a tag comes back only long after its
    // request was answered.
    static function automatic logic [15:0] new_tag();
      logic [15:0] tag;
      tag = next_tag[15:0];
      while (reference.by_tag.exists(tag)) tag++;
      next_tag = tag + 1;
      return tag;
    endfunction

    static function automatic host_request make_request(bit write, logic [33:0] line);
      host_request request;
      request = new();
      request.write = write;
      request.line = line;
      request.tag = new_tag();
      if (write) request.data = random_line_data();
      return request;
    endfunction

    static task automatic issue(host_request request, int gap = -1, int beat_gap = -1);
      link_item_t item;
      item.request = request;
      item.gap = gap >= 0 ? gap : (link_gap_percent > 0 && chance(link_gap_percent) ? random_range(1, 4) : 0);
      item.beat_gap = beat_gap >= 0 ? beat_gap : (link_beat_gap_percent > 0 && chance(link_beat_gap_percent) ? random_range(1, 3) : 0);
      link_queue.push_back(item);
    endtask

    static task automatic wait_answer(host_request request, int limit = 3000);
      longint start;
      start = cycle;
      while (!request.answered) begin
        @(posedge core_clock);
        if (cycle - start > limit) begin
          error($sformatf("tag %h line %h %s: no response after %0d cycles", request.tag, request.line,
                          request.write ? "write" : "read", limit));
          return;
        end
      end
    endtask

    static task automatic wait_accepted(host_request request);
      for (int waited = 0; waited < 50 && !request.accepted; waited++) @(posedge core_clock);
      if (!check(request.accepted)) error($sformatf("tag %h was not taken by the link", request.tag));
    endtask

    static task automatic wait_granted(int cluster, logic [33:0] line);
      for (int waited = 0; waited < 3000 && (fill_commands[cluster].size() > 0 || coherence.fill_pending(cluster, line)); waited++)
        @(posedge core_clock);
      if (!check(!coherence.fill_pending(cluster, line))) error($sformatf("cluster %0d fill of line %h: no grant", cluster, line));
    endtask

    static function automatic bit all_idle();
      if (link_queue.size() != 0 || link_phase != 0 || reference.outstanding() != 0) return 0;
      for (int cluster = 0; cluster < CLUSTERS; cluster++) if (!cluster_idle[cluster]) return 0;
      for (int slice = 0; slice < SLICES; slice++) if (!fabric_idle[slice]) return 0;
      return 1;
    endfunction

    // Every issued request answered, every fill granted, every credit home.
    static task automatic drain(int limit);
      longint start;
      host_request request;
      logic [15:0] tag;
      start = cycle;
      while (traffic_running > 0 && cycle - start < limit) @(posedge core_clock);
      fill_percent = 0;
      while (!all_idle()) begin
        @(posedge core_clock);
        if (cycle - start > limit) begin
          error($sformatf("drain: not idle after %0d cycles; %0d requests outstanding, link queue %0d, fills outstanding %0d",
                          limit, reference.outstanding(), link_queue.size(), coherence.outstanding_fills()));
          if (reference.by_tag.first(tag)) begin
            request = reference.by_tag[tag];
            error($sformatf("drain: oldest outstanding tag %h line %h %s, fabric access %0d done %0d",
                            tag, request.line, request.write ? "write" : "read", request.fabric_cycle, request.fabric_done));
          end
          return;
        end
      end
      repeat (30) @(posedge core_clock);
      for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
        if (!check(cluster_ack_credits[cluster] == CLUSTER_CREDITS && cluster_fill_credits[cluster] == CLUSTER_CREDITS))
          error($sformatf("drain: cluster %0d holds %0d acknowledgment and %0d fill credits, expected %0d each",
                          cluster, cluster_ack_credits[cluster], cluster_fill_credits[cluster], CLUSTER_CREDITS));
      end
      if (!check(coherence.outstanding_fills() == 0)) error("drain: fills without a grant");
      note($sformatf("drained: %0d requests answered, %0d fills, %0d grants, %0d recalls", reference.answered,
                     coherence.fills, coherence.grants, coherence.recalls));
    endtask

    // DIRECTED STEPS
    // One request at a time, with the snoop result and recall messages
    // predicted from the filter model.
    static function automatic void mark_messages();
      for (int cluster = 0; cluster < CLUSTERS; cluster++) marks[cluster] = received[cluster].size();
    endfunction

    static function automatic void compare_messages(message_t expected[CLUSTERS][$], string what, int grant_cluster);
      message_t seen[$];
      bit found;
      for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
        seen.delete();
        for (int index = marks[cluster]; index < received[cluster].size(); index++) seen.push_back(received[cluster][index]);
        if (cluster == grant_cluster && seen.size() > 0)
          if (!check(seen[seen.size() - 1].kind == GRANT_S || seen[seen.size() - 1].kind == GRANT_E))
            error($sformatf("%s: cluster %0d took message type %0d after its grant", what, cluster, seen[seen.size() - 1].kind));
        for (int index = 0; index < expected[cluster].size(); index++) begin
          found = 0;
          foreach (seen[other]) begin
            if (!found && seen[other].kind == expected[cluster][index].kind && seen[other].line == expected[cluster][index].line) begin
              seen.delete(other);
              found = 1;
            end
          end
          if (!check(found))
            error($sformatf("%s: cluster %0d did not get message type %0d for line %h", what, cluster,
                            expected[cluster][index].kind, expected[cluster][index].line));
        end
        foreach (seen[index])
          if (!check(0))
            error($sformatf("%s: cluster %0d got unexpected message type %0d for line %h", what, cluster, seen[index].kind, seen[index].line));
      end
    endfunction

    static function automatic message_t message(int kind, logic [33:0] line);
      message_t value;
      value.kind = kind;
      value.line = line;
      value.slice = slice_of(line);
      value.entry = 0;
      value.cycle = 0;
      return value;
    endfunction

    static task automatic step_host(bit write, logic [33:0] line, int latency = -1, output host_request request);
      outcome_t out;
      message_t expected[CLUSTERS][$];
      out = filter.host(write, line);
      request = make_request(write, line);
      request.max_latency = latency;
      if (filter_known && out.certain) request.expected_snoop = out.snoop;
      mark_messages();
      issue(request, 0, 0);
      wait_answer(request);
      if (filter_known && out.certain) begin
        for (int cluster = 0; cluster < CLUSTERS; cluster++)
          if (out.recall[cluster] >= 0) expected[cluster].push_back(message(out.recall[cluster], line));
        compare_messages(expected, $sformatf("host %s of line %h", write ? "write" : "read", line), -1);
      end
    endtask

    static task automatic host(bit write, logic [33:0] line, int latency = -1);
      host_request request;
      step_host(write, line, latency, request);
    endtask

    static task automatic step_fill(int requester, bit excl, logic [33:0] line);
      outcome_t out;
      message_t expected[CLUSTERS][$];
      fill_command_t command;
      longint start;
      out = filter.fill(requester, excl, line);
      mark_messages();
      command.line = line;
      command.excl = excl;
      command.not_before = 0;
      fill_commands[requester].push_back(command);
      start = cycle;
      while (fill_commands[requester].size() > 0 || coherence.fill_pending(requester, line)) begin
        @(posedge core_clock);
        if (cycle - start > 3000) begin
          error($sformatf("cluster %0d %s fill of line %h: no grant after 3000 cycles", requester, excl ? "exclusive" : "shared", line));
          return;
        end
      end
      if (filter_known && out.certain) begin
        for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
          if (out.recall[cluster] >= 0) expected[cluster].push_back(message(out.recall[cluster], line));
          if (out.evict && out.victim_holders[cluster]) expected[cluster].push_back(message(RECALL_INV, out.victim));
        end
        expected[requester].push_back(message(out.grant, line));
        compare_messages(expected, $sformatf("cluster %0d %s fill of line %h", requester, excl ? "exclusive" : "shared", line), requester);
      end
    endtask

    // RING ACCESS
    static task automatic ring_frame(int node, bit write, int address, logic [31:0] data, output logic [7:0] flags, output logic [31:0] value);
      logic [47:0] frame;
      int waited;
      while (ring_busy) @(posedge ring_clock);
      ring_busy = 1;
      ring_frames++;
      ring_tx.push_back({3'b000, write, node[3:0]});
      ring_tx.push_back(address[7:0]);
      for (int index = 0; index < 4; index++) ring_tx.push_back(data[8*index +: 8]);
      waited = 0;
      while (ring_rx.size() == 0 && waited < RING_TIMEOUT) begin
        @(posedge ring_clock);
        waited++;
      end
      if (!check(ring_rx.size() > 0)) begin
        error($sformatf("ring frame to node %0d register %h did not come back", node, address));
        flags = 8'hff;
        value = 'x;
      end else begin
        frame = ring_rx.pop_front();
        flags = frame[7:0];
        value = frame[47:16];
        if (!check(frame[3:0] == node[3:0] && frame[4] == write && frame[15:8] == address[7:0] && frame[7] == 0))
          error($sformatf("ring frame came back as %h for node %0d write %0d register %h", frame, node, write, address));
      end
      ring_busy = 0;
    endtask

    static task automatic ring_read(int node, int address, output logic [31:0] value);
      logic [7:0] flags;
      ring_frame(node, 0, address, $urandom, flags, value);
      if (!check(flags[5] && !flags[6]))
        error($sformatf("ring read of node %0d register %h: done %0d error %0d", node, address, flags[5], flags[6]));
    endtask

    static task automatic ring_write(int node, int address, logic [31:0] data);
      logic [7:0] flags;
      logic [31:0] value;
      ring_frame(node, 1, address, data, flags, value);
      if (!check(flags[5] && !flags[6]))
        error($sformatf("ring write of node %0d register %h: done %0d error %0d", node, address, flags[5], flags[6]));
    endtask

    // Read until the masked value matches; status is copied from the core and may lag.
    static task automatic ring_poll(int node, int address, logic [31:0] mask, logic [31:0] want, int tries, string what);
      logic [31:0] value;
      for (int attempt = 0; attempt < tries; attempt++) begin
        ring_read(node, address, value);
        if ((value & mask) == want) begin
          void'(check(1));
          return;
        end
      end
      if (!check(0)) error($sformatf("%s: node %0d register %h reads %h, expected %h under mask %h", what, node, address, value, want, mask));
    endtask

    static task automatic debug_write(int slice, int set, int way, logic [31:0] entry, bit want_refused = 0);
      logic [31:0] command;
      frame_t frames[$];
      logic [31:0] values[$];
      frames.push_back(frame_of(slice, 1, REG_DEBUG_INDEX, {21'd0, way[2:0], set[7:0]}));
      frames.push_back(frame_of(slice, 1, REG_DEBUG_DATA, entry));
      frames.push_back(frame_of(slice, 1, REG_DEBUG_COMMAND, 32'd2));
      frames.push_back(frame_of(slice, 0, REG_ID, 32'd0));
      frames.push_back(frame_of(slice, 0, REG_DEBUG_COMMAND, 32'd0));
      ring_batch(frames, values);
      command = values.size() == 5 ? values[4] : 32'd1;
      for (int attempt = 0; attempt < 20 && command[0]; attempt++) ring_read(slice, REG_DEBUG_COMMAND, command);
      if (!check(!command[0])) error($sformatf("slice %0d DEBUG_COMMAND stayed busy", slice));
      if (!check(command[1] == want_refused))
        error($sformatf("slice %0d debug write of set %0d way %0d: refused %0d, expected %0d", slice, set, way, command[1], want_refused));
      if (!want_refused) filter.debug_write(slice, set, way, entry);
    endtask

    // The command and data registers are read behind the command in one
    // batch, and again until the command shows done.
    static task automatic debug_read(int slice, int set, int way, output logic [31:0] entry);
      frame_t frames[$];
      logic [31:0] values[$];
      bit done;
      frames.push_back(frame_of(slice, 1, REG_DEBUG_INDEX, {21'd0, way[2:0], set[7:0]}));
      frames.push_back(frame_of(slice, 1, REG_DEBUG_COMMAND, 32'd1));
      frames.push_back(frame_of(slice, 0, REG_ID, 32'd0));
      frames.push_back(frame_of(slice, 0, REG_DEBUG_COMMAND, 32'd0));
      frames.push_back(frame_of(slice, 0, REG_DEBUG_DATA, 32'd0));
      ring_batch(frames, values);
      done = values.size() == 5 && !values[3][0];
      if (done) values = values[3:4];
      for (int attempt = 0; attempt < 20 && !done; attempt++) begin
        frames.delete();
        frames.push_back(frame_of(slice, 0, REG_DEBUG_COMMAND, 32'd0));
        frames.push_back(frame_of(slice, 0, REG_DEBUG_DATA, 32'd0));
        ring_batch(frames, values);
        done = values.size() == 2 && !values[0][0];
      end
      if (!check(done && !values[0][1])) begin
        error($sformatf("slice %0d debug read of set %0d way %0d not done or refused", slice, set, way));
        entry = 'x;
      end else begin
        entry = values[1];
      end
    endtask

    static task automatic expect_entry(int slice, int set, int way, logic [31:0] want, string what);
      logic [31:0] value;
      debug_read(slice, set, way, value);
      if (!check(value == want))
        error($sformatf("slice %0d set %0d way %0d %s reads %h, expected %h", slice, set, way, what, value, want));
    endtask

    // Every way of a set against the filter model
    static task automatic compare_set(int slice, int set, string what);
      for (int way = 0; way < 8; way++) expect_entry(slice, set, way, filter.get(slice, set, way), what);
    endtask

    static task automatic stop_slice(int slice, bit stop);
      ring_write(slice, REG_CONTROL, {31'd0, stop});
      if (stop) ring_poll(slice, REG_STATUS, 32'h2, 32'h2, 40, $sformatf("slice %0d STOPPED", slice));
    endtask

    // RING BATCHES
    static function automatic frame_t frame_of(int node, bit write, int address, logic [31:0] data);
      frame_t frame;
      frame.node = node;
      frame.write = write;
      frame.address = address;
      frame.data = data;
      return frame;
    endfunction

    // Frames sent back to back, one to each slice, come back in order.
    static task automatic ring_batch(frame_t frames[$], output logic [31:0] values[$], input bit want_done = 1);
      logic [47:0] frame;
      int waited;
      values.delete();
      while (ring_busy) @(posedge ring_clock);
      ring_busy = 1;
      foreach (frames[index]) begin
        ring_frames++;
        ring_tx.push_back({3'b000, frames[index].write, frames[index].node[3:0]});
        ring_tx.push_back(frames[index].address[7:0]);
        for (int byte_index = 0; byte_index < 4; byte_index++) ring_tx.push_back(frames[index].data[8*byte_index +: 8]);
      end
      waited = 0;
      while (ring_rx.size() < frames.size() && waited < RING_TIMEOUT + 6 * frames.size()) begin
        @(posedge ring_clock);
        waited++;
      end
      if (!check(ring_rx.size() == frames.size()))
        error($sformatf("%0d of %0d frames sent back to back came back", ring_rx.size(), frames.size()));
      foreach (frames[index]) begin
        if (ring_rx.size() == 0) break;
        frame = ring_rx.pop_front();
        values.push_back(frame[47:16]);
        if (!check(frame[3:0] == frames[index].node[3:0] && frame[4] == frames[index].write && frame[15:8] == frames[index].address[7:0]
                   && frame[6:5] == (want_done ? 2'b01 : 2'b00)))
          error($sformatf("ring frame %0d of a batch to node %0d register %h came back as %h", index, frames[index].node, frames[index].address, frame));
      end
      ring_rx.delete();
      ring_busy = 0;
    endtask

    static task automatic ring_all_write(int address, logic [31:0] data[SLICES]);
      frame_t frames[$];
      frame_t frame;
      logic [31:0] values[$];
      for (int slice = 0; slice < SLICES; slice++) begin
        frame.node = slice;
        frame.write = 1;
        frame.address = address;
        frame.data = data[slice];
        frames.push_back(frame);
      end
      ring_batch(frames, values);
    endtask

    static task automatic ring_all_read(int address, output logic [31:0] values[$]);
      frame_t frames[$];
      frame_t frame;
      for (int slice = 0; slice < SLICES; slice++) begin
        frame.node = slice;
        frame.write = 0;
        frame.address = address;
        frame.data = $urandom;
        frames.push_back(frame);
      end
      ring_batch(frames, values);
    endtask

    static task automatic ring_all_poll(int address, logic [31:0] mask, logic [31:0] want[SLICES], int tries, string what);
      logic [31:0] values[$];
      bit matched;
      for (int attempt = 0; attempt < tries; attempt++) begin
        ring_all_read(address, values);
        matched = values.size() == SLICES;
        foreach (values[slice]) if ((values[slice] & mask) != want[slice]) matched = 0;
        if (matched) begin
          void'(check(1));
          return;
        end
      end
      foreach (values[slice])
        if (!check((values[slice] & mask) == want[slice]))
          error($sformatf("%s: slice %0d register %h reads %h, expected %h under mask %h", what, slice, address, values[slice], want[slice], mask));
    endtask

    static task automatic stop_all(bit stop);
      logic [31:0] data[SLICES];
      logic [31:0] want[SLICES];
      for (int slice = 0; slice < SLICES; slice++) begin
        data[slice] = {31'd0, stop};
        want[slice] = {30'd0, stop, 1'b1};
      end
      ring_all_write(REG_CONTROL, data);
      if (stop) ring_all_poll(REG_STATUS, 32'h3, want, 40, "every slice STOPPED");
    endtask

    // One raw entry written in every slice through the debug path
    static task automatic debug_write_all(int set[SLICES], int way[SLICES], logic [31:0] entry[SLICES]);
      frame_t frames[$];
      logic [31:0] values[$];
      logic [31:0] want[SLICES];
      for (int slice = 0; slice < SLICES; slice++) begin
        frames.push_back(frame_of(slice, 1, REG_DEBUG_INDEX, {21'd0, way[slice][2:0], set[slice][7:0]}));
        frames.push_back(frame_of(slice, 1, REG_DEBUG_DATA, entry[slice]));
        frames.push_back(frame_of(slice, 1, REG_DEBUG_COMMAND, 32'd2));
        want[slice] = 32'd0;
      end
      ring_batch(frames, values);
      ring_all_poll(REG_DEBUG_COMMAND, 32'h3, want, 20, "debug write in every slice done and taken");
      for (int slice = 0; slice < SLICES; slice++) filter.debug_write(slice, set[slice], way[slice], entry[slice]);
    endtask

    static task automatic debug_read_all(int set[SLICES], int way[SLICES], output logic [31:0] entry[$]);
      frame_t frames[$];
      logic [31:0] values[$];
      logic [31:0] want[SLICES];
      for (int slice = 0; slice < SLICES; slice++) begin
        frames.push_back(frame_of(slice, 1, REG_DEBUG_INDEX, {21'd0, way[slice][2:0], set[slice][7:0]}));
        frames.push_back(frame_of(slice, 1, REG_DEBUG_COMMAND, 32'd1));
        want[slice] = 32'd0;
      end
      ring_batch(frames, values);

      // Each DEBUG_DATA frame follows its slice's DEBUG_COMMAND frame, so the
      // data read counts once that command read shows the result copied.
      entry.delete();
      for (int attempt = 0; attempt < 20 && entry.size() == 0; attempt++) begin
        frames.delete();
        for (int slice = 0; slice < SLICES; slice++) begin
          frames.push_back(frame_of(slice, 0, REG_DEBUG_COMMAND, 32'd0));
          frames.push_back(frame_of(slice, 0, REG_DEBUG_DATA, 32'd0));
        end
        ring_batch(frames, values);
        if (values.size() == 2 * SLICES) begin
          for (int slice = 0; slice < SLICES; slice++) if (values[2 * slice][1:0] != 2'b00) values.delete();
          if (values.size() == 2 * SLICES)
            for (int slice = 0; slice < SLICES; slice++) entry.push_back(values[2 * slice + 1]);
        end
      end
      if (!check(entry.size() == SLICES)) error("debug read in every slice not done and taken after 20 polls");
    endtask

    // BATCHED STEPS
    // Requests on different lines, issued together and predicted in list
    // order. Lines of one set may meet in any order, so a batch holds only
    // work whose outcome does not depend on that order.
    static task automatic batch(operation_t operations[$]);
      outcome_t out;
      message_t expected[CLUSTERS][$];
      host_request requests[$];
      host_request request;
      fill_command_t command;
      longint start;
      bit waiting;
      foreach (operations[index]) begin
        if (operations[index].kind == HOST_READ || operations[index].kind == HOST_WRITE) begin
          out = filter.host(operations[index].kind == HOST_WRITE, operations[index].line);
          request = make_request(operations[index].kind == HOST_WRITE, operations[index].line);
          if (filter_known && out.certain) request.expected_snoop = out.snoop;
          requests.push_back(request);
        end else begin
          out = filter.fill(operations[index].cluster, operations[index].kind == FILL_EXCLUSIVE, operations[index].line);
          expected[operations[index].cluster].push_back(message(out.grant, operations[index].line));
        end
        for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
          if (out.recall[cluster] >= 0) expected[cluster].push_back(message(out.recall[cluster], operations[index].line));
          if (out.evict && out.victim_holders[cluster]) expected[cluster].push_back(message(RECALL_INV, out.victim));
        end
      end
      mark_messages();
      foreach (requests[index]) issue(requests[index], 0, 0);
      foreach (operations[index]) begin
        if (operations[index].kind == FILL_SHARED || operations[index].kind == FILL_EXCLUSIVE) begin
          command.line = operations[index].line;
          command.excl = operations[index].kind == FILL_EXCLUSIVE;
          command.not_before = 0;
          fill_commands[operations[index].cluster].push_back(command);
        end
      end
      start = cycle;
      do begin
        @(posedge core_clock);
        waiting = reference.outstanding() > 0 || link_queue.size() > 0;
        foreach (operations[index])
          if ((operations[index].kind == FILL_SHARED || operations[index].kind == FILL_EXCLUSIVE)
              && (fill_commands[operations[index].cluster].size() > 0 || coherence.fill_pending(operations[index].cluster, operations[index].line)))
            waiting = 1;
      end while (waiting && cycle - start < 20000);
      if (!check(!waiting)) error("batch: requests or fills not done after 20000 cycles");
      if (filter_known) compare_messages(expected, "batch", -1);
    endtask

    // TRAFFIC
    static function automatic logic [33:0] fresh_line(int slice_mask);
      int slice;
      do slice = random_range(0, SLICES - 1); while (!slice_mask[slice]);
      return line_at(slice, random_range(0, 255), 23'h100000 | 23'($urandom % 23'h0fffff));
    endfunction

    static function automatic void build_pool(output logic [33:0] pool[$], input int per_slice, input int sets, input int slice_mask, input int tag_base);
      pool.delete();
      for (int slice = 0; slice < SLICES; slice++) begin
        if (!slice_mask[slice]) continue;
        for (int index = 0; index < per_slice; index++)
          pool.push_back(line_at(slice, 16 * slice + index % sets + 100, 23'(tag_base + index)));
      end
    endfunction

    static task automatic random_traffic(int count, int write_percent, logic [33:0] pool[$], int pool_percent, int slice_mask, int max_outstanding);
      host_request request;
      logic [33:0] line;
      filter_known = 0;
      traffic_running++;
      for (int index = 0; index < count && !stop_request && !traffic_halt; index++) begin
        while (link_queue.size() >= 4 || reference.outstanding() >= max_outstanding) @(posedge core_clock);
        if (traffic_halt) break;
        if (pool.size() > 0 && chance(pool_percent)) line = pool[random_range(0, pool.size() - 1)];
        else line = fresh_line(slice_mask);
        request = make_request(chance(write_percent), line);
        issue(request);
      end
      traffic_running--;
    endtask

    static function automatic void traffic_settings(int level);
      fabric_ready_percent = level > 0 ? 85 : 100;
      fabric_gap_percent = level > 0 ? 30 : 0;
      fabric_error_percent = level > 0 ? 2 : 0;
      fabric_write_latency_min = 10;
      fabric_write_latency_max = level > 0 ? 160 : 40;
      recall_delay_min = 1;
      recall_delay_max = level > 0 ? 40 : 10;
      grant_delay_min = 1;
      grant_delay_max = level > 0 ? 8 : 2;
      drop_percent = level > 0 ? 2 : 0;
      drop_exclusive_percent = 30;
      write_percent = level > 0 ? 3 : 0;
      link_gap_percent = level > 0 ? 20 : 0;
      link_beat_gap_percent = level > 0 ? 20 : 0;
      rsp_ready_percent = level > 0 ? 80 : 100;
    endfunction

    // TESTS
    static task automatic ring_basics();
      logic [31:0] value;
      logic [31:0] values[$];
      logic [31:0] want_status[SLICES];
      logic [7:0] flags;
      logic [47:0] frame;
      logic [47:0] want;
      ring_read(TOP_NODE, REG_ID, value);
      if (!check(value == 32'd8)) error($sformatf("top ID reads %h", value));
      ring_poll(TOP_NODE, REG_STATUS, 32'h1ff, 32'h1ff, 10, "top STATUS after reset");
      ring_all_read(REG_ID, values);
      foreach (values[slice])
        if (!check(values[slice] == {16'd0, 8'(TRACKER_ENTRIES), 5'd0, 3'(slice)}))
          error($sformatf("slice %0d ID reads %h", slice, values[slice]));
      for (int slice = 0; slice < SLICES; slice++) want_status[slice] = 32'h1;
      ring_all_poll(REG_STATUS, 32'h3, want_status, 10, "every slice's STATUS after reset");
      ring_write(3, REG_DEBUG_INDEX, 32'h0000_05a5);
      ring_read(3, REG_DEBUG_INDEX, value);
      if (!check(value[10:0] == 11'h5a5)) error($sformatf("slice 3 DEBUG_INDEX reads %h after writing 5a5", value));

      // Refused and unaddressed frames
      ring_frame(2, 1, REG_ID, 32'h1234_5678, flags, value);
      if (!check(flags[5] == 0 && flags[6] == 1)) error($sformatf("write to slice 2 ID: done %0d error %0d", flags[5], flags[6]));
      ring_frame(TOP_NODE, 0, 8'h7e, 0, flags, value);
      if (!check(flags[6] == 1)) error($sformatf("read of top register 7e: done %0d error %0d", flags[5], flags[6]));
      ring_frame(12, 0, REG_ID, 0, flags, value);
      if (!check(flags[5] == 0 && flags[6] == 0)) error($sformatf("frame to node 12: done %0d error %0d", flags[5], flags[6]));

      // Frames back to back leave in the order they entered
      ring_busy = 1;
      for (int index = 0; index < 5; index++) begin
        ring_tx.push_back({4'b0000, index == 4 ? TOP_NODE[3:0] : 4'(2 * index + 1)});
        ring_tx.push_back(REG_ID);
        for (int byte_index = 0; byte_index < 4; byte_index++) ring_tx.push_back(8'h00);
      end
      for (int waited = 0; waited < RING_TIMEOUT && ring_rx.size() < 5; waited++) @(posedge ring_clock);
      if (!check(ring_rx.size() == 5)) error($sformatf("%0d of 5 frames sent back to back came back", ring_rx.size()));
      for (int index = 0; index < 5 && ring_rx.size() > 0; index++) begin
        frame = ring_rx.pop_front();
        if (index == 4) want = {32'd8, REG_ID[7:0], 4'b0010, TOP_NODE[3:0]};
        else want = {16'd0, 8'(TRACKER_ENTRIES), 5'd0, 3'(2 * index + 1), REG_ID[7:0], 4'b0010, 4'(2 * index + 1)};
        if (!check(frame == want)) error($sformatf("frame %0d of a back-to-back burst came back as %h, expected %h", index, frame, want));
      end
      ring_rx.delete();
      ring_busy = 0;
    endtask

    // Four recalls held in the queue of every cluster and let go together,
    // so that sixteen acknowledgments for one slice arrive in four cycles.
    // Four rounds move the slice's round-robin start.
    static task automatic acknowledgment_bursts();
      operation_t operation;
      operation_t operations[$];
      logic [33:0] lines[$];
      host_request writes[$];
      message_t expected[CLUSTERS][$];
      bit held;
      for (int round = 0; round < 4; round++) begin
        lines.delete();
        operations.delete();
        for (int index = 0; index < 4; index++) lines.push_back(line_at(2, 190 + index, 23'(23'h5160 + round)));
        for (int cluster = 0; cluster < CLUSTERS; cluster++)
          foreach (lines[index]) begin
            operation.kind = FILL_SHARED;
            operation.cluster = cluster;
            operation.line = lines[index];
            operations.push_back(operation);
          end
        batch(operations);

        // Grants taken and their credits home before the queues are held
        repeat (30) @(posedge core_clock);
        mark_messages();
        for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
          recall_queue_hold[cluster] = 1;
          expected[cluster].delete();
        end
        writes.delete();
        foreach (lines[index]) begin
          writes.push_back(predicted(1, lines[index]));
          issue(writes[index], 0, 0);
          for (int cluster = 0; cluster < CLUSTERS; cluster++) expected[cluster].push_back(message(RECALL_INV, lines[index]));
        end
        held = 0;
        for (int waited = 0; waited < 500 && !held; waited++) begin
          @(posedge core_clock);
          held = 1;
          for (int cluster = 0; cluster < CLUSTERS; cluster++) if (received[cluster].size() - marks[cluster] < 4) held = 0;
        end
        if (!check(held)) error("acknowledgment bursts: four recalls did not reach every cluster's queue");
        for (int cluster = 0; cluster < CLUSTERS; cluster++) recall_queue_hold[cluster] = 0;
        foreach (writes[index]) wait_answer(writes[index]);
        compare_messages(expected, "acknowledgment bursts", -1);
      end
    endtask

    static task automatic test_smoke();
      logic [33:0] line_a;
      logic [33:0] line_b;
      logic [33:0] line_c;
      logic [33:0] line_d;
      logic [33:0] line_e;
      logic [33:0] pool[$];
      host_request request;
      traffic_settings(0);
      ring_basics();

      // Uncontended, recall-free: link to fabric port within 9 cycles
      host(0, line_at(0, 5, 23'h1234), 9);
      host(1, line_at(1, 6, 23'h2345), 9);
      host(0, line_at(1, 6, 23'h2345), 9);
      host(1, line_at(7, 200, 23'h3456), 9);
      host(0, line_at(7, 200, 23'h3456), 9);

      // Shared fill, then host read and write
      line_a = line_at(2, 10, 23'h40);
      step_fill(0, 0, line_a);
      host(0, line_a);
      host(1, line_a);
      host(0, line_a);

      // Exclusive owner recalled by a read, then fills of other clusters
      line_b = line_at(3, 11, 23'h41);
      step_fill(1, 1, line_b);
      host(0, line_b);
      host(0, line_b);
      step_fill(2, 1, line_b);
      step_fill(3, 0, line_b);
      host(1, line_b);
      host(0, line_b);

      // Fills of one cluster on its own line
      line_c = line_at(4, 12, 23'h42);
      step_fill(0, 1, line_c);
      step_fill(0, 1, line_c);
      step_fill(0, 0, line_c);
      step_fill(0, 1, line_c);
      host(1, line_c);

      // Several sharers, then an exclusive fill and a host read
      line_d = line_at(5, 13, 23'h43);
      step_fill(1, 0, line_d);
      step_fill(2, 0, line_d);
      step_fill(3, 0, line_d);
      step_fill(0, 1, line_d);
      host(0, line_d);
      host(1, line_d);

      // Fabric errors on a read and a write
      line_e = line_at(6, 14, 23'h44);
      fabric_error_line[line_e] = 1;
      host(0, line_e);
      fabric_error_line[line_e] = 1;
      host(1, line_e);
      host(0, line_e);

      error_among_reads();
      late_second_beat();
      recall_after_silent_drop();
      configure_every_slice();
      filter_address_sweep();
      acknowledgments_together();
      acknowledgment_bursts();

      // Mixed traffic on every slice
      build_pool(pool, 2, 2, 8'hff, 23'h50);
      random_traffic(120, 40, pool, 50, 8'hff, 32);
      drain(6000);
    endtask

    // Every slice stopped, given a filter entry through the debug path, read
    // back, and run again; host requests then see the entry.
    static task automatic configure_every_slice();
      int set[SLICES];
      int way[SLICES];
      logic [31:0] entry[SLICES];
      logic [31:0] values[$];
      logic [33:0] line[SLICES];
      host_request held[SLICES];
      operation_t operation;
      operation_t operations[$];
      for (int slice = 0; slice < SLICES; slice++) begin
        set[slice] = 200 + 7 * slice;
        way[slice] = slice;
        line[slice] = line_at(slice, set[slice], 23'(23'h3ff0 + slice));
        entry[slice] = ha_filter::make(tag_of(line[slice]), 4'b0001 << (slice % CLUSTERS), STATE_SHARED, slice[0]);
      end
      stop_all(1);

      // A stopped slice takes no new host request
      for (int slice = 0; slice < SLICES; slice++) begin
        held[slice] = make_request(0, line_at(slice, 3, 23'h3f00));
        held[slice].expected_snoop = SNOOP_NONE;
        issue(held[slice], 0, 0);
      end
      debug_write_all(set, way, entry);
      debug_read_all(set, way, values);
      foreach (values[slice])
        if (!check(values[slice] == entry[slice]))
          error($sformatf("slice %0d debug read of set %0d way %0d gives %h, written %h", slice, set[slice], way[slice], values[slice], entry[slice]));
      for (int slice = 0; slice < SLICES; slice++)
        if (!check(!held[slice].answered)) error($sformatf("slice %0d answered a host request while stopped", slice));
      stop_all(0);
      for (int slice = 0; slice < SLICES; slice++) wait_answer(held[slice]);

      // The entries written act as shared copies of their clusters
      for (int pass = 0; pass < 3; pass++) begin
        operations.delete();
        for (int slice = 0; slice < SLICES; slice++) begin
          operation.kind = pass == 1 ? HOST_WRITE : HOST_READ;
          operation.cluster = 0;
          operation.line = line[slice];
          operations.push_back(operation);
        end
        batch(operations);
      end

      // DEBUG_DATA keeps the entry read while requests use the filter
      ring_all_read(REG_DEBUG_DATA, values);
      foreach (values[slice])
        if (!check(values[slice] == entry[slice]))
          error($sformatf("slice %0d DEBUG_DATA changed from %h to %h under host traffic", slice, entry[slice], values[slice]));
    endtask

    // Lines shared by all four clusters in every slice, then written, with
    // the clusters' recall handling in step so that their acknowledgments
    // for one slice arrive in the same cycles.
    static task automatic acknowledgments_together();
      operation_t operation;
      operation_t operations[$];
      logic [33:0] lines[$];
      int saved_min;
      int saved_max;
      saved_min = recall_delay_min;
      saved_max = recall_delay_max;
      recall_delay_min = 4;
      recall_delay_max = 4;
      for (int slice = 0; slice < SLICES; slice++)
        for (int index = 0; index < 6; index++) lines.push_back(line_at(slice, 180 + index, 23'h5151));
      for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
        operations.delete();
        foreach (lines[index]) begin
          operation.kind = FILL_SHARED;
          operation.cluster = cluster;
          operation.line = lines[index];
          operations.push_back(operation);
        end
        batch(operations);
      end
      operations.delete();
      foreach (lines[index]) begin
        operation.kind = HOST_WRITE;
        operation.cluster = 0;
        operation.line = lines[index];
        operations.push_back(operation);
      end
      batch(operations);
      recall_delay_min = saved_min;
      recall_delay_max = saved_max;
    endtask

    // Pairs of sets that differ in one address bit, each filled in all eight
    // ways in every slice, so that a filter address fault merges two sets.
    static task automatic filter_address_sweep();
      operation_t operation;
      operation_t operations[$];
      logic [33:0] lines[$];
      int base;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        lines.delete();
        for (int slice = 0; slice < SLICES; slice++) begin
          base = (8'h5a + 37 * slice + 11 * bit_index) & 8'hff;
          for (int index = 0; index < 8; index++) begin
            lines.push_back(line_at(slice, base, 23'(23'h8000 + 16 * bit_index + index)));
            lines.push_back(line_at(slice, base ^ (1 << bit_index), 23'(23'h8008 + 16 * bit_index + index)));
          end
        end
        // Exclusive fills, the same lines taken over by the next cluster, then host reads and writes
        for (int pass = 0; pass < 4; pass++) begin
          operations.delete();
          foreach (lines[index]) begin
            operation.kind = pass < 2 ? FILL_EXCLUSIVE : (pass == 2 ? HOST_READ : HOST_WRITE);
            operation.cluster = (index + (pass == 1 ? 1 : 0)) % CLUSTERS;
            operation.line = lines[index];
            operations.push_back(operation);
          end
          batch(operations);
        end
      end
    endtask

    // +requests=N, +lines=N and +fills=N lengthen the run, narrow its pool or
    // raise the fill rate, for exploration outside the standard runs.
    static task automatic test_random();
      logic [33:0] pool[$];
      int requests;
      int lines;
      int fills;
      if (!$value$plusargs("requests=%d", requests)) requests = 1500;
      if (!$value$plusargs("fills=%d", fills)) fills = 4;
      if (!$value$plusargs("lines=%d", lines)) lines = 6;
      if (requests > 1500) max_cycles = 80 * requests;
      traffic_settings(1);
      build_pool(pool, lines, 2, 8'hff, 23'h60);
      fill_pool = pool;
      fill_percent = fills;
      fill_excl_percent = 50;
      random_traffic(requests, 40, pool, 60, 8'hff, 48);
      drain(20000);
    endtask

    // Pairs of requests to one line, the second taken at a sweep of offsets
    // around the completion of the first, so that a wake-up falls in every
    // cycle of the follower's path through the pipeline.
    static task automatic offset_round(int holder_kind, int base);
      host_request first[SLICES];
      host_request second[SLICES];
      host_request third[SLICES];
      logic [33:0] line[SLICES];
      longint start[SLICES];
      longint follower_cycle;
      bit sent[SLICES];
      int waited;
      for (int slice = 0; slice < SLICES; slice++) begin
        line[slice] = line_at(slice, random_range(0, 255), 23'h200000 | 23'($urandom % 23'h0fffff));
        first[slice] = make_request(holder_kind == 1, line[slice]);
        issue(first[slice], slice == 0 ? 0 : 1, 0);
        sent[slice] = 0;
        start[slice] = -1;
      end
      waited = 0;
      while (waited < 400) begin
        @(posedge core_clock);
        waited++;
        for (int slice = 0; slice < SLICES; slice++) begin
          if (start[slice] < 0 && first[slice].accepted) start[slice] = first[slice].accept_cycle;
          if (!sent[slice] && start[slice] >= 0 && cycle >= start[slice] + base + slice) begin
            // Holder kind 2 is a read followed by a fill of its line
            if (holder_kind == 2) push_fill(slice % CLUSTERS, line[slice], 0, 0);
            else second[slice] = make_request(holder_kind != 1, line[slice]);
            third[slice] = make_request(holder_kind == 1, line[slice]);
            if (holder_kind != 2) issue(second[slice], 0, 0);
            issue(third[slice], 0, 0);
            sent[slice] = 1;
          end
        end
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        wait_answer(first[slice]);
        if (sent[slice]) begin
          if (holder_kind == 2) begin
            wait_granted(slice % CLUSTERS, line[slice]);
            follower_cycle = fill_sent_cycle[{2'(slice % CLUSTERS), line[slice]}];
          end else begin
            wait_answer(second[slice]);
            follower_cycle = second[slice].accept_cycle;
          end
          wait_answer(third[slice]);
          if (first[slice].fabric_done) offset_seen[int'(follower_cycle - first[slice].fabric_end_cycle)] = 1;
        end else begin
          error($sformatf("same_line: follower for slice %0d was never sent", slice));
        end
      end
    endtask

    static function automatic void check_offsets(string holder);
      string list;
      int missing;
      missing = 0;
      list = "";
      foreach (offset_seen[offset]) list = {list, $sformatf(" %0d", offset)};
      for (int offset = -12; offset <= 6; offset++) if (!offset_seen.exists(offset)) missing++;
      if (!check(missing == 0))
        error($sformatf("same_line: %0d offsets from -12 to 6 after a %s holder were not reached; reached:%s", missing, holder, list));
    endfunction

    static task automatic test_same_line();
      logic [33:0] lines[$];
      traffic_settings(0);
      fill_behind_older_write();
      read_write_read_of_owned_line();
      fill_beside_acknowledgment();
      grant_and_recall_queued();
      write_response_later_than_fill();
      drain(6000);
      fabric_write_latency_min = 40;
      fabric_write_latency_max = 40;

      // Read holder: the follower is taken from 12 cycles before the holder's
      // last fabric beat to 6 cycles after it
      offset_seen.delete();
      for (int round = 0; round < 3; round++) offset_round(0, 88 + 8 * round);
      check_offsets("read");

      // Write holder, whose end is the fabric's write response
      offset_seen.delete();
      for (int round = 0; round < 3; round++) offset_round(1, 36 + 8 * round);
      check_offsets("write");

      // Read holder, with a fill of its line as the follower
      offset_seen.delete();
      for (int round = 0; round < 3; round++) offset_round(2, 88 + 8 * round);
      check_offsets("read, fill follower");
      drain(4000);

      // Bursts on one line a slice, with fills from every cluster
      traffic_settings(1);
      fabric_error_percent = 0;
      for (int slice = 0; slice < SLICES; slice++) lines.push_back(line_at(slice, 40 + slice, 23'h77));
      fill_pool = lines;
      fill_percent = 6;
      for (int burst = 0; burst < 3; burst++) begin
        for (int slice = 0; slice < SLICES; slice++)
          for (int index = 0; index < 10; index++) issue(make_request(chance(50), lines[slice]), 0, -1);
        repeat (200) @(posedge core_clock);
      end
      drain(20000);
    endtask

    // One hot line in every slice, so that each tracker fills with entries
    // parked on it while fills of that line arrive from every cluster.
    static task automatic test_hot_line();
      logic [33:0] hot[SLICES];
      logic [33:0] others[SLICES][8];
      traffic_settings(1);
      fabric_error_percent = 0;
      fill_pool.delete();
      for (int slice = 0; slice < SLICES; slice++) begin
        hot[slice] = line_at(slice, 90, 23'h91);
        for (int index = 0; index < 8; index++) others[slice][index] = line_at(slice, 91 + index, 23'h92);
        fill_pool.push_back(hot[slice]);
      end
      full_tracker_on_one_line();
      fill_percent = 8;
      filter_known = 0;

      // Three times the tracker on each hot line, with other lines of the slice between
      for (int index = 0; index < 3 * TRACKER_ENTRIES; index++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          while (link_queue.size() >= 16) @(posedge core_clock);
          issue(make_request(chance(50), hot[slice]), 0, -1);
          if (index % 6 == 5) issue(make_request(chance(50), others[slice][index % 8]), 0, -1);
        end
      end
      drain(40000);

      // Writes then reads
      fill_percent = 4;
      for (int index = 0; index < 2 * TRACKER_ENTRIES; index++)
        for (int slice = 0; slice < SLICES; slice++) issue(make_request(1, hot[slice]), 0, 0);
      for (int index = 0; index < TRACKER_ENTRIES; index++)
        for (int slice = 0; slice < SLICES; slice++) issue(make_request(0, hot[slice]), 0, 0);
      drain(40000);
    endtask

    // A host write to a victim's line, sent while the eviction waits for a
    // slow cluster's acknowledgment, must wait for the eviction and then
    // find the line gone from the filter.
    static task automatic victim_waits();
      logic [33:0] lines[$];
      outcome_t fill_out;
      outcome_t host_out;
      message_t expected[CLUSTERS][$];
      fill_command_t command;
      host_request request;
      bit recalled;
      for (int index = 0; index < 9; index++) lines.push_back(line_at(3, 78, 23'(23'h3a0 + index)));
      for (int way = 0; way < 8; way++) step_fill(way == 0 ? 3 : 0, 0, lines[way]);
      cluster_slow[3] = 300;
      fill_out = filter.fill(1, 1, lines[8]);
      host_out = filter.host(1, lines[0]);
      if (!check(fill_out.evict && fill_out.victim == lines[0] && host_out.snoop == SNOOP_NONE))
        error("fill_evict: the filter model does not evict the slow cluster's line");
      mark_messages();
      command.line = lines[8];
      command.excl = 1;
      command.not_before = 0;
      fill_commands[1].push_back(command);
      recalled = 0;
      for (int waited = 0; waited < 2000 && !recalled; waited++) begin
        @(posedge core_clock);
        for (int index = marks[3]; index < received[3].size(); index++)
          if (received[3][index].kind == RECALL_INV && received[3][index].line == lines[0]) recalled = 1;
      end
      if (!check(recalled)) error("fill_evict: the victim's holder got no recall");
      request = make_request(1, lines[0]);
      request.expected_snoop = host_out.snoop;
      issue(request, 0, 0);
      wait_answer(request, 3000);
      wait_granted(1, lines[8]);
      if (!check(request.fabric_cycle > received[3][marks[3]].cycle))
        error("fill_evict: host write reached the fabric before the victim's holder was recalled");
      expected[3].push_back(message(RECALL_INV, lines[0]));
      expected[1].push_back(message(GRANT_E, lines[8]));
      compare_messages(expected, "host write to a victim's line", 1);
      cluster_slow[3] = 0;
    endtask

    // MODEL SCENARIOS
    // The bench scenarios of the protocol models' notes. Each runs as
    // several instances side by side, one per slice and set, to sweep its
    // offset in one pass.
    static function automatic void push_fill(int cluster, logic [33:0] line, bit excl, longint not_before);
      fill_command_t command;
      command.line = line;
      command.excl = excl;
      command.not_before = not_before;
      fill_commands[cluster].push_back(command);
    endfunction

    static task automatic wait_cluster_work(int limit = 6000);
      bit busy;
      longint start;
      start = cycle;
      do begin
        @(posedge core_clock);
        busy = coherence.outstanding_fills() > 0;
        for (int cluster = 0; cluster < CLUSTERS; cluster++)
          if (fill_commands[cluster].size() > 0 || cluster_actions[cluster].size() > 0) busy = 1;
      end while (busy && cycle - start < limit);
      if (!check(!busy)) error("fills or cluster actions not done");
    endtask

    static function automatic int message_index(int cluster, int kind, logic [33:0] line, int from);
      for (int index = from; index < received[cluster].size(); index++)
        if (received[cluster][index].kind == kind && received[cluster][index].line == line) return index;
      return -1;
    endfunction

    static function automatic longint grant_cycle(int cluster, logic [33:0] line, int from);
      int index;
      index = message_index(cluster, GRANT_S, line, from);
      if (index < 0) index = message_index(cluster, GRANT_E, line, from);
      return index < 0 ? -1 : received[cluster][index].cycle;
    endfunction

    static function automatic host_request predicted(bit write, logic [33:0] line);
      outcome_t out;
      host_request request;
      out = filter.host(write, line);
      request = make_request(write, line);
      if (filter_known && out.certain) request.expected_snoop = out.snoop;
      return request;
    endfunction

    static function automatic void action(int cluster, logic [33:0] line, bit drop);
      cluster_action_t item;
      item.line = line;
      item.drop = drop;
      cluster_actions[cluster].push_back(item);
    endfunction

    // Two fills into an empty set, the second 0 to 7 cycles after the first
    static task automatic two_fills_into_empty_set();
      logic [33:0] first[SLICES];
      logic [33:0] second[SLICES];
      int set[SLICES];
      int way[SLICES];
      logic [31:0] way0[$];
      logic [31:0] way1[$];
      logic [31:0] want_first;
      logic [31:0] want_second;
      longint start;
      operation_t operation;
      operation_t operations[$];
      start = cycle + 20;
      mark_messages();
      for (int slice = 0; slice < SLICES; slice++) begin
        set[slice] = 20;
        first[slice] = line_at(slice, 20, 23'h2a0);
        second[slice] = line_at(slice, 20, 23'h2a1);
        void'(filter.fill(1, 0, first[slice]));
        void'(filter.fill(0, 0, second[slice]));
        push_fill(1, first[slice], 0, start + 12 * slice);
        push_fill(0, second[slice], 0, start + 12 * slice + slice);
      end
      wait_cluster_work();
      for (int slice = 0; slice < SLICES; slice++)
        if (!check(fill_sent_cycle[{2'd0, second[slice]}] - fill_sent_cycle[{2'd1, first[slice]}] == slice))
          error($sformatf("two fills: slice %0d fills went %0d cycles apart, not %0d", slice,
                          fill_sent_cycle[{2'd0, second[slice]}] - fill_sent_cycle[{2'd1, first[slice]}], slice));

      // Both lines in two ways of the set, the one that came first with its bit set
      for (int slice = 0; slice < SLICES; slice++) way[slice] = 0;
      debug_read_all(set, way, way0);
      for (int slice = 0; slice < SLICES; slice++) way[slice] = 1;
      debug_read_all(set, way, way1);
      for (int slice = 0; slice < SLICES && way0.size() == SLICES && way1.size() == SLICES; slice++) begin
        want_first = ha_filter::make(tag_of(first[slice]), 4'b0010, STATE_SHARED, 1'b1);
        want_second = ha_filter::make(tag_of(second[slice]), 4'b0001, STATE_SHARED, 1'b0);
        if (!check((way0[slice] == want_first && way1[slice] == want_second)
                   || (way0[slice] == ha_filter::make(tag_of(second[slice]), 4'b0001, STATE_SHARED, 1'b1)
                       && way1[slice] == ha_filter::make(tag_of(first[slice]), 4'b0010, STATE_SHARED, 1'b0))))
          error($sformatf("two fills: slice %0d set 20 holds %h and %h in ways 0 and 1", slice, way0[slice], way1[slice]));
      end

      // Each host write recalls only its own line's cluster
      foreach (first[slice]) begin
        operation.kind = HOST_WRITE;
        operation.cluster = 0;
        operation.line = first[slice];
        operations.push_back(operation);
        operation.line = second[slice];
        operations.push_back(operation);
      end
      batch(operations);
    endtask

    // An eviction of the line of a waiting host write: the write recalls its
    // line once, and the fill behind it takes the freed way without an eviction.
    static task automatic eviction_of_waiting_write();
      logic [33:0] lines[SLICES][9];
      host_request reads[SLICES];
      host_request writes[SLICES];
      outcome_t out;
      message_t expected[CLUSTERS][$];
      int set[SLICES];
      int way[SLICES];
      logic [31:0] entries[$];
      longint start;
      for (int slice = 0; slice < SLICES; slice++) begin
        set[slice] = 21;
        for (int index = 0; index < 9; index++) lines[slice][index] = line_at(slice, 21, 23'(23'h2b0 + index));
        for (int index = 0; index < 8; index++) begin
          void'(filter.fill(0, 0, lines[slice][index]));
          push_fill(0, lines[slice][index], 0, 0);
        end
      end
      wait_cluster_work();
      mark_messages();
      for (int slice = 0; slice < SLICES; slice++) begin
        reads[slice] = predicted(0, lines[slice][0]);
        writes[slice] = predicted(1, lines[slice][0]);
        issue(reads[slice], 0, 0);
        issue(writes[slice], 0, 0);
        expected[0].push_back(message(RECALL_INV, lines[slice][0]));
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        wait_accepted(writes[slice]);
        out = filter.fill(0, 0, lines[slice][8]);
        if (!check(!out.evict)) error("eviction of a waiting write: the filter model evicts");
        push_fill(0, lines[slice][8], 0, cycle + 10);
        expected[0].push_back(message(GRANT_S, lines[slice][8]));
      end
      wait_cluster_work();
      for (int slice = 0; slice < SLICES; slice++) begin
        wait_answer(reads[slice]);
        wait_answer(writes[slice]);
        if (!check(grant_cycle(0, lines[slice][8], marks[0]) > writes[slice].fabric_end_cycle))
          error($sformatf("eviction of a waiting write: slice %0d granted the fill before the write of its set's victim line finished", slice));
      end
      compare_messages(expected, "eviction of the line of a waiting write", -1);

      // The set as the filter model has it, every way
      for (int index = 0; index < 8; index++) begin
        for (int slice = 0; slice < SLICES; slice++) way[slice] = index;
        debug_read_all(set, way, entries);
        foreach (entries[slice])
          if (!check(entries[slice] == filter.get(slice, 21, index)))
            error($sformatf("eviction of a waiting write: slice %0d set 21 way %0d holds %h, expected %h", slice, index,
                            entries[slice], filter.get(slice, 21, index)));
      end
    endtask

    // A host read of a line being evicted from a slow cluster that wrote it,
    // sent 3 to 12 cycles after the evicting fill, so that it reaches the
    // slice after the fill
    static task automatic read_of_line_being_evicted();
      logic [33:0] victim[10];
      logic [33:0] fill_line[10];
      host_request reads[10];
      longint sent[10];
      bit issued[10];
      int slice;
      int set;
      int remaining;
      for (int item = 0; item < 10; item++) begin
        slice = item % SLICES;
        set = item < SLICES ? 22 : 23;
        victim[item] = line_at(slice, set, 23'h2c0);
        fill_line[item] = line_at(slice, set, 23'h2c8);
        void'(filter.fill(1, 1, victim[item]));
        push_fill(1, victim[item], 1, 0);
        action(1, victim[item], 0);
      end
      wait_cluster_work();
      for (int item = 0; item < 10; item++) begin
        slice = item % SLICES;
        set = item < SLICES ? 22 : 23;
        for (int index = 1; index < 8; index++) begin
          void'(filter.fill(0, 0, line_at(slice, set, 23'(23'h2c0 + index))));
          push_fill(0, line_at(slice, set, 23'(23'h2c0 + index)), 0, 0);
        end
      end
      wait_cluster_work();
      for (int item = 0; item < 10; item++) recall_delay_line[victim[item]] = 20;
      mark_messages();
      for (int item = 0; item < 10; item++) begin
        void'(filter.fill(0, 0, fill_line[item]));
        reads[item] = predicted(0, victim[item]);
        push_fill(0, fill_line[item], 0, 0);
        issued[item] = 0;
      end
      remaining = 10;
      for (int waited = 0; waited < 2000 && remaining > 0; waited++) begin
        @(posedge core_clock);
        for (int item = 0; item < 10; item++) begin
          if (!issued[item] && fill_sent_cycle.exists({2'd0, fill_line[item]})
              && cycle >= fill_sent_cycle[{2'd0, fill_line[item]}] + 3 + item) begin
            issue(reads[item], 0, 0);
            issued[item] = 1;
            remaining--;
          end
        end
      end
      wait_cluster_work();
      for (int item = 0; item < 10; item++) begin
        wait_answer(reads[item]);
        if (!check(message_index(1, RECALL_INV, victim[item], marks[1]) >= 0
                   && reads[item].fabric_cycle > received[1][message_index(1, RECALL_INV, victim[item], marks[1])].cycle + 20))
          error($sformatf("read of a line being evicted: line %h read at the fabric in cycle %0d, before its holder acknowledged",
                          victim[item], reads[item].fabric_cycle));
        recall_delay_line.delete(victim[item]);
      end
    endtask

    // A fill behind an older host write of its line, sent 1 to 10 cycles
    // after a host read of another line of the set that recalls its owner
    static task automatic fill_behind_older_write();
      logic [33:0] line_x[10];
      logic [33:0] line_y[10];
      host_request writes[10];
      host_request reads[10];
      message_t expected[CLUSTERS][$];
      int slice;
      int set;
      for (int item = 0; item < 10; item++) begin
        slice = item % SLICES;
        set = item < SLICES ? 30 : 31;
        line_x[item] = line_at(slice, set, 23'h2d0);
        line_y[item] = line_at(slice, set, 23'h2d1);
        void'(filter.fill(0, 1, line_y[item]));
        push_fill(0, line_y[item], 1, 0);
      end
      wait_cluster_work();
      mark_messages();
      for (int item = 0; item < 10; item++) begin
        fabric_write_delay[line_x[item]] = 150;
        recall_delay_line[line_y[item]] = 1 + item % 5;
        writes[item] = predicted(1, line_x[item]);
        reads[item] = predicted(0, line_y[item]);
        void'(filter.fill(0, 0, line_x[item]));
        issue(writes[item], 0, 0);
        issue(reads[item], 0, 0);
        expected[0].push_back(message(RECALL_SHR, line_y[item]));
        expected[0].push_back(message(GRANT_S, line_x[item]));
      end
      for (int item = 0; item < 10; item++) begin
        wait_accepted(reads[item]);
        push_fill(0, line_x[item], 0, reads[item].accept_cycle + 1 + item);
      end
      wait_cluster_work();
      for (int item = 0; item < 10; item++) begin
        wait_answer(writes[item]);
        wait_answer(reads[item]);
        if (!check(grant_cycle(0, line_x[item], marks[0]) > writes[item].fabric_end_cycle))
          error($sformatf("fill behind an older write: line %h granted in cycle %0d, its write answered by the fabric in cycle %0d",
                          line_x[item], grant_cycle(0, line_x[item], marks[0]), writes[item].fabric_end_cycle));
        fabric_write_delay.delete(line_x[item]);
        recall_delay_line.delete(line_y[item]);
      end
      compare_messages(expected, "fill behind an older host write of its line", -1);
    endtask

    // Lines X and Y of one set in every slice. Entry A is a host write of X
    // that missed, held 150 cycles at the fabric. Fills of X and Y come from
    // two clusters 1 to 8 cycles apart, Y first or X first. Y goes into a
    // free way or, with evict set, over a victim whose holder answers after
    // 200 cycles in even slices and 60 in odd ones. X must wait for A on its
    // line and for a fill of Y that came first on its set, and a fill of Y
    // that came second must wait for the parked X.
    // The order between clusters is free, so the order in which the slice
    // took the fills is read from the grants, and the filter model is
    // predicted for both orders and held to the one seen.
    static task automatic fill_behind_write_and_set_writer(bit evict, bit x_first);
      logic [33:0] line_x[SLICES];
      logic [33:0] line_y[SLICES];
      logic [33:0] victim[SLICES][2];
      host_request writes[SLICES];
      ha_filter arrival[2];
      outcome_t fill_y[2][SLICES];
      outcome_t fill_x[2][SLICES];
      int taken[SLICES];
      message_t expected[CLUSTERS][$];
      int set[SLICES];
      int way[SLICES];
      logic [31:0] entries[$];
      longint start;
      longint granted_x;
      longint granted_y;
      longint sent_second;
      longint granted_first;
      longint acknowledged;
      operation_t operation;
      operation_t operations[$];
      int overlapped;
      int in_send_order;
      int b_last;
      int found_x;
      int found_y;
      string what;
      what = evict ? "fill behind a write and an eviction" : "fill behind a write and a set writer";
      what = {what, x_first ? ", X sent first" : ", Y sent first"};
      for (int slice = 0; slice < SLICES; slice++) begin
        set[slice] = evict ? 27 : 26;
        line_x[slice] = line_at(slice, set[slice], 23'(x_first ? 23'h2fa : 23'h2f8));
        line_y[slice] = line_at(slice, set[slice], 23'(x_first ? 23'h2fb : 23'h2f9));
        if (evict)
          for (int index = 0; index < 8; index++) begin
            void'(filter.fill(2 + slice % 2, 0, line_at(slice, set[slice], 23'(23'h2e8 + index))));
            push_fill(2 + slice % 2, line_at(slice, set[slice], 23'(23'h2e8 + index)), 0, 0);
          end
      end
      wait_cluster_work();

      // Host writes of X, then the filter model after Y, X (0) and X, Y (1)
      mark_messages();
      for (int slice = 0; slice < SLICES; slice++) begin
        fabric_write_delay[line_x[slice]] = 150;
        writes[slice] = predicted(1, line_x[slice]);
        issue(writes[slice], 0, 0);
      end
      for (int order = 0; order < 2; order++) begin
        arrival[order] = new();
        arrival[order].word = filter.word;
        arrival[order].unsure = filter.unsure;
        for (int slice = 0; slice < SLICES; slice++) begin
          if (order == 0) fill_y[order][slice] = arrival[order].fill(1, 0, line_y[slice]);
          fill_x[order][slice] = arrival[order].fill(0, 0, line_x[slice]);
          if (order == 1) fill_y[order][slice] = arrival[order].fill(1, 0, line_y[slice]);
        end
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        victim[slice][0] = fill_y[0][slice].victim;
        victim[slice][1] = fill_x[0][slice].victim;
        if (!check(fill_y[0][slice].evict == evict && fill_x[1][slice].evict == evict
                   && (!evict || fill_x[1][slice].victim == victim[slice][0] && fill_y[1][slice].victim == victim[slice][1])))
          error($sformatf("%s: the filter model's victims depend on the fill that takes them", what));
        if (evict) recall_delay_line[victim[slice][0]] = slice % 2 ? 60 : 200;
      end

      for (int slice = 0; slice < SLICES; slice++) wait_accepted(writes[slice]);
      start = writes[SLICES - 1].accept_cycle + 4;
      for (int slice = 0; slice < SLICES; slice++) begin
        push_fill(1, line_y[slice], 0, start + 12 * slice + (x_first ? 1 + slice : 0));
        push_fill(0, line_x[slice], 0, start + 12 * slice + (x_first ? 0 : 1 + slice));
      end
      wait_cluster_work();

      // Order taken by each slice, and the waits that it implies
      overlapped = 0;
      in_send_order = 0;
      b_last = 0;
      for (int slice = 0; slice < SLICES; slice++) begin
        wait_answer(writes[slice]);
        granted_x = grant_cycle(0, line_x[slice], marks[0]);
        granted_y = grant_cycle(1, line_y[slice], marks[1]);
        if (!check(granted_x > 0 && granted_y > 0 && granted_x != granted_y)) begin
          error($sformatf("%s: slice %0d granted X in cycle %0d and Y in cycle %0d", what, slice, granted_x, granted_y));
          continue;
        end
        taken[slice] = granted_x < granted_y ? 1 : 0;
        if (taken[slice] == x_first) in_send_order++;
        sent_second = x_first ? fill_sent_cycle[{2'd1, line_y[slice]}] : fill_sent_cycle[{2'd0, line_x[slice]}];
        granted_first = x_first ? granted_x : granted_y;
        if (sent_second < granted_first) overlapped++;
        if (granted_y > writes[slice].fabric_end_cycle) b_last++;
        if (!check(granted_x > writes[slice].fabric_end_cycle))
          error($sformatf("%s: slice %0d granted X in cycle %0d, its write was answered by the fabric in cycle %0d", what, slice,
                          granted_x, writes[slice].fabric_end_cycle));

        // The first fill taken evicts the slow victim, and its grant follows that acknowledgment
        if (evict) begin
          acknowledged = message_index(2 + slice % 2, RECALL_INV, victim[slice][0], marks[2 + slice % 2]);
          if (acknowledged >= 0) acknowledged = received[2 + slice % 2][acknowledged].cycle + recall_delay_line[victim[slice][0]];
          if (!check(acknowledged >= 0 && (taken[slice] ? granted_x : granted_y) > acknowledged))
            error($sformatf("%s: slice %0d granted its first fill in cycle %0d, before the victim's holder acknowledged", what,
                            slice, taken[slice] ? granted_x : granted_y));
        end

        for (int index = 0; index < 8; index++)
          filter.put(slice, set[slice], index, arrival[taken[slice]].get(slice, set[slice], index),
                     arrival[taken[slice]].is_unsure(slice, set[slice], index));
        expected[1].push_back(message(GRANT_S, line_y[slice]));
        expected[0].push_back(message(GRANT_S, line_x[slice]));
        for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
          if (fill_y[taken[slice]][slice].evict && fill_y[taken[slice]][slice].victim_holders[cluster])
            expected[cluster].push_back(message(RECALL_INV, fill_y[taken[slice]][slice].victim));
          if (fill_x[taken[slice]][slice].evict && fill_x[taken[slice]][slice].victim_holders[cluster])
            expected[cluster].push_back(message(RECALL_INV, fill_x[taken[slice]][slice].victim));
        end
        fabric_write_delay.delete(line_x[slice]);
        if (evict) recall_delay_line.delete(victim[slice][0]);
      end
      compare_messages(expected, what, -1);

      // Second fills that reached the port before the first had its grant,
      // and slices that took the fills in the order they were sent
      if (!check(overlapped >= SLICES / 2))
        error($sformatf("%s: only %0d of %0d second fills were sent before the grant of the first", what, overlapped, SLICES));
      if (!check(in_send_order >= SLICES / 2))
        error($sformatf("%s: only %0d of %0d slices took the fills in the order sent", what, in_send_order, SLICES));

      // X and Y in the two ways that the filter model gives for the order
      // taken, and host writes that then find X and Y held and the victims free
      for (int index = 0; index < 2; index++) begin
        for (int slice = 0; slice < SLICES; slice++) way[slice] = index;
        debug_read_all(set, way, entries);
        foreach (entries[slice])
          if (!check(entries[slice] == filter.get(slice, set[slice], index)))
            error($sformatf("%s: slice %0d set %0d way %0d holds %h, expected %h", what, slice, set[slice], index,
                            entries[slice], filter.get(slice, set[slice], index)));
      end
      operations.delete();
      for (int slice = 0; slice < SLICES; slice++) begin
        found_x = -1;
        found_y = -1;
        for (int index = 0; index < 8; index++) begin
          if (filter.get(slice, set[slice], index)[22:0] == tag_of(line_x[slice])) found_x = index;
          if (filter.get(slice, set[slice], index)[22:0] == tag_of(line_y[slice])) found_y = index;
        end
        if (!check(found_x == taken[slice] ^ 1 && found_y == taken[slice]))
          error($sformatf("%s: the filter model holds X in way %0d and Y in way %0d of slice %0d", what, found_x, found_y, slice));
        operation.kind = HOST_WRITE;
        operation.cluster = 0;
        operation.line = line_x[slice];
        operations.push_back(operation);
        operation.line = line_y[slice];
        operations.push_back(operation);
        if (evict) begin
          operation.line = victim[slice][0];
          operations.push_back(operation);
          operation.line = victim[slice][1];
          operations.push_back(operation);
        end
      end
      batch(operations);
      note($sformatf("%s: %0d of %0d slices took the fills in the order sent, %0d second fills sent before the first grant, Y granted after the write's end in %0d",
                     what, in_send_order, SLICES, overlapped, b_last));
    endtask

    // An evicting fill in every slice behind 0 to 14 host writes held at the
    // fabric, so that evictions start from every tracker entry. The victims
    // are held by clusters 2 and 3 only.
    static task automatic eviction_from_every_entry();
      logic [33:0] lines[SLICES][8];
      host_request writes[$];
      outcome_t out;
      message_t expected[CLUSTERS][$];
      operation_t operation;
      operation_t operations[$];
      logic [33:0] line;
      for (int slice = 0; slice < SLICES; slice++)
        for (int index = 0; index < 8; index++) begin
          lines[slice][index] = line_at(slice, 60, 23'(23'h3c0 + index));
          operation.kind = FILL_SHARED;
          operation.cluster = 2 + index % 2;
          operation.line = lines[slice][index];
          operations.push_back(operation);
        end
      batch(operations);

      for (int busy = 0; busy < TRACKER_ENTRIES; busy++) begin
        mark_messages();
        for (int cluster = 0; cluster < CLUSTERS; cluster++) expected[cluster].delete();
        writes.delete();
        for (int index = 0; index < busy; index++)
          for (int slice = 0; slice < SLICES; slice++) begin
            line = fresh_line(1 << slice);
            fabric_write_delay[line] = 400;
            writes.push_back(predicted(1, line));
            issue(writes[writes.size() - 1], 0, 0);
          end
        foreach (writes[index]) wait_accepted(writes[index]);
        repeat (10) @(posedge core_clock);
        for (int slice = 0; slice < SLICES; slice++) begin
          line = line_at(slice, 60, 23'(23'h3d0 + busy));
          out = filter.fill(2 + busy % 2, 0, line);
          if (!check(out.evict && out.victim_holders[1:0] == 2'b00))
            error($sformatf("eviction from every entry: the filter model gives no eviction of a line of clusters 2 and 3 in slice %0d", slice));
          for (int cluster = 0; cluster < CLUSTERS; cluster++)
            if (out.victim_holders[cluster]) expected[cluster].push_back(message(RECALL_INV, out.victim));
          expected[2 + busy % 2].push_back(message(out.grant, line));
          push_fill(2 + busy % 2, line, 0, 0);
        end
        wait_cluster_work();
        foreach (writes[index]) begin
          wait_answer(writes[index]);
          fabric_write_delay.delete(writes[index].line);
        end
        compare_messages(expected, $sformatf("eviction behind %0d held writes", busy), -1);
      end
    endtask

    // R1, W2 and R3 of a line that a cluster holds exclusive and has written,
    // with its acknowledgment 1 to 20 cycles after the recall
    static task automatic read_write_read_of_owned_line();
      logic [33:0] lines[20];
      host_request requests[$];
      for (int item = 0; item < 20; item++) begin
        lines[item] = line_at(item % SLICES, 32 + item / SLICES, 23'h2e0);
        void'(filter.fill(1, 1, lines[item]));
        push_fill(1, lines[item], 1, 0);
        action(1, lines[item], 0);
      end
      wait_cluster_work();
      for (int item = 0; item < 20; item++) begin
        recall_delay_line[lines[item]] = 1 + item;
        requests.push_back(predicted(0, lines[item]));
        requests.push_back(predicted(1, lines[item]));
        requests.push_back(predicted(0, lines[item]));
        for (int index = 0; index < 3; index++) issue(requests[requests.size() - 3 + index], 0, 0);
      end
      foreach (requests[index]) wait_answer(requests[index]);
      for (int item = 0; item < 20; item++) recall_delay_line.delete(lines[item]);
    endtask

    // A grant and a later recall of its line waiting together in a slow
    // cluster's queue: the grant must come first
    static task automatic grant_and_recall_queued();
      logic [33:0] lines[10];
      host_request writes[10];
      bit issued[10];
      int remaining;
      int grant_index;
      int recall_index;
      cluster_slow[1] = 20;
      mark_messages();
      for (int item = 0; item < 10; item++) begin
        lines[item] = line_at(item % SLICES, 34 + item / SLICES, 23'h2f0);
        push_fill(1, lines[item], 0, 0);
        writes[item] = make_request(1, lines[item]);
        issued[item] = 0;
      end
      remaining = 10;
      for (int waited = 0; waited < 2000 && remaining > 0; waited++) begin
        @(posedge core_clock);
        for (int item = 0; item < 10; item++) begin
          if (!issued[item] && fill_sent_cycle.exists({2'd1, lines[item]})
              && cycle >= fill_sent_cycle[{2'd1, lines[item]}] + 2 + item) begin
            issue(writes[item], 0, 0);
            issued[item] = 1;
            remaining--;
          end
        end
      end
      wait_cluster_work();
      for (int item = 0; item < 10; item++) begin
        wait_answer(writes[item]);
        grant_index = message_index(1, GRANT_S, lines[item], marks[1]);
        recall_index = message_index(1, RECALL_INV, lines[item], marks[1]);
        if (!check(grant_index >= 0 && (recall_index < 0 || recall_index > grant_index)))
          error($sformatf("grant and recall queued: line %h reached cluster 1 as grant %0d and recall %0d", lines[item], grant_index, recall_index));
        if (!check((recall_index >= 0) == (writes[item].fabric_cycle > received[1][grant_index].cycle)))
          error($sformatf("grant and recall queued: line %h written after its grant without a recall, or recalled before", lines[item]));
      end
      cluster_slow[1] = 0;
      filter_known = 0;
    endtask

    // A host write whose fabric response comes 40 cycles late, with a fill of
    // its line sent 1 to 20 cycles after the write was taken
    static task automatic write_response_later_than_fill();
      logic [33:0] lines[20];
      host_request writes[20];
      for (int item = 0; item < 20; item++) begin
        lines[item] = line_at(item % SLICES, 36 + item / SLICES, 23'h300);
        fabric_write_delay[lines[item]] = 40;
        writes[item] = make_request(1, lines[item]);
        issue(writes[item], 0, 0);
      end
      for (int item = 0; item < 20; item++) begin
        wait_accepted(writes[item]);
        push_fill(0, lines[item], 0, writes[item].accept_cycle + 1 + item);
      end
      wait_cluster_work();
      for (int item = 0; item < 20; item++) begin
        wait_answer(writes[item]);
        fabric_write_delay.delete(lines[item]);
      end
      filter_known = 0;
    endtask

    // A cluster acknowledges a RECALL_INV and asks for the line again 0 to 8
    // cycles later: the fill waits for the write and is then granted
    static task automatic fill_beside_acknowledgment();
      logic [33:0] lines[9];
      host_request writes[9];
      message_t expected[CLUSTERS][$];
      for (int item = 0; item < 9; item++) begin
        lines[item] = line_at(item % SLICES, 38 + item / SLICES, 23'h310);
        void'(filter.fill(0, 0, lines[item]));
        push_fill(0, lines[item], 0, 0);
      end
      wait_cluster_work();
      mark_messages();
      for (int item = 0; item < 9; item++) begin
        refill_after_ack[{2'd0, lines[item]}] = item;
        writes[item] = predicted(1, lines[item]);
        void'(filter.fill(0, 0, lines[item]));
        issue(writes[item], 0, 0);
        expected[0].push_back(message(RECALL_INV, lines[item]));
        expected[0].push_back(message(GRANT_S, lines[item]));
      end
      for (int item = 0; item < 9; item++) wait_answer(writes[item]);
      wait_cluster_work();
      for (int item = 0; item < 9; item++)
        if (!check(grant_cycle(0, lines[item], marks[0]) > writes[item].fabric_end_cycle))
          error($sformatf("fill beside its acknowledgment: line %h granted before its write was answered", lines[item]));
      compare_messages(expected, "fill beside its acknowledgment", -1);
    endtask

    // Eight reads outstanding in slice 0 at once, with a fabric error on one
    // of them, in turn on each and on each beat. Only that read may carry
    // the error status.
    static task automatic error_among_reads();
      host_request reads[8];
      logic [33:0] line;
      int errors_seen;
      errors_seen = 0;
      for (int round = 0; round < 8; round++) begin
        for (int index = 0; index < 8; index++) begin
          line = line_at(0, 8 * round + index, 23'h3300);
          if (index == round) begin
            fabric_error_line[line] = 1;
            fabric_error_beat[line] = (round + round / 4) % 4;
          end
          reads[index] = make_request(0, line);
          issue(reads[index], 0, 0);
        end
        for (int index = 0; index < 8; index++) begin
          wait_answer(reads[index]);
          if (!check(reads[index].status == (index == round ? STATUS_FABRIC_ERROR : STATUS_DONE)))
            error($sformatf("fabric error on read %0d of 8 in slice 0: read %0d (tag %h) answered with status %0d",
                            round, index, reads[index].tag, reads[index].status));
          if (reads[index].status == STATUS_FABRIC_ERROR) errors_seen++;
        end
      end
      // In Verilator 5.046 a variable written after a wait in an inner loop
      // reads as its value before the outer loop until the task waits again.
      #0;
      note($sformatf("fabric error on one of eight reads in slice 0: %0d of 8 rounds answered with status 1", errors_seen));
    endtask

    // Writes whose second beat reaches the link 12 cycles after the first,
    // one from every tracker entry of every slice. Earlier writes held at
    // the fabric keep the lower entries busy, so the late write is decided
    // before its data are whole and must not reach the fabric ahead of them.
    static task automatic late_second_beat();
      host_request held[$];
      host_request late[$];
      logic [33:0] line;
      for (int busy = 0; busy < TRACKER_ENTRIES; busy++) begin
        held.delete();
        late.delete();
        for (int index = 0; index < busy; index++)
          for (int slice = 0; slice < SLICES; slice++) begin
            line = fresh_line(1 << slice);
            fabric_write_delay[line] = 300;
            held.push_back(predicted(1, line));
            issue(held[held.size() - 1], 0, 0);
          end
        foreach (held[index]) wait_accepted(held[index]);
        repeat (10) @(posedge core_clock);

        for (int slice = 0; slice < SLICES; slice++) begin
          late.push_back(predicted(1, fresh_line(1 << slice)));
          issue(late[slice], 0, 12);
        end
        foreach (late[index]) wait_answer(late[index]);
        foreach (held[index]) begin
          wait_answer(held[index]);
          fabric_write_delay.delete(held[index].line);
        end
      end
    endtask

    // A recall to a cluster that wrote its exclusive copy back and dropped it
    static task automatic recall_after_silent_drop();
      logic [33:0] line_read;
      logic [33:0] line_write;
      line_read = line_at(2, 44, 23'h320);
      line_write = line_at(3, 44, 23'h321);
      step_fill(0, 1, line_read);
      step_fill(0, 1, line_write);
      action(0, line_read, 0);
      action(0, line_read, 1);
      action(0, line_write, 0);
      action(0, line_write, 1);
      wait_cluster_work();
      host(0, line_read);
      host(1, line_write);
      host(0, line_write);
    endtask

    // Every entry of a slice on one line: a host write held at the fabric,
    // then host reads and fills of the line, then one more of each
    static task automatic full_tracker_on_one_line();
      logic [33:0] lines[SLICES];
      host_request requests[$];
      host_request request;
      filter_known = 0;
      for (int slice = 0; slice < SLICES; slice++) begin
        lines[slice] = line_at(slice, 95, 23'h95);
        fabric_write_delay[lines[slice]] = 200;
        request = make_request(1, lines[slice]);
        requests.push_back(request);
        issue(request, 0, 0);
      end
      for (int index = 0; index < TRACKER_ENTRIES - 1; index++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          if (index % 5 == 2 && index / 5 < 3) begin
            push_fill(index / 5, lines[slice], index / 5 == 1, 0);
          end else begin
            request = make_request(0, lines[slice]);
            requests.push_back(request);
            issue(request, 0, 0);
          end
        end
      end
      repeat (20) @(posedge core_clock);
      for (int slice = 0; slice < SLICES; slice++) begin
        request = make_request(0, lines[slice]);
        requests.push_back(request);
        issue(request, 0, 0);
        push_fill(3, lines[slice], 0, 0);
      end
      foreach (requests[index]) wait_answer(requests[index], 6000);
      wait_cluster_work();
      for (int slice = 0; slice < SLICES; slice++) fabric_write_delay.delete(lines[slice]);
    endtask

    static task automatic test_fill_evict();
      logic [33:0] lines[$];
      logic [33:0] pool[$];
      int slice;
      int set;
      traffic_settings(0);
      slice = 3;
      set = 77;
      for (int index = 0; index < 16; index++) lines.push_back(line_at(slice, set, 23'(23'h300 + index)));

      // Eight ways taken by one cluster, then evictions by the others
      for (int index = 0; index < 8; index++) step_fill(0, index % 3 == 0, lines[index]);
      host(0, lines[0]);
      step_fill(1, 0, lines[8]);
      step_fill(2, 1, lines[9]);
      step_fill(3, 0, lines[10]);
      for (int index = 0; index < 4; index++) host(0, lines[index]);
      step_fill(1, 0, lines[1]);
      step_fill(2, 0, lines[1]);
      step_fill(3, 1, lines[11]);
      host(1, lines[1]);
      step_fill(0, 1, lines[12]);
      step_fill(0, 0, lines[13]);
      for (int index = 0; index < 14; index++) host(index % 2, lines[index]);
      drain(4000);
      victim_waits();
      two_fills_into_empty_set();
      eviction_of_waiting_write();
      read_of_line_being_evicted();
      fill_behind_write_and_set_writer(0, 0);
      fill_behind_write_and_set_writer(0, 1);
      fill_behind_write_and_set_writer(1, 0);
      fill_behind_write_and_set_writer(1, 1);
      eviction_from_every_entry();
      drain(4000);

      // Fills, evictions and host traffic on the set together
      traffic_settings(1);
      fabric_error_percent = 0;
      fill_pool = lines;
      fill_percent = 2;
      random_traffic(120, 40, lines, 100, 8'h08, 32);
      drain(20000);

      // The same on one set of every slice, with no silent drops, so that
      // every recall must reach a cluster that holds its line
      drop_percent = 0;
      strict_recalls = 1;
      lines.delete();
      for (int slice = 0; slice < SLICES; slice++)
        for (int index = 0; index < 12; index++) lines.push_back(line_at(slice, 120 + slice, 23'(23'h340 + index)));
      fill_pool = lines;
      fill_percent = 6;
      random_traffic(400, 40, lines, 100, 8'hff, 64);
      drain(20000);
      strict_recalls = 0;
    endtask

    // One bad way in every slice, found by a host read, logged, and cleared by
    // a debug write. Two rounds give each slice a way number and its
    // complement, so every bit of the logged way is seen at 0 and at 1.
    static task automatic parity_every_slice();
      int set[SLICES];
      int way[SLICES];
      logic [31:0] entry[SLICES];
      logic [31:0] want[SLICES];
      operation_t operation;
      operation_t operations[$];
      for (int round = 0; round < 2; round++) begin
        operations.delete();
        for (int slice = 0; slice < SLICES; slice++) begin
          set[slice] = 60 + 10 * round + slice;
          way[slice] = round == 0 ? slice : 7 - slice;
          entry[slice] = ha_filter::make(23'h6666, 4'b0001 << (slice % CLUSTERS), STATE_SHARED, 1'b0) ^ 32'h8000_0000;
          want[slice] = {20'd0, set[slice][7:0], way[slice][2:0], 1'b1};
          operation.kind = (slice + round) % 2 ? HOST_WRITE : HOST_READ;
          operation.cluster = 0;
          operation.line = line_at(slice, set[slice], 23'h601);
          operations.push_back(operation);
        end
        stop_all(1);
        debug_write_all(set, way, entry);
        stop_all(0);
        batch(operations);
        ring_all_poll(REG_PARITY_LOG, 32'hfff, want, 10, "PARITY_LOG of every slice");
        if (round == 0) begin
          for (int slice = 0; slice < SLICES; slice++) want[slice] = 32'h4;
          ring_all_poll(REG_STATUS, 32'h4, want, 10, "STATUS.PARITY of every slice");
        end

        stop_all(1);
        for (int slice = 0; slice < SLICES; slice++) entry[slice] = 32'd0;
        debug_write_all(set, way, entry);
        stop_all(0);
        for (int slice = 0; slice < SLICES; slice++) want[slice] = 32'd0;
        ring_all_poll(REG_PARITY_LOG, 32'h1, want, 10, "PARITY_LOG of every slice after the debug write");
        batch(operations);
      end
    endtask

    // A flipped tag bit makes way W of a set name line X, while it held line V
    // exclusive for a cluster that has written its copy. A host write of X
    // must not take the bad way as its own, and a later host read of V must
    // still recall that cluster and return its data.
    static task automatic tag_bit_error();
      int slice;
      int set;
      int way;
      int holder;
      int flipped;
      logic [33:0] line_v;
      logic [33:0] line_x;
      logic [31:0] good;
      logic [31:0] bad;
      outcome_t out;
      message_t expected[CLUSTERS][$];
      host_request request;
      slice = 2;
      set = 50;
      holder = 1;
      flipped = 6;
      line_v = line_at(slice, set, 23'h2468);
      line_x = line_at(slice, set, 23'h2468 ^ (23'd1 << flipped));
      step_fill(3, 0, line_at(slice, set, 23'h1357));
      step_fill(3, 0, line_at(slice, set, 23'h1358));
      out = filter.fill(holder, 1, line_v);
      way = out.way;
      push_fill(holder, line_v, 1, 0);
      wait_granted(holder, line_v);
      action(holder, line_v, 0);
      wait_cluster_work();

      // Way W rewritten with the tag bit flipped, nothing else changed
      stop_slice(slice, 1);
      debug_read(slice, set, way, good);
      if (!check(good == filter.get(slice, set, way) && good[28:27] == STATE_EXCLUSIVE && good[22:0] == tag_of(line_v)))
        error($sformatf("tag bit error: way %0d of set %0d holds %h, the fill of line %h should have written %h", way, set,
                        good, line_v, filter.get(slice, set, way)));
      bad = good ^ (32'd1 << flipped);
      if (!check(ha_filter::bad(bad) && bad[22:0] == tag_of(line_x)))
        error("tag bit error: the flipped entry is not a bad way naming line X");
      debug_write(slice, set, way, bad);
      stop_slice(slice, 0);

      // Host write of X: every cluster recalled, snoop 2, the bad way kept
      request = predicted(1, line_x);
      if (!check(request.expected_snoop == SNOOP_RECALLED)) error("tag bit error: the filter model does not predict snoop 2 for X");
      mark_messages();
      issue(request, 0, 0);
      wait_answer(request);
      for (int cluster = 0; cluster < CLUSTERS; cluster++) expected[cluster].push_back(message(RECALL_INV, line_x));
      compare_messages(expected, "tag bit error: host write of X", -1);
      ring_poll(slice, REG_PARITY_LOG, 32'hfff, {20'd0, set[7:0], way[2:0], 1'b1}, 10, "tag bit error: PARITY_LOG");
      expect_entry(slice, set, way, bad, "tag bit error: bad way after the host write of X");

      // Host read of V: every cluster recalled, the holder's data returned
      request = predicted(0, line_v);
      mark_messages();
      issue(request, 0, 0);
      wait_answer(request);
      for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
        expected[cluster].delete();
        expected[cluster].push_back(message(RECALL_SHR, line_v));
      end
      compare_messages(expected, "tag bit error: host read of V", -1);
      if (!check(received[holder].size() > marks[holder] && request.fabric_cycle > received[holder][marks[holder]].cycle))
        error("tag bit error: host read of V reached the fabric before its holder was recalled");
      expect_entry(slice, set, way, bad, "tag bit error: bad way after the host read of V");
      compare_set(slice, set, "tag bit error");
      note($sformatf("parity: way %0d with a flipped tag bit kept through a host write of X and a host read of V", way));
    endtask

    // A full set whose ways 0 to 5 have their not-recently-used bits clear,
    // written through the ring, so that a fill evicts way 6
    static task automatic victim_in_upper_ways(int slice);
      logic [31:0] entry;
      stop_slice(slice, 1);
      for (int way = 0; way < 8; way++) begin
        entry = ha_filter::make(23'(23'hb00 + way), 4'b0001 << (way % CLUSTERS), STATE_SHARED, way >= 6);
        debug_write(slice, 38, way, entry);
      end
      stop_slice(slice, 0);
      step_fill(1, 0, line_at(slice, 38, 23'hb10));
      expect_entry(slice, 38, 6, filter.get(slice, 38, 6), "after a fill over the first way with its not-recently-used bit set");
    endtask

    static task automatic test_parity();
      int slice;
      logic [33:0] line_a1;
      logic [33:0] line_a2;
      logic [33:0] line_a3;
      logic [33:0] line_b;
      logic [33:0] line_c;
      logic [31:0] bad_a;
      logic [31:0] bad_b;
      logic [31:0] value;
      logic [33:0] lines[$];
      traffic_settings(0);
      slice = 5;
      line_a1 = line_at(slice, 33, 23'h501);
      line_a2 = line_at(slice, 33, 23'h502);
      line_a3 = line_at(slice, 33, 23'h503);
      line_b = line_at(slice, 34, 23'h601);
      line_c = line_at(4, 36, 23'h950);
      bad_a = ha_filter::make(23'h7777, 4'b0010, STATE_SHARED, 1'b0) ^ 32'h8000_0000;
      bad_b = ha_filter::make(tag_of(line_b), 4'b0001, STATE_EXCLUSIVE, 1'b1) ^ 32'h8000_0000;

      parity_every_slice();
      tag_bit_error();

      // A debug write is refused while the slice runs, and DEBUG_COMMAND
      // still says so once a CONTROL write has crossed to the core
      debug_write(slice, 33, 5, bad_a, 1);
      ring_write(slice, REG_CONTROL, 32'd0);
      repeat (20) @(posedge ring_clock);
      ring_read(slice, REG_DEBUG_COMMAND, value);
      if (!check(value[1:0] == 2'b10)) error($sformatf("DEBUG_COMMAND reads %h after a refused write and a CONTROL write", value));
      victim_in_upper_ways(slice);

      // Stopped under load: requests wait in the input queue, the tracker
      // drains, and the bad entries go in while requests wait
      for (int index = 0; index < 24; index++) lines.push_back(line_at(slice, 40 + index % 8, 23'(23'h700 + index)));
      fork
        random_traffic(40, 40, lines, 100, 8'h20, 16);
      join_none
      repeat (100) @(posedge core_clock);
      stop_slice(slice, 1);
      debug_write(slice, 33, 5, bad_a);
      debug_write(slice, 34, 2, bad_b);
      debug_read(slice, 33, 5, value);
      if (!check(value == bad_a)) error($sformatf("debug read of set 33 way 5 gives %h, written %h", value, bad_a));
      stop_slice(slice, 0);
      drain(6000);
      // That traffic had no fills and missed the filter, so the model still holds.
      filter_known = 1;
      lines.delete();

      // Every request to the set counts the line as held by all four clusters
      host(0, line_a1);
      ring_poll(slice, REG_PARITY_LOG, 32'hfff, {20'd0, 8'd33, 3'd5, 1'b1}, 10, "PARITY_LOG after the first bad way");
      ring_poll(slice, REG_STATUS, 32'h4, 32'h4, 10, "STATUS.PARITY");
      host(1, line_a1);
      step_fill(1, 0, line_a2);
      step_fill(2, 1, line_a2);
      host(0, line_a2);
      step_fill(3, 0, line_a3);

      // A bad way whose tag matches is never written by a request to that tag
      host(0, line_b);
      expect_entry(slice, 34, 2, bad_b, "after a host read of its tag");
      host(1, line_b);
      expect_entry(slice, 34, 2, bad_b, "after a host write of its tag");
      step_fill(1, 0, line_b);
      expect_entry(slice, 34, 2, bad_b, "after a shared fill of its tag");
      step_fill(2, 1, line_b);
      host(0, line_b);
      host(1, line_b);
      compare_set(slice, 34, "after fills and host requests to the tag of its bad way");
      note("parity: a bad way with a request's tag kept through host reads, host writes and fills of that tag");
      ring_poll(slice, REG_PARITY_LOG, 32'hfff, {20'd0, 8'd33, 3'd5, 1'b1}, 4, "PARITY_LOG keeps the first bad way");

      // Rewriting the logged way clears the log
      stop_slice(slice, 1);
      debug_write(slice, 33, 5, 32'd0);
      stop_slice(slice, 0);
      ring_poll(slice, REG_PARITY_LOG, 32'h1, 32'h0, 10, "PARITY_LOG after the debug write");
      host(1, line_a2);
      host(0, line_a2);
      host(0, line_a3);
      host(1, line_a3);
      host(0, line_a1);

      // A bad way is passed over as a victim while a good way is eligible
      for (int way = 0; way < 8; way++) step_fill(way % CLUSTERS, 0, line_at(slice, 35, 23'(23'h980 + way)));
      bad_a = ha_filter::make(23'h9ff, 4'b0001, STATE_SHARED, 1'b1) ^ 32'h8000_0000;
      stop_slice(slice, 1);
      debug_write(slice, 35, 0, bad_a);
      stop_slice(slice, 0);
      step_fill(1, 1, line_at(slice, 35, 23'h990));
      ring_poll(slice, REG_PARITY_LOG, 32'hfff, {20'd0, 8'd35, 3'd0, 1'b1}, 10, "PARITY_LOG after a bad way passed over");
      step_fill(2, 0, line_at(slice, 35, 23'h991));
      debug_read(slice, 35, 0, value);
      if (!check(value == bad_a)) error($sformatf("bad way 0 of set 35 reads %h after two evictions, written %h", value, bad_a));

      // Eight bad ways: a fill recalls the three other clusters and is
      // granted without a filter write, and host requests still recall all four
      stop_slice(4, 1);
      for (int way = 0; way < 8; way++)
        debug_write(4, 36, way, ha_filter::make(23'(23'h900 + way), 4'b0100, STATE_SHARED, 1'b0) ^ 32'h8000_0000);
      debug_write(4, 37, 0, ha_filter::make(23'h9a0, 4'b0000, STATE_INVALID, 1'b0) ^ 32'h8000_0000);
      stop_slice(4, 0);
      ring_poll(4, REG_PARITY_LOG, 32'h1, 32'h0, 4, "slice 4 PARITY_LOG before its set of eight bad ways is read");
      step_fill(0, 1, line_c);
      ring_poll(4, REG_PARITY_LOG, 32'hff1, {20'd0, 8'd36, 4'd1}, 10, "PARITY_LOG after eight bad ways");
      step_fill(2, 0, line_c);
      compare_set(4, 36, "eight bad ways after two fills");
      host(0, line_c);
      host(1, line_c);
      note("parity: a set of eight bad ways kept through fills and host requests, each recalling every other cluster");

      // A bad way whose state reads invalid is not a free way for a fill
      step_fill(3, 0, line_at(4, 37, 23'h9a1));
      expect_entry(4, 37, 0, filter.get(4, 37, 0), "bad way in the invalid state after a fill");
      expect_entry(4, 37, 1, filter.get(4, 37, 1), "after a fill beside a bad invalid way");
      note("parity: a fill passed over a bad way whose state reads invalid");
      filter_known = 0;

      // Host and fill traffic on the first set
      traffic_settings(1);
      fabric_error_percent = 0;
      for (int index = 0; index < 6; index++) lines.push_back(line_at(slice, 33, 23'(23'h501 + index)));
      fill_pool = lines;
      fill_percent = 3;
      fork
        random_traffic(60, 40, lines, 100, 8'h20, 16);
      join_none

      // Debug reads take the macro port between requests
      for (int way = 0; way < 3; way++) debug_read(slice, 33, way, value);
      drain(20000);
    endtask

    static task automatic test_credits();
      logic [33:0] pool[$];
      logic [33:0] line;
      host_request request;
      longint start;
      int stalled_reads;
      bit ready_dropped;
      fill_command_t command;
      traffic_settings(1);
      fabric_error_percent = 0;
      fabric_ready_percent = 70;
      recall_delay_min = 100;
      recall_delay_max = 400;
      grant_delay_min = 20;
      grant_delay_max = 80;
      build_pool(pool, 4, 2, 8'hff, 23'h80);
      fill_pool = pool;
      fill_percent = 30;
      max_fills_outstanding = 8;
      fill_excl_percent = 60;
      rsp_ready_percent = 40;
      rsp_stall_cycles = 300;

      // Recall queues full, fills at their credit limit, link stalls
      random_traffic(400, 50, pool, 80, 8'hff, 64);
      drain(40000);
      note($sformatf("recall queues full for %0d cluster cycles, fill credits out for %0d", recall_queue_full_cycles, fill_credit_empty_cycles));
      if (!check(recall_queue_full_cycles > 1000 && fill_credit_empty_cycles > 200))
        error("credits: the clusters' recall queues or fill credits were hardly ever exhausted");

      // Link responses held back until the ingress stops taking requests
      rsp_stall_cycles = 0;
      rsp_ready_percent = 0;
      recall_delay_min = 1;
      recall_delay_max = 10;
      grant_delay_min = 1;
      grant_delay_max = 3;
      fill_percent = 10;
      start = cycle;
      ready_dropped = 0;
      for (int index = 0; index < 600 && !ready_dropped; index++) begin
        while (link_queue.size() >= 2 && cycle - start < 10000 && !ready_dropped) begin
          @(posedge core_clock);
          if (link_stalled_cycles > 200) ready_dropped = 1;
        end
        if (!ready_dropped) issue(make_request(chance(30), fresh_line(8'hff)), 0, 0);
      end
      if (!check(ready_dropped)) error("credits: link_req_ready never stayed low while responses were held");
      repeat (500) @(posedge core_clock);
      rsp_ready_percent = 100;
      drain(20000);

      // Lines of one slice at a time held back at the link, then let go, so
      // that the merge sends that slice's lines back to back
      for (int slice = 0; slice < SLICES; slice++) begin
        rsp_ready_percent = 0;
        for (int index = 0; index < 10; index++) issue(make_request(index % 3 == 0, fresh_line(1 << slice)), 0, 0);
        repeat (150) @(posedge core_clock);
        rsp_ready_percent = 100;
        drain(4000);
      end

      // Line slots of every slice filled with read data while the link is
      // stalled, with a fabric error on about half of the reads, so that
      // neighbouring slots end with different statuses
      rsp_ready_percent = 0;
      record_fabric_reads = 1;
      for (int slice = 0; slice < SLICES; slice++) fabric_read_cycles[slice].delete();
      for (int index = 0; index < (LINE_SLOTS + 2 * REQ_CREDITS) * SLICES; index++) begin
        line = fresh_line(1 << (index % SLICES));
        if (chance(50)) fabric_error_line[line] = 1;
        issue(make_request(0, line), 0, 0);
      end
      repeat (1500) @(posedge core_clock);
      // Each slice fills 30 line slots, and the response merge holds at
      // most three whole lines that have left their slices
      stalled_reads = 0;
      for (int slice = 0; slice < SLICES; slice++) begin
        stalled_reads += fabric_read_cycles[slice].size();
        if (!check(fabric_read_cycles[slice].size() >= LINE_SLOTS - 2))
          error($sformatf("credits: slice %0d sent %0d reads to the fabric with the link stalled, where its line slots allow %0d",
                          slice, fabric_read_cycles[slice].size(), LINE_SLOTS - 2));
        note($sformatf("credits: slice %0d sent %0d reads to the fabric with the link stalled", slice, fabric_read_cycles[slice].size()));
      end
      if (!check(stalled_reads <= SLICES * (LINE_SLOTS - 2) + 3))
        error($sformatf("credits: %0d reads reached the fabric with the link stalled, more than %0d line slots and three lines in the merge",
                        stalled_reads, SLICES * (LINE_SLOTS - 2)));
      record_fabric_reads = 0;
      rsp_ready_percent = 100;
      drain(20000);
      fabric_error_line.delete();

      // Grants held back by a cluster that frees its recall queue slowly,
      // while host reads keep every tracker cycling
      fill_percent = 0;
      cluster_slow[0] = 400;
      for (int index = 0; index < 2 * SLICES; index++) begin
        command.line = line_at(index % SLICES, 150 + index, 23'h1234);
        command.excl = index % 2;
        command.not_before = 0;
        fill_commands[0].push_back(command);
      end
      for (int index = 0; index < 4 * TRACKER_ENTRIES * SLICES; index++) begin
        while (link_queue.size() >= 8) @(posedge core_clock);
        issue(make_request(0, fresh_line(8'hff)), 0, 0);
      end
      drain(20000);
      cluster_slow[0] = 0;

      writes_queued_behind_writes();

      // Responses of four to eight slices held at the link, then let go
      for (int loaded = 4; loaded <= SLICES; loaded++) merge_order(loaded);
    endtask

    // Reads to a number of slices answered by the fabric while the link is
    // stalled, then the link let go. The merge must serve the slices that
    // hold lines in turn, and send a beat in every cycle while four or more
    // of them hold lines. Up to three lines leave the slices before the link
    // is ready, in the order their data came back, so the order is judged
    // from the second round on: from then until the first slice runs out,
    // each line's slice must have been served exactly one round earlier.
    static task automatic merge_order(int loaded);
      localparam int LINES = 24;
      int slices[$];
      int pick;
      int slice_of_tag[logic [15:0]];
      host_request requests[$];
      host_request request;
      int order[$];
      int remaining[SLICES];
      int last_seen[SLICES];
      int counts[SLICES];
      int holding;
      int first_out;
      longint first_beat;
      longint end_beat;
      int beats;
      bit done;
      bit in_turn;
      string slice_list;
      string tally;

      // Slices drawn at random, lines in sets of their own
      for (int slice = 0; slice < SLICES; slice++) slices.push_back(slice);
      slices.shuffle();
      slices = slices[0:loaded - 1];
      slices.sort();
      rsp_ready_percent = 0;
      repeat (2) @(posedge core_clock);
      for (int index = 0; index < LINES; index++)
        foreach (slices[position]) begin
          request = make_request(0, line_at(slices[position], 40 + 8 * index + loaded, 23'(23'h6a00 + loaded)));
          request.expected_snoop = SNOOP_NONE;
          slice_of_tag[request.tag] = slices[position];
          requests.push_back(request);
          issue(request, 0, 0);
        end

      // Every line back from the fabric and stored in its slice
      done = 0;
      for (int waited = 0; waited < 2000 && !done; waited++) begin
        @(posedge core_clock);
        done = link_queue.size() == 0;
        foreach (requests[index]) if (!requests[index].fabric_done) done = 0;
      end
      if (!check(done)) error($sformatf("merge order, %0d slices: reads not answered by the fabric", loaded));
      repeat (30) @(posedge core_clock);
      foreach (requests[index])
        if (!check(!requests[index].answered)) error($sformatf("merge order, %0d slices: tag %h answered while link_rsp_ready was low", loaded, requests[index].tag));

      link_beat_cycles.delete();
      link_beat_headers.delete();
      record_link_beats = 1;
      rsp_ready_percent = 100;
      foreach (requests[index]) wait_answer(requests[index], 2000);
      record_link_beats = 0;

      // Lines in link order; the last beat judged for rate is that of the
      // line that leaves fewer than four slices holding lines
      for (int slice = 0; slice < SLICES; slice++) begin
        remaining[slice] = 0;
        last_seen[slice] = -1;
        counts[slice] = 0;
      end
      foreach (slices[position]) remaining[slices[position]] = LINES;
      holding = loaded;
      first_out = -1;
      first_beat = -1;
      end_beat = -1;
      foreach (link_beat_headers[index]) begin
        if (link_beat_headers[index][21] || !slice_of_tag.exists(link_beat_headers[index][15:0])) continue;
        pick = slice_of_tag[link_beat_headers[index][15:0]];
        order.push_back(pick);
        if (first_beat < 0) first_beat = link_beat_cycles[index];
        remaining[pick]--;
        if (remaining[pick] == 0) begin
          holding--;
          if (first_out < 0) first_out = order.size() - 1;
          if (holding == 3) end_beat = link_beat_cycles[index] + 2;
        end
      end
      if (!check(order.size() == LINES * loaded && end_beat > first_beat)) begin
        error($sformatf("merge order, %0d slices: %0d of %0d lines seen on the link", loaded, order.size(), LINES * loaded));
        return;
      end

      // Round robin
      in_turn = 1;
      for (int index = 0; index <= first_out; index++) begin
        if (index >= 2 * loaded && index - last_seen[order[index]] != loaded) in_turn = 0;
        last_seen[order[index]] = index;
        if (index < 5 * loaded) counts[order[index]]++;
      end
      slice_list = "";
      for (int index = 0; index < 5 * loaded; index++) slice_list = {slice_list, $sformatf(" %0d", order[index])};
      tally = "";
      foreach (slices[position]) tally = {tally, $sformatf(" %0d:%0d", slices[position], counts[slices[position]])};
      if (!check(in_turn))
        error($sformatf("merge order, %0d slices loaded: not served in turn; the first %0d lines came from slices%s (lines a slice:%s)",
                        loaded, 5 * loaded, slice_list, tally));

      // Link rate
      beats = 0;
      foreach (link_beat_cycles[index]) if (link_beat_cycles[index] >= first_beat && link_beat_cycles[index] < end_beat) beats++;
      if (!check(beats == end_beat - first_beat))
        error($sformatf("merge order, %0d slices loaded: the link carried a beat in %0d of %0d cycles (%0.1f%%) while four or more slices held lines",
                        loaded, beats, end_beat - first_beat, 100.0 * beats / (end_beat - first_beat)));
      note($sformatf("merge order, %0d slices: %0d lines, order judged over lines %0d to %0d, beats in %0d of %0d cycles", loaded, order.size(),
                     2 * loaded, first_out, beats, end_beat - first_beat));
    endtask

    // Four writes in a slice's input queue at once: three whose data can go
    // straight to the fabric, held there by a stalled fabric port, and a
    // fourth whose second beat comes 12 cycles late, so that it is copied to
    // the line buffer from the last place. Reads wait at the link behind
    // them, so that every place the slice frees is written again at once,
    // while the fabric takes the held writes' beats slowly. Reads ahead of
    // each round move the queue's head through its four places.
    static task automatic writes_queued_behind_writes();
      host_request requests[$];
      for (int shift = 0; shift < REQ_CREDITS; shift++)
        for (int slice = 0; slice < SLICES; slice++) begin
          requests.delete();
          for (int index = 0; index < shift; index++) begin
            requests.push_back(predicted(0, fresh_line(1 << slice)));
            issue(requests[index], 0, 0);
          end
          foreach (requests[index]) wait_answer(requests[index]);

          requests.delete();
          fabric_ready_percent = 0;
          for (int index = 0; index < 2 * REQ_CREDITS; index++) begin
            requests.push_back(predicted(index < REQ_CREDITS, fresh_line(1 << slice)));
            issue(requests[index], 0, index == REQ_CREDITS - 1 ? 12 : 0);
          end
          repeat (60) @(posedge core_clock);
          fabric_ready_percent = 25;
          foreach (requests[index]) wait_answer(requests[index]);
          fabric_ready_percent = 100;
        end
    endtask

    // Credits after a core reset: four of each kind to every cluster and one
    // more for each place used since, and a fill queued before the reset
    // ends goes out in the first cycle its cluster holds a credit.
    static task automatic credits_after_reset(int cluster, logic [33:0] line, string which);
      wait_granted(cluster, line);
      if (!check(cluster_first_credit_cycle[cluster] >= 0 && cluster_first_fill_cycle[cluster] == cluster_first_credit_cycle[cluster] + 1))
        error($sformatf("%s: cluster %0d sent its first fill in cycle %0d, its first fill credit came in cycle %0d", which, cluster,
                        cluster_first_fill_cycle[cluster], cluster_first_credit_cycle[cluster]));
      repeat (40) @(posedge core_clock);
      for (int index = 0; index < CLUSTERS; index++) begin
        if (!check(cluster_ack_credit_pulses[index] == CLUSTER_CREDITS + cluster_acks_sent[index]))
          error($sformatf("%s: cluster %0d got %0d acknowledgment credits and sent %0d acknowledgments", which, index,
                          cluster_ack_credit_pulses[index], cluster_acks_sent[index]));
        if (!check(cluster_fill_credit_pulses[index] == CLUSTER_CREDITS + cluster_fills_sent[index]))
          error($sformatf("%s: cluster %0d got %0d fill credits and sent %0d fills", which, index,
                          cluster_fill_credit_pulses[index], cluster_fills_sent[index]));
      end
      note($sformatf("%s: credits counted at every cluster, none before link_req_ready rose, the first %0d cycles after it, and cluster %0d's first fill %0d cycle after its credit",
                     which, cluster_first_credit_cycle[cluster] - ready_rise_cycle, cluster,
                     cluster_first_fill_cycle[cluster] - cluster_first_credit_cycle[cluster]));
    endtask

    // A cluster that takes nothing from its recall queue after a core reset:
    // the home agent sends it exactly four messages, and the fifth only
    // after the cluster's first credit.
    static task automatic recall_credits_after_reset(int cluster, int tag_base, string which);
      logic [33:0] lines[5];
      int mark;
      int sent;
      longint released;
      longint credit;
      mark = received[cluster].size();
      recall_queue_hold[cluster] = 1;
      for (int index = 0; index < 5; index++) begin
        lines[index] = line_at(3 + index, 141, 23'(tag_base + index));
        void'(filter.fill(cluster, 0, lines[index]));
        push_fill(cluster, lines[index], 0, 0);
      end
      for (int waited = 0; waited < 400 && received[cluster].size() - mark < 5; waited++) @(posedge core_clock);
      sent = received[cluster].size() - mark;
      if (!check(sent == CLUSTER_CREDITS && cluster_rcl_credit_cycles[cluster].size() == 0))
        error($sformatf("%s: %0d recall channel messages reached cluster %0d while it returned %0d credits, expected %0d and none",
                        which, sent, cluster, cluster_rcl_credit_cycles[cluster].size(), CLUSTER_CREDITS));
      released = cycle;
      recall_queue_hold[cluster] = 0;
      for (int index = 0; index < 5; index++) wait_granted(cluster, lines[index]);
      credit = cluster_rcl_credit_cycles[cluster].size() > 0 ? cluster_rcl_credit_cycles[cluster][0] : -1;
      if (!check(received[cluster].size() - mark == 5 && credit > released && received[cluster][mark + 4].cycle > credit))
        error($sformatf("%s: the fifth message to cluster %0d came in cycle %0d, its first credit in cycle %0d", which, cluster,
                        received[cluster].size() - mark == 5 ? received[cluster][mark + 4].cycle : -1, credit));
      note($sformatf("%s: cluster %0d took %0d recall channel messages without a credit, the fifth %0d cycles after its first credit",
                     which, cluster, sent, received[cluster][received[cluster].size() - 1].cycle - credit));
    endtask

    static task automatic test_core_reset();
      logic [33:0] pool[$];
      logic [33:0] held_line;
      logic [31:0] value;
      host_request request;
      longint start;
      bit mid_write;
      traffic_settings(0);
      credits_after_reset(1, reset_fill_line, "power-up reset");
      recall_credits_after_reset(3, 23'h4400, "power-up reset");
      traffic_settings(1);
      fabric_error_percent = 0;

      // Ring state that a core reset must leave alone
      ring_write(1, REG_DEBUG_INDEX, 32'h0000_05a3);
      ring_write(6, REG_CONTROL, 32'd1);
      ring_poll(6, REG_STATUS, 32'h2, 32'h2, 40, "slice 6 STOPPED before the core reset");

      // A line held by a cluster before the reset
      held_line = line_at(0, 3, 23'h4321);
      step_fill(2, 1, held_line);

      build_pool(pool, 4, 2, 8'hbf, 23'h90);
      fill_pool = pool;
      fill_percent = 3;
      fork
        random_traffic(2000, 70, pool, 50, 8'hbf, 48);
      join_none

      // Reset in the middle of a fabric write burst
      start = cycle;
      mid_write = 0;
      while (!mid_write && cycle - start < 20000) begin
        @(posedge core_clock);
        if (cycle - start > 600)
          for (int slice = 0; slice < SLICES; slice++) if (fabric_write_beats[slice] >= 1 && fabric_write_beats[slice] <= 3) mid_write = 1;
      end
      if (!check(mid_write)) error("core_reset: no fabric write burst to interrupt");
      traffic_halt = 1;
      fill_percent = 0;
      core_reset_assert();

      // The ring runs on through the core reset
      ring_poll(TOP_NODE, REG_STATUS, 32'h1ff, 32'h0, 6, "top STATUS during the core reset");
      ring_write(2, REG_CONTROL, 32'd1);
      reset_fill_line = line_at(5, 140, 23'h4410);
      void'(filter.fill(1, 0, reset_fill_line));
      push_fill(1, reset_fill_line, 0, 0);
      core_reset_release();
      wait_ready(2000);

      // An access in the first cycle after link_req_ready rises, taken at once
      request = make_request(0, line_at(4, 17, 23'h4444));
      request.max_latency = 9;
      issue(request, 0, 0);
      wait_accepted(request);
      if (!check(request.accept_cycle == ready_rise_cycle + 1))
        error($sformatf("core_reset: request offered after link_req_ready rose in cycle %0d was taken in cycle %0d",
                        ready_rise_cycle, request.accept_cycle));
      wait_answer(request);
      credits_after_reset(1, reset_fill_line, "core reset in traffic");
      recall_credits_after_reset(3, 23'h4420, "core reset in traffic");

      // Ring side kept, core side reset
      ring_read(1, REG_DEBUG_INDEX, value);
      if (!check(value[10:0] == 11'h5a3)) error($sformatf("slice 1 DEBUG_INDEX reads %h after the core reset", value));
      ring_read(6, REG_CONTROL, value);
      if (!check(value[0] == 1)) error("slice 6 CONTROL lost its ring-side value in the core reset");
      ring_poll(6, REG_STATUS, 32'h3, 32'h1, 20, "slice 6 STATUS after the core reset");
      ring_poll(TOP_NODE, REG_STATUS, 32'h1ff, 32'h1ff, 10, "top STATUS after the core reset");
      ring_read(2, REG_CONTROL, value);
      if (!check(value[0] == 1)) error("slice 2 CONTROL lost a write made during the core reset");
      ring_write(2, REG_CONTROL, 32'd0);
      host(0, line_at(6, 20, 23'h4545));
      host(1, line_at(2, 21, 23'h4646));
      host(0, held_line);
      step_fill(1, 0, held_line);
      host(1, held_line);

      // Traffic again, the stopped slice included
      while (traffic_running > 0) @(posedge core_clock);
      traffic_halt = 0;
      traffic_settings(1);
      fabric_error_percent = 0;
      fill_percent = 3;
      random_traffic(300, 50, pool, 50, 8'hff, 48);
      drain(20000);
      ring_write(6, REG_CONTROL, 32'd0);
      status_in_core_reset(6);
    endtask

    // A stopped slice, in some rounds with a parity error logged, then a
    // core reset at a random point with the ring running. From 30 ring
    // cycles after the pin falls, the status that the ring reads must show
    // the core in reset: STATUS of every slice and of the top at 0 in their
    // fields, and PARITY_LOG not valid. A status handshake caught by the
    // reset may end with either value, so a round can pass by chance on a
    // design that keeps a stale copy, and several rounds are run.
    static task automatic status_in_core_reset(int rounds);
      localparam int SETTLE = 16;             // ring cycles from the pin to the first read
      int slice;
      int set;
      int way;
      bit logged;
      logic [31:0] want[SLICES + 1];
      logic [31:0] values[$];
      frame_t frames[$];
      longint assert_ring;
      longint held;
      int wrong;
      bit matched;
      string seen;
      for (int round = 0; round < rounds; round++) begin
        slice = random_range(0, SLICES - 1);
        set = random_range(200, 255);
        way = random_range(0, 7);
        frames.delete();
        for (int other = 0; other < SLICES; other++) frames.push_back(frame_of(other, 0, REG_STATUS, 32'd0));
        frames.push_back(frame_of(TOP_NODE, 0, REG_STATUS, 32'd0));
        frames.push_back(frame_of(slice, 0, REG_PARITY_LOG, 32'd0));

        // A bad way found by a host read
        logged = round % 3 == 0;
        if (logged) begin
          stop_slice(slice, 1);
          debug_write(slice, set, way, ha_filter::make(23'h6e7f, 4'b0010, STATE_SHARED, 1'b0) ^ 32'h8000_0000);
          ring_write(slice, REG_CONTROL, 32'd0);
          host(0, line_at(slice, set, 23'(23'h6e00 + round)));
        end

        // The slice stopped, and every field set that the reset must clear
        ring_write(slice, REG_CONTROL, 32'd1);
        for (int other = 0; other < SLICES; other++) want[other] = other == slice ? {29'd0, logged, 2'b11} : 32'h1;
        want[SLICES] = 32'h1ff;
        matched = 0;
        for (int attempt = 0; attempt < 20 && !matched; attempt++) begin
          ring_batch(frames, values);
          matched = values.size() == SLICES + 2;
          for (int other = 0; other <= SLICES && matched; other++) if ((values[other] & (other < SLICES ? 32'h7 : 32'h1ff)) !== want[other]) matched = 0;
          if (matched) matched = logged ? values[SLICES + 1][11:0] === {set[7:0], way[2:0], 1'b1} : values[SLICES + 1][0] === 1'b0;
        end
        if (!check(matched))
          error($sformatf("status in a core reset %0d: slice %0d not stopped%s before the reset", round, slice, logged ? " with its parity error logged" : ""));

        // Reset at a random point, held for one round of status reads
        repeat (random_range(0, 100)) @(posedge core_clock);
        core_reset_assert();
        assert_ring = ring_cycle;
        while (ring_cycle < assert_ring + SETTLE) @(posedge ring_clock);
        ring_batch(frames, values);
        wrong = values.size() == SLICES + 2 ? 0 : SLICES + 2;
        seen = "";
        for (int index = 0; index < values.size(); index++) begin
          if (index < SLICES && values[index][2:0] !== 3'd0 || index == SLICES && values[index][8:0] !== 9'd0
              || index == SLICES + 1 && values[index][0] !== 1'b0) wrong++;
          seen = {seen, $sformatf(" %h", values[index])};
        end
        if (!check(wrong == 0))
          error($sformatf("status in a core reset %0d: %0d of %0d registers wrong when read from %0d ring cycles after rst_n fell; STATUS of slices 0 to 7, top STATUS and slice %0d PARITY_LOG read%s",
                          round, wrong, SLICES + 2, SETTLE, slice, seen));
        held = ring_cycle - assert_ring;
        core_reset_release();
        wait_ready(2000);
        note($sformatf("status in a core reset %0d: slice %0d stopped%s, reset held %0d ring cycles", round, slice,
                       logged ? $sformatf(", set %0d way %0d logged", set, way) : "", held));
      end
      ring_all_write(REG_CONTROL, '{default: 32'd0});
    endtask

    static task automatic ring_poller(int rounds);
      logic [31:0] value;
      for (int index = 0; index < rounds && ring_reset_n; index++) ring_read(index % 9 == 8 ? TOP_NODE : index % 8, REG_ID, value);
    endtask

    static task automatic test_ring_reset();
      logic [33:0] pool[$];
      logic [31:0] value;
      host_request request;
      int answered_before;
      traffic_settings(1);
      fabric_error_percent = 0;

      // Stop slice 5; the core must keep that through a ring reset
      stop_slice(5, 1);

      build_pool(pool, 4, 2, 8'hdf, 23'ha0);
      fill_pool = pool;
      fill_percent = 3;
      fork
        random_traffic(900, 40, pool, 50, 8'hdf, 48);
      join_none
      repeat (1500) @(posedge core_clock);

      // Ring reset just after a debug command and with a frame on its way
      ring_write(3, REG_DEBUG_INDEX, {21'd0, 3'd1, 8'd7});
      ring_busy = 1;
      ring_tx.push_back({4'b0001, 4'd3});
      ring_tx.push_back(REG_DEBUG_COMMAND);
      ring_tx.push_back(8'h01);
      for (int index = 0; index < 3; index++) ring_tx.push_back(8'h00);
      ring_tx.push_back({4'b0000, TOP_NODE[3:0]});
      ring_tx.push_back(REG_ID);
      for (int index = 0; index < 4; index++) ring_tx.push_back(8'h00);
      repeat (9) @(posedge ring_clock);
      #1;
      ring_reset_n = 0;
      answered_before = reference.answered;

      // A frame sent while the ring is in reset is lost
      repeat (2) @(posedge ring_clock);
      ring_send_in_reset = 1;
      ring_tx.push_back({4'b0000, 4'd2});
      ring_tx.push_back(REG_ID);
      for (int index = 0; index < 4; index++) ring_tx.push_back(8'h00);
      repeat (8) @(posedge ring_clock);
      ring_send_in_reset = 0;
      if (!check(reference.answered > answered_before)) error("ring_reset: host traffic stopped during the ring reset");

      // A frame in the first ring cycle after the release
      ring_tx.push_back({4'b0000, 4'd4});
      ring_tx.push_back(REG_ID);
      for (int index = 0; index < 4; index++) ring_tx.push_back(8'h00);
      #2;
      ring_reset_n = 1;
      for (int waited = 0; waited < RING_TIMEOUT && ring_rx.size() == 0; waited++) @(posedge ring_clock);
      if (!check(ring_rx.size() == 1 && ring_rx[0][7:0] == 8'h24 && ring_rx[0][15:8] == REG_ID && ring_rx[0][47:16] == {16'd0, 8'(TRACKER_ENTRIES), 8'd4}))
        error($sformatf("ring_reset: first frame after release came back as %h (%0d frames)", ring_rx.size() > 0 ? ring_rx[0] : 48'd0, ring_rx.size()));
      ring_rx.delete();
      ring_busy = 0;

      // The interrupted debug command left nothing half done
      debug_read(3, 7, 1, value);

      // Ring registers at reset values, core configuration kept
      ring_read(5, REG_CONTROL, value);
      if (!check(value[0] == 0)) error("ring_reset: slice 5 CONTROL kept its value through the ring reset");
      ring_poll(5, REG_STATUS, 32'h3, 32'h3, 20, "ring_reset: slice 5 still stopped");
      ring_poller(12);
      drain(30000);

      request = make_request(0, line_at(5, 60, 23'h5555));
      issue(request, 0, 0);
      repeat (1500) @(posedge core_clock);
      if (!check(!request.answered)) error("ring_reset: slice 5 took a request while the core should keep STOP");
      ring_write(5, REG_CONTROL, 32'd0);
      wait_answer(request, 3000);
      drain(5000);
    endtask

    // Reads of slice 3's and slice 5's ID back to back from the first ring
    // cycle after a ring reset, the first byte driven at ring edge E1 and
    // sampled at the edge after it. The pin is released 1 ps before E1, or
    // 1 ps after it, which is how a release that the synchronizer takes one
    // edge late looks at the logic behind it.
    static task automatic frames_after_ring_reset(bit late);
      logic [47:0] want[2];
      string seen;
      string release_side;
      release_side = "before";
      if (late) release_side = "after";
      @(posedge ring_clock);
      #1;
      ring_reset_n = 0;
      repeat (5) @(posedge ring_clock);
      ring_busy = 1;
      foreach (want[index]) begin
        want[index] = {16'd0, 8'(TRACKER_ENTRIES), 5'd0, 3'(3 + 2 * index), REG_ID[7:0], 4'b0010, 4'(3 + 2 * index)};
        ring_tx.push_back({4'b0000, 4'(3 + 2 * index)});
        ring_tx.push_back(REG_ID);
        for (int byte_index = 0; byte_index < 4; byte_index++) ring_tx.push_back(8'h00);
      end
      if (!late) begin
        #(9.999);
        ring_reset_n = 1;
      end else begin
        // The sender takes the first byte at E1 and drives it 2 ps later,
        // after the release, so valid is never high while the pin is low.
        #5;
        ring_send_in_reset = 1;
        ring_drive_late = 1;
        @(posedge ring_clock);
        #0.001;
        ring_reset_n = 1;
        ring_send_in_reset = 0;
        @(posedge ring_clock);
        #1;
        ring_drive_late = 0;
      end
      for (int waited = 0; waited < RING_TIMEOUT && ring_rx.size() < 2; waited++) @(posedge ring_clock);
      repeat (10) @(posedge ring_clock);
      seen = "";
      foreach (ring_rx[index]) seen = {seen, $sformatf(" %h", ring_rx[index])};
      if (!check(ring_rx.size() == 2 && ring_rx[0] == want[0] && ring_rx[1] == want[1]))
        error($sformatf("first_cycle: two ID reads of slices 3 and 5 from the first ring cycle after a ring reset released 1 ps %s edge E1 came back as %0d frames:%s, expected %h %h",
                        release_side, ring_rx.size(), seen, want[0], want[1]));
      else note($sformatf("first_cycle: ring reset released 1 ps %s a ring edge, both frames behind it carried out", release_side));
      ring_rx.delete();
      ring_busy = 0;
    endtask

    static task automatic test_first_cycle();
      host_request request;
      logic [31:0] value;
      fill_command_t command;
      traffic_settings(0);

      // A request held on the link from the release of the core reset
      request = make_request(0, line_at(3, 3, 23'h3030));
      request.max_latency = 9;
      issue(request, 0, 0);
      command.line = line_at(1, 4, 23'h3131);
      command.excl = 1;
      command.not_before = 0;
      void'(filter.fill(1, 1, command.line));
      fill_commands[1].push_back(command);
      wait_ready(2000);
      wait_accepted(request);
      if (!check(request.accept_cycle == ready_rise_cycle))
        error($sformatf("first_cycle: request held from reset taken in cycle %0d, link_req_ready rose in %0d", request.accept_cycle, ready_rise_cycle));
      wait_answer(request);

      // A fill in the first cycle after the cluster's first fill credit
      wait_granted(1, command.line);
      if (!check(cluster_first_fill_cycle[1] == cluster_first_credit_cycle[1] + 1))
        error($sformatf("first_cycle: fill sent in cycle %0d, first fill credit in %0d", cluster_first_fill_cycle[1], cluster_first_credit_cycle[1]));
      host(0, command.line);
      drain(4000);

      // Ring frames: the ring was released together with the core
      ring_read(TOP_NODE, REG_ID, value);
      if (!check(value == 32'd8)) error($sformatf("first_cycle: top ID reads %h", value));

      // A request held on the link through a core reset, offered once the
      // reset has reached the logic behind the pin's synchronizer
      link_hold_in_reset = 1;
      core_reset_assert();
      repeat (RESET_GRACE) @(posedge core_clock);
      request = make_request(0, line_at(5, 10, 23'h3434));
      request.max_latency = 9;
      issue(request, 0, 0);
      repeat (20) @(posedge core_clock);
      core_reset_release();
      wait_ready(2000);
      wait_accepted(request);
      link_hold_in_reset = 0;
      if (!check(request.accept_cycle == ready_rise_cycle))
        error($sformatf("first_cycle: request held through the reset taken in cycle %0d, link_req_ready rose in %0d", request.accept_cycle, ready_rise_cycle));
      wait_answer(request);

      // Core reset again, with a request offered the cycle after link_req_ready rises
      core_reset(5);
      command.line = line_at(2, 9, 23'h3232);
      command.excl = 0;
      command.not_before = 0;
      void'(filter.fill(2, 0, command.line));
      fill_commands[2].push_back(command);
      wait_ready(2000);
      request = make_request(1, line_at(0, 8, 23'h3333));
      request.max_latency = 9;
      issue(request, 0, 0);
      wait_accepted(request);
      if (!check(request.accept_cycle == ready_rise_cycle + 1))
        error($sformatf("first_cycle: request offered after link_req_ready rose in cycle %0d taken in cycle %0d", ready_rise_cycle, request.accept_cycle));
      wait_answer(request);
      wait_granted(2, command.line);
      if (!check(cluster_first_fill_cycle[2] == cluster_first_credit_cycle[2] + 1))
        error($sformatf("first_cycle: fill sent in cycle %0d, first fill credit in %0d", cluster_first_fill_cycle[2], cluster_first_credit_cycle[2]));
      host(0, line_at(0, 8, 23'h3333));
      host(1, command.line);

      // Ring reset alone, then a frame in the first ring cycle after release
      @(posedge ring_clock);
      #1;
      ring_reset_n = 0;
      repeat (5) @(posedge ring_clock);
      ring_busy = 1;
      ring_tx.push_back({4'b0000, 4'd7});
      ring_tx.push_back(REG_ID);
      for (int index = 0; index < 4; index++) ring_tx.push_back(8'h00);
      #1;
      ring_reset_n = 1;
      for (int waited = 0; waited < RING_TIMEOUT && ring_rx.size() == 0; waited++) @(posedge ring_clock);
      if (!check(ring_rx.size() == 1 && ring_rx[0][7:0] == 8'h27 && ring_rx[0][47:16] == {16'd0, 8'(TRACKER_ENTRIES), 8'd7}))
        error($sformatf("first_cycle: frame started in the first ring cycle came back as %h", ring_rx.size() > 0 ? ring_rx[0] : 48'd0));
      ring_rx.delete();
      ring_busy = 0;
      frames_after_ring_reset(0);
      frames_after_ring_reset(1);
      drain(4000);
    endtask

    static task automatic test_workload();
      logic [33:0] pool[$];
      logic [31:0] value;
      int entries;
      int first;
      int count;
      real interval;
      longint cycles_seen[$];

      // Every slice busy
      traffic_settings(1);
      fabric_error_percent = 0;
      rsp_ready_percent = 100;
      build_pool(pool, 6, 2, 8'hff, 23'hb0);
      fill_pool = pool;
      fill_percent = 4;
      random_traffic(1200, 40, pool, 50, 8'hff, 64);
      drain(20000);

      // One slice saturated with recall-free reads
      traffic_settings(0);
      ring_read(0, REG_ID, value);
      entries = value[15:8];
      if (!check(entries == TRACKER_ENTRIES)) error($sformatf("slice 0 ID gives %0d tracker entries, the package %0d", entries, TRACKER_ENTRIES));
      fabric_read_cycles[0].delete();
      record_fabric_reads = 1;
      for (int index = 0; index < 24 * entries; index++) begin
        while (link_queue.size() >= 8) @(posedge core_clock);
        issue(make_request(0, line_at(0, index % 256, 23'(23'h7000 + index / 256))), 0, 0);
      end
      drain(20000);
      record_fabric_reads = 0;

      // Steady state: whole rounds of the tracker after the first four
      cycles_seen = fabric_read_cycles[0];
      first = 4 * entries;
      count = 16 * entries;
      if (!check(cycles_seen.size() >= first + count + 1)) begin
        error($sformatf("workload: only %0d fabric reads on slice 0", cycles_seen.size()));
      end else begin
        interval = real'(cycles_seen[first + count] - cycles_seen[first]) / count;
        $display("FIGURE slice_cycles_per_line %0.3f", interval);
        $display("FIGURE tracker_entries %0d", entries);
        if (!check(interval <= 99.0 / entries + 0.001))
          error($sformatf("workload: a line every %0.3f cycles, the specification allows %0.3f", interval, 99.0 / entries));
      end
      for (int slice = 0; slice < SLICES; slice++) saturate(slice, entries);
    endtask

    // One slice kept busy with recall-free reads, with a fill for it sent
    // into the stream. Every slice must keep the line rate, and the fill
    // must not wait for the stream to end.
    static task automatic saturate(int slice, int entries);
      longint start;
      longint sent;
      longint granted;
      logic [33:0] fill_line;
      fill_command_t command;
      real interval;
      int cluster;
      cluster = slice % CLUSTERS;
      fill_line = line_at(slice, 77, 23'(23'h7e00 + slice));
      fabric_read_cycles[slice].delete();
      record_fabric_reads = 1;
      start = cycle;
      sent = -1;
      for (int index = 0; index < 6 * entries; index++) begin
        while (link_queue.size() >= 8) @(posedge core_clock);
        issue(make_request(0, line_at(slice, index % 256, 23'(23'h7100 + index / 256))), 0, 0);
        if (sent < 0 && cycle - start >= 150) begin
          void'(filter.fill(cluster, 0, fill_line));
          command.line = fill_line;
          command.excl = 0;
          command.not_before = 0;
          fill_commands[cluster].push_back(command);
          sent = cycle;
        end
      end
      drain(20000);
      record_fabric_reads = 0;

      granted = -1;
      foreach (received[cluster][index])
        if (received[cluster][index].kind == GRANT_S && received[cluster][index].line == fill_line) granted = received[cluster][index].cycle;
      if (!check(sent >= 0 && granted >= 0 && granted - sent <= 200))
        error($sformatf("workload: slice %0d granted a fill sent in cycle %0d in cycle %0d, with host reads still arriving", slice, sent, granted));
      if (!check(fabric_read_cycles[slice].size() >= 5 * entries + 1)) begin
        error($sformatf("workload: only %0d fabric reads on slice %0d", fabric_read_cycles[slice].size(), slice));
      end else begin
        interval = real'(fabric_read_cycles[slice][5 * entries] - fabric_read_cycles[slice][2 * entries]) / (3 * entries);
        if (!check(interval <= 99.0 / entries + 0.001))
          error($sformatf("workload: slice %0d issues a line every %0.3f cycles, the specification allows %0.3f", slice, interval, 99.0 / entries));
      end
    endtask

    // SUSTAINED LOAD ON ONE SLICE
    // A host request offered in every cycle and a fill from every cluster
    // whenever it holds a credit, all to one slice, with a fabric that answers
    // within a few cycles. Served in turn, a request waits at most for the
    // requests that reached the slice before it, so a wait of thousands of
    // cycles shows a request passed over while the load goes on.
    static function automatic int answered_after(longint from);
      int count;
      count = 0;
      foreach (sustained_sent[index]) if (sustained_sent[index].answered && sustained_sent[index].accept_cycle > from) count++;
      return count;
    endfunction

    static task automatic sustained_watch(longint limit);
      host_request oldest;
      logic [35:0] fill_key;
      longint fill_age;
      while (traffic_running > 0 && !sustained_failed) begin
        repeat (16) @(posedge core_clock);
        oldest = null;
        foreach (reference.by_tag[tag])
          if (oldest == null || reference.by_tag[tag].accept_cycle < oldest.accept_cycle) oldest = reference.by_tag[tag];
        if (oldest != null && cycle - oldest.accept_cycle > limit) begin
          error($sformatf("sustained: host %s tag %h line %h (set %0d) has waited %0d cycles since the link took it, limit %0d, while %0d host requests taken after it were answered",
                          oldest.write ? "write" : "read", oldest.tag, oldest.line, set_of(oldest.line), cycle - oldest.accept_cycle,
                          limit, answered_after(oldest.accept_cycle)));
          sustained_failed = 1;
        end
        if (link_stalled_cycles > limit) begin
          error($sformatf("sustained: a host request has waited %0d cycles for link_req_ready, limit %0d", link_stalled_cycles, limit));
          sustained_failed = 1;
        end
        fill_age = coherence.oldest_fill(fill_key);
        if (fill_age > limit) begin
          error($sformatf("sustained: cluster %0d %s fill of line %h (set %0d) has waited %0d cycles for its grant, limit %0d, while %0d host requests taken after it were answered",
                          fill_key[35:34], coherence.pending_fill[fill_key] ? "exclusive" : "shared", fill_key[33:0],
                          set_of(fill_key[33:0]), fill_age, limit, answered_after(cycle - fill_age)));
          sustained_failed = 1;
        end
      end
    endtask

    // Served in turn, a request waits only for the work ahead of it in its
    // slice: at most the tracker entries, the input and fill queues, and the
    // six host requests and two fills that its set may hold, some 50
    // requests. This load finishes one every 3 to 4 cycles, so a wait of more
    // than a few hundred cycles means that the request was passed over. The
    // limit of 1,000 cycles leaves room for chains on one line.
    // Host requests to lines of the pool, one offered in every cycle while
    // the link takes them, at most 256 outstanding and six a set
    static task automatic sustained_load(logic [33:0] pool[$], int load_cycles);
      logic [33:0] line;
      host_request live[$];
      host_request request;
      int set_load[int];
      int tries;
      longint start;
      traffic_running++;
      fork
        sustained_watch(1000);
      join_none
      start = cycle;
      while (cycle - start < load_cycles && !sustained_failed && !stop_request) begin
        while (link_queue.size() >= 2 || live.size() >= 256) begin
          @(posedge core_clock);
          for (int index = live.size() - 1; index >= 0; index--) if (live[index].answered) live.delete(index);
        end
        set_load.delete();
        foreach (live[index]) set_load[set_of(live[index].line)] = set_load.exists(set_of(live[index].line)) ? set_load[set_of(live[index].line)] + 1 : 1;
        for (tries = 0; tries < 8; tries++) begin
          line = pool[random_range(0, pool.size() - 1)];
          if (!set_load.exists(set_of(line)) || set_load[set_of(line)] < 6) break;
        end
        if (tries == 8) begin
          @(posedge core_clock);
          continue;
        end
        request = make_request(chance(30), line);
        sustained_sent.push_back(request);
        live.push_back(request);
        issue(request, 0, 0);
      end
      traffic_running--;
      fill_percent = 0;
      drain(20000);
    endtask

    // Served in turn, a request waits only for the work ahead of it in its
    // slice: at most the tracker entries, the input and fill queues, and the
    // six host requests and two fills that its set may hold, some 50
    // requests. This load finishes one every 3 to 4 cycles, so a wait of more
    // than a few hundred cycles means that the request was passed over. The
    // limit of 1,000 cycles leaves room for chains on one line. A shorter
    // load over every slice follows, so that every slice has several
    // messages to send at once.
    static task automatic test_sustained();
      localparam int WAIT_LIMIT = 1000;
      localparam int SPREAD_CYCLES = 800;
      logic [33:0] pool[$];
      int load_cycles;
      int slice;
      int grants_before;
      int recalls_before;
      longint longest;
      int answered;
      int writes;
      if (!$value$plusargs("load=%d", load_cycles)) load_cycles = 2500;
      if (load_cycles > 20000) max_cycles = load_cycles + 40000;
      slice = random_range(0, SLICES - 1);

      // Peers that answer at once
      traffic_settings(0);
      fabric_read_latency_min = 4;
      fabric_read_latency_max = 7;
      fabric_write_latency_min = 1;
      fabric_write_latency_max = 4;
      recall_delay_min = 0;
      recall_delay_max = 0;
      grant_delay_min = 0;
      grant_delay_max = 0;
      filter_known = 0;
      grants_before = coherence.grants;
      recalls_before = coherence.recalls;
      sustained_sent.delete();
      sustained_failed = 0;
      max_fills_outstanding = CLUSTER_CREDITS;
      fill_set_limit = 2;
      fill_excl_percent = 50;

      // 300 lines of one slice over all of its sets, also the clusters' fill lines
      note($sformatf("sustained: slice %0d for %0d cycles, waits limited to %0d cycles", slice, load_cycles, WAIT_LIMIT));
      for (int index = 0; index < 300; index++) pool.push_back(line_at(slice, (index * 167) % 256, 23'(23'h6c00 + index / 256)));
      fill_pool = pool;
      fill_percent = 100;
      sustained_load(pool, load_cycles);

      // 40 lines of every slice
      if (!sustained_failed) begin
        note($sformatf("sustained: every slice for %0d cycles", SPREAD_CYCLES));
        pool.delete();
        for (int index = 0; index < 40 * SLICES; index++)
          pool.push_back(line_at(index % SLICES, ((index / SLICES) * 167) % 256, 23'(23'h6d00 + index % 3)));
        fill_pool = pool;
        fill_percent = 100;
        sustained_load(pool, SPREAD_CYCLES);
      end
      fill_set_limit = 0;

      // The load happened, and no request answered after the watch waited too long
      longest = 0;
      answered = 0;
      writes = 0;
      foreach (sustained_sent[index]) begin
        if (sustained_sent[index].answered) begin
          answered++;
          if (sustained_sent[index].answer_cycle - sustained_sent[index].accept_cycle > longest)
            longest = sustained_sent[index].answer_cycle - sustained_sent[index].accept_cycle;
        end
        if (sustained_sent[index].write) writes++;
      end
      note($sformatf("sustained: %0d host requests (%0d writes) answered, %0d fills granted, %0d recalls; longest waits %0d cycles for a host request, %0d for a fill",
                     answered, writes, coherence.grants - grants_before, coherence.recalls - recalls_before, longest, coherence.longest_fill_wait));
      if (!sustained_failed) begin
        if (!check(longest <= WAIT_LIMIT))
          error($sformatf("sustained: a host request waited %0d cycles for its response, limit %0d", longest, WAIT_LIMIT));
        if (!check(coherence.longest_fill_wait <= WAIT_LIMIT))
          error($sformatf("sustained: a fill waited %0d cycles for its grant, limit %0d", coherence.longest_fill_wait, WAIT_LIMIT));
        if (!check(answered >= load_cycles / 10 && writes >= answered / 5 && coherence.grants - grants_before >= load_cycles / 10
                   && coherence.recalls - recalls_before >= load_cycles / 20))
          error($sformatf("sustained: the load fell short in %0d cycles: %0d host requests (%0d writes), %0d grants, %0d recalls",
                          load_cycles, answered, writes, coherence.grants - grants_before, coherence.recalls - recalls_before));
      end
    endtask

    // RUN
    static task automatic run(string test);
      reference = new();
      coherence = new();
      filter = new();
      note($sformatf("test %s, clk period %0.3f ns, %0d tracker entries", test, period_ns, TRACKER_ENTRIES));
      case (test)
        "smoke": max_cycles = 60000;
        "random": max_cycles = 80000;
        "same_line": max_cycles = 60000;
        "hot_line": max_cycles = 60000;
        "fill_evict": max_cycles = 80000;
        "parity": max_cycles = 120000;
        "credits": max_cycles = 120000;
        "core_reset": max_cycles = 80000;
        "ring_reset": max_cycles = 80000;
        "first_cycle": max_cycles = 40000;
        "workload": max_cycles = 60000;
        "sustained": max_cycles = 60000;
        default: begin
          error($sformatf("unknown test %s", test));
          finish_run();
        end
      endcase

      // Both resets from time zero; the core and ring are released apart
      repeat (12) @(posedge core_clock);
      #(period_ns * 0.37);
      core_reset_n = 1;
      reset_release_cycle = cycle;
      repeat (3) @(posedge ring_clock);
      #1.7;
      ring_reset_n = 1;
      if (test == "core_reset") begin
        reset_fill_line = line_at(6, 140, 23'h4401);
        void'(filter.fill(1, 0, reset_fill_line));
        push_fill(1, reset_fill_line, 0, 0);
      end
      if (test != "first_cycle") wait_ready(2000);

      case (test)
        "smoke": test_smoke();
        "random": test_random();
        "same_line": test_same_line();
        "hot_line": test_hot_line();
        "fill_evict": test_fill_evict();
        "parity": test_parity();
        "credits": test_credits();
        "core_reset": test_core_reset();
        "ring_reset": test_ring_reset();
        "first_cycle": test_first_cycle();
        "workload": test_workload();
        "sustained": test_sustained();
        default: ;
      endcase
      finish_run();
    endtask

  endclass

endpackage
