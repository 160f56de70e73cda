source [file dirname [info script]]/timing_setup.tcl

set level [environment HANDOFF_LEVEL]
set mode [environment HANDOFF_MODE]
set output [environment HANDOFF_SDC]
set figures_path [environment HANDOFF_FIGURES]
set corners {SS TT FF}

# DESIGN
define_corners {*}$corners
foreach corner $corners {
  read_corner_liberty $corner -corner $corner
  if {$level eq "home_agent"} {
    read_liberty -corner $corner [environment HANDOFF_SLICE_VIEWS]/ha_slice_$corner.lib
  }
}
read_db [environment HANDOFF_DB]
foreach corner $corners {
  read_spef -corner $corner [environment HANDOFF_SPEF]
}

# CONSTRAINTS
# The committed SDC with the sign-off procedures, as sign-off reads it on
# the routed level, with every corner loaded so that one reference register
# serves all three
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set constraints [environment HANDOFF_CONSTRAINTS]
tee -quiet -variable messages [list read_sdc $constraints]
puts -nonewline $messages
set missing [regexp -all -inline -line {^.*not found.*$} $messages]
if {[llength $missing] > 0} {
  error "$constraints names [llength $missing] objects that do not exist, such as [lindex $missing 0]"
}
set_propagated_clock [all_clocks]

# Rising clock arrival at a pin, midway between early and late, in ps
proc arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin] at $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

proc worst_slack {side corner} {
  set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "no constrained $side path at $corner"
  }
  return [get_property [lindex $ends 0] slack]
}

# REFERENCE FIGURES
set figures [open $figures_path w]
set header {}
foreach clock {clk ring_clk} {
  set words [at_mean_arrival $clock]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    error "$clock has no reference register: the level has no clock tree"
  }
  set pin [lindex $words [expr {$index + 1}]]
  set name [get_full_name $pin]
  puts $figures "reference $clock $name"
  lappend header "# $clock reference register $name"
  foreach corner $corners {
    set mean [mean_clock_arrival $clock $corner]
    set at_pin [arrival $pin $clock $corner]
    puts $figures "arrival $clock $corner [picoseconds $mean] [picoseconds $at_pin]"
    lappend header [format "#   %s: mean register arrival %.1f ps, reference register %.1f ps" $corner $mean $at_pin]
    puts "handoff_sdc: $mode $clock $corner mean [picoseconds $mean] ps, $name [picoseconds $at_pin] ps"
  }
}
foreach corner $corners {
  set setup [worst_slack max $corner]
  set hold [worst_slack min $corner]
  puts $figures "slack $corner [format %.2f $setup] [format %.2f $hold]"
  puts "handoff_sdc: $mode $corner worst setup [picoseconds $setup] ps, hold [picoseconds $hold] ps"
}
close $figures

# HAND-OFF SDC
# The timer writes the constraints as read, every port delay on its
# reference register. Its own header goes, and so does the library name on
# each driving cell, since it names the slow corner's library and would fail
# in a session that loads another corner.
set written $output.written
write_sdc -no_timestamp $written
set input [open $written r]
set lines [split [read $input] "\n"]
close $input
file delete $written

set sdc [open $output w]
puts $sdc "# $level, mode $mode: hand-off constraints written by scripts/handoff_sdc.tcl from"
puts $sdc "# [environment HANDOFF_DB] and $constraints."
puts $sdc "# Port delays count from the clock arrival at a reference register of the routed"
puts $sdc "# level, which lies within a few ps of the mean arrival over its registers:"
foreach line $header {
  puts $sdc $line
}
puts $sdc "# The reason for each exception is given in $constraints."
puts $sdc "set_units -time ps -capacitance fF"
set driving_cells 0
foreach line $lines {
  if {[regexp {^# (generated-by|libraries):} $line]} {
    continue
  }
  if {[regsub { -library \S+} $line {} line]} {
    incr driving_cells
  }
  puts $sdc $line
}
close $sdc
puts "handoff_sdc: wrote $output, $driving_cells driving cells without their library"
