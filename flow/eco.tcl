source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/clock.tcl
source $::env(LAYOUT_SETTINGS)

# Legalizes the cells that are not in the set given (a dict of instances)
# with every other cell locked, and routes their nets again, which the
# caller opened with global_route -start_incremental. Returns the router's
# violations, written to the report named.
proc route_new_cells {before report} {
  global drt_iterations bottom_routing_layer top_routing_layer drt_seed
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $before $inst] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  foreach inst $locked {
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

  set path $::env(LAYOUT_OUT)/reports/$report.rpt
  detailed_route -output_drc $path -droute_end_iter $drt_iterations \
    -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
    -or_seed $drt_seed -verbose 1 {*}[tool_options detailed_route]
  return [route_violations $path]
}

# A two-pin net that breaks a slew or load limit on a route far longer than
# its pins' spread gets a buffer at the point of that route farthest from
# both pins. Repair would put it on the straight line between them, which
# between the filter macros leaves each half to climb over them and back.
# Returns the count.
proc buffer_detours {master ratio} {
  with_output_to_variable report {report_check_types -max_slew -max_capacitance -violators}
  set nets {}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $report] {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL"} {
        dict set nets $net 1
      }
    }
  }

  set block [ord::get_db_block]
  set count 0
  set index 0
  foreach net [dict keys $nets] {
    set iterms [$net getITerms]
    set wire [$net getWire]
    if {[llength $iterms] != 2 || [llength [$net getBTerms]] > 0 || $wire eq "NULL"
        || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    set load [lindex $iterms [expr {[lindex $iterms 0] eq $driver}]]
    lassign [$driver getAvgXY] - driver_x driver_y
    lassign [$load getAvgXY] - load_x load_y
    set spread [expr {abs($driver_x - $load_x) + abs($driver_y - $load_y)}]
    if {[$wire getLength] < $ratio * $spread} {
      continue
    }

    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set best -1
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
        continue
      }
      lassign [$decoder getPoint] x y
      set reach [expr {min(abs($x - $driver_x) + abs($y - $driver_y), abs($x - $load_x) + abs($y - $load_y))}]
      if {$reach > $best} {
        set best $reach
        set buffer_x $x
        set buffer_y $y
      }
    }

    while {[$block findInst eco_detour_buffer_$index] ne "NULL"} {
      incr index
    }
    set name eco_detour_buffer_$index
    set out [odb::dbNet_create $block $name]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $load disconnect
    $load connect $out
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    $inst setLocation $buffer_x $buffer_y
    $inst setPlacementStatus PLACED
    incr count
  }
  return $count
}

# The mode's SDC with the extracted routes read again after it, as the
# SDC sets output loads
proc read_routed_mode {mode spef} {
  global level_corners
  read_mode_sdc $mode
  foreach corner $level_corners {
    read_spef -corner $corner $spef
  }
}

proc instance_set {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set insts $inst 1
  }
  return $insts
}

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
set before [instance_set]
global_route -start_incremental

# SLEW AND CAPACITANCE
# A few nets exceed the library's limits only on their extracted wires (a
# top net at 0.42 ns against 0.32 in run layout-37, a slice buffer input at
# 0.34 in layout-35); they are repaired before timing, with the test
# controls free (see test_controls). The top's test control trees are kept
# from repair until here, but a clock gate that the tree builder moves far
# from its trunk buffer leaves a long branch (330 um and 620 ps in run
# integ-04), so the ECO may buffer them.
foreach port $test_control_ports {
  unset_dont_touch [get_nets -quiet [list ${port}_trunk_* ${port}_branch_*]]
}
test_controls free
set detour_buffers [buffer_detours $eco_detour_buffer $eco_detour_ratio]
repair_design -slew_margin 5 -cap_margin 5 -match_cell_footprint
test_controls held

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
# meets. The slice's ports have stood behind fixed buffers since stitching,
# so this finds ports to buffer only at the top.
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
set violations [route_new_cells $before 8_eco_drc]

