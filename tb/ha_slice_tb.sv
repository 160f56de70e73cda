// Testbench of one slice at its own ports, for the response offer rules.
module ha_slice_tb;

  import ha_pkg::*;

  localparam int LINES = 48;
  localparam int BURST = 16;               // last lines, granted as fast as offered
  localparam int FABRIC_LATENCY = 40;
  localparam longint MAX_CYCLES = 40000;

  // CLOCKS AND RESETS
  real period_ns = 1.111;
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  longint cycle = 0;
  int errors = 0;
  int checks = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    forever #(period_ns / 2.0) clk = !clk;
  end

  initial forever #5.0 ring_clk = !ring_clk;

  always @(posedge clk) cycle <= cycle + 1;

  // DEVICE
  logic init_done;
  logic [8:0] scan_out;
  logic req_valid = 0;
  logic req_beat = 0;
  logic req_write = 0;
  logic [HOST_TAG_W-1:0] req_tag = '0;
  logic [LOCAL_LINE_W-1:0] req_line = '0;
  logic [LINK_DATA_W-1:0] req_data = '0;
  logic req_credit;
  logic rsp_avail;
  logic rsp_two;
  logic rsp_grant = 0;
  logic rsp_valid;
  logic [31:0] rsp_hdr;
  logic [LINK_DATA_W-1:0] rsp_data;
  logic mf_req_valid;
  logic mf_req_write;
  logic [ENTRY_W-1:0] mf_req_id;
  logic [LINE_W-1:0] mf_req_addr;
  logic [FABRIC_DATA_W-1:0] mf_req_data;
  logic mf_req_last;
  logic mf_rsp_valid = 0;
  logic [ENTRY_W-1:0] mf_rsp_id = '0;
  logic [FABRIC_DATA_W-1:0] mf_rsp_data = '0;
  logic mf_rsp_last = 0;
  logic rcl_valid;
  logic [1:0] rcl_type;
  logic [CLUSTERS-1:0] rcl_dest;
  logic [LINE_W-1:0] rcl_line;
  logic [ENTRY_W-1:0] rcl_entry;
  logic fill_credit;
  logic ring_out_valid;
  logic [7:0] ring_out_data;

  ha_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .slice_id(3'd0),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out),
    .init_done(init_done),
    .req_valid(req_valid),
    .req_beat(req_beat),
    .req_write(req_write),
    .req_tag(req_tag),
    .req_line(req_line),
    .req_data(req_data),
    .req_credit(req_credit),
    .rsp_avail(rsp_avail),
    .rsp_two(rsp_two),
    .rsp_grant(rsp_grant),
    .rsp_valid(rsp_valid),
    .rsp_hdr(rsp_hdr),
    .rsp_data(rsp_data),
    .mf_req_valid(mf_req_valid),
    .mf_req_write(mf_req_write),
    .mf_req_id(mf_req_id),
    .mf_req_addr(mf_req_addr),
    .mf_req_data(mf_req_data),
    .mf_req_last(mf_req_last),
    .mf_req_ready(1'b1),
    .mf_rsp_valid(mf_rsp_valid),
    .mf_rsp_id(mf_rsp_id),
    .mf_rsp_data(mf_rsp_data),
    .mf_rsp_last(mf_rsp_last),
    .mf_rsp_error(1'b0),
    .rcl_valid(rcl_valid),
    .rcl_type(rcl_type),
    .rcl_dest(rcl_dest),
    .rcl_line(rcl_line),
    .rcl_entry(rcl_entry),
    .rcl_ready(1'b1),
    .ack_valid(1'b0),
    .ack_cluster(2'd0),
    .ack_entry('0),
    .fill_valid(1'b0),
    .fill_cluster(2'd0),
    .fill_excl(1'b0),
    .fill_line('0),
    .fill_credit(fill_credit),
    .ring_in_valid(1'b0),
    .ring_in_data(8'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // CHECKING
  task automatic fail(string message);
    errors++;
    $display("BENCH ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic finish_run();
    $display("BENCH checks %0d errors %0d cycles %0d", checks, errors, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  function automatic logic [511:0] fabric_line(logic [LINE_W-1:0] line);
    logic [511:0] data;
    for (int word = 0; word < 16; word++) data[32*word +: 32] = {line[15:0], 12'(word), line[19:16]} ^ 32'h5a3c_96e1;
    return data;
  endfunction

  // REQUESTS
  typedef struct {
    bit write;
    logic [HOST_TAG_W-1:0] tag;
    logic [LOCAL_LINE_W-1:0] line;
    logic [511:0] data;
    bit answered;
  } request_t;

  request_t requests[LINES];
  int credits = REQ_CREDITS;
  int answered = 0;

  always @(posedge clk) if (req_credit) credits++;

  task automatic send(int index);
    while (credits == 0) @(posedge clk);
    credits--;
    req_valid <= 1;
    req_beat <= 0;
    req_write <= requests[index].write;
    req_tag <= requests[index].tag;
    req_line <= requests[index].line;
    req_data <= requests[index].data[255:0];
    @(posedge clk);
    if (requests[index].write) begin
      req_beat <= 1;
      req_data <= requests[index].data[511:256];
      @(posedge clk);
    end
    req_valid <= 0;
    req_write <= 0;
    req_beat <= 0;
  endtask

  // FABRIC
  // Reads return their line FABRIC_LATENCY cycles after the request, writes
  // one beat; responses leave one at a time.
  typedef struct {
    longint due;
    logic [ENTRY_W-1:0] id;
    bit write;
    logic [LINE_W-1:0] line;
  } fabric_item_t;

  fabric_item_t fabric_queue[$];
  logic [511:0] write_beats;
  int write_beat = 0;
  int response_beat = 0;

  always @(posedge clk) begin
    if (rst_n && mf_req_valid) begin
      if (mf_req_write) begin
        write_beats[128*write_beat +: 128] = mf_req_data;
        write_beat++;
      end
      if (mf_req_last) begin
        fabric_item_t item;
        item.due = cycle + FABRIC_LATENCY;
        item.id = mf_req_id;
        item.write = mf_req_write;
        item.line = mf_req_addr;
        fabric_queue.push_back(item);
        if (mf_req_write) begin
          checks++;
          if (write_beat != 4) fail($sformatf("fabric write of line %h with %0d beats", mf_req_addr, write_beat));
          foreach (requests[index])
            if (requests[index].write && requests[index].line == mf_req_addr[33:3] && requests[index].data != write_beats)
              fail($sformatf("fabric write of line %h carries other data than the host write", mf_req_addr));
          write_beat = 0;
        end
      end
    end

    mf_rsp_valid <= 0;
    mf_rsp_last <= 0;
    if (fabric_queue.size() > 0 && fabric_queue[0].due <= cycle) begin
      mf_rsp_valid <= 1;
      mf_rsp_id <= fabric_queue[0].id;
      mf_rsp_data <= fabric_queue[0].write ? '0 : fabric_line(fabric_queue[0].line)[128*response_beat +: 128];
      if (fabric_queue[0].write || response_beat == 3) begin
        mf_rsp_last <= 1;
        response_beat = 0;
        void'(fabric_queue.pop_front());
      end else begin
        response_beat++;
      end
    end
  end

  // The slice rebuilds la[2:0] from its number, so a read's data are known
  // once its fabric request shows the whole line address.
  logic [511:0] read_data[LINES];

  always @(posedge clk) begin
    if (rst_n && mf_req_valid && !mf_req_write)
      foreach (requests[index])
        if (!requests[index].write && requests[index].line == mf_req_addr[33:3]) read_data[index] = fabric_line(mf_req_addr);
  end

  // RESPONSE OFFERS
  // A line is offered from the cycle after its pop until two cycles after
  // its grant, and its rsp_two holds for as long. The bench grants one or
  // two cycles after an offer, only on offers from the second cycle after
  // its last grant, and holds back about a third of the offers. In a burst
  // it grants every offer at once, and the next line must then be offered
  // two cycles after each grant.
  logic avail_before = 0;
  logic two_before = 0;
  int grant_delay = 0;
  int grants_late = 0;
  int offers_held = 0;
  int granted = 0;
  int burst_grants = 0;
  longint burst_first = -1;
  longint burst_last = -1;
  bit hold_grants = 0;
  bit burst = 0;
  bit expect_two;
  longint last_grant = -10;
  bit granted_in[longint];                  // cycles with rsp_grant high

  always @(posedge clk) begin
    if (!rst_n) begin
      avail_before <= 0;
      rsp_grant <= 0;
      grant_delay = 0;
    end else begin
      if (rsp_avail) checks++;
      if (avail_before && !rsp_avail && cycle != last_grant + 2)
        fail($sformatf("rsp_avail fell without a grant two cycles before (last grant in cycle %0d)", last_grant));
      if (avail_before && rsp_avail && rsp_two != two_before && cycle != last_grant + 2)
        fail($sformatf("rsp_two changed under a held offer (last grant in cycle %0d)", last_grant));
      if (burst && granted < LINES && cycle == last_grant + 2) begin
        checks++;
        if (!rsp_avail) fail($sformatf("no offer two cycles after the grant in cycle %0d, with %0d lines still held", last_grant, LINES - granted));
      end
      avail_before <= rsp_avail;
      two_before <= rsp_two;

      rsp_grant <= 0;
      if (grant_delay > 0) begin
        rsp_grant <= 1;
        last_grant = cycle + 1;
        granted_in[last_grant] = 1;
        granted++;
        grant_delay = 0;
      end else if (rsp_avail && cycle >= last_grant + 2 && !hold_grants) begin
        expect_two = rsp_two;
        if (burst) begin
          rsp_grant <= 1;
          last_grant = cycle + 1;
          granted_in[last_grant] = 1;
          granted++;
          burst_grants++;
          if (burst_first < 0) burst_first = last_grant;
          burst_last = last_grant;
        end else if ($urandom_range(0, 2) == 0) begin
          offers_held++;
        end else if ($urandom_range(0, 1) == 0) begin
          rsp_grant <= 1;
          last_grant = cycle + 1;
          granted_in[last_grant] = 1;
          granted++;
        end else begin
          grant_delay = 1;
          grants_late++;
        end
      end
    end
  end

  // RESPONSE BEATS
  int line_beat = 0;
  int current = -1;

  always @(posedge clk) begin
    if (rst_n && rsp_valid) begin
      checks++;
      if (!granted_in.exists(cycle - 1 - line_beat)) fail($sformatf("response beat %0d in cycle %0d without a grant in cycle %0d", line_beat, cycle, cycle - 1 - line_beat));
      if (line_beat == 0) begin
        current = -1;
        foreach (requests[index])
          if (requests[index].tag == rsp_hdr[RSP_TAG_LSB +: HOST_TAG_W] && !requests[index].answered) current = index;
        if (current < 0) fail($sformatf("response with tag %h, which no outstanding request has", rsp_hdr[RSP_TAG_LSB +: HOST_TAG_W]));
        else if (rsp_hdr[RSP_WRITE_BIT] != requests[current].write || expect_two == requests[current].write)
          fail($sformatf("tag %h: write bit %0d and rsp_two %0d for a %s", requests[current].tag, rsp_hdr[RSP_WRITE_BIT],
                         expect_two, requests[current].write ? "write" : "read"));
      end
      if (current >= 0) begin
        if (rsp_hdr[RSP_BEAT_BIT] != (line_beat == 1)) fail($sformatf("tag %h: beat bit %0d on beat %0d", requests[current].tag, rsp_hdr[RSP_BEAT_BIT], line_beat));
        if (requests[current].write) begin
          if (rsp_data != '0) fail($sformatf("tag %h: write completion with data", requests[current].tag));
          requests[current].answered = 1;
          answered++;
        end else begin
          if (rsp_data != read_data[current][256*line_beat +: 256]) fail($sformatf("tag %h: read data differ on beat %0d", requests[current].tag, line_beat));
          if (line_beat == 1) begin
            requests[current].answered = 1;
            answered++;
            line_beat = 0;
          end else begin
            line_beat = 1;
          end
        end
      end
    end
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > MAX_CYCLES) begin
      fail($sformatf("%0d of %0d requests answered after %0d cycles", answered, LINES, MAX_CYCLES));
      finish_run();
    end
  end

  // RUN
  initial begin
    for (int index = 0; index < LINES; index++) begin
      requests[index].write = index % 4 == 3;
      requests[index].tag = 16'(16'h0400 + index);
      requests[index].line = 31'(31'h0012_3400 + 31'(index * 37));
      requests[index].data = {16{$urandom}};
      requests[index].answered = 0;
    end

    repeat (12) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1;
    repeat (3) @(posedge ring_clk);
    ring_rst_n = 1;

    for (int waited = 0; !init_done; waited++) begin
      @(posedge clk);
      if (waited > 2000) begin
        fail("init_done did not rise after the reset");
        finish_run();
      end
    end
    @(posedge clk);

    // Random grants over the first lines
    for (int index = 0; index < LINES - BURST; index++) begin
      send(index);
      repeat ($urandom_range(0, 12)) @(posedge clk);
    end
    while (answered < LINES - BURST) @(posedge clk);

    // The rest held in the slice, then granted as fast as it offers
    hold_grants = 1;
    for (int index = LINES - BURST; index < LINES; index++) send(index);
    repeat (FABRIC_LATENCY + 200) @(posedge clk);
    burst = 1;
    hold_grants = 0;
    while (answered < LINES) @(posedge clk);
    checks++;
    if (burst_grants != BURST || burst_last - burst_first != 3 * (BURST - 1))
      fail($sformatf("burst of %0d grants over %0d cycles, where %0d lines take %0d", burst_grants, burst_last - burst_first,
                     BURST, 3 * (BURST - 1)));
    $display("BENCH note: %0d lines, %0d offers held without a grant, %0d grants two cycles after the offer, a burst of %0d lines in %0d cycles",
             LINES, offers_held, grants_late, burst_grants, burst_last - burst_first + 3);
    finish_run();
  end

endmodule
