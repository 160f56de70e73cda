module ha_system_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ha_pkg::*;
  import ha_tb_pkg::*;
  import ha_ref::*;
  import ha_system::*;

  localparam int RESET_GRACE = 8;          // cycles from the reset pin to quiet ports
  localparam int CLEAR_WALK_MIN = 256;     // one filter set a cycle

  // CLOCKS AND RESETS
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n = 0;

  assign clk = core_clock;
  assign ring_clk = ring_clock;
  assign rst_n = core_reset_n;

  initial begin
    realtime high;
    realtime low;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    high = $floor(period_ns * 500.0) / 1000.0;
    low = period_ns - high;
    forever begin
      #(low) core_clock = 1;
      #(high) core_clock = 0;
    end
  end

  initial begin
    #3.3;
    forever begin
      #5 ring_clock = 1;
      #5 ring_clock = 0;
    end
  end

  // The ring carries no frame in this bench. Its pin is held low until its
  // reset has passed the synchronizer and the distribution registers.
  initial begin
    repeat (RESET_DEPTH + 4) @(posedge ring_clk);
    #1.7;
    ring_rst_n = 1;
  end

  // AGENTS
  wire [AGENTS-1:0]           link_req_valid;
  wire [AGENTS-1:0]           link_req_ready;
  wire [AGENTS-1:0][95:0]     link_req_hdr;
  wire [AGENTS-1:0][255:0]    link_req_data;
  wire [AGENTS-1:0]           link_rsp_valid;
  wire [AGENTS-1:0]           link_rsp_ready;
  wire [AGENTS-1:0][31:0]     link_rsp_hdr;
  wire [AGENTS-1:0][255:0]    link_rsp_data;
  wire [AGENTS-1:0][7:0]      mf_req_valid;
  wire [AGENTS-1:0][7:0]      mf_req_ready;
  wire [AGENTS-1:0][7:0]      mf_req_write;
  wire [AGENTS-1:0][39:0]     mf_req_id;
  wire [AGENTS-1:0][271:0]    mf_req_addr;
  wire [AGENTS-1:0][1023:0]   mf_req_data;
  wire [AGENTS-1:0][7:0]      mf_req_last;
  wire [AGENTS-1:0][7:0]      mf_rsp_valid;
  wire [AGENTS-1:0][39:0]     mf_rsp_id;
  wire [AGENTS-1:0][1023:0]   mf_rsp_data;
  wire [AGENTS-1:0][7:0]      mf_rsp_last;
  wire [AGENTS-1:0][7:0]      mf_rsp_error;
  wire [AGENTS-1:0][3:0]      cl_rcl_valid;
  wire [AGENTS-1:0][7:0]      cl_rcl_type;
  wire [AGENTS-1:0][135:0]    cl_rcl_addr;
  wire [AGENTS-1:0][11:0]     cl_rcl_slice;
  wire [AGENTS-1:0][19:0]     cl_rcl_entry;
  wire [AGENTS-1:0][3:0]      cl_rcl_credit;
  wire [AGENTS-1:0][3:0]      cl_ack_valid;
  wire [AGENTS-1:0][11:0]     cl_ack_slice;
  wire [AGENTS-1:0][19:0]     cl_ack_entry;
  wire [AGENTS-1:0][3:0]      cl_ack_credit;
  wire [AGENTS-1:0][3:0]      cl_fill_valid;
  wire [AGENTS-1:0][3:0]      cl_fill_excl;
  wire [AGENTS-1:0][135:0]    cl_fill_addr;
  wire [AGENTS-1:0][3:0]      cl_fill_credit;

  for (genvar agent = 0; agent < AGENTS; agent++) begin : agents
    logic       ring_out_valid;
    logic [7:0] ring_out_data;
    logic [17:0] scan_out;

    home_agent u_agent (
      .clk            (clk),
      .rst_n          (rst_n),
      .ring_clk       (ring_clk),
      .ring_rst_n     (ring_rst_n),
      .link_req_valid (link_req_valid[agent]),
      .link_req_ready (link_req_ready[agent]),
      .link_req_hdr   (link_req_hdr[agent]),
      .link_req_data  (link_req_data[agent]),
      .link_rsp_valid (link_rsp_valid[agent]),
      .link_rsp_ready (link_rsp_ready[agent]),
      .link_rsp_hdr   (link_rsp_hdr[agent]),
      .link_rsp_data  (link_rsp_data[agent]),
      .mf_req_valid   (mf_req_valid[agent]),
      .mf_req_ready   (mf_req_ready[agent]),
      .mf_req_write   (mf_req_write[agent]),
      .mf_req_id      (mf_req_id[agent]),
      .mf_req_addr    (mf_req_addr[agent]),
      .mf_req_data    (mf_req_data[agent]),
      .mf_req_last    (mf_req_last[agent]),
      .mf_rsp_valid   (mf_rsp_valid[agent]),
      .mf_rsp_id      (mf_rsp_id[agent]),
      .mf_rsp_data    (mf_rsp_data[agent]),
      .mf_rsp_last    (mf_rsp_last[agent]),
      .mf_rsp_error   (mf_rsp_error[agent]),
      .cl_rcl_valid   (cl_rcl_valid[agent]),
      .cl_rcl_type    (cl_rcl_type[agent]),
      .cl_rcl_addr    (cl_rcl_addr[agent]),
      .cl_rcl_slice   (cl_rcl_slice[agent]),
      .cl_rcl_entry   (cl_rcl_entry[agent]),
      .cl_rcl_credit  (cl_rcl_credit[agent]),
      .cl_ack_valid   (cl_ack_valid[agent]),
      .cl_ack_slice   (cl_ack_slice[agent]),
      .cl_ack_entry   (cl_ack_entry[agent]),
      .cl_ack_credit  (cl_ack_credit[agent]),
      .cl_fill_valid  (cl_fill_valid[agent]),
      .cl_fill_excl   (cl_fill_excl[agent]),
      .cl_fill_addr   (cl_fill_addr[agent]),
      .cl_fill_credit (cl_fill_credit[agent]),
      .ring_in_valid  (1'b0),
      .ring_in_data   (8'd0),
      .ring_out_valid (ring_out_valid),
      .ring_out_data  (ring_out_data),
      .scan_en        (1'b0),
      .test_mode      (1'b0),
      .scan_in        (18'd0),
      .scan_out       (scan_out)
    );

    ha_system_link #(.AGENT(agent)) u_link (
      .clk       (clk),
      .rst_n     (rst_n),
      .req_valid (link_req_valid[agent]),
      .req_ready (link_req_ready[agent]),
      .req_hdr   (link_req_hdr[agent]),
      .req_data  (link_req_data[agent]),
      .rsp_valid (link_rsp_valid[agent]),
      .rsp_ready (link_rsp_ready[agent]),
      .rsp_hdr   (link_rsp_hdr[agent]),
      .rsp_data  (link_rsp_data[agent])
    );

    // One memory behind all sixteen fabric ports
    for (genvar slice = 0; slice < SLICES; slice++) begin : fabric
      ha_fabric_model #(.SLICE(slice)) u_model (
        .clk       (clk),
        .rst_n     (rst_n),
        .req_valid (mf_req_valid[agent][slice]),
        .req_write (mf_req_write[agent][slice]),
        .req_id    (mf_req_id[agent][5*slice +: 5]),
        .req_addr  (mf_req_addr[agent][34*slice +: 34]),
        .req_data  (mf_req_data[agent][128*slice +: 128]),
        .req_last  (mf_req_last[agent][slice]),
        .req_ready (mf_req_ready[agent][slice]),
        .rsp_valid (mf_rsp_valid[agent][slice]),
        .rsp_id    (mf_rsp_id[agent][5*slice +: 5]),
        .rsp_data  (mf_rsp_data[agent][128*slice +: 128]),
        .rsp_last  (mf_rsp_last[agent][slice]),
        .rsp_error (mf_rsp_error[agent][slice])
      );
    end

    // HOME OF EVERY LINE AT THE PORTS
    always @(posedge clk) begin : homes
      if (rst_n) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          if (mf_req_valid[agent][slice] && mf_req_ready[agent][slice]) begin
            if (!write_open[agent][slice])
              coherence.at_agent(agent, mf_req_addr[agent][34*slice +: 34], mf_req_write[agent][slice] ? "fabric write" : "fabric read");
            write_open[agent][slice] = mf_req_write[agent][slice] && !mf_req_last[agent][slice];
          end
        end
        for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
          if (cl_rcl_valid[agent][cluster])
            coherence.at_agent(agent, cl_rcl_addr[agent][34*cluster +: 34], $sformatf("message type %0d to cluster %0d",
                               cl_rcl_type[agent][2*cluster +: 2], cluster));
          if (cl_fill_valid[agent][cluster])
            coherence.at_agent(agent, cl_fill_addr[agent][34*cluster +: 34], $sformatf("fill from cluster %0d", cluster));
        end
      end else begin
        for (int slice = 0; slice < SLICES; slice++) write_open[agent][slice] = 0;
      end
    end

    // CORE RESET WINDOW
    // From a few cycles after the pin falls until the clear walk can have
    // finished, no port may take or offer a transfer, and no credit may
    // leave before the agent's own link_req_ready has risen.
    always @(posedge clk) begin : reset_window
      bit quiet;
      if (!rst_n) ready_risen[agent] = 0;
      if (cycle >= reset_assert_cycle + RESET_GRACE && (!rst_n || cycle < reset_release_cycle + CLEAR_WALK_MIN)) begin
        quiet = !link_req_ready[agent] && mf_req_valid[agent] == 0 && cl_rcl_valid[agent] == 0 && !link_rsp_valid[agent]
                && cl_ack_credit[agent] == 0 && cl_fill_credit[agent] == 0;
        if (!check(quiet))
          error($sformatf("agent %0d, core reset or clear walk: ready %0d mf_req_valid %h cl_rcl_valid %h link_rsp_valid %0d ack credits %h fill credits %h",
                          agent, link_req_ready[agent], mf_req_valid[agent], cl_rcl_valid[agent], link_rsp_valid[agent],
                          cl_ack_credit[agent], cl_fill_credit[agent]));
      end
      if (rst_n && !ready_risen[agent] && cycle >= reset_release_cycle + CLEAR_WALK_MIN) begin
        if (link_req_ready[agent]) begin
          ready_risen[agent] = 1;
          ready_rise_cycle[agent] = cycle;
          note($sformatf("agent %0d: link_req_ready rose %0d cycles after the core reset release", agent, cycle - reset_release_cycle));
        end else if (!check(mf_req_valid[agent] == 0 && cl_rcl_valid[agent] == 0 && !link_rsp_valid[agent]
                            && cl_ack_credit[agent] == 0 && cl_fill_credit[agent] == 0)) begin
          error($sformatf("agent %0d: fabric request, recall, response or credit before link_req_ready first rose after reset", agent));
        end
      end
    end
  end

  // CLUSTERS
  // Each cluster has its three channels to each agent
  for (genvar cluster = 0; cluster < CLUSTERS; cluster++) begin : clusters
    wire [AGENTS-1:0] rcl_credit;
    wire [AGENTS-1:0] ack_valid;
    wire [3*AGENTS-1:0] ack_slice;
    wire [5*AGENTS-1:0] ack_entry;
    wire [AGENTS-1:0] fill_valid;
    wire [AGENTS-1:0] fill_excl;
    wire [34*AGENTS-1:0] fill_addr;

    ha_system_cluster #(.CLUSTER(cluster)) u_cluster (
      .clk         (clk),
      .rst_n       (rst_n),
      .rcl_valid   ({cl_rcl_valid[1][cluster], cl_rcl_valid[0][cluster]}),
      .rcl_type    ({cl_rcl_type[1][2*cluster +: 2], cl_rcl_type[0][2*cluster +: 2]}),
      .rcl_addr    ({cl_rcl_addr[1][34*cluster +: 34], cl_rcl_addr[0][34*cluster +: 34]}),
      .rcl_slice   ({cl_rcl_slice[1][3*cluster +: 3], cl_rcl_slice[0][3*cluster +: 3]}),
      .rcl_entry   ({cl_rcl_entry[1][5*cluster +: 5], cl_rcl_entry[0][5*cluster +: 5]}),
      .rcl_credit  (rcl_credit),
      .ack_valid   (ack_valid),
      .ack_slice   (ack_slice),
      .ack_entry   (ack_entry),
      .ack_credit  ({cl_ack_credit[1][cluster], cl_ack_credit[0][cluster]}),
      .fill_valid  (fill_valid),
      .fill_excl   (fill_excl),
      .fill_addr   (fill_addr),
      .fill_credit ({cl_fill_credit[1][cluster], cl_fill_credit[0][cluster]})
    );

    for (genvar agent = 0; agent < AGENTS; agent++) begin : ends
      assign cl_rcl_credit[agent][cluster] = rcl_credit[agent];
      assign cl_ack_valid[agent][cluster] = ack_valid[agent];
      assign cl_ack_slice[agent][3*cluster +: 3] = ack_slice[3*agent +: 3];
      assign cl_ack_entry[agent][5*cluster +: 5] = ack_entry[5*agent +: 5];
      assign cl_fill_valid[agent][cluster] = fill_valid[agent];
      assign cl_fill_excl[agent][cluster] = fill_excl[agent];
      assign cl_fill_addr[agent][34*cluster +: 34] = fill_addr[34*agent +: 34];
    end
  end

  // CYCLE COUNT
  always @(negedge clk) begin
    cycle++;
    for (int agent = 0; agent < AGENTS; agent++) link_ready_now[agent] = rst_n && link_req_ready[agent];
    ha_tb_tests::link_ready_mid = rst_n && link_req_ready == '1;
    -> mid_cycle;
  end

  // RUN END
  longint max_cycles = 60000;

  task automatic finish_run();
    $display("BENCH checks %0d errors %0d cycles %0d issued %0d answered %0d", checks, errors, cycle,
             reference.issued, reference.answered);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  always @(posedge clk) begin : watchdog
    if (stop_request) finish_run();
    if (cycle > max_cycles) begin
      error($sformatf("watchdog: the run passed %0d cycles", max_cycles));
      finish_run();
    end
  end

  // DIRECTED LINES
  logic [33:0] round_line[AGENTS];
  logic [33:0] held_line[AGENTS];
  logic [33:0] reset_fill_line[AGENTS];

  // REQUESTS
  // Each link has its own tags, with bit 15 naming the agent.
  function automatic host_request make_request(bit write, logic [33:0] line);
    host_request request;
    logic [15:0] tag;
    int agent;
    agent = home_of(line);
    request = new();
    request.write = write;
    request.line = line;
    do begin
      tag = {agent[0], 15'(next_tag[agent])};
      next_tag[agent]++;
    end while (reference.tag_in_use(tag));
    request.tag = tag;
    if (write) request.data = random_line_data();
    return request;
  endfunction

  function automatic void issue(host_request request, int gap = -1, int beat_gap = -1);
    ha_tb_tests::link_item_t item;
    item.request = request;
    item.gap = gap >= 0 ? gap : (link_gap_percent > 0 && chance(link_gap_percent) ? random_range(1, 4) : 0);
    item.beat_gap = beat_gap >= 0 ? beat_gap : (link_beat_gap_percent > 0 && chance(link_beat_gap_percent) ? random_range(1, 3) : 0);
    link_queue[home_of(request.line)].push_back(item);
  endfunction

  task automatic wait_answer(host_request request, int limit = 3000);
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

  task automatic wait_accepted(host_request request);
    for (int waited = 0; waited < 400 && !request.accepted; waited++) @(posedge core_clock);
    if (!check(request.accepted)) error($sformatf("tag %h was not taken by its link", request.tag));
  endtask

  // A line of the given agent, slice and set
  function automatic logic [33:0] line_of(int agent, int slice, int set, int tag);
    return line_at(slice, set, {22'(tag), agent[0]});
  endfunction

  // DIRECTED STEPS
  // One request at a time on each agent, predicted from that agent's filter
  // model. Messages are compared for the agent's own lines, so both agents
  // may step together.
  function automatic void mark_messages(output int marks[CLUSTERS]);
    for (int cluster = 0; cluster < CLUSTERS; cluster++) marks[cluster] = received[cluster].size();
  endfunction

  function automatic void compare_messages(int agent, int marks[CLUSTERS], message_t expected[CLUSTERS][$], string what);
    message_t seen[$];
    bit found;
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      seen.delete();
      for (int index = marks[cluster]; index < received[cluster].size(); index++)
        if (home_of(received[cluster][index].line) == agent) seen.push_back(received[cluster][index]);
      for (int index = 0; index < expected[cluster].size(); index++) begin
        found = 0;
        foreach (seen[other]) begin
          if (!found && seen[other].kind == expected[cluster][index].kind && seen[other].line == expected[cluster][index].line) begin
            seen.delete(other);
            found = 1;
          end
        end
        if (!check(found))
          error($sformatf("agent %0d %s: cluster %0d did not get message type %0d for line %h", agent, what, cluster,
                          expected[cluster][index].kind, expected[cluster][index].line));
      end
      foreach (seen[index])
        if (!check(0))
          error($sformatf("agent %0d %s: cluster %0d got unexpected message type %0d for line %h", agent, what, cluster,
                          seen[index].kind, seen[index].line));
    end
  endfunction

  function automatic message_t message(int kind, logic [33:0] line);
    message_t value;
    value.kind = kind;
    value.line = line;
    value.slice = slice_of(line);
    value.entry = 0;
    value.cycle = 0;
    return value;
  endfunction

  task automatic step_host(bit write, logic [33:0] line, output host_request request);
    outcome_t out;
    message_t expected[CLUSTERS][$];
    int marks[CLUSTERS];
    int agent;
    agent = home_of(line);
    out = filters[agent].host(write, line);
    request = make_request(write, line);
    if (filter_known && out.certain) request.expected_snoop = out.snoop;
    mark_messages(marks);
    issue(request, 0, 0);
    wait_answer(request);
    if (filter_known && out.certain) begin
      for (int cluster = 0; cluster < CLUSTERS; cluster++)
        if (out.recall[cluster] >= 0) expected[cluster].push_back(message(out.recall[cluster], line));
      compare_messages(agent, marks, expected, $sformatf("host %s of line %h", write ? "write" : "read", line));
    end
  endtask

  task automatic host(bit write, logic [33:0] line);
    host_request request;
    step_host(write, line, request);
  endtask

  function automatic bit fill_queued(int cluster, logic [33:0] line);
    for (int index = 0; index < fill_commands[cluster].size(); index++) if (fill_commands[cluster][index].line == line) return 1;
    return 0;
  endfunction

  task automatic wait_granted(int cluster, logic [33:0] line);
    longint start;
    start = cycle;
    while (fill_queued(cluster, line) || coherence.fill_pending(cluster, line)) begin
      @(posedge core_clock);
      if (cycle - start > 3000) begin
        error($sformatf("cluster %0d fill of line %h: no grant after 3000 cycles", cluster, line));
        return;
      end
    end
  endtask

  task automatic step_fill(int requester, bit excl, logic [33:0] line);
    outcome_t out;
    message_t expected[CLUSTERS][$];
    int marks[CLUSTERS];
    fill_command_t command;
    int agent;
    agent = home_of(line);
    out = filters[agent].fill(requester, excl, line);
    mark_messages(marks);
    command.line = line;
    command.excl = excl;
    command.not_before = 0;
    fill_commands[requester].push_back(command);
    wait_granted(requester, line);
    if (filter_known && out.certain) begin
      for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
        if (out.recall[cluster] >= 0) expected[cluster].push_back(message(out.recall[cluster], line));
        if (out.evict && out.victim_holders[cluster]) expected[cluster].push_back(message(RECALL_INV, out.victim));
      end
      expected[requester].push_back(message(out.grant, line));
      compare_messages(agent, marks, expected, $sformatf("cluster %0d %s fill of line %h", requester, excl ? "exclusive" : "shared", line));
    end
  endtask

  // The cluster writes its exclusive copy, so that it is dirty
  task automatic write_copy(int cluster, logic [33:0] line);
    cluster_action_t action;
    bit pending;
    action.line = line;
    action.drop = 0;
    cluster_actions[cluster].push_back(action);
    do begin
      @(posedge core_clock);
      pending = 0;
      for (int index = 0; index < cluster_actions[cluster].size(); index++) if (cluster_actions[cluster][index].line == line) pending = 1;
    end while (pending);
  endtask

  // A cluster takes a line exclusive and writes it, the host reads it back
  // through the recall, a second cluster shares it, and a host write takes
  // it from both.
  task automatic owned_line(logic [33:0] line);
    host_request request;
    logic [511:0] earlier;
    step_fill(1, 1, line);
    earlier = fabric_line(line);
    write_copy(1, line);
    step_host(0, line, request);
    if (!check(request.data != earlier))
      error($sformatf("line %h: the host read returned memory older than cluster 1's write", line));
    step_fill(2, 0, line);
    host(1, line);
    host(0, line);
  endtask

  // Nine fills into one set, so that the ninth evicts
  task automatic full_set(int agent, int slice, int set);
    for (int index = 0; index < 9; index++) step_fill(index % 2 == 0 ? 3 : 0, index % 3 == 0, line_of(agent, slice, set, 16'h2100 + index));
    host(1, line_of(agent, slice, set, 16'h2100));
    host(0, line_of(agent, slice, set, 16'h2108));
  endtask

  // TRAFFIC
  int traffic_running = 0;
  int steps_running = 0;                    // directed rounds still going on the two agents
  bit traffic_halt = 0;

  function automatic void build_pool(int agent, output logic [33:0] pool[$]);
    pool.delete();
    for (int slice = 0; slice < SLICES; slice++)
      for (int index = 0; index < 4; index++)
        pool.push_back(line_of(agent, slice, 16 * slice + index % 2 + 100, 16'h0600 + index));
  endfunction

  task automatic random_traffic(int agent, int count, int write_percent, logic [33:0] pool[$], int pool_percent, int max_outstanding);
    host_request request;
    logic [33:0] line;
    filter_known = 0;
    for (int index = 0; index < count && !stop_request && !traffic_halt; index++) begin
      while (link_queue[agent].size() >= 4 || reference.outstanding() >= 2 * max_outstanding) begin
        @(posedge core_clock);
        if (traffic_halt) break;
      end
      if (traffic_halt) break;
      if (pool.size() > 0 && chance(pool_percent)) line = pool[random_range(0, pool.size() - 1)];
      else line = line_of(agent, random_range(0, SLICES - 1), random_range(0, 255), 22'h100000 | 22'($urandom % 22'h0fffff));
      request = make_request(chance(write_percent), line);
      issue(request);
    end
    traffic_running--;
  endtask

  // Starts traffic on both links and returns; traffic_running counts the
  // links still sending.
  task automatic both_links(int count, int write_percent);
    logic [33:0] pools[AGENTS][$];
    fill_pool.delete();
    for (int agent = 0; agent < AGENTS; agent++) begin
      build_pool(agent, pools[agent]);
      for (int index = 0; index < pools[agent].size(); index++) fill_pool.push_back(pools[agent][index]);
    end
    traffic_running += AGENTS;
    fork
      random_traffic(0, count, write_percent, pools[0], 60, 24);
      random_traffic(1, count, write_percent, pools[1], 60, 24);
    join_none
  endtask

  function automatic bit all_idle();
    if (reference.outstanding() != 0 || coherence.outstanding_fills() != 0) return 0;
    for (int agent = 0; agent < AGENTS; agent++) if (link_busy[agent]) return 0;
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      if (fill_commands[cluster].size() != 0 || cluster_actions[cluster].size() != 0) return 0;
      for (int agent = 0; agent < AGENTS; agent++) if (!end_idle[cluster][agent]) return 0;
    end
    return 1;
  endfunction

  // Every request answered, every fill granted, every credit home
  task automatic drain(int limit);
    longint start;
    start = cycle;
    while (traffic_running > 0 && cycle - start < limit) @(posedge core_clock);
    fill_percent = 0;
    while (!all_idle()) begin
      @(posedge core_clock);
      if (cycle - start > limit) begin
        error($sformatf("drain: not idle after %0d cycles; %0d requests outstanding, fills outstanding %0d", limit,
                        reference.outstanding(), coherence.outstanding_fills()));
        return;
      end
    end
    repeat (30) @(posedge core_clock);
    for (int cluster = 0; cluster < CLUSTERS; cluster++)
      for (int agent = 0; agent < AGENTS; agent++)
        if (!check(end_ack_credits[cluster][agent] == CLUSTER_CREDITS && end_fill_credits[cluster][agent] == CLUSTER_CREDITS))
          error($sformatf("drain: cluster %0d holds %0d acknowledgment and %0d fill credits of agent %0d, expected %0d each", cluster,
                          end_ack_credits[cluster][agent], end_fill_credits[cluster][agent], agent, CLUSTER_CREDITS));
    note($sformatf("drained: %0d requests answered, %0d fills, %0d grants, %0d recalls", reference.answered,
                   coherence.fills, coherence.grants, coherence.recalls));
  endtask

  // CORE RESET
  // Both agents, the fabric and the clusters are reset together. The pin
  // falls and rises at random points of a cycle.
  task automatic core_reset_assert();
    @(posedge core_clock);
    #(period_ns * random_range(5, 95) / 100.0);
    core_reset_n = 0;
    reset_assert_cycle = cycle;
    reference.core_reset();
    coherence.reset();
    for (int agent = 0; agent < AGENTS; agent++) begin
      filters[agent].clear();
      link_queue[agent].delete();
    end
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      fill_commands[cluster].delete();
      cluster_actions[cluster].delete();
    end
    filter_known = 1;
  endtask

  task automatic core_reset_release();
    @(posedge core_clock);
    #(period_ns * random_range(5, 95) / 100.0);
    core_reset_n = 1;
    reset_release_cycle = cycle;
  endtask

  // Returns in the middle of the first cycle in which the agent's
  // link_req_ready is high, so that a request queued now is offered next.
  task automatic wait_ready(int agent, int limit);
    int waited;
    waited = 0;
    while (!link_ready_now[agent]) begin
      @(mid_cycle);
      waited++;
      if (waited > limit) begin
        error($sformatf("agent %0d: link_req_ready did not rise after the core reset", agent));
        finish_run();
      end
    end
  endtask

  // TEST
  task automatic first_access(int agent, bit held);
    host_request request;
    request = make_request(agent == 1, line_of(agent, 3 + agent, 17, 16'h4444));
    request.max_latency = 9;
    if (held) begin
      issue(request, 0, 0);
      wait_ready(agent, 2000);
    end else begin
      wait_ready(agent, 2000);
      issue(request, 0, 0);
    end
    wait_accepted(request);
    if (!check(request.accept_cycle == ready_rise_cycle[agent] + (held ? 0 : 1)))
      error($sformatf("agent %0d: request %s taken in cycle %0d, link_req_ready rose in cycle %0d", agent,
                      held ? "held from the release" : "offered after link_req_ready rose", request.accept_cycle,
                      ready_rise_cycle[agent]));
    wait_answer(request);
  endtask

  task automatic run_system(int seed);
    longint start;
    bit mid_write;
    int held_agent;
    held_agent = seed % AGENTS;
    fabric_error_percent = 0;
    ha_tb_tests::bench::traffic_settings(0);

    // Lines of both agents in one slice and set
    for (int agent = 0; agent < AGENTS; agent++) begin
      round_line[agent] = line_of(agent, 5, 40, 16'h1234);
      held_line[agent] = line_of(agent, 2, 77, 16'h4321);
      reset_fill_line[agent] = line_of(agent, 6, 140, 16'h4401);
    end

    // Directed rounds on both agents at once
    steps_running = AGENTS;
    fork
      begin owned_line(round_line[0]); steps_running--; end
      begin owned_line(round_line[1]); steps_running--; end
    join_none
    wait (steps_running == 0);
    steps_running = AGENTS;
    fork
      begin full_set(0, 1, 9); steps_running--; end
      begin full_set(1, 1, 9); steps_running--; end
    join_none
    wait (steps_running == 0);
    step_fill(2, 1, held_line[0]);
    step_fill(3, 1, held_line[1]);

    // Mixed traffic on both links, with fills, recalls, drops and evictions
    ha_tb_tests::bench::traffic_settings(1);
    fabric_error_percent = 1;
    fill_percent = 6;
    fill_excl_percent = 50;
    both_links(400, 40);
    drain(20000);

    // Reset of everything in the middle of a fabric write burst
    fill_percent = 6;
    fabric_error_percent = 0;
    both_links(2000, 70);
    start = cycle;
    mid_write = 0;
    while (!mid_write && cycle - start < 20000) begin
      @(posedge core_clock);
      if (cycle - start > 400)
        for (int agent = 0; agent < AGENTS; agent++)
          for (int slice = 0; slice < SLICES; slice++) if (write_open[agent][slice]) mid_write = 1;
    end
    if (!check(mid_write)) error("no fabric write burst to interrupt");
    note($sformatf("core reset with %0d requests outstanding and %0d fills waiting for a grant", reference.outstanding(),
                   coherence.outstanding_fills()));
    traffic_halt = 1;
    fill_percent = 0;
    core_reset_assert();
    while (traffic_running > 0) @(posedge core_clock);
    traffic_halt = 0;

    // Fills waiting for the first credit of each agent
    repeat (10) @(posedge core_clock);
    for (int agent = 0; agent < AGENTS; agent++) begin
      fill_command_t command;
      command.line = reset_fill_line[agent];
      command.excl = agent == 0;
      command.not_before = 0;
      void'(filters[agent].fill(1 + agent, command.excl, command.line));
      fill_commands[1 + agent].push_back(command);
    end
    ha_tb_tests::bench::traffic_settings(0);
    core_reset_release();

    // An access on each link in the first cycle it can be taken
    steps_running = AGENTS;
    fork
      begin first_access(0, held_agent == 0); steps_running--; end
      begin first_access(1, held_agent == 1); steps_running--; end
    join_none
    wait (steps_running == 0);
    for (int agent = 0; agent < AGENTS; agent++) begin
      wait_granted(1 + agent, reset_fill_line[agent]);
      if (!check(end_first_fill_cycle[1 + agent][agent] == end_first_credit_cycle[1 + agent][agent] + 1))
        error($sformatf("agent %0d: cluster %0d sent its fill in cycle %0d, its first fill credit came in cycle %0d", agent,
                        1 + agent, end_first_fill_cycle[1 + agent][agent], end_first_credit_cycle[1 + agent][agent]));
    end

    // Lines held before the reset are no longer recorded anywhere
    steps_running = AGENTS;
    fork
      begin
        host(1, held_line[0]);
        host(1, reset_fill_line[0]);
        owned_line(round_line[0]);
        steps_running--;
      end
      begin
        host(0, held_line[1]);
        host(1, reset_fill_line[1]);
        owned_line(round_line[1]);
        steps_running--;
      end
    join_none
    wait (steps_running == 0);

    // Traffic again
    ha_tb_tests::bench::traffic_settings(1);
    fabric_error_percent = 1;
    fill_percent = 6;
    both_links(300, 50);
    drain(20000);
  endtask

  initial begin
    int seed;
    process main;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    main = process::self();
    main.srandom(seed);
    home_agents = AGENTS;
    reference = new();
    coherence = new();
    filter = new();
    for (int agent = 0; agent < AGENTS; agent++) begin
      filters[agent] = new();
      ready_risen[agent] = 0;
      ready_rise_cycle[agent] = -1;
      next_tag[agent] = 0;
    end
    note($sformatf("two home agents, seed %0d, clk period %0.3f ns, %0d tracker entries", seed, period_ns, TRACKER_ENTRIES));

    // Both resets from time zero
    repeat (12) @(posedge core_clock);
    #(period_ns * 0.37);
    core_reset_n = 1;
    reset_release_cycle = cycle;
    wait_ready(0, 2000);
    wait_ready(1, 2000);

    run_system(seed);
    finish_run();
  end

endmodule
