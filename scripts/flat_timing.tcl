source [file dirname [info script]]/timing_setup.tcl

set modes [environment CHECK_MODES "func shift"]
set corners [environment CHECK_CORNERS "SS FF"]
set estimate [environment CHECK_ESTIMATE]
set sources [environment CHECK_SOURCES]

# DESIGN
define_corners {*}$corners
foreach corner $corners {
  read_corner_liberty $corner -corner $corner
}
set top_spef [environment CHECK_TOP_SPEF]
set slices [read_flat_design [environment CHECK_TOP_NETLIST] [environment CHECK_SLICE_NETLIST] \
  $top_spef [environment CHECK_SLICE_SPEF] ha_slice]
if {$top_spef ne "none"} {
  set bare [unannotated_drivers]
  if {[llength $bare] > 0} {
    puts "flat_timing FAIL: [llength $bare] loaded nets have no parasitics, such as the one driven by [lindex $bare 0]"
    exit 1
  }
}

# Worst slack and its endpoint on one side at one corner
proc worst {side corner slices} {
  set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "no constrained $side path at $corner"
  }
  set end [lindex $ends 0]
  set pin [get_property $end endpoint]
  return [list [get_property $end slack] [get_full_name $pin] [level_of $pin $slices]]
}

# Failing endpoints on one side at one corner, counted by level with the
# worst slack of each
proc failing_ends {side corner slices} {
  set counts {}
  set worst {}
  foreach end [find_timing_paths -path_delay $side -scenes $corner -slack_max -0.0001 \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    set level [level_of [get_property $end endpoint] $slices]
    set slack [get_property $end slack]
    dict incr counts $level
    if {![dict exists $worst $level] || $slack < [dict get $worst $level]} {
      dict set worst $level $slack
    }
  }
  set words {}
  foreach level [lsort -dictionary [dict keys $counts]] {
    lappend words "[dict get $counts $level] in $level ([picoseconds [dict get $worst $level]] ps)"
  }
  return [join $words ", "]
}

# PORT REFERENCE
# Sign-off of the top counts its port delays from the mean clock arrival at
# the top's own registers, where the slices are blocks. Here at_mean_arrival
# would take in every slice register too, so the SDC is given the top's
# register nearest that mean (port_reference), one corner at a time.
proc top_reference {clock corner slices} {
  set name [get_name $clock]
  set arrivals {}
  set missing 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[level_of $pin $slices] ne "top"} {
      continue
    }
    set lib_cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
    if {$lib_cell eq "" || [get_property $lib_cell is_clock_gate]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      incr missing
      continue
    }
    dict set arrivals $pin [expr {($early + $late) / 2.0}]
  }
  if {$missing > 0} {
    error "$missing of the top's $name registers have no rising arrival at $corner"
  }
  if {[dict size $arrivals] == 0} {
    puts "flat_timing: $name reaches no register of the top, so its ports keep the SDC's own reference"
    return ""
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set nearest ""
  dict for {pin time} $arrivals {
    if {$nearest eq "" || abs($time - $mean) < $offset} {
      set nearest $pin
      set offset [expr {abs($time - $mean)}]
    }
  }
  puts "flat_timing: $name reference at $corner [get_full_name $nearest], [picoseconds $offset] ps off the mean of [dict size $arrivals] top registers"
  return [get_full_name $nearest]
}

# Routed levels have their trees, so the port delays of the constraints
# count from the mean clock arrival as sign-off's do. Before the tree they
# count from the ideal edge.
if {!$estimate} {
  set ::clock_tree_built 1
}

proc read_mode_constraints {mode} {
  set ::SIGNOFF_MODE $mode
  read_sdc [environment CHECK_SDC]

  # SLICE CROSSINGS
  # The slice's own bound on its ring-to-core crossing, which its constraints
  # set and the top's do not carry: configuration data are held still behind
  # a synchronized request, so they need only stay within one core cycle.
  set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
  # No hold relation between the asynchronous clocks
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

  # Placed levels have no tree yet, so their clocks stay ideal
  if {!$::estimate} {
    set_propagated_clock [all_clocks]
  }
}

set references {}
if {!$estimate} {
  read_mode_constraints [lindex $modes 0]
  foreach corner $corners {
    foreach clock [all_clocks] {
      set pin [top_reference $clock $corner $slices]
      if {$pin ne ""} {
        dict set references $corner [get_name $clock] $pin
      }
    }
  }
}

