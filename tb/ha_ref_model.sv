package ha_ref;

  import ha_pkg::*;
  import ha_tb_pkg::*;

  // HOST REQUESTS
  class host_request;
    int serial;
    bit write;
    logic [15:0] tag;
    logic [33:0] line;
    logic [511:0] data;                     // write data, or the read data expected
    int expected_snoop = -1;                // -1 where the filter state is not known
    int max_latency = -1;                   // link acceptance to fabric port, -1 unchecked
    longint accept_cycle;
    longint fabric_cycle = -1;
    longint fabric_end_cycle = -1;          // cycle of the last fabric response beat
    bit fabric_done;
    bit fabric_error;
    bit holder_at_fabric;                   // a cluster held the line when the fabric access started
    int beats;                              // response beats seen
    int status = -1;                        // status of the last response beat
    bit accepted;
    bit answered;
    longint answer_cycle = -1;              // cycle of the last response beat
  endclass

  // Memory as the fabric holds it, shared by the fabric models of all slices.
  logic [511:0] fabric_memory[logic [33:0]];

  function automatic logic [511:0] fabric_line(logic [33:0] line);
    if (fabric_memory.exists(line)) return fabric_memory[line];
    return initial_line(line);
  endfunction

  // EXPECTED OUTCOME OF HOST REQUESTS
  // Requests to one line must reach the fabric in link order, one at a time.
  // The memory image takes each host write when the fabric has its data and
  // each cluster write-back when it happens, so a read expects the image as
  // it stands when the read reaches the fabric.
  class ha_reference;
    logic [511:0] memory[logic [33:0]];
    host_request by_tag[logic [15:0]];
    host_request waiting[logic [33:0]][$];  // accepted, not yet at the fabric, in link order
    bit line_busy[logic [33:0]];
    bit line_writing[logic [33:0]];         // a host write of the line is at the fabric, not yet answered
    longint line_done[logic [33:0]];
    int issued;
    int answered;
    int serial;

    function logic [511:0] line_data(logic [33:0] line);
      if (memory.exists(line)) return memory[line];
      return initial_line(line);
    endfunction

    function bit tag_in_use(logic [15:0] tag);
      return by_tag.exists(tag);
    endfunction

    function void accept(host_request request);
      if (!check(!by_tag.exists(request.tag)))
        error($sformatf("tag %h accepted while a request with it is outstanding", request.tag));
      request.serial = serial++;
      request.accepted = 1;
      by_tag[request.tag] = request;
      waiting[request.line].push_back(request);
      issued++;
    endfunction

    // A request reaches the fabric port of a slice. Accesses to one line must
    // come in link order, one at a time.
    function host_request fabric_start(int slice, logic [33:0] line, bit write, longint now);
      host_request request;
      if (!check(int'(slice_of(line)) == slice))
        error($sformatf("slice %0d fabric port carries line %h of slice %0d", slice, line, slice_of(line)));
      if (!check(waiting.exists(line) && waiting[line].size() > 0)) begin
        error($sformatf("slice %0d fabric %s of line %h that no host request asked for", slice, write ? "write" : "read", line));
        return null;
      end
      request = waiting[line].pop_front();
      if (waiting[line].size() == 0) waiting.delete(line);
      if (!check(request.write == write))
        error($sformatf("line %h: fabric %s, but the oldest waiting host request (tag %h) is a %s",
                        line, write ? "write" : "read", request.tag, request.write ? "write" : "read"));
      if (!check(!line_busy.exists(line)))
        error($sformatf("line %h: fabric access for tag %h while an earlier access to the line is outstanding", line, request.tag));
      if (line_done.exists(line))
        if (!check(line_done[line] < now))
          error($sformatf("line %h: fabric access for tag %h in the cycle of the previous access's response", line, request.tag));
      if (request.max_latency >= 0) begin
        note($sformatf("tag %h %s reached the fabric %0d cycles after link acceptance", request.tag,
                       request.write ? "write" : "read", now - request.accept_cycle));
        if (!check(now - request.accept_cycle <= request.max_latency))
          error($sformatf("tag %h reached the fabric %0d cycles after link acceptance, limit %0d",
                          request.tag, now - request.accept_cycle, request.max_latency));
      end
      request.fabric_cycle = now;
      line_busy[line] = 1;
      if (write) line_writing[line] = 1;
      else request.data = line_data(line);
      return request;
    endfunction

    // The fabric has all four beats of a host write.
    function void fabric_write_data(host_request request, logic [511:0] data);
      if (!check(data == request.data))
        error($sformatf("line %h: fabric write data differs from host write tag %h", request.line, request.tag));
      memory[request.line] = request.data;
    endfunction

    // A cluster writes dirty data back on its own memory path.
    function void write_back(logic [33:0] line, logic [511:0] data);
      if (!check(!line_busy.exists(line)))
        error($sformatf("line %h: a cluster wrote it back while a host access to it was at the fabric", line));
      memory[line] = data;
    endfunction

    function bit write_at_fabric(logic [33:0] line);
      return line_writing.exists(line);
    endfunction

    function void fabric_end(host_request request, longint now, bit fabric_error);
      request.fabric_done = 1;
      request.fabric_end_cycle = now;
      request.fabric_error = fabric_error;
      if (fabric_error && !request.write) request.data = request.data ^ error_mask(request.line);
      line_busy.delete(request.line);
      line_writing.delete(request.line);
      line_done[request.line] = now;
    endfunction

    // One response beat at the link.
    function void response_beat(logic [31:0] header, logic [255:0] data, int beat_expected, logic [15:0] tag_expected);
      host_request request;
      logic [15:0] tag;
      tag = header[15:0];
      if (!check(header[31:22] == 0)) error($sformatf("response tag %h: reserved header bits %h", tag, header[31:22]));
      if (!check(by_tag.exists(tag))) begin
        error($sformatf("response with tag %h, which no outstanding request has", tag));
        return;
      end
      request = by_tag[tag];
      if (beat_expected == 1)
        if (!check(tag == tag_expected))
          error($sformatf("response tag %h placed between the two beats of tag %h", tag, tag_expected));
      if (!check(header[20] == request.write))
        error($sformatf("tag %h: write bit %0d for a %s", tag, header[20], request.write ? "write" : "read"));
      if (!check(request.fabric_done))
        error($sformatf("tag %h: response before the fabric answered the access", tag));
      request.status = header[17:16];
      if (!check(header[17:16] == (request.fabric_error ? STATUS_FABRIC_ERROR : STATUS_DONE)))
        error($sformatf("tag %h: status %0d, expected %0d", tag, header[17:16], request.fabric_error));
      if (!check(header[19:18] != 2'd3)) error($sformatf("tag %h: snoop 3", tag));
      if (request.expected_snoop >= 0)
        if (!check(int'(header[19:18]) == request.expected_snoop))
          error($sformatf("tag %h line %h: snoop %0d, expected %0d", tag, request.line, header[19:18], request.expected_snoop));
      // Snoop 0 says the filter had no holder, so no cluster could hold the line.
      if (header[19:18] == SNOOP_NONE && request.fabric_cycle >= 0)
        if (!check(!request.holder_at_fabric))
          error($sformatf("tag %h line %h: snoop 0, but a cluster held the line at the fabric access", tag, request.line));
      if (request.write) begin
        if (!check(header[21] == 0 && data == 0))
          error($sformatf("tag %h: write completion with beat %0d or nonzero data", tag, header[21]));
        retire(request);
      end else begin
        if (!check(int'(header[21]) == request.beats))
          error($sformatf("tag %h: beat bit %0d where beat %0d was due", tag, header[21], request.beats));
        if (!check(data == request.data[256*request.beats +: 256]))
          error($sformatf("tag %h line %h: read data of beat %0d differ: %h expected %h", tag, request.line,
                          request.beats, data[63:0], request.data[256*request.beats +: 64]));
        request.beats++;
        if (request.beats == 2) retire(request);
      end
    endfunction

    function void retire(host_request request);
      by_tag.delete(request.tag);
      request.answered = 1;
      request.answer_cycle = cycle;
      answered++;
    endfunction

    function int outstanding();
      return by_tag.size();
    endfunction

    // A core reset drops every request in flight. Memory holds what the
    // fabric took before the reset.
    function void core_reset();
      by_tag.delete();
      waiting.delete();
      line_busy.delete();
      line_writing.delete();
      line_done.delete();
      memory = fabric_memory;
    endfunction
  endclass

  // COHERENCE AT THE PORTS
  // What each cluster model holds, from its grants, recalls and drops.
  class ha_coherence;
    int state[logic [35:0]];                // {cluster, line}: 1 shared, 2 exclusive
    int pending_fill[logic [35:0]];         // 0 shared, 1 exclusive
    longint fill_port_cycle[logic [35:0]];  // cycle in which the pending fill was on the port
    longint longest_fill_wait;              // fill on the port to its grant, since the last reset
    int home[logic [33:0]];                 // home agent that has acted on the line since the last reset
    int fills;
    int grants;
    int recalls;
    int acks;

    function logic [35:0] key(int cluster, logic [33:0] line);
      return {cluster[1:0], line};
    endfunction

    function int held(int cluster, logic [33:0] line);
      if (state.exists(key(cluster, line))) return state[key(cluster, line)];
      return 0;
    endfunction

    function bit fill_pending(int cluster, logic [33:0] line);
      return pending_fill.exists(key(cluster, line));
    endfunction

    function void fill_sent(int cluster, logic [33:0] line, bit excl);
      if (!check(!pending_fill.exists(key(cluster, line))))
        error($sformatf("cluster %0d sent a second fill for line %h", cluster, line));
      pending_fill[key(cluster, line)] = excl;
      fill_port_cycle[key(cluster, line)] = cycle + 1;
      fills++;
    endfunction

    function void grant(int cluster, logic [33:0] line, bit excl);
      grants++;
      if (!check(pending_fill.exists(key(cluster, line)))) begin
        error($sformatf("cluster %0d granted line %h without a fill", cluster, line));
      end else begin
        if (!check(pending_fill[key(cluster, line)] == excl))
          error($sformatf("cluster %0d line %h: %s for a %s fill", cluster, line, excl ? "GRANT_E" : "GRANT_S",
                          pending_fill[key(cluster, line)] ? "exclusive" : "shared"));
        if (cycle - fill_port_cycle[key(cluster, line)] > longest_fill_wait)
          longest_fill_wait = cycle - fill_port_cycle[key(cluster, line)];
        pending_fill.delete(key(cluster, line));
        fill_port_cycle.delete(key(cluster, line));
      end
      for (int other = 0; other < CLUSTERS; other++) begin
        if (other == cluster) continue;
        if (excl) begin
          if (!check(held(other, line) == 0))
            error($sformatf("line %h granted exclusive to cluster %0d while cluster %0d holds it", line, cluster, other));
        end else begin
          if (!check(held(other, line) != 2))
            error($sformatf("line %h granted shared to cluster %0d while cluster %0d holds it exclusive", line, cluster, other));
        end
      end
      state[key(cluster, line)] = excl ? 2 : 1;
    endfunction

    function void recall_done(int cluster, logic [33:0] line, bit invalidate);
      acks++;
      if (invalidate) state.delete(key(cluster, line));
      else if (held(cluster, line) == 2) state[key(cluster, line)] = 1;
    endfunction

    function void drop(int cluster, logic [33:0] line);
      state.delete(key(cluster, line));
    endfunction

    // A host access reaches the fabric. Returns whether any cluster holds the line.
    function bit fabric_access(logic [33:0] line, bit write, logic [15:0] tag);
      bit any;
      for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
        if (held(cluster, line) != 0) any = 1;
        if (write) begin
          if (!check(held(cluster, line) == 0))
            error($sformatf("host write tag %h of line %h reached the fabric while cluster %0d holds the line", tag, line, cluster));
        end else begin
          if (!check(held(cluster, line) != 2))
            error($sformatf("host read tag %h of line %h reached the fabric while cluster %0d holds it exclusive", tag, line, cluster));
        end
      end
      return any;
    endfunction

    function int outstanding_fills();
      return pending_fill.size();
    endfunction

    // Cycles that the oldest fill without a grant has waited, and its key
    function longint oldest_fill(output logic [35:0] oldest);
      longint age;
      age = -1;
      oldest = '0;
      foreach (fill_port_cycle[index])
        if (cycle - fill_port_cycle[index] > age) begin
          age = cycle - fill_port_cycle[index];
          oldest = index;
        end
      return age;
    endfunction

    // A line has exactly one home agent. Neither agent can tell when a host
    // request or fill of a line reaches it that the other agent homes, so
    // the model fails a line that is seen at two agents between resets.
    function void at_agent(int agent, logic [33:0] line, string what);
      if (!home.exists(line)) home[line] = agent;
      else if (!check(home[line] == agent))
        error($sformatf("line %h: %s at home agent %0d, which home agent %0d has already served since the reset",
                        line, what, agent, home[line]));
    endfunction

    function void reset();
      state.delete();
      pending_fill.delete();
      fill_port_cycle.delete();
      longest_fill_wait = 0;
      home.delete();
    endfunction
  endclass

  // SNOOP FILTER
  // The filter as the specification defines it, for runs where requests
  // meet one at a time and their order is known.
  typedef struct {
    bit certain;
    int snoop;
    int recall[CLUSTERS];                   // -1, RECALL_INV or RECALL_SHR for the request's line
    bit evict;
    logic [33:0] victim;
    logic [3:0] victim_holders;
    int grant;
    int way;
  } outcome_t;

  class ha_filter;
    logic [31:0] word[int];                 // slice, set, way; invalid where absent
    bit unsure[int];                        // presence not known

    function int key(int slice, int set, int way);
      return slice * 2048 + set * 8 + way;
    endfunction

    function logic [31:0] get(int slice, int set, int way);
      if (word.exists(key(slice, set, way))) return word[key(slice, set, way)];
      return 32'd0;
    endfunction

    function void put(int slice, int set, int way, logic [31:0] value, bit presence_unsure);
      word[key(slice, set, way)] = value;
      if (presence_unsure) unsure[key(slice, set, way)] = 1;
      else unsure.delete(key(slice, set, way));
    endfunction

    function bit is_unsure(int slice, int set, int way);
      return unsure.exists(key(slice, set, way));
    endfunction

    static function logic [31:0] with_parity(logic [31:0] value);
      value[31] = ^value[30:0];
      return value;
    endfunction

    static function logic [31:0] make(logic [22:0] tag, logic [3:0] presence, logic [1:0] state, bit nru);
      return with_parity({1'b0, 1'b0, nru, state, presence, tag});
    endfunction

    static function bit bad(logic [31:0] value);
      return (^value) || value[28:27] == 2'd3;
    endfunction

    function void clear();
      word.delete();
      unsure.delete();
    endfunction

    // Raw write from the ring debug path.
    function void debug_write(int slice, int set, int way, logic [31:0] value);
      put(slice, set, way, value, 0);
    endfunction

    function outcome_t blank();
      outcome_t out;
      out.certain = 1;
      out.snoop = 0;
      for (int cluster = 0; cluster < CLUSTERS; cluster++) out.recall[cluster] = -1;
      out.evict = 0;
      out.victim = '0;
      out.victim_holders = '0;
      out.grant = -1;
      out.way = -1;
      return out;
    endfunction

    // A bad way never matches, is never written by a request and stays until
    // the ring rewrites it. Any bad way in the set makes the request treat
    // its line as held by all four clusters, and only a good way that
    // matches is then changed.
    function outcome_t host(bit write, logic [33:0] line);
      outcome_t out;
      int slice, set, hit;
      bit any_bad;
      logic [31:0] value;
      logic [3:0] holders;
      out = blank();
      slice = slice_of(line);
      set = set_of(line);
      hit = -1;
      any_bad = 0;
      for (int way = 0; way < 8; way++) begin
        value = get(slice, set, way);
        if (bad(value)) any_bad = 1;
        else if (value[28:27] != 0 && value[22:0] == tag_of(line)) hit = way;
      end

      if (any_bad) begin
        out.snoop = SNOOP_RECALLED;
        for (int cluster = 0; cluster < CLUSTERS; cluster++) out.recall[cluster] = write ? RECALL_INV : RECALL_SHR;
        if (hit >= 0) begin
          value = get(slice, set, hit);
          if (write) put(slice, set, hit, make(value[22:0], 4'b0000, STATE_INVALID, value[29]), 0);
          else put(slice, set, hit, make(value[22:0], value[26:23], STATE_SHARED, value[29]), is_unsure(slice, set, hit));
        end
        return out;
      end

      if (hit < 0) begin
        out.snoop = SNOOP_NONE;
        return out;
      end

      value = get(slice, set, hit);
      holders = value[26:23];
      if (is_unsure(slice, set, hit)) out.certain = 0;
      if (value[28:27] == STATE_EXCLUSIVE) begin
        out.snoop = SNOOP_RECALLED;
        for (int cluster = 0; cluster < CLUSTERS; cluster++)
          if (holders[cluster]) out.recall[cluster] = write ? RECALL_INV : RECALL_SHR;
        if (write) put(slice, set, hit, make(value[22:0], 4'b0000, STATE_INVALID, value[29]), 0);
        else put(slice, set, hit, make(value[22:0], holders, STATE_SHARED, value[29]), is_unsure(slice, set, hit));
      end else begin
        out.snoop = SNOOP_SHARED;
        if (write) begin
          for (int cluster = 0; cluster < CLUSTERS; cluster++)
            if (holders[cluster]) out.recall[cluster] = RECALL_INV;
          put(slice, set, hit, make(value[22:0], 4'b0000, STATE_INVALID, value[29]), 0);
        end
      end
      return out;
    endfunction

    function outcome_t fill(int requester, bit excl, logic [33:0] line);
      outcome_t out;
      int slice, set, hit, way, victim;
      bit any_bad, all_bad;
      logic [31:0] value;
      logic [3:0] holders;
      out = blank();
      slice = slice_of(line);
      set = set_of(line);
      hit = -1;
      any_bad = 0;
      all_bad = 1;
      for (int index = 0; index < 8; index++) begin
        value = get(slice, set, index);
        if (bad(value)) begin
          any_bad = 1;
        end else begin
          all_bad = 0;
          if (value[28:27] != 0 && value[22:0] == tag_of(line)) hit = index;
        end
      end
      out.grant = excl ? GRANT_E : GRANT_S;
      way = -1;

      // With a bad way in the set the other three clusters are recalled, and
      // a shared fill then records all four as holders.
      if (any_bad) begin
        for (int cluster = 0; cluster < CLUSTERS; cluster++)
          if (cluster != requester) out.recall[cluster] = excl ? RECALL_INV : RECALL_SHR;
        if (all_bad) return out;
        if (hit >= 0) begin
          way = hit;
          value = get(slice, set, way);
          if (excl) put(slice, set, way, make(tag_of(line), 4'b0001 << requester, STATE_EXCLUSIVE, value[29]), 0);
          else put(slice, set, way, make(tag_of(line), 4'b1111, STATE_SHARED, value[29]), 0);
        end
      end else if (hit >= 0) begin
        way = hit;
        value = get(slice, set, way);
        holders = value[26:23];
        if (is_unsure(slice, set, way)) out.certain = 0;
        if (value[28:27] == STATE_EXCLUSIVE) begin
          if (holders == (4'b0001 << requester)) begin
            put(slice, set, way, make(tag_of(line), holders, excl ? STATE_EXCLUSIVE : STATE_SHARED, value[29]), 0);
          end else begin
            for (int cluster = 0; cluster < CLUSTERS; cluster++)
              if (holders[cluster]) out.recall[cluster] = excl ? RECALL_INV : RECALL_SHR;
            if (excl) put(slice, set, way, make(tag_of(line), 4'b0001 << requester, STATE_EXCLUSIVE, value[29]), 0);
            else put(slice, set, way, make(tag_of(line), holders | (4'b0001 << requester), STATE_SHARED, value[29]),
                     is_unsure(slice, set, way));
          end
        end else begin
          if (excl) begin
            for (int cluster = 0; cluster < CLUSTERS; cluster++)
              if (holders[cluster] && cluster != requester) out.recall[cluster] = RECALL_INV;
            put(slice, set, way, make(tag_of(line), 4'b0001 << requester, STATE_EXCLUSIVE, value[29]), 0);
          end else begin
            put(slice, set, way, make(tag_of(line), holders | (4'b0001 << requester), STATE_SHARED, value[29]),
                is_unsure(slice, set, way));
          end
        end
      end

      // Allocation on a miss: a free good way, else a good victim
      if (way < 0) begin
        for (int index = 0; index < 8 && way < 0; index++) begin
          value = get(slice, set, index);
          if (!bad(value) && value[28:27] == STATE_INVALID) way = index;
        end
        if (way < 0) begin
          victim = -1;
          for (int index = 0; index < 8 && victim < 0; index++) begin
            value = get(slice, set, index);
            if (!bad(value) && value[29]) victim = index;
          end
          for (int index = 0; index < 8 && victim < 0; index++) begin
            value = get(slice, set, index);
            if (!bad(value)) victim = index;
          end
          value = get(slice, set, victim);
          out.evict = 1;
          out.victim = line_at(slice, set, value[22:0]);
          out.victim_holders = value[26:23];
          if (is_unsure(slice, set, victim)) out.certain = 0;
          way = victim;
        end
        if (excl) put(slice, set, way, make(tag_of(line), 4'b0001 << requester, STATE_EXCLUSIVE, 1'b0), 0);
        else put(slice, set, way, make(tag_of(line), any_bad ? 4'b1111 : 4'b0001 << requester, STATE_SHARED, 1'b0), 0);
      end

      // Not-recently-used bits of the macro's two ways; a bad partner is left as it is
      value = get(slice, set, way);
      value[29] = 1'b0;
      put(slice, set, way, with_parity(value), is_unsure(slice, set, way));
      value = get(slice, set, way ^ 1);
      if (!bad(value)) begin
        value[29] = 1'b1;
        put(slice, set, way ^ 1, with_parity(value), is_unsure(slice, set, way ^ 1));
      end
      out.way = way;
      return out;
    endfunction
  endclass

  // MESSAGES THE CLUSTER MODELS TOOK
  typedef struct {
    int kind;
    logic [33:0] line;
    int slice;
    int entry;
    longint cycle;
  } message_t;

  message_t received[CLUSTERS][$];

  // SHARED MODEL OBJECTS
  ha_reference reference;
  ha_coherence coherence;
  ha_filter filter;

endpackage