# SLEW AND TIMING ON THE ECO ROUTES
# A buffer that repair places between the filter macros gets a route that
# climbs over them, up to three times its estimate (233 um for 74 um and
# 0.43 ns in record *Port buffers and slew after the ECO route*). The routed
# design is therefore extracted again and its slew and load misses repaired
# on those wires, for a few rounds. The router's extraction reads about 10%
# more slew than sign-off's on such a net, so the rounds err on the safe side.
# The ECO route also detours nets round its own congestion: at the top a scan
# input's path into slice 4 went from +8.7 ps on the repaired estimate to
# -23.1 ps once routed, so the rounds repair setup on the new wires too,
# and then hold in both modes, which the setup repair and the new routes
# move as well (top hold fell from +8.0 to +4.4 ps at FF in signoff-make-02).
# The stage fails if the last extraction still misses setup or hold.
# A route left with violations is not extracted. Its shorts stopped the
# extraction in chain-07 and hid the router's own count, so the stage now
# ends on that count.
set tech [ord::get_db_tech]
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
set eco_spef $::env(LAYOUT_OUT)/8_eco_slew.spef
set slew_rounds 0
set slew_misses ""
while {$violations == 0} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $eco_spef
  foreach corner $level_corners {
    read_spef -corner $corner $eco_spef
  }
  test_controls free
  set slew_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  test_controls held
  set routed_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set routed_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  read_routed_mode shift $eco_spef
  set routed_shift_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  read_routed_mode func $eco_spef
  puts [format "ECO: %d slew and capacitance misses, setup %.1f ps, hold %.1f ps (shift %.1f ps) after %d rounds, %d detour buffers" \
    $slew_misses $routed_setup $routed_hold $routed_shift_hold $slew_rounds $detour_buffers]
  set timing_met [expr {$routed_setup >= 0 && min($routed_hold, $routed_shift_hold) >= $eco_route_hold_margin}]
  if {($slew_misses == 0 && $timing_met) || $slew_rounds == $eco_route_rounds} {
    break
  }
  incr slew_rounds
  set before [instance_set]
  global_route -start_incremental

  # Slew and load only where the extraction misses them. Repair with no miss
  # to mend still buffers long wires and nets into the slices by its own
  # estimate: in run integ-05 it put 279 buffers in front of slice 5's pins
  # for a round that only needed 2 resized cells for setup, and the route
  # then left 73 violations there.
  if {$slew_misses > 0} {
    test_controls free
    report_check_types -max_slew -max_capacitance -violators
    incr detour_buffers [buffer_detours $eco_detour_buffer $eco_detour_ratio]
    repair_design -slew_margin 5 -cap_margin 5 -match_cell_footprint
    test_controls held
  }

  # Setup first, then hold of both modes on what the setup repair left
  if {$routed_setup < 0} {
    repair_timing -setup -setup_margin $eco_route_setup_margin -match_cell_footprint
  }
  if {$routed_hold < $eco_route_hold_margin} {
    repair_timing -hold -hold_margin $eco_route_hold_margin -match_cell_footprint {*}[tool_options eco_route_hold]
  }
  if {$routed_shift_hold < $eco_route_hold_margin} {
    read_mode_sdc shift
    repair_timing -hold -hold_margin $eco_route_hold_margin -match_cell_footprint {*}[tool_options eco_route_hold]
    read_mode_sdc func
  }
  set violations [route_new_cells $before 8_eco_slew_drc]
}

write_stage 8_eco

# REPORTS
# The slack that the repairs left, with the changed nets estimated, is kept
# apart from the stage's own. That of the new routes is the final stage's.
set summary [list drc $violations port_buffers $port_buffers clock_buffers $clock_buffers \
  repaired_wns_ps [format %.1f $repaired_setup] repaired_hold_ps [format %.1f $repaired_hold] \
  detour_buffers $detour_buffers slew_rounds $slew_rounds]
if {$slew_misses ne ""} {
  lappend summary slew_misses $slew_misses routed_wns_ps [format %.1f $routed_setup] \
    routed_hold_ps [format %.1f $routed_hold] routed_shift_hold_ps [format %.1f $routed_shift_hold]
}
write_summary 8_eco $summary 0
if {$violations > 0} {
  error "the ECO route leaves $violations violations after $slew_rounds rounds"
}
if {$routed_setup < 0 || min($routed_hold, $routed_shift_hold) < 0} {
  error [format "the ECO routes miss timing after %d rounds: setup %.1f ps, hold %.1f ps, shift hold %.1f ps" \
    $slew_rounds $routed_setup $routed_hold $routed_shift_hold]
}
check_flow_rules
