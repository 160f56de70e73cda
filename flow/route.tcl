source [file dirname [info script]]/kit.tcl
source $::env(LAYOUT_SETTINGS)

read_level_corners
read_db $::env(LAYOUT_OUT)/7_grt.odb
set ::clock_tree_built 1
read_mode_sdc func
set_kit_parasitics
apply_cell_list

# SLICE PIN TRUNK
if {[info exists clock_trunk_prefix] && [info procs tool_route_layers] ne ""} {
  tool_route_layers [get_nets ${clock_trunk_prefix}_*] $clock_trunk_layers
}

# DETAILED ROUTE
set reports $::env(LAYOUT_OUT)/reports
file mkdir $reports
detailed_route -output_drc $reports/8_route_drc.rpt -droute_end_iter $drt_iterations \
  -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
  -or_seed $drt_seed -verbose 1 {*}[tool_options detailed_route]
set violations [route_violations $reports/8_route_drc.rpt]

# A second call goes on from the wires that the first one left, where a few
# violations remain in one crowded place.
if {$violations > 0 && $violations <= $drt_retry_below} {
  detailed_route -output_drc $reports/8_route_drc.rpt -droute_end_iter $drt_iterations \
    -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
    -or_seed $drt_seed -verbose 1 {*}[tool_options detailed_route]
  set violations [route_violations $reports/8_route_drc.rpt]
}
set antennas [check_antennas -report_file $reports/8_route_antenna.rpt]

write_stage 8_route

# REPORTS
estimate_parasitics -placement
write_summary 8_route [list drc $violations antennas $antennas]
if {$violations > 0} {
  error "detailed route leaves $violations violations"
}
check_flow_rules
