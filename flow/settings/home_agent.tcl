set design home_agent

# FLOORPLAN
set slice_master ha_slice
set slice_count 8
set west_column 55.0
set north_strip 30.0
set south_strip 18.0
set east_strip 4.8                   ;# fabric port buffers, 2.64 um of rows
set max_channel 12.0
set core_margin 1.08                ;# room for edge pins clear of the straps
set slice_halo {1.08 0.54}          ;# rows kept off the slices, x and y
set slice_pin_channel 2.16          ;# cell-free strip west of each slice's halo
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo $slice_halo

# PINS
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_spacing_tracks 2
set pin_corner_keepout 2.0
# Groups along each edge, from south to north or from west to east
set west_pin_groups {
  {link_req_*}
  {link_rsp_*}
}
set north_pin_groups {
  {cl_*}
}
set south_pin_groups {
  {ring_* scan_* test_mode}
}
# Each slice's fabric pins lie beside that slice
set east_pin_buses {
  mf_req_valid mf_req_ready mf_req_write mf_req_id mf_req_addr mf_req_data mf_req_last
  mf_rsp_valid mf_rsp_id mf_rsp_data mf_rsp_last mf_rsp_error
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
# Top chain bit, clock, the slices it passes and the slice chain bit in each
set scan_chains {}
foreach half {0 1} {
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend scan_chains [expr {8 * $half + $bit}] clk [list [expr {4 * $half}] [expr {4 * $half + 3}]] $bit
  }
  lappend scan_chains [expr {16 + $half}] ring_clk [list [expr {4 * $half}] [expr {4 * $half + 3}]] 8
}
set lockup_latch DLLx1_ASAP7_75t_L
set sync_first_stage_pattern {*first_stage*}
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24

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
set pdn_m7_width 0.544
set pdn_m7_spacing 0.128
set pdn_m7_pitch 10.8
set pdn_m7_slice_pitch 2.7           ;# over the slices, also the length of their pin pieces
set pdn_m8_width 2.0
set pdn_m8_spacing 1.0
set pdn_m8_pitch 6.0
set pdn_m8_offset 2.0
set pdn_m9_width 2.0
set pdn_m9_spacing 1.0
set pdn_m9_pitch 6.0
set pdn_m9_offset 2.0
# The kit's spacing rules need sparser via cuts than pdngen's default above
# M6. The arrays between the 2 um straps are thinned further, to about 25
# cuts a crossing.
set pdn_cut_pitch_m6_m7 0.078
set pdn_cut_pitch_m7_m8 0.228
set pdn_cut_pitch_m8_m9 0.456

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7

# CLOCK TREE
# Setup is repaired at the first corner and hold at both
set timing_corners {SS FF}
set clock_wire_layer M5
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffer_distance 60.0         ;# um
set cts_setup_margin 0
set cts_hold_margin 10
# Slice pin trunk
set clock_trunk_prefix clk_trunk
set clock_trunk_buffer BUFx12_ASAP7_75t_L
# Aim of the top's registers and their delay behind the tree builder's
# root, so that they fall inside the slices' span at SS and FF
# (flow/cts_top.tcl)
set cts_slice_aim {SS 45 FF 25}      ;# ps off the slices' clock tree paths
set clock_register_delay_buffer {BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_trunk_layers M6-M7
set clock_trunk_ndr_layers M6:M7
set clock_trunk_inset 8.0            ;# um west of the slices' edge
set clock_trunk_pin_height 0.3       ;# um from a buffer's origin to its pins
# Clock, masters and pins of the sinks that are not registers, for reports
set clock_sink_blocks {
  clk ha_slice clk
  ring_clk ha_slice ring_clk
}

# GLOBAL ROUTE
set grt_adjustments {M2 0.0 M3 0.0 M4 0.0 M5 0.0 M6 0.0 M7 0.0}
set grt_macro_adjustments {}      ;# layer and share kept back over every macro
set grt_iterations 100
# Clock nets with at most this many loads and this span are held to the
# stretch of their span
set grt_trunk_fanout 6
set grt_trunk_span 30.0             ;# um
set grt_trunk_stretch 1.25
# Weighted by slack, the router kept a passing ring net in the gcell beside
# slice 5's densest request pins and left that edge one track short; by
# congestion alone the same placement routes with no overflow.
set grt_critical_nets 0
set grt_setup_margin 15
set grt_hold_margin 5
# Repairs on global routes added 14,910 hold buffers at the slice inputs,
# moved most of the top's cells and left 14,230 tracks of overflow in the
# incremental route (run layout-26), so the top is repaired at the tree only.
set grt_repair_rounds 0
# The recall, acknowledgment and fill units sit in the middle of the column,
# and their cluster ports miss by up to 376 ps on global routes (run
# layout-26). Routing goes ahead for a measured database, and the miss is
# listed.
set grt_worst_slack_limit -400.0    ;# ps

# DETAILED ROUTE
set bottom_routing_layer M2
set drt_iterations 64
set drt_seed 1
set drt_retry_below 200             ;# violations left that a second call takes on

# ECO ON THE ROUTED DESIGN
set eco_clock_slew 55.0             ;# ps at TT, under sign-off's 60 ps
set eco_hold_margin 2.0             ;# ps
set port_buffer BUFx6f_ASAP7_75t_L
set test_control_ports {scan_en test_mode} ;# held at 0 in the functional mode
set eco_route_rounds 2               ;# repairs on the ECO routes
set eco_route_setup_margin 5.0      ;# ps, for a round that repairs setup
set eco_route_hold_margin 5.0       ;# ps, below which a round repairs hold
set eco_detour_buffer BUFx6f_ASAP7_75t_L
set eco_detour_ratio 1.5            ;# route over pin spread

# FILL
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# PLACEMENT
set place_density 0.5
# Resizing inside the placer strung chains of lightly loaded buffers on the
# column's long nets, so the top repairs after placement instead.
set place_resize 0
set place_repair_timing 1
# A register this far from its clock gate's group, and more than three
# times the group's own spread, is taken back to it
set clock_group_reach 50.0          ;# um
set clock_group_spread 3
# Slice outputs whose column registers stand beside the arbiter
set column_flag_pins {rsp_avail rsp_two}
# Repeater and spacing for the column's long nets, derived in the plan
set column_repeater BUFx6f_ASAP7_75t_L
set column_repeater_spacing 100.0   ;# um
set column_lane_pitch 4.0           ;# um between repeater lanes across the column
set place_pad 1
