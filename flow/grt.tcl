source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/clock.tcl
source $::env(LAYOUT_SETTINGS)

read_level_corners
read_db $::env(LAYOUT_OUT)/6_cts.odb
set ::clock_tree_built 1
read_mode_sdc func
set_kit_parasitics
apply_cell_list

# GLOBAL ROUTE
# A layer can keep back a share of its tracks for what detailed routing
# needs beside the guides (grt_adjustments).
foreach {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set region [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    foreach {layer adjustment} $grt_macro_adjustments {
      set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
    }
  }
}

# CLOCK TRUNK
# A trunk net to four slice pins took 333 um of wire for 187 um between its
# pins round the crowded column, and clocked slices 4 to 7 about 60 ps late
# (run topfix-01). The tree's nets with few loads are held near their
# bounding box, so that the router takes them first.
if {[info exists grt_trunk_fanout] && [info procs tool_hold_lengths] ne ""} {
  set trunk_lengths {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > $grt_trunk_fanout + 1} {
      continue
    }
    set box [$net getTermBBox]
    set span [microns [expr {[$box dx] + [$box dy]}]]
    if {$span >= $grt_trunk_span} {
      dict set trunk_lengths [$net getName] [expr {$grt_trunk_stretch * $span}]
    }
  }
  tool_hold_lengths $trunk_lengths
}

# The slice pins' trunk keeps to M6 and M7, the routing layers of least
# resistance. A trunk net of main's tree that dropped to M2 and M3 for 31 um
# reached slice 7's leaf buffer with 74 ps of slew.
if {[info exists clock_trunk_prefix] && [info procs tool_route_layers] ne ""} {
  tool_route_layers [get_nets ${clock_trunk_prefix}_*] $clock_trunk_layers
}

file mkdir $::env(LAYOUT_OUT)/reports
set overflow [global_route_overflow -congestion_iterations $grt_iterations -allow_congestion -verbose \
  -critical_nets_percentage $grt_critical_nets -congestion_report_file $::env(LAYOUT_OUT)/reports/7_grt_congestion.rpt]
if {$overflow > 0} {
  write_db $::env(LAYOUT_OUT)/7_grt_failed.odb
  error "global route leaves $overflow tracks of overflow"
}

# REPAIR ON GLOBAL ROUTES
# Each round repairs on the present routes, legalizes what it moved and
# added, and routes the changed nets again. A route that cannot end without
# overflow stops the step.
# Hold repair here mends only the ends under the margin (global_route_hold).
# Padding ends that already met it put a buffer or two on each port input,
# and in the shift mode, whose 10 ns clock leaves every path setup slack,
# it cost the functional setup at SS that no later repair won back.
for {set round 1} {$round <= $grt_repair_rounds} {incr round} {
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_design
  repair_timing -setup -setup_margin $grt_setup_margin
  repair_timing -hold -hold_margin $grt_hold_margin {*}[tool_options global_route_hold]
  read_mode_sdc shift
  repair_timing -hold -hold_margin $grt_hold_margin {*}[tool_options global_route_hold]
  read_mode_sdc func

  set_cell_padding $place_pad
  detailed_placement
  check_placement
  global_connect
  global_route -end_incremental
}

# Detailed routing starts only from a design that nearly meets timing
estimate_parasitics -global_routing
set repaired_worst [expr {[sta::worst_slack_cmd max] * 1e12}]
if {$repaired_worst < $grt_worst_slack_limit} {
  write_db $::env(LAYOUT_OUT)/7_grt_failed.odb
  error [format "worst setup slack %.1f ps on global routes is below %.1f ps" $repaired_worst $grt_worst_slack_limit]
}

# FRESH GUIDES
# Guides patched by incremental routes left detailed routing stuck at a few
# hundred violations over the filter macros, where a fresh global route of
# the same placement routed clean. The fresh route is therefore the one kept.
# Its estimate of the port nets' wires is pessimistic, so slack is judged
# above, on the repaired routes, and again after extraction.
set overflow [global_route_overflow -congestion_iterations $grt_iterations -allow_congestion -verbose \
  -critical_nets_percentage $grt_critical_nets]
if {$overflow > 0} {
  write_db $::env(LAYOUT_OUT)/7_grt_failed.odb
  error "the fresh global route leaves $overflow tracks of overflow"
}

# ANTENNAS
# The kit's technology LEF has no antenna rules and the library no diode, so
# this finds nothing today. A rule deck that has them stops the flow here
# until the repair is added.
set antennas [check_antennas -report_file $::env(LAYOUT_OUT)/reports/7_grt_antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations on the global routes"
}

write_stage 7_grt

# REPORTS
set reports $::env(LAYOUT_OUT)/reports
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {capacitance slew input_pin net} -digits 1 > $reports/7_grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $reports/7_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_grt_drv.rpt
if {[info procs tool_reports] ne ""} {
  tool_reports 7_grt
}
write_summary 7_grt [list overflow $overflow antennas $antennas repaired_wns_ps [format %.1f $repaired_worst]]
check_flow_rules
