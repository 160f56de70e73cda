module ha_fabric_model #(
  parameter int SLICE = 0
) (
  input  logic         clk,
  input  logic         rst_n,             // reset with the core
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [4:0]   req_id,
  input  logic [33:0]  req_addr,
  input  logic [127:0] req_data,
  input  logic         req_last,
  output logic         req_ready,
  output logic         rsp_valid,
  output logic [4:0]   rsp_id,
  output logic [127:0] rsp_data,
  output logic         rsp_last,
  output logic         rsp_error
);

  import ha_pkg::*;
  import ha_tb_pkg::*;
  import ha_ref::*;

  typedef struct {
    bit valid;
    logic [4:0] id;
    logic [127:0] data;
    bit last;
    bit error;
  } beat_t;

  // RESPONSE SCHEDULE
  // Cycles in which a response beat is driven, and the cycles that lie
  // inside a read's span, so that no two responses interleave.
  beat_t schedule[longint];
  bit occupied[longint];
  host_request finishing[longint];          // request whose last beat is driven in that cycle

  // OUTSTANDING IDENTIFIERS
  bit id_busy[32];
  longint id_free_cycle[32];

  // WRITE IN PROGRESS
  bit in_write;
  int write_beats;
  logic [4:0] write_id;
  logic [33:0] write_line;
  logic [511:0] write_data;
  bit write_error;
  host_request write_request;

  // PLANNED READ SPAN
  // The beat cycles, as offsets before the last beat, and the round trip of
  // a read accepted in the next cycle.
  int plan_offset[4];
  int plan_latency;

  int reads;
  int writes;
  int busy_count;                           // requests accepted and not yet answered

  function automatic void plan_read();
    int gap;
    plan_offset[3] = 0;
    for (int beat = 2; beat >= 0; beat--) begin
      gap = (fabric_gap_percent > 0 && chance(fabric_gap_percent)) ? random_range(1, 2) : 0;
      plan_offset[beat] = plan_offset[beat + 1] + 1 + gap;
    end
    plan_latency = random_range(fabric_read_latency_min, fabric_read_latency_max);
    if (plan_latency < plan_offset[0] + 1) plan_latency = plan_offset[0] + 1;
  endfunction

  function automatic bit span_free(longint last);
    for (longint slot = last - plan_offset[0]; slot <= last; slot++)
      if (occupied.exists(slot)) return 0;
    return 1;
  endfunction

  function automatic void clear_all();
    schedule.delete();
    occupied.delete();
    finishing.delete();
    for (int id = 0; id < 32; id++) begin
      id_busy[id] = 0;
      id_free_cycle[id] = -1;
    end
    in_write = 0;
    write_beats = 0;
    busy_count = 0;
  endfunction

  function automatic bit take_error(logic [33:0] line);
    if (fabric_error_line.exists(line)) begin
      fabric_error_line.delete(line);
      return 1;
    end
    return fabric_error_percent > 0 && chance(fabric_error_percent);
  endfunction

  initial begin
    req_ready = 0;
    rsp_valid = 0;
    rsp_id = 0;
    rsp_data = 0;
    rsp_last = 0;
    rsp_error = 0;
    reads = 0;
    writes = 0;
    clear_all();
    plan_read();
  end

  always @(posedge clk) begin : step
    longint now;
    longint last;
    longint slot;
    logic [511:0] line_data;
    logic [511:0] mask;
    host_request request;
    bit error_flag;
    int error_beat;
    beat_t beat;
    now = cycle;
    request = null;

    if (!rst_n) begin
      clear_all();
      req_ready <= 0;
      rsp_valid <= 0;
      rsp_last <= 0;
      rsp_error <= 0;
    end else begin
      // REQUEST BEAT TAKEN IN THIS CYCLE
      if (req_valid && req_ready) begin
        if (!in_write) begin
          if (!check(req_id < TRACKER_ENTRIES))
            error($sformatf("slice %0d fabric id %0d is not below TRACKER_ENTRIES", SLICE, req_id));
          if (!check(!id_busy[req_id]))
            error($sformatf("slice %0d fabric id %0d reused while outstanding", SLICE, req_id));
          if (id_free_cycle[req_id] >= 0)
            if (!check(id_free_cycle[req_id] < now))
              error($sformatf("slice %0d fabric id %0d reused in the cycle of its last response beat", SLICE, req_id));
          id_busy[req_id] = 1;
          busy_count++;
          request = reference.fabric_start(SLICE, req_addr, req_write, now);
          if (request != null) request.holder_at_fabric = coherence.fabric_access(req_addr, req_write, request.tag);
          if (!req_write) begin
            // Read: one beat, answered by four with the last the planned round trip later.
            reads++;
            if (record_fabric_reads) fabric_read_cycles[SLICE].push_back(now);
            if (!check(req_last)) error($sformatf("slice %0d fabric read id %0d without last", SLICE, req_id));
            line_data = fabric_line(req_addr);
            error_flag = take_error(req_addr);
            error_beat = error_flag ? random_range(0, 3) : -1;
            if (error_flag && fabric_error_beat.exists(req_addr)) begin
              error_beat = fabric_error_beat[req_addr];
              fabric_error_beat.delete(req_addr);
            end
            mask = error_flag ? error_mask(req_addr) : '0;
            last = now + plan_latency;
            for (int index = 0; index < 4; index++) begin
              slot = last - plan_offset[index];
              beat.valid = 1;
              beat.id = req_id;
              beat.data = line_data[128*index +: 128] ^ mask[128*index +: 128];
              beat.last = (index == 3);
              beat.error = (index == error_beat);
              if (!check(!occupied.exists(slot)))
                error($sformatf("slice %0d fabric model: read span clash in cycle %0d", SLICE, slot));
              schedule[slot] = beat;
            end
            for (slot = last - plan_offset[0]; slot <= last; slot++) occupied[slot] = 1;
            if (request != null) finishing[last] = request;
            id_free_cycle[req_id] = last;
            // The request record carries the error, so its end carries it too.
            if (request != null) request.fabric_error = error_flag;
          end else begin
            in_write = 1;
            write_beats = 0;
            write_id = req_id;
            write_line = req_addr;
            write_request = request;
          end
        end else if (!check(req_write && req_id == write_id && req_addr == write_line)) begin
          error($sformatf("slice %0d fabric write id %0d: beat %0d with write %0d id %0d line %h, another request interleaved or fields changed",
                          SLICE, write_id, write_beats, req_write, req_id, req_addr));
        end

        if (in_write) begin
          if (write_beats > 0) void'(coherence.fabric_access(write_line, 1, write_request == null ? 16'hffff : write_request.tag));
          write_data[128*write_beats +: 128] = req_data;
          write_beats++;
          if (!check(req_last == (write_beats == 4)))
            error($sformatf("slice %0d fabric write id %0d: last %0d on beat %0d", SLICE, write_id, req_last, write_beats));
          if (req_last || write_beats == 4) begin
            in_write = 0;
            writes++;
            fabric_memory[write_line] = write_data;
            if (write_request != null) reference.fabric_write_data(write_request, write_data);
            write_error = take_error(write_line);
            if (write_request != null) write_request.fabric_error = write_error;
            if (fabric_write_delay.exists(write_line)) slot = now + fabric_write_delay[write_line];
            else slot = now + random_range(fabric_write_latency_min, fabric_write_latency_max);
            while (occupied.exists(slot)) slot++;
            beat.valid = 1;
            beat.id = write_id;
            beat.data = '0;
            beat.last = 1;
            beat.error = write_error;
            schedule[slot] = beat;
            occupied[slot] = 1;
            if (write_request != null) finishing[slot] = write_request;
            id_free_cycle[write_id] = slot;
          end
        end
      end

      // RESPONSE BEAT FOR THE NEXT CYCLE
      slot = now + 1;
      if (schedule.exists(slot)) begin
        beat = schedule[slot];
        rsp_valid <= 1;
        rsp_id <= beat.id;
        rsp_data <= beat.data;
        rsp_last <= beat.last;
        rsp_error <= beat.error;
        if (beat.last) begin
          id_busy[beat.id] = 0;
          busy_count--;
          if (finishing.exists(slot)) begin
            reference.fabric_end(finishing[slot], slot, finishing[slot].fabric_error);
            finishing.delete(slot);
          end
        end
        schedule.delete(slot);
      end else begin
        rsp_valid <= 0;
        rsp_id <= $urandom;
        rsp_data <= {4{$urandom}};
        rsp_last <= $urandom;
        rsp_error <= $urandom;
      end
      occupied.delete(now - 8);

      // READY FOR THE NEXT CYCLE
      // Offered only when a read taken then can be answered exactly its planned round trip later.
      plan_read();
      req_ready <= (in_write || span_free(now + 1 + plan_latency)) && (fabric_ready_percent >= 100 || chance(fabric_ready_percent));
    end
    fabric_idle[SLICE] = busy_count == 0 && !in_write;
    fabric_write_beats[SLICE] = in_write ? write_beats : 0;
  end

endmodule
