package ha_system;

  import ha_pkg::*;
  import ha_tb_pkg::*;
  import ha_ref::*;

  localparam int AGENTS = 2;

  // HOST LINKS
  ha_tb_tests::link_item_t link_queue[AGENTS][$];
  bit link_busy[AGENTS];                    // a request is on its way across the link
  bit link_ready_now[AGENTS];               // link_req_ready in the current cycle, valid at mid_cycle
  int next_tag[AGENTS];
  event mid_cycle;

  // CORE RESET RECORD
  longint reset_assert_cycle = 0;
  longint reset_release_cycle = -1;
  longint ready_rise_cycle[AGENTS];
  bit ready_risen[AGENTS];

  // CLUSTER CHANNEL ENDS
  // The cluster model behind each agent's channels, copied every cycle
  bit end_idle[CLUSTERS][AGENTS];
  int end_ack_credits[CLUSTERS][AGENTS];
  int end_fill_credits[CLUSTERS][AGENTS];
  longint end_first_credit_cycle[CLUSTERS][AGENTS];
  longint end_first_fill_cycle[CLUSTERS][AGENTS];

  // FABRIC PORTS
  bit write_open[AGENTS][SLICES];           // a write burst has begun and not ended

  // FILTERS
  // One model of each agent's filter, followed while requests meet one at a time
  ha_filter filters[AGENTS];
  bit filter_known = 1;

endpackage
