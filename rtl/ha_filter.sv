// Snoop filter: macro port, clear walk, lookup stage and entry updates.
module ha_filter
  import ha_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic init_done,

  // NEW HOST REQUEST
  input  logic host_valid,
  input  logic host_enable,
  input  logic [1:0] host_index,
  input  logic host_write,
  input  logic [HOST_TAG_W-1:0] host_tag,
  input  logic [LOCAL_LINE_W-1:0] host_line,
  output logic host_take,

  // NEW FILL
  input  logic fill_valid,
  input  logic fill_enable,
  input  logic [1:0] fill_cluster,
  input  logic fill_excl,
  input  logic [LOCAL_LINE_W-1:0] fill_line,
  output logic fill_take,

  input  logic flush,

  // REPLAY OF A TRACKER ENTRY
  input  logic replay_valid,
  input  logic [ENTRY_W-1:0] replay_entry,
  input  logic replay_fill,
  input  logic replay_write,
  input  logic [1:0] replay_cluster,
  input  logic replay_excl,
  input  logic [LOCAL_LINE_W-1:0] replay_line,
  output logic replay_take,

  // ENTRY UPDATE
  input  logic update_valid,
  input  logic [ENTRY_W-1:0] update_entry,
  input  logic [SET_W-1:0] update_set,
  input  logic [2:0] update_way,
  input  logic [TAG_W-1:0] update_tag,
  input  logic [CLUSTERS-1:0] update_presence,
  input  logic [1:0] update_state,
  input  logic update_fill,
  input  logic [TAG_W-1:0] update_expect_tag,
  input  logic update_expect_invalid,
  output logic update_take,
  output logic update_done,
  output logic [ENTRY_W-1:0] update_done_entry,
  output logic update_ok,

  // DEBUG ACCESS
  input  logic debug_valid,
  input  logic debug_write,
  input  logic [SET_W-1:0] debug_set,
  input  logic [2:0] debug_way,
  input  logic [31:0] debug_data,
  output logic debug_take,
  output logic debug_done,
  output logic [31:0] debug_read_data,

  // REQUESTS IN FLIGHT BEFORE THE TRACKER
  output logic lookup_new,
  output logic result_new,

  // LOOKUP RESULT
  output logic result_valid,
  output logic result_replay,
  output logic [ENTRY_W-1:0] result_entry,
  output logic result_fill,
  output logic result_write,
  output logic [1:0] result_cluster,
  output logic result_excl,
  output logic [HOST_TAG_W-1:0] result_tag,
  output logic [1:0] result_index,
  output logic [LOCAL_LINE_W-1:0] result_line,
  output logic result_hit,                  // good way holds the line
  output logic [1:0] result_hit_state,
  output logic [CLUSTERS-1:0] result_hit_presence,
  output logic [2:0] result_hit_way,
  output logic result_any_bad,
  output logic [2:0] result_way,            // way a fill writes
  output logic result_free,                 // that way is invalid
  output logic result_evict,                // a good way is evicted
  output logic [TAG_W-1:0] result_victim_tag,
  output logic [CLUSTERS-1:0] result_victim_presence,
  output logic [2:0] result_bad_way,
  output logic result_writer
);

  localparam int MACROS = 4;
  localparam int WAYS = 8;

  // MACROS
  logic [MACROS-1:0] ram_enable;
  logic [MACROS-1:0] ram_write;
  logic [SET_W-1:0] ram_address;
  logic [63:0] ram_write_data;
  logic [MACROS-1:0][63:0] ram_read_data;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_ram
    ha_sf_ram u_ram (
      .clk(clk),
      .enable(ram_enable[macro]),
      .write(ram_write[macro]),
      .address(ram_address),
      .write_data(ram_write_data),
      .read_data(ram_read_data[macro])
    );
  end

  // CLEAR WALK
  logic [SET_W:0] clear_count;
  logic clearing;

  assign clearing = !clear_count[SET_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= '0;
    end else if (clearing) begin
      clear_count <= clear_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done <= 1'b0;
    end else begin
      init_done <= !clearing;
    end
  end

  // PORT ARBITER
  // The write half of a read-modify-write owns the port in the cycle after
  // its read, so no lookup reads the set between the two.
  logic rmw_valid;
  logic update_start;
  logic debug_start;
  logic new_slot;
  logic want_host;
  logic want_fill;
  logic host_last;
  logic lookup_start;

  assign update_start = !clearing && !rmw_valid && update_valid;
  assign replay_take = !clearing && !rmw_valid && !update_valid && replay_valid;
  assign debug_start = !clearing && !rmw_valid && !update_valid && !replay_valid && debug_valid;
  assign new_slot = !clearing && !rmw_valid && !update_valid && !replay_valid && !debug_valid;
  assign want_host = host_valid && host_enable;
  assign want_fill = fill_valid && fill_enable;
  assign host_take = new_slot && want_host && (!want_fill || !host_last);
  assign fill_take = new_slot && want_fill && !host_take;
  assign update_take = update_start;
  assign debug_take = debug_start;
  assign lookup_start = replay_take || host_take || fill_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_last <= 1'b0;
    end else if (host_take || fill_take) begin
      host_last <= host_take;
    end
  end

  // READ-MODIFY-WRITE STAGE
  logic rmw_debug;
  logic [ENTRY_W-1:0] rmw_entry;
  logic [SET_W-1:0] rmw_set;
  logic [2:0] rmw_way;
  logic [TAG_W-1:0] rmw_tag;
  logic [CLUSTERS-1:0] rmw_presence;
  logic [1:0] rmw_state;
  logic rmw_fill;
  logic [TAG_W-1:0] rmw_expect_tag;
  logic rmw_expect_invalid;
  logic [31:0] rmw_data;
  logic debug_read_stage;
  logic [2:0] debug_read_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_valid <= 1'b0;
      debug_read_stage <= 1'b0;
    end else begin
      rmw_valid <= update_start || (debug_start && debug_write);
      debug_read_stage <= debug_start && !debug_write;
    end
  end

  logic rmw_clk;

  ha_clock_gate u_rmw_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(update_start || debug_start),
    .scan_en(scan_en),
    .gated_clk(rmw_clk)
  );

  always_ff @(posedge rmw_clk) begin
    rmw_debug <= !update_start;
    rmw_entry <= update_entry;
    rmw_set <= update_start ? update_set : debug_set;
    rmw_way <= update_start ? update_way : debug_way;
    rmw_tag <= update_tag;
    rmw_presence <= update_presence;
    rmw_state <= update_state;
    rmw_fill <= update_fill;
    rmw_expect_tag <= update_expect_tag;
    rmw_expect_invalid <= update_expect_invalid;
    rmw_data <= debug_data;
    debug_read_way <= debug_way;
  end

  // Merge the new way into the row read one cycle earlier. The other way of
  // the macro is written back unchanged, except that a fill sets its
  // not-recently-used bit while its parity is good.
  logic [63:0] rmw_old;
  logic [31:0] old_target;
  logic [31:0] old_partner;
  logic [31:0] new_target;
  logic [31:0] new_partner;
  logic [30:0] target_fields;
  logic partner_bad;
  logic rmw_check;

  assign rmw_old = ram_read_data[rmw_way[2:1]];
  assign old_target = rmw_way[0] ? rmw_old[63:32] : rmw_old[31:0];
  assign old_partner = rmw_way[0] ? rmw_old[31:0] : rmw_old[63:32];
  assign partner_bad = (^old_partner) || old_partner[ENTRY_STATE_LSB +: 2] == 2'd3;

  assign target_fields = {1'b0, rmw_fill ? 1'b0 : old_target[ENTRY_NRU_BIT], rmw_state, rmw_presence, rmw_tag};
  assign new_target = rmw_debug ? rmw_data : {^target_fields, target_fields};

  always_comb begin
    new_partner = old_partner;
    if (!rmw_debug && rmw_fill && !partner_bad) begin
      new_partner[ENTRY_NRU_BIT] = 1'b1;
      new_partner[ENTRY_PARITY_BIT] = old_partner[ENTRY_PARITY_BIT] ^ !old_partner[ENTRY_NRU_BIT];
    end
  end

  always_comb begin
    if (rmw_debug) begin
      rmw_check = 1'b1;
    end else if (rmw_expect_invalid) begin
      rmw_check = old_target[ENTRY_STATE_LSB +: 2] == STATE_INVALID;
    end else begin
      rmw_check = old_target[TAG_W-1:0] == rmw_expect_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_done <= 1'b0;
      debug_done <= 1'b0;
    end else begin
      update_done <= rmw_valid && !rmw_debug;
      debug_done <= (rmw_valid && rmw_debug) || debug_read_stage;
    end
  end

  always_ff @(posedge clk) begin
    if (rmw_valid) begin
      update_done_entry <= rmw_entry;
      update_ok <= rmw_check;
    end
  end

  always_ff @(posedge clk) begin
    if (debug_read_stage) begin
      debug_read_data <= debug_read_way[0] ? ram_read_data[debug_read_way[2:1]][63:32]
                                           : ram_read_data[debug_read_way[2:1]][31:0];
    end
  end

  // MACRO CONTROLS
  always_comb begin
    ram_enable = '0;
    ram_write = '0;
    ram_address = host_line[SET_W-1:0];
    ram_write_data = rmw_way[0] ? {new_target, new_partner} : {new_partner, new_target};
    if (clearing) begin
      ram_enable = '1;
      ram_write = '1;
      ram_address = clear_count[SET_W-1:0];
      ram_write_data = '0;
    end else if (rmw_valid) begin
      ram_enable[rmw_way[2:1]] = 1'b1;
      ram_write[rmw_way[2:1]] = rmw_check;
      ram_address = rmw_set;
    end else if (update_start) begin
      ram_enable[update_way[2:1]] = 1'b1;
      ram_address = update_set;
    end else if (replay_take) begin
      ram_enable = '1;
      ram_address = replay_line[SET_W-1:0];
    end else if (debug_start) begin
      ram_enable = '1;
      ram_address = debug_set;
    end else if (fill_take) begin
      ram_enable = '1;
      ram_address = fill_line[SET_W-1:0];
    end else if (host_take) begin
      ram_enable = '1;
    end
  end

  // LOOKUP STAGE REGISTER
  logic lookup_valid;
  logic lookup_replay;
  logic [ENTRY_W-1:0] lookup_entry;
  logic lookup_fill;
  logic lookup_write;
  logic [1:0] lookup_cluster;
  logic lookup_excl;
  logic [HOST_TAG_W-1:0] lookup_tag;
  logic [1:0] lookup_index;
  logic [LOCAL_LINE_W-1:0] lookup_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= replay_take || ((host_take || fill_take) && !flush);
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_start) begin
      lookup_replay <= replay_take;
      lookup_entry <= replay_entry;
      lookup_fill <= replay_take ? replay_fill : fill_take;
      lookup_write <= replay_take ? replay_write : (host_take && host_write);
      lookup_cluster <= replay_take ? replay_cluster : fill_cluster;
      lookup_excl <= replay_take ? replay_excl : fill_excl;
      lookup_tag <= host_tag;
      lookup_index <= host_index;
      lookup_line <= replay_take ? replay_line : (fill_take ? fill_line : host_line);
    end
  end

  assign lookup_new = lookup_valid && !lookup_replay;

  // LOOKUP
  logic [TAG_W-1:0] line_tag;
  logic [WAYS-1:0][31:0] way_entry;
  logic [WAYS-1:0] way_bad;
  logic [WAYS-1:0] way_valid;
  logic [WAYS-1:0] way_tag_equal;
  logic [WAYS-1:0] good_hit;
  logic [WAYS-1:0] free_way;
  logic [WAYS-1:0] old_way;
  logic [WAYS-1:0] good_way;
  logic [2:0] hit_way;
  logic [2:0] free_way_number;
  logic [2:0] old_way_number;
  logic [2:0] good_way_number;
  logic [2:0] first_bad_way;
  logic any_hit;
  logic any_free;
  logic any_old;
  logic any_good;
  logic any_bad;
  logic [2:0] victim_way;
  logic [2:0] fill_way;

  assign line_tag = lookup_line[LOCAL_LINE_W-1:SET_W];

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    assign way_entry[way] = way[0] ? ram_read_data[way / 2][63:32] : ram_read_data[way / 2][31:0];
    assign way_bad[way] = (^way_entry[way]) || way_entry[way][ENTRY_STATE_LSB +: 2] == 2'd3;
    assign way_valid[way] = way_entry[way][ENTRY_STATE_LSB +: 2] == STATE_SHARED
                            || way_entry[way][ENTRY_STATE_LSB +: 2] == STATE_EXCLUSIVE;
    assign way_tag_equal[way] = way_entry[way][TAG_W-1:0] == line_tag;
    assign good_hit[way] = way_tag_equal[way] && way_valid[way] && !way_bad[way];
    assign free_way[way] = !way_valid[way] && !way_bad[way];
    assign good_way[way] = way_valid[way] && !way_bad[way];
    assign old_way[way] = good_way[way] && way_entry[way][ENTRY_NRU_BIT];
  end

  ha_first_one #(.WIDTH(WAYS)) u_hit_first (.request(good_hit), .found(any_hit), .index(hit_way));
  ha_first_one #(.WIDTH(WAYS)) u_free_first (.request(free_way), .found(any_free), .index(free_way_number));
  ha_first_one #(.WIDTH(WAYS)) u_old_first (.request(old_way), .found(any_old), .index(old_way_number));
  ha_first_one #(.WIDTH(WAYS)) u_good_first (.request(good_way), .found(any_good), .index(good_way_number));
  ha_first_one #(.WIDTH(WAYS)) u_bad_first (.request(way_bad), .found(any_bad), .index(first_bad_way));

  // Victim order: invalid way, then a way not recently used, then any good
  // way. A bad way is never matched, chosen or written by a request, since
  // its tag may be one that a flipped bit made; it stays until the ring
  // rewrites it.
  always_comb begin
    if (any_free) begin
      victim_way = free_way_number;
    end else if (any_old) begin
      victim_way = old_way_number;
    end else if (any_good) begin
      victim_way = good_way_number;
    end else begin
      victim_way = 3'd0;
    end
  end

  assign fill_way = any_hit ? hit_way : victim_way;

  // Fields of the hit and the victim are taken with one-hot selects, which
  // are shallower than the encoded way numbers.
  logic [WAYS-1:0] hit_select;
  logic [WAYS-1:0] free_select;
  logic [WAYS-1:0] old_select;
  logic [WAYS-1:0] good_select;
  logic [WAYS-1:0] victim_select;
  logic [1:0] hit_state;
  logic [CLUSTERS-1:0] hit_presence;
  logic [TAG_W-1:0] victim_tag;
  logic [CLUSTERS-1:0] victim_presence;
  logic writer;

  always_comb begin
    logic hit_below;
    logic free_below;
    logic old_below;
    logic good_below;
    hit_below = 1'b0;
    free_below = 1'b0;
    old_below = 1'b0;
    good_below = 1'b0;
    for (int way = 0; way < WAYS; way++) begin
      hit_select[way] = good_hit[way] && !hit_below;
      free_select[way] = free_way[way] && !free_below;
      old_select[way] = old_way[way] && !old_below;
      good_select[way] = good_way[way] && !good_below;
      hit_below = hit_below || good_hit[way];
      free_below = free_below || free_way[way];
      old_below = old_below || old_way[way];
      good_below = good_below || good_way[way];
    end
  end

  always_comb begin
    if (any_free) begin
      victim_select = free_select;
    end else if (any_old) begin
      victim_select = old_select;
    end else if (any_good) begin
      victim_select = good_select;
    end else begin
      victim_select = '0;
    end
  end

  always_comb begin
    hit_state = '0;
    hit_presence = '0;
    victim_tag = '0;
    victim_presence = '0;
    for (int way = 0; way < WAYS; way++) begin
      hit_state = hit_state | (hit_select[way] ? way_entry[way][ENTRY_STATE_LSB +: 2] : 2'd0);
      hit_presence = hit_presence | (hit_select[way] ? way_entry[way][ENTRY_PRESENCE_LSB +: CLUSTERS] : '0);
      victim_tag = victim_tag | (victim_select[way] ? way_entry[way][TAG_W-1:0] : '0);
      victim_presence = victim_presence | (victim_select[way] ? way_entry[way][ENTRY_PRESENCE_LSB +: CLUSTERS] : '0);
    end
  end

  always_comb begin
    if (lookup_fill) begin
      writer = 1'b1;
    end else if (lookup_write) begin
      writer = any_hit;
    end else begin
      writer = any_hit && hit_state == STATE_EXCLUSIVE;
    end
  end

  // RESULT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= lookup_valid && !(flush && !lookup_replay);
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      result_replay <= lookup_replay;
      result_entry <= lookup_entry;
      result_fill <= lookup_fill;
      result_write <= lookup_write;
      result_cluster <= lookup_cluster;
      result_excl <= lookup_excl;
      result_tag <= lookup_tag;
      result_index <= lookup_index;
      result_line <= lookup_line;
      result_hit <= any_hit;
      result_hit_state <= hit_state;
      result_hit_presence <= hit_presence;
      result_hit_way <= hit_way;
      result_any_bad <= any_bad;
      result_way <= fill_way;
      result_free <= !any_hit && any_free;
      result_evict <= !any_hit && !any_free && any_good;
      result_victim_tag <= victim_tag;
      result_victim_presence <= victim_presence;
      result_bad_way <= first_bad_way;
      result_writer <= writer;
    end
  end

  assign result_new = result_valid && !result_replay;

endmodule
