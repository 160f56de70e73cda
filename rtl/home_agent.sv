// Top level of the device home agent with its eight slices.
module home_agent
  import ha_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  // HOST LINK
  input  logic link_req_valid,
  output logic link_req_ready,
  input  logic [95:0] link_req_hdr,
  input  logic [LINK_DATA_W-1:0] link_req_data,
  output logic link_rsp_valid,
  input  logic link_rsp_ready,
  output logic [31:0] link_rsp_hdr,
  output logic [LINK_DATA_W-1:0] link_rsp_data,

  // MEMORY FABRIC, PER SLICE
  output logic [SLICES-1:0] mf_req_valid,
  input  logic [SLICES-1:0] mf_req_ready,
  output logic [SLICES-1:0] mf_req_write,
  output logic [SLICES*ENTRY_W-1:0] mf_req_id,
  output logic [SLICES*LINE_W-1:0] mf_req_addr,
  output logic [SLICES*FABRIC_DATA_W-1:0] mf_req_data,
  output logic [SLICES-1:0] mf_req_last,
  input  logic [SLICES-1:0] mf_rsp_valid,
  input  logic [SLICES*ENTRY_W-1:0] mf_rsp_id,
  input  logic [SLICES*FABRIC_DATA_W-1:0] mf_rsp_data,
  input  logic [SLICES-1:0] mf_rsp_last,
  input  logic [SLICES-1:0] mf_rsp_error,

  // CLUSTERS
  output logic [CLUSTERS-1:0] cl_rcl_valid,
  output logic [CLUSTERS*2-1:0] cl_rcl_type,
  output logic [CLUSTERS*LINE_W-1:0] cl_rcl_addr,
  output logic [CLUSTERS*3-1:0] cl_rcl_slice,
  output logic [CLUSTERS*ENTRY_W-1:0] cl_rcl_entry,
  input  logic [CLUSTERS-1:0] cl_rcl_credit,
  input  logic [CLUSTERS-1:0] cl_ack_valid,
  input  logic [CLUSTERS*3-1:0] cl_ack_slice,
  input  logic [CLUSTERS*ENTRY_W-1:0] cl_ack_entry,
  output logic [CLUSTERS-1:0] cl_ack_credit,
  input  logic [CLUSTERS-1:0] cl_fill_valid,
  input  logic [CLUSTERS-1:0] cl_fill_excl,
  input  logic [CLUSTERS*LINE_W-1:0] cl_fill_addr,
  output logic [CLUSTERS-1:0] cl_fill_credit,

  // RING
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,

  // TEST
  input  logic scan_en,
  input  logic test_mode,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out
);

  // RESETS
  // Copies 0 to 7 go to the slices, the others to the top's own units.
  localparam int RESET_INGRESS = SLICES;
  localparam int RESET_MERGE = SLICES + 1;
  localparam int RESET_NORTH = SLICES + 2;
  localparam int RESET_CONTROL = SLICES + 3;
  localparam int RING_RESET_NODE = SLICES;

  logic [SLICES+3:0] core_rst_n;
  logic [SLICES:0] ring_reset_n;

  ha_top_reset #(
    .COPIES(SLICES + 4)
  ) u_core_reset (
    .clk(clk),
    .reset_pin_n(rst_n),
    .test_mode(test_mode),
    .reset_n(core_rst_n)
  );

  ha_top_reset #(
    .COPIES(SLICES + 1)
  ) u_ring_reset (
    .clk(ring_clk),
    .reset_pin_n(ring_rst_n),
    .test_mode(test_mode),
    .reset_n(ring_reset_n)
  );

  // CLEAR WALK DONE
  logic [SLICES-1:0] init_done;
  logic all_init;

  always_ff @(posedge clk) begin
    if (!core_rst_n[RESET_CONTROL]) begin
      all_init <= 1'b0;
    end else begin
      all_init <= &init_done;
    end
  end

  // LINK INGRESS
  logic [SLICES-1:0] req_valid;
  logic req_beat;
  logic req_write;
  logic [HOST_TAG_W-1:0] req_tag;
  logic [LOCAL_LINE_W-1:0] req_line;
  logic [LINK_DATA_W-1:0] req_data;
  logic [SLICES-1:0] req_credit;

  ha_top_ingress u_ingress (
    .clk(clk),
    .rst_n(core_rst_n[RESET_INGRESS]),
    .scan_en(scan_en),
    .all_init(all_init),
    .link_req_valid(link_req_valid),
    .link_req_ready(link_req_ready),
    .link_req_hdr(link_req_hdr),
    .link_req_data(link_req_data),
    .req_valid(req_valid),
    .req_beat(req_beat),
    .req_write(req_write),
    .req_tag(req_tag),
    .req_line(req_line),
    .req_data(req_data),
    .req_credit(req_credit)
  );

  // RESPONSE MERGE
  logic [SLICES-1:0] rsp_avail;
  logic [SLICES-1:0] rsp_two;
  logic [SLICES-1:0] rsp_grant;
  logic [SLICES-1:0] rsp_valid;
  logic [SLICES-1:0][31:0] rsp_hdr;
  logic [SLICES-1:0][LINK_DATA_W-1:0] rsp_data;

  ha_top_merge u_merge (
    .clk(clk),
    .rst_n(core_rst_n[RESET_MERGE]),
    .scan_en(scan_en),
    .rsp_avail(rsp_avail),
    .rsp_two(rsp_two),
    .rsp_grant(rsp_grant),
    .rsp_valid(rsp_valid),
    .rsp_hdr(rsp_hdr),
    .rsp_data(rsp_data),
    .link_rsp_valid(link_rsp_valid),
    .link_rsp_ready(link_rsp_ready),
    .link_rsp_hdr(link_rsp_hdr),
    .link_rsp_data(link_rsp_data)
  );

  // RECALL CROSSBAR
  logic [SLICES-1:0] rcl_valid;
  logic [SLICES-1:0] rcl_ready;
  logic [SLICES-1:0][1:0] rcl_type;
  logic [SLICES-1:0][CLUSTERS-1:0] rcl_dest;
  logic [SLICES-1:0][LINE_W-1:0] rcl_line;
  logic [SLICES-1:0][ENTRY_W-1:0] rcl_entry;

  ha_top_recall u_recall (
    .clk(clk),
    .rst_n(core_rst_n[RESET_NORTH]),
    .scan_en(scan_en),
    .rcl_valid(rcl_valid),
    .rcl_ready(rcl_ready),
    .rcl_type(rcl_type),
    .rcl_dest(rcl_dest),
    .rcl_line(rcl_line),
    .rcl_entry(rcl_entry),
    .cl_rcl_valid(cl_rcl_valid),
    .cl_rcl_type(cl_rcl_type),
    .cl_rcl_addr(cl_rcl_addr),
    .cl_rcl_slice(cl_rcl_slice),
    .cl_rcl_entry(cl_rcl_entry),
    .cl_rcl_credit(cl_rcl_credit)
  );

  // ACKNOWLEDGMENTS
  logic [SLICES-1:0] ack_valid;
  logic [SLICES-1:0][1:0] ack_cluster;
  logic [SLICES-1:0][ENTRY_W-1:0] ack_entry;

  ha_top_ack u_ack (
    .clk(clk),
    .rst_n(core_rst_n[RESET_NORTH]),
    .scan_en(scan_en),
    .all_init(all_init),
    .cl_ack_valid(cl_ack_valid),
    .cl_ack_slice(cl_ack_slice),
    .cl_ack_entry(cl_ack_entry),
    .cl_ack_credit(cl_ack_credit),
    .ack_valid(ack_valid),
    .ack_cluster(ack_cluster),
    .ack_entry(ack_entry)
  );

  // FILLS
  logic [SLICES-1:0] fill_valid;
  logic [SLICES-1:0][1:0] fill_cluster;
  logic [SLICES-1:0] fill_excl;
  logic [SLICES-1:0][LOCAL_LINE_W-1:0] fill_line;
  logic [SLICES-1:0] fill_credit;

  ha_top_fill u_fill (
    .clk(clk),
    .rst_n(core_rst_n[RESET_NORTH]),
    .scan_en(scan_en),
    .all_init(all_init),
    .cl_fill_valid(cl_fill_valid),
    .cl_fill_excl(cl_fill_excl),
    .cl_fill_addr(cl_fill_addr),
    .cl_fill_credit(cl_fill_credit),
    .fill_valid(fill_valid),
    .fill_cluster(fill_cluster),
    .fill_excl(fill_excl),
    .fill_line(fill_line),
    .fill_credit(fill_credit)
  );

  // RING
  // Stream index 0 leaves the top node, index k + 1 leaves slice k.
  logic [SLICES:0] ring_valid;
  logic [SLICES:0][7:0] ring_data;

  ha_top_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n[RING_RESET_NODE]),
    .init_done(init_done),
    .core_running(core_rst_n[RESET_CONTROL]),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .node_out_valid(ring_valid[0]),
    .node_out_data(ring_data[0]),
    .chain_out_valid(ring_valid[SLICES]),
    .chain_out_data(ring_data[SLICES]),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // SCAN
  // Chains are stitched in layout. Until then each slice's scan inputs
  // take the top chain bits they will join (core chains 0 to 7 for slices
  // 0 to 3 and 8 to 15 for slices 4 to 7, ring chains 16 and 17).
  assign scan_out = '0;

  // SLICES
  ha_slice u_slice0 (
    .clk(clk),
    .rst_n(core_rst_n[0]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n[0]),
    .slice_id(3'd0),
    .scan_en(scan_en),
    .scan_in({scan_in[16], scan_in[0 +: 8]}),
    .scan_out(),
    .init_done(init_done[0]),
    .req_valid(req_valid[0]),
    .req_beat(req_beat),
    .req_write(req_write),
    .req_tag(req_tag),
    .req_line(req_line),
    .req_data(req_data),
    .req_credit(req_credit[0]),
    .rsp_avail(rsp_avail[0]),
    .rsp_two(rsp_two[0]),
    .rsp_grant(rsp_grant[0]),
    .rsp_valid(rsp_valid[0]),
    .rsp_hdr(rsp_hdr[0]),
    .rsp_data(rsp_data[0]),
    .mf_req_valid(mf_req_valid[0]),
    .mf_req_write(mf_req_write[0]),
    .mf_req_id(mf_req_id[ENTRY_W*0 +: ENTRY_W]),
    .mf_req_addr(mf_req_addr[LINE_W*0 +: LINE_W]),
    .mf_req_data(mf_req_data[FABRIC_DATA_W*0 +: FABRIC_DATA_W]),
    .mf_req_last(mf_req_last[0]),
    .mf_req_ready(mf_req_ready[0]),
    .mf_rsp_valid(mf_rsp_valid[0]),
    .mf_rsp_id(mf_rsp_id[ENTRY_W*0 +: ENTRY_W]),
    .mf_rsp_data(mf_rsp_data[FABRIC_DATA_W*0 +: FABRIC_DATA_W]),
    .mf_rsp_last(mf_rsp_last[0]),
    .mf_rsp_error(mf_rsp_error[0]),
    .rcl_valid(rcl_valid[0]),
    .rcl_type(rcl_type[0]),
    .rcl_dest(rcl_dest[0]),
    .rcl_line(rcl_line[0]),
    .rcl_entry(rcl_entry[0]),
    .rcl_ready(rcl_ready[0]),
    .ack_valid(ack_valid[0]),
    .ack_cluster(ack_cluster[0]),
    .ack_entry(ack_entry[0]),
    .fill_valid(fill_valid[0]),
    .fill_cluster(fill_cluster[0]),
    .fill_excl(fill_excl[0]),
    .fill_line(fill_line[0]),
    .fill_credit(fill_credit[0]),
    .ring_in_valid(ring_valid[0]),
    .ring_in_data(ring_data[0]),
    .ring_out_valid(ring_valid[1]),
    .ring_out_data(ring_data[1])
  );

  ha_slice u_slice1 (
    .clk(clk),
    .rst_n(core_rst_n[1]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n[1]),
    .slice_id(3'd1),
    .scan_en(scan_en),
    .scan_in({scan_in[16], scan_in[0 +: 8]}),
    .scan_out(),
    .init_done(init_done[1]),
    .req_valid(req_valid[1]),
    .req_beat(req_beat),
    .req_write(req_write),
    .req_tag(req_tag),
    .req_line(req_line),
    .req_data(req_data),
    .req_credit(req_credit[1]),
    .rsp_avail(rsp_avail[1]),
    .rsp_two(rsp_two[1]),
    .rsp_grant(rsp_grant[1]),
    .rsp_valid(rsp_valid[1]),
    .rsp_hdr(rsp_hdr[1]),
    .rsp_data(rsp_data[1]),
    .mf_req_valid(mf_req_valid[1]),
    .mf_req_write(mf_req_write[1]),
    .mf_req_id(mf_req_id[ENTRY_W*1 +: ENTRY_W]),
    .mf_req_addr(mf_req_addr[LINE_W*1 +: LINE_W]),
    .mf_req_data(mf_req_data[FABRIC_DATA_W*1 +: FABRIC_DATA_W]),
    .mf_req_last(mf_req_last[1]),
    .mf_req_ready(mf_req_ready[1]),
    .mf_rsp_valid(mf_rsp_valid[1]),
    .mf_rsp_id(mf_rsp_id[ENTRY_W*1 +: ENTRY_W]),
    .mf_rsp_data(mf_rsp_data[FABRIC_DATA_W*1 +: FABRIC_DATA_W]),
    .mf_rsp_last(mf_rsp_last[1]),
    .mf_rsp_error(mf_rsp_error[1]),
    .rcl_valid(rcl_valid[1]),
    .rcl_type(rcl_type[1]),
    .rcl_dest(rcl_dest[1]),
    .rcl_line(rcl_line[1]),
    .rcl_entry(rcl_entry[1]),
    .rcl_ready(rcl_ready[1]),
    .ack_valid(ack_valid[1]),
    .ack_cluster(ack_cluster[1]),
    .ack_entry(ack_entry[1]),
    .fill_valid(fill_valid[1]),
    .fill_cluster(fill_cluster[1]),
    .fill_excl(fill_excl[1]),
    .fill_line(fill_line[1]),
    .fill_credit(fill_credit[1]),
    .ring_in_valid(ring_valid[1]),
    .ring_in_data(ring_data[1]),
    .ring_out_valid(ring_valid[2]),
    .ring_out_data(ring_data[2])
  );

  ha_slice u_slice2 (
    .clk(clk),
    .rst_n(core_rst_n[2]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n[2]),
    .slice_id(3'd2),
    .scan_en(scan_en),
    .scan_in({scan_in[16], scan_in[0 +: 8]}),
    .scan_out(),
    .init_done(init_done[2]),
    .req_valid(req_valid[2]),
    .req_beat(req_beat),
    .req_write(req_write),
    .req_tag(req_tag),
    .req_line(req_line),
    .req_data(req_data),
    .req_credit(req_credit[2]),
    .rsp_avail(rsp_avail[2]),
    .rsp_two(rsp_two[2]),
    .rsp_grant(rsp_grant[2]),
    .rsp_valid(rsp_valid[2]),
    .rsp_hdr(rsp_hdr[2]),
    .rsp_data(rsp_data[2]),
    .mf_req_valid(mf_req_valid[2]),
    .mf_req_write(mf_req_write[2]),
    .mf_req_id(mf_req_id[ENTRY_W*2 +: ENTRY_W]),
    .mf_req_addr(mf_req_addr[LINE_W*2 +: LINE_W]),
    .mf_req_data(mf_req_data[FABRIC_DATA_W*2 +: FABRIC_DATA_W]),
    .mf_req_last(mf_req_last[2]),
    .mf_req_ready(mf_req_ready[2]),
    .mf_rsp_valid(mf_rsp_valid[2]),
    .mf_rsp_id(mf_rsp_id[ENTRY_W*2 +: ENTRY_W]),
    .mf_rsp_data(mf_rsp_data[FABRIC_DATA_W*2 +: FABRIC_DATA_W]),
    .mf_rsp_last(mf_rsp_last[2]),
    .mf_rsp_error(mf_rsp_error[2]),
    .rcl_valid(rcl_valid[2]),
    .rcl_type(rcl_type[2]),
    .rcl_dest(rcl_dest[2]),
    .rcl_line(rcl_line[2]),
    .rcl_entry(rcl_entry[2]),
    .rcl_ready(rcl_ready[2]),
    .ack_valid(ack_valid[2]),
    .ack_cluster(ack_cluster[2]),
    .ack_entry(ack_entry[2]),
    .fill_valid(fill_valid[2]),
    .fill_cluster(fill_cluster[2]),
    .fill_excl(fill_excl[2]),
    .fill_line(fill_line[2]),
    .fill_credit(fill_credit[2]),
    .ring_in_valid(ring_valid[2]),
    .ring_in_data(ring_data[2]),
    .ring_out_valid(ring_valid[3]),
    .ring_out_data(ring_data[3])
  );

  ha_slice u_slice3 (
    .clk(clk),
    .rst_n(core_rst_n[3]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n[3]),
    .slice_id(3'd3),
    .scan_en(scan_en),
    .scan_in({scan_in[16], scan_in[0 +: 8]}),
    .scan_out(),
    .init_done(init_done[3]),
    .req_valid(req_valid[3]),
    .req_beat(req_beat),
    .req_write(req_write),
    .req_tag(req_tag),
    .req_line(req_line),
    .req_data(req_data),
    .req_credit(req_credit[3]),
    .rsp_avail(rsp_avail[3]),
    .rsp_two(rsp_two[3]),
    .rsp_grant(rsp_grant[3]),
    .rsp_valid(rsp_valid[3]),
    .rsp_hdr(rsp_hdr[3]),
    .rsp_data(rsp_data[3]),
    .mf_req_valid(mf_req_valid[3]),
    .mf_req_write(mf_req_write[3]),
    .mf_req_id(mf_req_id[ENTRY_W*3 +: ENTRY_W]),
    .mf_req_addr(mf_req_addr[LINE_W*3 +: LINE_W]),
    .mf_req_data(mf_req_data[FABRIC_DATA_W*3 +: FABRIC_DATA_W]),
    .mf_req_last(mf_req_last[3]),
    .mf_req_ready(mf_req_ready[3]),
    .mf_rsp_valid(mf_rsp_valid[3]),
    .mf_rsp_id(mf_rsp_id[ENTRY_W*3 +: ENTRY_W]),
    .mf_rsp_data(mf_rsp_data[FABRIC_DATA_W*3 +: FABRIC_DATA_W]),
    .mf_rsp_last(mf_rsp_last[3]),
    .mf_rsp_error(mf_rsp_error[3]),
    .rcl_valid(rcl_valid[3]),
    .rcl_type(rcl_type[3]),
    .rcl_dest(rcl_dest[3]),
    .rcl_line(rcl_line[3]),
    .rcl_entry(rcl_entry[3]),
    .rcl_ready(rcl_ready[3]),
    .ack_valid(ack_valid[3]),
    .ack_cluster(ack_cluster[3]),
    .ack_entry(ack_entry[3]),
    .fill_valid(fill_valid[3]),
    .fill_cluster(fill_cluster[3]),
    .fill_excl(fill_excl[3]),
    .fill_line(fill_line[3]),
    .fill_credit(fill_credit[3]),
    .ring_in_valid(ring_valid[3]),
    .ring_in_data(ring_data[3]),
    .ring_out_valid(ring_valid[4]),
    .ring_out_data(ring_data[4])
  );

  ha_slice u_slice4 (
    .clk(clk),
    .rst_n(core_rst_n[4]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n[4]),
    .slice_id(3'd4),
    .scan_en(scan_en),
    .scan_in({scan_in[17], scan_in[8 +: 8]}),
    .scan_out(),
    .init_done(init_done[4]),
    .req_valid(req_valid[4]),
    .req_beat(req_beat),
    .req_write(req_write),
    .req_tag(req_tag),
    .req_line(req_line),
    .req_data(req_data),
    .req_credit(req_credit[4]),
    .rsp_avail(rsp_avail[4]),
    .rsp_two(rsp_two[4]),
    .rsp_grant(rsp_grant[4]),
    .rsp_valid(rsp_valid[4]),
    .rsp_hdr(rsp_hdr[4]),
    .rsp_data(rsp_data[4]),
    .mf_req_valid(mf_req_valid[4]),
    .mf_req_write(mf_req_write[4]),
    .mf_req_id(mf_req_id[ENTRY_W*4 +: ENTRY_W]),
    .mf_req_addr(mf_req_addr[LINE_W*4 +: LINE_W]),
    .mf_req_data(mf_req_data[FABRIC_DATA_W*4 +: FABRIC_DATA_W]),
    .mf_req_last(mf_req_last[4]),
    .mf_req_ready(mf_req_ready[4]),
    .mf_rsp_valid(mf_rsp_valid[4]),
    .mf_rsp_id(mf_rsp_id[ENTRY_W*4 +: ENTRY_W]),
    .mf_rsp_data(mf_rsp_data[FABRIC_DATA_W*4 +: FABRIC_DATA_W]),
    .mf_rsp_last(mf_rsp_last[4]),
    .mf_rsp_error(mf_rsp_error[4]),
    .rcl_valid(rcl_valid[4]),
    .rcl_type(rcl_type[4]),
    .rcl_dest(rcl_dest[4]),
    .rcl_line(rcl_line[4]),
    .rcl_entry(rcl_entry[4]),
    .rcl_ready(rcl_ready[4]),
    .ack_valid(ack_valid[4]),
    .ack_cluster(ack_cluster[4]),
    .ack_entry(ack_entry[4]),
    .fill_valid(fill_valid[4]),
    .fill_cluster(fill_cluster[4]),
    .fill_excl(fill_excl[4]),
    .fill_line(fill_line[4]),
    .fill_credit(fill_credit[4]),
    .ring_in_valid(ring_valid[4]),
    .ring_in_data(ring_data[4]),
    .ring_out_valid(ring_valid[5]),
    .ring_out_data(ring_data[5])
  );

  ha_slice u_slice5 (
    .clk(clk),
    .rst_n(core_rst_n[5]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n[5]),
    .slice_id(3'd5),
    .scan_en(scan_en),
    .scan_in({scan_in[17], scan_in[8 +: 8]}),
    .scan_out(),
    .init_done(init_done[5]),
    .req_valid(req_valid[5]),
    .req_beat(req_beat),
    .req_write(req_write),
    .req_tag(req_tag),
    .req_line(req_line),
    .req_data(req_data),
    .req_credit(req_credit[5]),
    .rsp_avail(rsp_avail[5]),
    .rsp_two(rsp_two[5]),
    .rsp_grant(rsp_grant[5]),
    .rsp_valid(rsp_valid[5]),
    .rsp_hdr(rsp_hdr[5]),
    .rsp_data(rsp_data[5]),
    .mf_req_valid(mf_req_valid[5]),
    .mf_req_write(mf_req_write[5]),
    .mf_req_id(mf_req_id[ENTRY_W*5 +: ENTRY_W]),
    .mf_req_addr(mf_req_addr[LINE_W*5 +: LINE_W]),
    .mf_req_data(mf_req_data[FABRIC_DATA_W*5 +: FABRIC_DATA_W]),
    .mf_req_last(mf_req_last[5]),
    .mf_req_ready(mf_req_ready[5]),
    .mf_rsp_valid(mf_rsp_valid[5]),
    .mf_rsp_id(mf_rsp_id[ENTRY_W*5 +: ENTRY_W]),
    .mf_rsp_data(mf_rsp_data[FABRIC_DATA_W*5 +: FABRIC_DATA_W]),
    .mf_rsp_last(mf_rsp_last[5]),
    .mf_rsp_error(mf_rsp_error[5]),
    .rcl_valid(rcl_valid[5]),
    .rcl_type(rcl_type[5]),
    .rcl_dest(rcl_dest[5]),
    .rcl_line(rcl_line[5]),
    .rcl_entry(rcl_entry[5]),
    .rcl_ready(rcl_ready[5]),
    .ack_valid(ack_valid[5]),
    .ack_cluster(ack_cluster[5]),
    .ack_entry(ack_entry[5]),
    .fill_valid(fill_valid[5]),
    .fill_cluster(fill_cluster[5]),
    .fill_excl(fill_excl[5]),
    .fill_line(fill_line[5]),
    .fill_credit(fill_credit[5]),
    .ring_in_valid(ring_valid[5]),
    .ring_in_data(ring_data[5]),
    .ring_out_valid(ring_valid[6]),
    .ring_out_data(ring_data[6])
  );

  ha_slice u_slice6 (
    .clk(clk),
    .rst_n(core_rst_n[6]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n[6]),
    .slice_id(3'd6),
    .scan_en(scan_en),
    .scan_in({scan_in[17], scan_in[8 +: 8]}),
    .scan_out(),
    .init_done(init_done[6]),
    .req_valid(req_valid[6]),
    .req_beat(req_beat),
    .req_write(req_write),
    .req_tag(req_tag),
    .req_line(req_line),
    .req_data(req_data),
    .req_credit(req_credit[6]),
    .rsp_avail(rsp_avail[6]),
    .rsp_two(rsp_two[6]),
    .rsp_grant(rsp_grant[6]),
    .rsp_valid(rsp_valid[6]),
    .rsp_hdr(rsp_hdr[6]),
    .rsp_data(rsp_data[6]),
    .mf_req_valid(mf_req_valid[6]),
    .mf_req_write(mf_req_write[6]),
    .mf_req_id(mf_req_id[ENTRY_W*6 +: ENTRY_W]),
    .mf_req_addr(mf_req_addr[LINE_W*6 +: LINE_W]),
    .mf_req_data(mf_req_data[FABRIC_DATA_W*6 +: FABRIC_DATA_W]),
    .mf_req_last(mf_req_last[6]),
    .mf_req_ready(mf_req_ready[6]),
    .mf_rsp_valid(mf_rsp_valid[6]),
    .mf_rsp_id(mf_rsp_id[ENTRY_W*6 +: ENTRY_W]),
    .mf_rsp_data(mf_rsp_data[FABRIC_DATA_W*6 +: FABRIC_DATA_W]),
    .mf_rsp_last(mf_rsp_last[6]),
    .mf_rsp_error(mf_rsp_error[6]),
    .rcl_valid(rcl_valid[6]),
    .rcl_type(rcl_type[6]),
    .rcl_dest(rcl_dest[6]),
    .rcl_line(rcl_line[6]),
    .rcl_entry(rcl_entry[6]),
    .rcl_ready(rcl_ready[6]),
    .ack_valid(ack_valid[6]),
    .ack_cluster(ack_cluster[6]),
    .ack_entry(ack_entry[6]),
    .fill_valid(fill_valid[6]),
    .fill_cluster(fill_cluster[6]),
    .fill_excl(fill_excl[6]),
    .fill_line(fill_line[6]),
    .fill_credit(fill_credit[6]),
    .ring_in_valid(ring_valid[6]),
    .ring_in_data(ring_data[6]),
    .ring_out_valid(ring_valid[7]),
    .ring_out_data(ring_data[7])
  );

  ha_slice u_slice7 (
    .clk(clk),
    .rst_n(core_rst_n[7]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n[7]),
    .slice_id(3'd7),
    .scan_en(scan_en),
    .scan_in({scan_in[17], scan_in[8 +: 8]}),
    .scan_out(),
    .init_done(init_done[7]),
    .req_valid(req_valid[7]),
    .req_beat(req_beat),
    .req_write(req_write),
    .req_tag(req_tag),
    .req_line(req_line),
    .req_data(req_data),
    .req_credit(req_credit[7]),
    .rsp_avail(rsp_avail[7]),
    .rsp_two(rsp_two[7]),
    .rsp_grant(rsp_grant[7]),
    .rsp_valid(rsp_valid[7]),
    .rsp_hdr(rsp_hdr[7]),
    .rsp_data(rsp_data[7]),
    .mf_req_valid(mf_req_valid[7]),
    .mf_req_write(mf_req_write[7]),
    .mf_req_id(mf_req_id[ENTRY_W*7 +: ENTRY_W]),
    .mf_req_addr(mf_req_addr[LINE_W*7 +: LINE_W]),
    .mf_req_data(mf_req_data[FABRIC_DATA_W*7 +: FABRIC_DATA_W]),
    .mf_req_last(mf_req_last[7]),
    .mf_req_ready(mf_req_ready[7]),
    .mf_rsp_valid(mf_rsp_valid[7]),
    .mf_rsp_id(mf_rsp_id[ENTRY_W*7 +: ENTRY_W]),
    .mf_rsp_data(mf_rsp_data[FABRIC_DATA_W*7 +: FABRIC_DATA_W]),
    .mf_rsp_last(mf_rsp_last[7]),
    .mf_rsp_error(mf_rsp_error[7]),
    .rcl_valid(rcl_valid[7]),
    .rcl_type(rcl_type[7]),
    .rcl_dest(rcl_dest[7]),
    .rcl_line(rcl_line[7]),
    .rcl_entry(rcl_entry[7]),
    .rcl_ready(rcl_ready[7]),
    .ack_valid(ack_valid[7]),
    .ack_cluster(ack_cluster[7]),
    .ack_entry(ack_entry[7]),
    .fill_valid(fill_valid[7]),
    .fill_cluster(fill_cluster[7]),
    .fill_excl(fill_excl[7]),
    .fill_line(fill_line[7]),
    .fill_credit(fill_credit[7]),
    .ring_in_valid(ring_valid[7]),
    .ring_in_data(ring_data[7]),
    .ring_out_valid(ring_valid[8]),
    .ring_out_data(ring_data[8])
  );

endmodule
