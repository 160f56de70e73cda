source [file dirname [info script]]/timing_setup.tcl

set corner [environment CHECK_CORNER]
set modes [environment CHECK_MODES "func shift"]
set estimate [environment CHECK_ESTIMATE]
set sources [environment CHECK_SOURCES]

# DESIGN
# One corner a session, as sign-off times each corner
read_corner_liberty $corner
set top_spef [environment CHECK_TOP_SPEF]
set slices [read_flat_design [environment CHECK_TOP_NETLIST] [environment CHECK_SLICE_NETLIST] \
  $top_spef [environment CHECK_SLICE_SPEF] ha_slice]
if {$top_spef ne "none"} {
  set bare [unannotated_drivers]
  if {[llength $bare] > 0} {
    puts "flat_timing FAIL: $corner: [llength $bare] loaded nets have no parasitics, such as the one driven by [lindex $bare 0]"
    exit 1
  }
}

# Worst slack and its endpoint on one side
proc worst {side slices} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "no constrained $side path"
  }
  set end [lindex $ends 0]
  set pin [get_property $end endpoint]
  return [list [get_property $end slack] [get_full_name $pin] [level_of $pin $slices]]
}

# Failing endpoints on one side, counted by level with the worst slack of each
proc failing_ends {side slices} {
  set counts {}
  set worst {}
  foreach end [find_timing_paths -path_delay $side -slack_max -0.0001 -group_path_count 1000000 -endpoint_path_count 1] {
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

# Early and late arrival of one edge of the clock at a pin, less the edge's
# own time; empty where that edge does not arrive
proc clock_arrival {pin clock edge} {
  set name [get_name $clock]
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {$edge eq "rise"} {
    set pattern "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)"
    set edge_time 0.0
  } else {
    set pattern "\\($name v\\) r \\S+ f (\[-0-9.\]+):(\[-0-9.\]+)"
    set edge_time [expr {[get_property $clock period] / 2.0}]
  }
  if {![regexp $pattern $text -> early late]} {
    return ""
  }
  return [list [expr {$early - $edge_time}] [expr {$late - $edge_time}]]
}

# PORT REFERENCE
# Sign-off of the top counts its port delays from the register nearest the
# mean clock arrival of the top's own registers and latches, each taken
# midway between early and late on its active edge, clock gates left out.
# The slices are blocks there, so their registers do not count. Here the
# SDC is given that register (port_reference, by clock), and the timer then
# takes its early or late arrival as sign-off's does.
proc top_reference {clock slices} {
  set name [get_name $clock]
  set arrivals {}
  set missing 0
  foreach {kind edge} {-edge_triggered rise -edge_triggered fall -level_sensitive rise -level_sensitive fall} {
    foreach pin [all_registers $kind -${edge}_clock $clock -clock_pins] {
      if {[level_of $pin $slices] ne "top" || [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      set times [clock_arrival $pin $clock $edge]
      if {$times eq ""} {
        incr missing
        continue
      }
      dict set arrivals [get_full_name $pin] [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
    }
  }
  if {$missing > 0} {
    error "$missing of the top's $name registers have no arrival on their active edge"
  }
  if {[dict size $arrivals] == 0} {
    puts "flat_timing: $name reaches no register of the top, so its ports keep the SDC's own reference"
    return ""
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set nearest ""
  foreach pin [lsort [dict keys $arrivals]] {
    set times [clock_arrival [get_pins $pin] $clock rise]
    if {$times eq ""} {
      continue
    }
    set offset [expr {abs(([lindex $times 0] + [lindex $times 1]) / 2.0 - $mean)}]
    if {$nearest eq "" || $offset < $least} {
      set nearest $pin
      set least $offset
    }
  }
  puts "flat_timing: $::corner $name reference $nearest, [picoseconds $least] ps off the mean\
    of [dict size $arrivals] top registers ([picoseconds $mean] ps)"
  return $nearest
}

# Routed levels have their trees, so the port delays count from the top's
# register nearest the mean (port_reference). The SDC is read on ideal
# clocks, since its own search for a reference would span every register of
# the flat block and its answer is replaced here anyway. Before the tree the
# clocks stay ideal and the delays count from the ideal edge.
proc read_mode_constraints {mode} {
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 0
  if {[llength [all_clocks]] > 0} {
    unset_propagated_clock [all_clocks]
  }
  read_sdc [environment CHECK_SDC]

  # SLICE CROSSINGS
  # The slice's own bound on its ring-to-core crossing, which its constraints
  # set and the top's do not carry: configuration data are held still behind
  # a synchronized request, so they need only stay within one core cycle.
  set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
  # No hold relation between the asynchronous clocks
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

  if {!$::estimate} {
    set_propagated_clock [all_clocks]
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
proc early_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):\\S+ f (\\S+):\\S+" $text -> rise fall]} {
    return ""
  }
  set times [lsearch -all -inline -not [list $rise $fall] ---]
  if {[llength $times] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}$times]
}

proc slice_input_delay {slices} {
  set clock [get_clocks clk]
  set sums {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set slice [level_of $pin $slices]
    if {$slice eq "top"} {
      continue
    }
    set times [clock_arrival $pin $clock rise]
    if {$times ne ""} {
      dict lappend sums $slice [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
    }
  }
  set least {}
  set unclocked 0
  foreach slice $slices {
    set mean [expr {[tcl::mathop::+ {*}[dict get $sums $slice]] / [llength [dict get $sums $slice]]}]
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
        set arrival [early_arrival $load clk]
        if {$arrival eq ""} {
          incr unclocked
          continue
        }
        set delay [expr {$arrival - $mean}]
        if {![dict exists $least $group] || $delay < [lindex [dict get $least $group] 0]} {
          dict set least $group [list $delay [get_full_name $load]]
        }
      }
    }
  }
  dict set least unclocked $unclocked
  return $least
}

set results {}
set failures {}
# Each mode starts from the reference of the mode before, and is read again
# only where its own registers give another one. OpenSTA cannot move an
# input delay to another clock once it has a reference pin, so the first
# reading has none.
set ::port_reference {}
foreach mode $modes {
  read_mode_constraints $mode
  if {!$estimate} {
    set references {}
    foreach clock [all_clocks] {
      set pin [top_reference $clock $slices]
      if {$pin ne ""} {
        dict set references [get_name $clock] $pin
      }
    }
    if {$references ne $::port_reference} {
      set ::port_reference $references
      read_mode_constraints $mode
    }
  }

  lassign [worst max $slices] setup setup_end setup_level
  lassign [worst min $slices] hold hold_end hold_level
  set line [format "%s %s setup %s ps at %s (%s), hold %s ps at %s (%s)" $mode $corner \
    [picoseconds $setup] $setup_end $setup_level [picoseconds $hold] $hold_end $hold_level]
  puts "flat_timing: $line"
  if {!$estimate && $mode eq "func"} {
    set least [slice_input_delay $slices]
    foreach group {core fabric scan} {
      if {![dict exists $least $group]} {
        continue
      }
      lassign [dict get $least $group] delay load
      puts "flat_timing: $mode $corner slice $group inputs arrive at least [picoseconds $delay] ps after\
        their slice's mean register arrival, at $load"
    }
    puts "flat_timing: $mode $corner [dict get $least unclocked] slice input loads see no clk arrival"
  }
  lappend results [list $mode $setup $hold]
  if {$setup < 0} {
    lappend failures "setup [picoseconds $setup] ps in $mode ($setup_level)"
    puts "flat_timing: $mode $corner setup fails at [failing_ends max $slices]"
  }
  if {$hold < 0} {
    lappend failures "hold [picoseconds $hold] ps in $mode ($hold_level)"
    puts "flat_timing: $mode $corner hold fails at [failing_ends min $slices]"
  }
}

# VERDICT
set worst_setup [tcl::mathfunc::min {*}[lmap result $results {lindex $result 1}]]
set worst_hold [tcl::mathfunc::min {*}[lmap result $results {lindex $result 2}]]
set figures "worst setup [picoseconds $worst_setup] ps, worst hold [picoseconds $worst_hold] ps over [join $modes /]"
if {[llength $failures] > 0} {
  puts "flat_timing FAIL: $corner: [join $failures {; }] ($figures)"
  exit 1
}
puts "flat_timing PASS: $corner: $figures"
