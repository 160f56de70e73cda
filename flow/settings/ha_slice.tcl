set design ha_slice

# FLOORPLAN
set core_utilization 0.53
set core_rows 220                   ;# 59.4 um
# The rows stop short of the west and east edges, so that the edge pins on M6
# keep clear of the M6 straps; the slices of a pair abut on their rails.
set core_margin {0 0 1.08 1.08}     ;# bottom top left right
set macro_halo {2.0 2.0}
set west_zone 7.0                   ;# request and response port registers
set filter_channel 14.0             ;# between the macros of one filter pair
set line_channel 14.0               ;# between the two line-buffer columns
set east_zone 12.0                  ;# fabric port registers
set filter_master fakeram_256x64
set line_master fakeregfile_64x64
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# PINS
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}
set pin_spacing_tracks 2
set pin_corner_keepout 1.0
# Groups from south to north along each edge
set west_pin_groups {
  {ring_clk ring_rst_n ring_in_* ring_out_*}
  {scan_in* scan_out* scan_en}
  {req_*}
  {ack_* fill_*}
  {clk rst_n slice_id* init_done}
  {rcl_*}
  {rsp_*}
}
set east_pin_groups {
  {mf_req_*}
  {mf_rsp_*}
}

# SCAN
set scan_flop_map {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains {
  clk {0 1 2 3 4 5 6 7}
  ring_clk {8}
}
set sync_first_stage_pattern {*first_stage*}
set lockup_latch DLLx1_ASAP7_75t_L
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24
set port_buffer BUFx6f_ASAP7_75t_L  ;# fixed beside every signal pin at stitching

# POWER
set pdn_rail_width 0.018
set pdn_m5_width 0.12
set pdn_m5_spacing 0.072
set pdn_m5_pitch 5.4
set pdn_m5_offset 0.3
set pdn_m6_width 0.288
set pdn_m6_spacing 0.096
set pdn_m6_pitch 5.4
set pdn_m6_offset 0.513
set pdn_pin_piece 2.7                ;# the top's M7 pitch over the slice

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6

# CLOCK TREE
# Setup is repaired at the first corner and hold at both
set timing_corners {SS FF}
set clock_wire_layer M5
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set macro_clock_pin_names {clk rclk wclk}
set macro_clock_lead 30.0           ;# ps ahead of the registers at SS
set macro_clock_pad_chains {
  {}
  {BUFx2_ASAP7_75t_L}
  {BUFx4_ASAP7_75t_L}
  {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L}
  {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L}
}
set macro_clock_root_sizes {BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set cts_setup_margin 0
set cts_slew_margin 60            ;# percent of the slew limit kept in hand
# Clock, masters and pins of the sinks that are not registers, for reports
set clock_sink_blocks {
  clk {fakeram_256x64 fakeregfile_64x64} {clk rclk wclk}
  ring_clk {} {}
}
set cts_hold_margin 10

# GLOBAL ROUTE
set grt_adjustments {M2 0.0 M3 0.0 M4 0.0 M5 0.0 M6 0.0}
set grt_macro_adjustments {}      ;# layer and share kept back over every macro
set grt_iterations 100
set grt_critical_nets 10           ;# share of nets routed by their slack first, in percent
set grt_setup_margin 15
set grt_hold_margin 5
set grt_repair_rounds 2
# Global routes overestimate the long port nets (run layout-18: -99.2 ps on
# a request input that extraction gave +33.6 ps), so detailed routing starts
# unless the repaired routes miss by more than a tenth of the period.
set grt_worst_slack_limit -111.0    ;# ps

# DETAILED ROUTE
set bottom_routing_layer M2
set drt_iterations 64
set drt_seed 1
set drt_retry_below 200             ;# violations left that a second call takes on

# ECO ON THE ROUTED DESIGN
set eco_clock_slew 55.0             ;# ps at TT, under sign-off's 60 ps
# Just under 0, so that hold repair on the extracted routes mends only ends
# that miss. At 2 ps every end already met the margin, the repair still added
# 467 buffers, and the ECO route then kept 5 violations in the crowded rows
# above the filter macros (run slicefix-02).
set eco_hold_margin -0.1            ;# ps
set test_control_ports {scan_en}    ;# held at 0 in the functional mode
set eco_route_rounds 2               ;# repairs on the ECO routes
set eco_route_setup_margin 5.0      ;# ps, for a round that repairs setup
set eco_route_hold_margin 0.0       ;# ps, below which a round repairs hold
set eco_detour_buffer BUFx6f_ASAP7_75t_L
set eco_detour_ratio 1.5            ;# route over pin spread

# FILL
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# PLACEMENT
set place_density 0.62
set place_resize 1                  ;# the placer buffers and sizes as it goes
set place_repair_timing 0
set place_pad 1                     ;# sites each side of every cell in detailed placement
# The placer spreads cells where its routing estimate passes this share of
# the tracks. At 1.0 it left the rows above filter macros 1 and 2 full, and
# detailed routing stopped there with 10 violations (run slroute-01).
set place_routing_target 0.9
