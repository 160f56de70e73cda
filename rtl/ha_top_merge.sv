// Response merge from the eight slices onto the host link.
module ha_top_merge
  import ha_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // SLICE RESPONSES
  input  logic [SLICES-1:0] rsp_avail,
  input  logic [SLICES-1:0] rsp_two,
  output logic [SLICES-1:0] rsp_grant,
  input  logic [SLICES-1:0] rsp_valid,
  input  logic [SLICES-1:0][31:0] rsp_hdr,
  input  logic [SLICES-1:0][LINK_DATA_W-1:0] rsp_data,

  // LINK
  output logic link_rsp_valid,
  input  logic link_rsp_ready,
  output logic [31:0] link_rsp_hdr,
  output logic [LINK_DATA_W-1:0] link_rsp_data
);

  // Header bits above the beat bit are reserved and zero on the link, so
  // they are not carried through the tree.
  localparam int HEADER_W = RSP_BEAT_BIT + 1;
  localparam int BEAT_W = HEADER_W + LINK_DATA_W;

  // The arbiter reserves a place for every beat it grants. A line picked in
  // cycle d leaves the link register in d+5 and d+6 (grant, slice, pair,
  // half, link), and each departure is counted one cycle later, so at most
  // five beats are counted in a cycle where the arbiter may pick. Seven
  // places let it pick a two-beat line in every such cycle while the link
  // is ready.
  localparam int CAPACITY = 7;
  localparam int RESERVED_W = $clog2(CAPACITY + 1);

  // COLUMN FLAGS
  // Each slice's rsp_avail and rsp_two are registered in the column, so the
  // arbiter decides on flags one cycle old.
  logic [SLICES-1:0] column_avail;
  logic [SLICES-1:0] column_two;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_avail <= '0;
      column_two <= '0;
    end else begin
      column_avail <= rsp_avail;
      column_two <= rsp_two;
    end
  end

  // ARBITER
  logic [SLICES-1:0] grant_last;      // rsp_grant one cycle ago
  logic [SLICES-1:0] grant_before_last;
  logic second_beat;                  // the line granted last cycle has two beats
  logic [SLICES-1:0] blocked;
  logic fits;
  logic [SLICES-1:0] eligible;
  logic [SLICES-1:0] pick;
  logic pick_two;
  logic [RESERVED_W-1:0] reserved;
  logic link_pop;

  // A slice holds rsp_avail high for a line until it has seen the grant, so
  // after a grant in cycle t its flags describe the next line from t+2, and
  // the column register shows them here in t+3. The slice sits out the
  // decisions in t, t+1 and t+2, where its flags still offer the granted
  // line, and can be picked again in t+3.
  assign blocked = rsp_grant | grant_last | grant_before_last;

  // Any line is picked only with room for two beats, so that under link
  // stalls a read line is not passed over by write completions that would
  // fit in the last place.
  assign fits = reserved <= RESERVED_W'(CAPACITY - 2);
  assign eligible = second_beat || !fits ? '0 : column_avail & ~blocked;

  ha_top_round_robin #(
    .WIDTH(SLICES)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(eligible),
    .advance(1'b1),
    .grant(pick)
  );

  assign pick_two = |(pick & column_two);
  assign link_pop = link_rsp_valid && link_rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_grant <= '0;
      second_beat <= 1'b0;
      grant_last <= '0;
      grant_before_last <= '0;
      reserved <= '0;
    end else begin
      rsp_grant <= pick;
      second_beat <= pick_two;
      grant_last <= rsp_grant;
      grant_before_last <= grant_last;
      reserved <= reserved + RESERVED_W'(|pick) + RESERVED_W'(pick_two) - RESERVED_W'(link_pop);
    end
  end

  // MUX TREE
  logic [SLICES-1:0][BEAT_W-1:0] slice_beat;
  logic [SLICES/2-1:0] pair_valid;
  logic [SLICES/2-1:0][BEAT_W-1:0] pair_beat;
  logic [1:0] half_valid;
  logic [1:0][BEAT_W-1:0] half_beat;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice_beat
    assign slice_beat[slice] = {rsp_hdr[slice][HEADER_W-1:0], rsp_data[slice]};
  end

  for (genvar pair = 0; pair < SLICES / 2; pair++) begin : g_pair
    ha_top_merge_stage #(
      .WIDTH(BEAT_W)
    ) u_stage (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(rsp_valid[2*pair +: 2]),
      .in_beat(slice_beat[2*pair +: 2]),
      .out_valid(pair_valid[pair]),
      .out_beat(pair_beat[pair])
    );
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    ha_top_merge_stage #(
      .WIDTH(BEAT_W)
    ) u_stage (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(pair_valid[2*half +: 2]),
      .in_beat(pair_beat[2*half +: 2]),
      .out_valid(half_valid[half]),
      .out_beat(half_beat[half])
    );
  end

  // LINK QUEUE
  // The link register is the head, and the queue behind it takes what the
  // tree delivers while the link is not ready.
  logic incoming_valid;
  logic [BEAT_W-1:0] incoming_beat;
  logic out_free;
  logic queue_empty;
  logic queue_push;
  logic queue_pop;
  logic load_link;
  logic [BEAT_W-1:0] queue_head;
  logic [$clog2(CAPACITY)-1:0] queue_count;
  logic link_clk;

  assign incoming_valid = |half_valid;
  assign incoming_beat = half_valid[0] ? half_beat[0] : half_beat[1];
  assign out_free = !link_rsp_valid || link_rsp_ready;
  assign queue_empty = queue_count == '0;
  assign queue_pop = out_free && !queue_empty;
  assign queue_push = incoming_valid && !(out_free && queue_empty);
  assign load_link = out_free && (incoming_valid || !queue_empty);

  ha_top_fifo #(
    .WIDTH(BEAT_W),
    .DEPTH(CAPACITY - 1)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(queue_push),
    .push_data(incoming_beat),
    .pop(queue_pop),
    .head(queue_head),
    .count(queue_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_rsp_valid <= 1'b0;
    end else if (out_free) begin
      link_rsp_valid <= incoming_valid || !queue_empty;
    end
  end

  ha_clock_gate u_link_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(load_link),
    .scan_en(scan_en),
    .gated_clk(link_clk)
  );

  logic [HEADER_W-1:0] link_header;

  always_ff @(posedge link_clk) begin
    {link_header, link_rsp_data} <= queue_empty ? incoming_beat : queue_head;
  end

  assign link_rsp_hdr = {{(32 - HEADER_W){1'b0}}, link_header};

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(rst_n, RESET_DEPTH) !== 1'b1 || (rsp_valid & (rsp_valid - 1'b1)) == '0);

  // The beats follow the grant and the beat count that the arbiter read
  // from the column flags, so no flag it used was stale.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(rst_n, RESET_DEPTH) !== 1'b1
    || rsp_valid == ($past(rsp_grant) | ($past(rsp_grant, 2) & {SLICES{$past(second_beat, 2)}})));

  // Grants to one slice are at least four cycles apart.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(rst_n, RESET_DEPTH) !== 1'b1
    || (rsp_grant & ($past(rsp_grant) | $past(rsp_grant, 2) | $past(rsp_grant, 3))) == '0);

  // No gap on the link five cycles after a slice could be picked, unless a
  // reset came between.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(rst_n, RESET_DEPTH + 5) !== 1'b1
    || {$past(rst_n), $past(rst_n, 2), $past(rst_n, 3), $past(rst_n, 4), $past(rst_n, 5)} !== '1
    || !$past(|(column_avail & ~blocked), 5) || link_rsp_valid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(rst_n, RESET_DEPTH) !== 1'b1 || !(half_valid[0] && half_valid[1]));

endmodule
