// Four-state run of the top through both resets with its peers held quiet.
module ha_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ha_pkg::*;
  import ha_tb_pkg::*;

  localparam int RESET_CYCLES = 40;         // core cycles with both reset pins low
  localparam int SETTLE_CORE = 12;          // core cycles from the start to known outputs
  localparam int SETTLE_RING = 8;           // the same in ring cycles
  localparam int RUN_CYCLES = 700;          // core cycles after the release
  localparam int WALK_LIMIT = 400;          // the clear walk must be done by then

  // CLOCKS
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;                          // asserted from the start of the run
  logic ring_rst_n = 0;

  always #0.555 clk = !clk;

  initial begin
    #3.3;
    forever #5 ring_clk = !ring_clk;
  end

  // DESIGN
  logic          link_req_valid = 0;
  logic          link_req_ready;
  logic [95:0]   link_req_hdr;
  logic [255:0]  link_req_data;
  logic          link_rsp_valid;
  logic          link_rsp_ready = 1;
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
  logic          ring_in_valid = 0;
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

  // QUIET PEERS
  // The bench's fabric and cluster models, with no traffic to answer and
  // random fills off (their default). The link and ring offer nothing, with
  // random values on their data as the bench drives them when idle.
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

  always @(posedge clk) begin
    link_req_hdr <= {$urandom, $urandom, $urandom};
    link_req_data <= {8{$urandom}};
  end

  always @(posedge ring_clk) ring_in_data <= $urandom;

  // The models time their work by the bench's cycle count, and the cluster
  // models take no credit before they have seen link_req_ready high
  always @(negedge clk) begin
    cycle++;
    ha_tb_tests::link_ready_mid = rst_n && link_req_ready;
  end

  // CONTROL OUTPUTS
  // Valids, readies, credits, the scan outputs and the slices' clear-walk
  // status on the core clock, the ring's valid on the ring clock
  localparam int CONTROLS = 1 + 1 + 8 + 4 + 4 + 4 + 18 + 8;

  logic [CONTROLS-1:0] core_controls;
  string core_names [CONTROLS];

  assign core_controls = {link_req_ready, link_rsp_valid, mf_req_valid, cl_rcl_valid, cl_ack_credit,
                          cl_fill_credit, scan_out, dut.init_done};

  initial begin
    int index;
    index = CONTROLS;
    core_names[--index] = "link_req_ready";
    core_names[--index] = "link_rsp_valid";
    for (int bit_index = 7; bit_index >= 0; bit_index--) core_names[--index] = $sformatf("mf_req_valid[%0d]", bit_index);
    for (int bit_index = 3; bit_index >= 0; bit_index--) core_names[--index] = $sformatf("cl_rcl_valid[%0d]", bit_index);
    for (int bit_index = 3; bit_index >= 0; bit_index--) core_names[--index] = $sformatf("cl_ack_credit[%0d]", bit_index);
    for (int bit_index = 3; bit_index >= 0; bit_index--) core_names[--index] = $sformatf("cl_fill_credit[%0d]", bit_index);
    for (int bit_index = 17; bit_index >= 0; bit_index--) core_names[--index] = $sformatf("scan_out[%0d]", bit_index);
    for (int bit_index = 7; bit_index >= 0; bit_index--) core_names[--index] = $sformatf("init_done[%0d]", bit_index);
  end

  // CHECKS
  // The reset pins are low from the start, with every register unknown.
  // From a few cycles on, each control output must be 0 or 1 in every
  // sample to the end of the run. A control that is known at once
  // is fine; one that is still unknown at the end of the settling time, or
  // unknown again later, is a failure.
  int core_samples = 0;
  int ring_samples = 0;
  int core_known_from = -1;
  int ring_known_from = -1;
  int unknown = 0;
  string first_unknown = "";
  int walk_done = -1;
  bit running = 0;
  int release_cycle = -1;

  function automatic void report_unknown(string name, string when);
    unknown++;
    if (first_unknown == "") first_unknown = $sformatf("%s unknown %s", name, when);
  endfunction

  always @(negedge clk) if (running) begin
    string when;
    core_samples++;
    when = release_cycle < 0 ? $sformatf("%0d core cycles into the reset", core_samples)
                             : $sformatf("%0d core cycles after the release", core_samples - release_cycle);
    if (core_known_from < 0 && !$isunknown(core_controls)) core_known_from = core_samples;
    if (core_samples >= SETTLE_CORE)
      for (int index = 0; index < CONTROLS; index++)
        if ($isunknown(core_controls[index])) report_unknown(core_names[index], when);
    if (release_cycle >= 0 && walk_done < 0 && link_req_ready === 1'b1 && dut.init_done === '1)
      walk_done = core_samples - release_cycle;
  end

  always @(negedge ring_clk) if (running) begin
    ring_samples++;
    if (ring_known_from < 0 && !$isunknown(ring_out_valid)) ring_known_from = ring_samples;
    if (ring_samples >= SETTLE_RING && $isunknown(ring_out_valid))
      report_unknown("ring_out_valid", $sformatf("%0d ring cycles into the reset", ring_samples));
  end

  // RUN
  initial begin
    running = 1;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.2;
    rst_n = 1;
    ring_rst_n = 1;
    release_cycle = core_samples;
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    running = 0;

    if (unknown > 0 || walk_done < 0 || walk_done > WALK_LIMIT || errors > 0) begin
      string reasons;
      reasons = "";
      if (unknown > 0) reasons = $sformatf("%0d unknown samples, first %s", unknown, first_unknown);
      if (walk_done < 0 || walk_done > WALK_LIMIT)
        reasons = {reasons, reasons == "" ? "" : "; ",
                   $sformatf("clear walk not done within %0d cycles of the release", WALK_LIMIT)};
      if (errors > 0) reasons = {reasons, reasons == "" ? "" : "; ", $sformatf("%0d model errors", errors)};
      $display("reset_x FAIL: %s", reasons);
      $error("reset_x failed");
    end else begin
      $display("reset_x PASS: %0d core control outputs known %0d core cycles and ring_out_valid %0d ring cycles into the reset, %0d samples to %0d cycles after the release; clear walk done %0d cycles after the release",
               CONTROLS, core_known_from, ring_known_from, core_samples + ring_samples, RUN_CYCLES, walk_done);
    end
    $finish;
  end

endmodule