# SLICE INPUT DELAY
# Earliest arrival at a slice's inputs on clk, counted from the mean clock
# arrival at that slice's own registers, as the slice's minimum input delay
# counts it. The core inputs come from the top's registers, the fabric
# inputs (mf_*) from the block's own ports and the scan inputs through the
# top's lockup latches.
# Earliest arrival from a rising edge of the clock; empty where none comes,
# as at a tied slice number
proc early_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\\S+):\\S+ f (\\S+):\\S+" $text -> rise fall]} {
    return ""
  }
  set times [lsearch -all -inline -not [list $rise $fall] ---]
  if {[llength $times] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}$times]
}

proc slice_input_delay {corner slices} {
  set least {}
  foreach slice $slices {
    set sum 0.0
    set count 0
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
      if {[level_of $pin [list $slice]] ne $slice} {
        continue
      }
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        set sum [expr {$sum + ($early + $late) / 2.0}]
        incr count
      }
    }
    set mean [expr {$sum / $count}]
    foreach port [get_pins $slice/*] {
      set name [get_name $port]
      if {[get_property $port direction] ne "input" || [string match ring_* $name] || $name in {clk scan_in[8]}} {
        continue
      }
      if {[string match mf_* $name]} {
        set group fabric
      } elseif {[string match scan_in* $name]} {
        set group scan
      } else {
        set group core
      }
      set net [get_nets -quiet $slice/$name]
      if {$net eq ""} {
        error "no net $slice/$name inside the slice"
      }
      foreach load [get_pins -quiet -of_objects $net] {
        if {[get_property $load direction] ne "input" || [get_property $load is_hierarchical]} {
          continue
        }
        set arrival [early_arrival $load clk $corner]
        if {$arrival eq ""} {
          dict incr ::unclocked_inputs $corner
          continue
        }
        set delay [expr {$arrival - $mean}]
        if {![dict exists $least $group] || $delay < [lindex [dict get $least $group] 0]} {
          dict set least $group [list $delay [get_full_name $load]]
        }
      }
    }
  }
  return $least
}

set results {}
set failures {}
foreach mode $modes {
  foreach corner $corners {
    if {[dict exists $references $corner]} {
      set ::port_reference [dict get $references $corner]
    }
    read_mode_constraints $mode
    lassign [worst max $corner $slices] setup setup_end setup_level
    lassign [worst min $corner $slices] hold hold_end hold_level
    set line [format "%s %s setup %s ps at %s (%s), hold %s ps at %s (%s)" $mode $corner \
      [picoseconds $setup] $setup_end $setup_level [picoseconds $hold] $hold_end $hold_level]
    puts "flat_timing: $line"
    if {!$estimate && $mode eq "func"} {
      set ::unclocked_inputs [dict create $corner 0]
      dict for {group least} [slice_input_delay $corner $slices] {
        lassign $least delay load
        puts "flat_timing: $mode $corner slice $group inputs arrive at least [picoseconds $delay] ps after their slice's mean register arrival, at $load"
      }
      puts "flat_timing: $mode $corner [dict get $::unclocked_inputs $corner] slice input loads see no clk arrival"
    }
    lappend results [list $mode $corner $setup $hold]
    if {$setup < 0} {
      lappend failures "setup [picoseconds $setup] ps at $corner in $mode ($setup_level)"
      puts "flat_timing: $mode $corner setup fails at [failing_ends max $corner $slices]"
    }
    if {$hold < 0} {
      lappend failures "hold [picoseconds $hold] ps at $corner in $mode ($hold_level)"
      puts "flat_timing: $mode $corner hold fails at [failing_ends min $corner $slices]"
    }
  }
}

# VERDICT
set worst_setup [tcl::mathfunc::min {*}[lmap result $results {lindex $result 2}]]
set worst_hold [tcl::mathfunc::min {*}[lmap result $results {lindex $result 3}]]
set kind [expr {$estimate ? "estimate from $sources with ideal clocks and estimated parasitics" : "on $sources"}]
set figures "worst setup [picoseconds $worst_setup] ps, worst hold [picoseconds $worst_hold] ps over [join $modes /] at [join $corners /]"
if {[llength $failures] > 0} {
  puts "flat_timing FAIL: [join $failures {; }] ($figures, $kind)"
  exit 1
}
puts "flat_timing PASS: $figures ($kind)"
