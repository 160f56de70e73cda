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

# Routed levels have their trees, so the port delays of the constraints
# count from the mean clock arrival as sign-off's do. Before the tree they
# count from the ideal edge.
if {!$estimate} {
  set ::clock_tree_built 1
}

set results {}
set failures {}
foreach mode $modes {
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
  if {!$estimate} {
    set_propagated_clock [all_clocks]
  }

  foreach corner $corners {
    lassign [worst max $corner $slices] setup setup_end setup_level
    lassign [worst min $corner $slices] hold hold_end hold_level
    set line [format "%s %s setup %s ps at %s (%s), hold %s ps at %s (%s)" $mode $corner \
      [picoseconds $setup] $setup_end $setup_level [picoseconds $hold] $hold_end $hold_level]
    puts "flat_timing: $line"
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
