source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/clock.tcl
source $::env(LAYOUT_SETTINGS)

# Clock slew is judged at TT, so the ECO reads that corner too
read_level_corners TT
read_db $::env(LAYOUT_OUT)/8_route.odb
set ::clock_tree_built 1
set_kit_parasitics
apply_cell_list

# PARASITICS OF THE ROUTE
# Extracted from the routed DEF as sign-off extracts them (extract.tcl). The
# port references of the SDC are taken on them, and the SPEF is read again
# after the SDC so that its output loads are timed.
set spef $::env(LAYOUT_OUT)/8_route.spef
foreach corner $level_corners {
  read_spef -corner $corner $spef
}
read_mode_sdc func
foreach corner $level_corners {
  read_spef -corner $corner $spef
}

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before $inst 1
}
global_route -start_incremental

# SLEW AND CAPACITANCE
# A few nets exceed the library's limits only on their extracted wires (a
# top net at 0.42 ns against 0.32 in run layout-37, a slice buffer input at
# 0.34 in layout-35); they are repaired before timing.
repair_design -slew_margin 5 -cap_margin 5 -match_cell_footprint

# TIMING
# Last misses on the extracted routes are repaired here, hold in both modes.
# Cells keep their footprints, so that only new cells need room. The SPEF is
# not read again for the shift mode: it no longer fits the nets that the
# repairs changed, and the SDC sets the same output loads in both modes.
repair_timing -setup -setup_margin 0 -match_cell_footprint
repair_timing -hold -hold_margin $eco_hold_margin -match_cell_footprint
read_mode_sdc shift
repair_timing -hold -hold_margin $eco_hold_margin -match_cell_footprint
read_mode_sdc func
set repaired_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set repaired_hold [expr {[sta::worst_slack_cmd min] * 1e12}]

# PORT BUFFERS
# Sign-off wants a buffer between every switching port and the logic it
# meets.
set port_buffers [buffer_bare_ports $port_buffer]

# PORT NET NAMES
# An output's buffer leaves the port's name on its inner net, and a reader
# that joins nets to ports by name then shorts the buffer. Every port's own
# net therefore takes the port's name, and the net holding it gets a new one.
set renamed_port_nets 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getName] eq $name || [llength [$net getBTerms]] > 1} {
    continue
  }
  set holder [$block findNet $name]
  if {$holder ne "NULL"} {
    set new_name [$net getName]_in
    while {[$block findNet $new_name] ne "NULL"} {
      append new_name _
    }
    $holder rename $new_name
  }
  $net rename $name
  incr renamed_port_nets
}

# CLOCK SLEW
# A register far out on a long leaf wire can see more clock slew at TT than
# sign-off allows. Such registers get a copy of their leaf buffer beside
# them, on the leaf's own input, so that their latency stays about the same.
set slow_sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[clock_pin_slew $pin TT] > $eco_clock_slew} {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend slow_sinks [$iterm getNet] $iterm
  }
}
set clock_buffers 0
dict for {net iterms} $slow_sinks {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set count [llength $iterms]
  set leaf [[$net getFirstOutput] getInst]
  set leaf_master [[$leaf getMaster] getName]
  set leaf_input [$leaf findITerm A]
  if {$leaf_input eq "NULL" || ![get_property [lindex [get_lib_cells */$leaf_master] 0] is_buffer]} {
    error "the slow clock sinks on [$net getName] hang on [$leaf getName], which is no buffer"
  }
  drive_pins [$leaf_input getNet] $iterms $leaf_master eco_clock_buffer_$clock_buffers \
    [microns [expr {$x / $count}]] [microns [expr {$y / $count}]]
  incr clock_buffers
}
puts "ECO: $port_buffers port buffers, $renamed_port_nets port nets renamed, $clock_buffers clock buffers"

# LEGALIZE AND ROUTE
# Only the new cells move: the rest are locked while they are legalized.
set moved {}
foreach inst [$block getInsts] {
  if {![dict exists $before $inst] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend moved $inst
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect
foreach inst [$block getInsts] {
  if {![dict exists $before $inst]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
global_route -end_incremental

set reports $::env(LAYOUT_OUT)/reports
detailed_route -output_drc $reports/8_eco_drc.rpt -droute_end_iter $drt_iterations \
  -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
  -or_seed $drt_seed -verbose 1 {*}[tool_options detailed_route]
set violations [route_violations $reports/8_eco_drc.rpt]

write_stage 8_eco

# REPORTS
# The slack that the repairs left, with the changed nets estimated, is kept
# apart from the stage's own. That of the new routes is the final stage's.
write_summary 8_eco [list drc $violations port_buffers $port_buffers clock_buffers $clock_buffers \
  repaired_wns_ps [format %.1f $repaired_setup] repaired_hold_ps [format %.1f $repaired_hold]] 0
if {$violations > 0} {
  error "the ECO route leaves $violations violations"
}
check_flow_rules
