module ha_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ha_pkg::*;
  import ha_tb_pkg::*;
  import ha_ref::*;
  import ha_tb_tests::*;

  // CLOCKS AND RESETS
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  bit ring_powered_up = 0;                  // the ring pin's power-up hold is over
  string test;

  assign clk = core_clock;
  assign ring_clk = ring_clock;
  assign rst_n = core_reset_n;
  assign ring_rst_n = ring_reset_n && ring_powered_up;

  // RING RESET AT POWER-UP
  // From an unknown start the ring exit register keeps its power-up value
  // until the pin's reset has passed the synchronizer and the distribution
  // registers (RESET_DEPTH of them) and acted once. The pin is therefore held
  // low that long after time zero, however early the test releases it.
  initial begin
    repeat (RESET_DEPTH + 1) @(posedge ring_clk);
    #1;
    ring_powered_up = 1;
  end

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

  // DESIGN
  logic          link_req_valid;
  logic          link_req_ready;
  logic [95:0]   link_req_hdr;
  logic [255:0]  link_req_data;
  logic          link_rsp_valid;
  logic          link_rsp_ready;
  logic [31:0]   link_rsp_hdr;
  logic [255:0]  link_rsp_data;
  logic [7:0]    mf_req_valid;
  logic [7:0]    mf_req_ready;
  logic [7:0]    mf_req_write;
  logic [39:0]   mf_req_id;
  logic [271:0]  mf_req_addr;
  logic [1023:0] mf_req_data;
  logic [7:0]    mf_req_last;
  logic [7:0]    mf_rsp_valid;
  logic [39:0]   mf_rsp_id;
  logic [1023:0] mf_rsp_data;
  logic [7:0]    mf_rsp_last;
  logic [7:0]    mf_rsp_error;
  logic [3:0]    cl_rcl_valid;
  logic [7:0]    cl_rcl_type;
  logic [135:0]  cl_rcl_addr;
  logic [11:0]   cl_rcl_slice;
  logic [19:0]   cl_rcl_entry;
  logic [3:0]    cl_rcl_credit;
  logic [3:0]    cl_ack_valid;
  logic [11:0]   cl_ack_slice;
  logic [19:0]   cl_ack_entry;
  logic [3:0]    cl_ack_credit;
  logic [3:0]    cl_fill_valid;
  logic [3:0]    cl_fill_excl;
  logic [135:0]  cl_fill_addr;
  logic [3:0]    cl_fill_credit;
  logic          ring_in_valid;
  logic [7:0]    ring_in_data;
  logic          ring_out_valid;
  logic [7:0]    ring_out_data;
  logic [17:0]   scan_out;

  home_agent dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .link_req_valid (link_req_valid),
    .link_req_ready (link_req_ready),
    .link_req_hdr   (link_req_hdr),
    .link_req_data  (link_req_data),
    .link_rsp_valid (link_rsp_valid),
    .link_rsp_ready (link_rsp_ready),
    .link_rsp_hdr   (link_rsp_hdr),
    .link_rsp_data  (link_rsp_data),
    .mf_req_valid   (mf_req_valid),
    .mf_req_ready   (mf_req_ready),
    .mf_req_write   (mf_req_write),
    .mf_req_id      (mf_req_id),
    .mf_req_addr    (mf_req_addr),
    .mf_req_data    (mf_req_data),
    .mf_req_last    (mf_req_last),
    .mf_rsp_valid   (mf_rsp_valid),
    .mf_rsp_id      (mf_rsp_id),
    .mf_rsp_data    (mf_rsp_data),
    .mf_rsp_last    (mf_rsp_last),
    .mf_rsp_error   (mf_rsp_error),
    .cl_rcl_valid   (cl_rcl_valid),
    .cl_rcl_type    (cl_rcl_type),
    .cl_rcl_addr    (cl_rcl_addr),
    .cl_rcl_slice   (cl_rcl_slice),
    .cl_rcl_entry   (cl_rcl_entry),
    .cl_rcl_credit  (cl_rcl_credit),
    .cl_ack_valid   (cl_ack_valid),
    .cl_ack_slice   (cl_ack_slice),
    .cl_ack_entry   (cl_ack_entry),
    .cl_ack_credit  (cl_ack_credit),
    .cl_fill_valid  (cl_fill_valid),
    .cl_fill_excl   (cl_fill_excl),
    .cl_fill_addr   (cl_fill_addr),
    .cl_fill_credit (cl_fill_credit),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (18'd0),
    .scan_out       (scan_out)
  );

  // CYCLE COUNT
  always @(negedge clk) begin
    cycle++;
    link_ready_mid = rst_n && link_req_ready;
    -> mid_cycle;
  end

  always @(negedge ring_clk) ring_cycle++;

  // FABRIC AND CLUSTER MODELS
  for (genvar slice = 0; slice < SLICES; slice++) begin : fabric
    ha_fabric_model #(.SLICE(slice)) u_model (
      .clk       (clk),
      .rst_n     (rst_n),
      .req_valid (mf_req_valid[slice]),
      .req_write (mf_req_write[slice]),
      .req_id    (mf_req_id[5*slice +: 5]),
      .req_addr  (mf_req_addr[34*slice +: 34]),
      .req_data  (mf_req_data[128*slice +: 128]),
      .req_last  (mf_req_last[slice]),
      .req_ready (mf_req_ready[slice]),
      .rsp_valid (mf_rsp_valid[slice]),
      .rsp_id    (mf_rsp_id[5*slice +: 5]),
      .rsp_data  (mf_rsp_data[128*slice +: 128]),
      .rsp_last  (mf_rsp_last[slice]),
      .rsp_error (mf_rsp_error[slice])
    );
  end

  for (genvar cluster = 0; cluster < CLUSTERS; cluster++) begin : clusters
    ha_cluster_model #(.CLUSTER(cluster)) u_model (
      .clk         (clk),
      .rst_n       (rst_n),
      .rcl_valid   (cl_rcl_valid[cluster]),
      .rcl_type    (cl_rcl_type[2*cluster +: 2]),
      .rcl_addr    (cl_rcl_addr[34*cluster +: 34]),
      .rcl_slice   (cl_rcl_slice[3*cluster +: 3]),
      .rcl_entry   (cl_rcl_entry[5*cluster +: 5]),
      .rcl_credit  (cl_rcl_credit[cluster]),
      .ack_valid   (cl_ack_valid[cluster]),
      .ack_slice   (cl_ack_slice[3*cluster +: 3]),
      .ack_entry   (cl_ack_entry[5*cluster +: 5]),
      .ack_credit  (cl_ack_credit[cluster]),
      .fill_valid  (cl_fill_valid[cluster]),
      .fill_excl   (cl_fill_excl[cluster]),
      .fill_addr   (cl_fill_addr[34*cluster +: 34]),
      .fill_credit (cl_fill_credit[cluster])
    );
  end

  // HOST LINK REQUESTS
  // Requests are presented in queue order, each beat held until it is taken.
  link_item_t link_item;
  logic [95:0] link_header;
  int link_wait;
  bit link_presenting;                      // a beat is offered and not yet taken

  always @(posedge clk) begin : link_request
    if (!rst_n && !link_hold_in_reset) begin
      link_queue.delete();
      link_phase = 0;
      link_wait = 0;
      link_presenting = 0;
      link_req_valid <= 0;
    end else begin
      if (link_req_valid && !link_req_ready) link_stalled_cycles++;
      else link_stalled_cycles = 0;
      if (link_req_valid && link_req_ready) begin
        link_presenting = 0;
        if (link_phase == 1) begin
          link_item.request.accept_cycle = cycle;
          if (link_item.request.write) begin
            link_phase = 2;
            link_wait = link_item.beat_gap;
          end else begin
            reference.accept(link_item.request);
            link_phase = 0;
          end
        end else if (link_phase == 2) begin
          reference.accept(link_item.request);
          link_phase = 0;
        end
      end

      if (link_phase == 0 && link_queue.size() > 0) begin
        link_item = link_queue.pop_front();
        link_phase = 1;
        link_wait = link_item.gap;
        link_header = {$urandom, $urandom, $urandom};
        link_header[0] = link_item.request.write;
        link_header[23:8] = link_item.request.tag;
        link_header[63:24] = {link_item.request.line, 6'($urandom)};
      end

      if (link_phase != 0 && link_wait > 0 && !link_presenting) begin
        link_wait--;
        link_req_valid <= 0;
        link_req_hdr <= {$urandom, $urandom, $urandom};
        link_req_data <= {8{$urandom}};
      end else if (link_phase == 1) begin
        link_req_valid <= 1;
        link_presenting = 1;
        link_req_hdr <= link_header;
        link_req_data <= link_item.request.write ? link_item.request.data[255:0] : {8{$urandom}};
      end else if (link_phase == 2) begin
        link_req_valid <= 1;
        if (!link_presenting) link_req_hdr <= {$urandom, $urandom, $urandom};
        link_presenting = 1;
        link_req_data <= link_item.request.data[511:256];
      end else begin
        link_req_valid <= 0;
      end
    end
  end

  // HOST LINK RESPONSES
  bit rsp_second_due;
  logic [15:0] rsp_second_tag;
  longint last_response_cycle;
  int rsp_stall_left;

  always @(posedge clk) begin : link_response
    if (!rst_n) begin
      rsp_second_due = 0;
    end else begin
      // The second beat of a read must be the next beat the link takes.
      if (rsp_second_due && link_rsp_ready)
        if (!check(link_rsp_valid))
          error($sformatf("tag %h: no second read beat in a cycle with link_rsp_ready", rsp_second_tag));
      if (link_rsp_valid && link_rsp_ready) begin
        last_response_cycle = cycle;
        if (record_link_beats) begin
          link_beat_cycles.push_back(cycle);
          link_beat_headers.push_back(link_rsp_hdr);
        end
        reference.response_beat(link_rsp_hdr, link_rsp_data, rsp_second_due ? 1 : 0, rsp_second_tag);
        if (rsp_second_due) rsp_second_due = 0;
        else if (!link_rsp_hdr[20] && !link_rsp_hdr[21]) begin
          rsp_second_due = 1;
          rsp_second_tag = link_rsp_hdr[15:0];
        end
      end
    end
  end

  always @(posedge clk) begin : response_ready
    if (rsp_stall_left > 0) begin
      rsp_stall_left--;
      link_rsp_ready <= 0;
    end else if (rsp_stall_cycles > 0 && chance(1)) begin
      rsp_stall_left = rsp_stall_cycles;
      link_rsp_ready <= 0;
    end else begin
      link_rsp_ready <= rsp_ready_percent >= 100 || chance(rsp_ready_percent);
    end
  end

  // RING
  logic [47:0] ring_partial;
  int ring_count = 0;

  always @(negedge ring_rst_n) ring_tx.delete();

  always @(posedge ring_clk) begin : ring_send
    if ((ring_rst_n || ring_send_in_reset) && ring_tx.size() > 0 && ring_drive_late) begin
      ring_in_valid <= #0.002 1;
      ring_in_data <= #0.002 ring_tx.pop_front();
    end else if ((ring_rst_n || ring_send_in_reset) && ring_tx.size() > 0) begin
      ring_in_valid <= 1;
      ring_in_data <= ring_tx.pop_front();
    end else if (ring_drive_late) begin
      ring_in_valid <= #0.002 0;
      ring_in_data <= #0.002 $urandom;
    end else begin
      ring_in_valid <= 0;
      ring_in_data <= $urandom;
    end
  end

  always @(posedge ring_clk) begin : ring_receive
    if (!ring_rst_n) begin
      ring_count = 0;
      ring_rx.delete();
    end else if (ring_out_valid) begin
      ring_partial[8*ring_count +: 8] = ring_out_data;
      ring_count++;
      if (ring_count == 6) begin
        ring_rx.push_back(ring_partial);
        ring_count = 0;
      end
    end else if (ring_count != 0) begin
      error($sformatf("ring frame left the block after %0d of its 6 bytes", ring_count));
      ring_count = 0;
    end
  end

  // CORE RESET WINDOW
  // From a few cycles after the pin falls until the clear walk can have
  // finished, no port may take or offer a transfer.
  always @(posedge clk) begin : reset_window
    bit quiet;
    if (!rst_n) ready_risen = 0;
    if (cycle >= reset_assert_cycle + RESET_GRACE && (!rst_n || cycle < reset_release_cycle + CLEAR_WALK_MIN)) begin
      quiet = !link_req_ready && mf_req_valid == 0 && cl_rcl_valid == 0 && !link_rsp_valid && cl_ack_credit == 0 && cl_fill_credit == 0;
      if (!check(quiet))
        error($sformatf("core reset or clear walk: ready %0d mf_req_valid %h cl_rcl_valid %h link_rsp_valid %0d ack credits %h fill credits %h",
                        link_req_ready, mf_req_valid, cl_rcl_valid, link_rsp_valid, cl_ack_credit, cl_fill_credit));
    end
    if (rst_n && !ready_risen) begin
      if (cycle >= reset_release_cycle + CLEAR_WALK_MIN)
        if (!check(mf_req_valid == 0 && cl_rcl_valid == 0 && !link_rsp_valid))
          error("fabric request, recall or response before link_req_ready first rose after reset");
      if (link_req_ready) begin
        ready_risen = 1;
        ready_rise_cycle = cycle;
        note($sformatf("link_req_ready rose %0d cycles after the core reset release", cycle - reset_release_cycle));
      end
    end
  end

  always @(posedge clk) begin : watchdog
    if (stop_request) bench::finish_run();
    if (cycle > max_cycles) begin
      error($sformatf("watchdog: the run passed %0d cycles", max_cycles));
      bench::finish_run();
    end
  end

  // RUN
  initial begin
    link_req_valid = 0;
    link_req_hdr = 0;
    link_req_data = 0;
    link_rsp_ready = 0;
    ring_in_valid = 0;
    ring_in_data = 0;
    rsp_stall_left = 0;
    rsp_second_due = 0;
    if (!$value$plusargs("test=%s", test)) test = "smoke";
    #0.1;
    bench::run(test);
  end

endmodule
