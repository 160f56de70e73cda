source [file dirname [info script]]/timing_setup.tcl

set level [environment HANDOFF_LEVEL]
set mode [environment HANDOFF_MODE]
set folder [environment HANDOFF_FOLDER]
set corners {SS TT FF}
set tolerance [environment HANDOFF_TOLERANCE]

proc fail {message} {
  puts "handoff_check FAIL: $message"
  exit 1
}

# DESIGN
# Only the hand-off files and the kit, without the sign-off procedures. The
# top reads the slice's hand-off views. In the router's timer the slack must
# match the routed database's. Another timer's slack is only recorded, since
# its delay calculation differs.
define_corners {*}$corners
foreach corner $corners {
  read_corner_liberty $corner -corner $corner
  if {$level eq "home_agent"} {
    read_liberty -corner $corner [environment HANDOFF_SLICE_FOLDER]/ha_slice_$corner.lib
  }
}
read_verilog $folder/$level.v
link_design $level
foreach corner $corners {
  read_spef -corner $corner $folder/${level}_$corner.spef
}
set bare [unannotated_drivers]
if {[llength $bare] > 0} {
  fail "[llength $bare] loaded nets have no parasitics, such as the one driven by [lindex $bare 0]"
}

# PORTS AGAINST THE ABSTRACT
set handle [open $folder/$level.lef]
set pins [regexp -all -inline -line {^\s*PIN\s+(\S+)} [read $handle]]
close $handle
set lef_pins {}
foreach {line name} $pins {
  if {$name ni {VDD VSS}} {
    lappend lef_pins $name
  }
}
set ports [lmap port [get_ports *] {get_full_name $port}]
set only_lef [lmap name $lef_pins {if {$name in $ports} continue; set name}]
set only_netlist [lmap name $ports {if {$name in $lef_pins} continue; set name}]
if {[llength $only_lef] + [llength $only_netlist] > 0} {
  fail "[llength $only_lef] LEF pins missing from the netlist ([lrange $only_lef 0 2]), [llength $only_netlist] ports missing from the LEF ([lrange $only_netlist 0 2])"
}

# CONSTRAINTS
set sdc $folder/${level}_$mode.sdc
# The messages are caught by redirection, since read_sdc inside
# with_output_to_variable reads nothing
sta::redirect_string_begin
read_sdc $sdc
set messages [sta::redirect_string_end]
set problems [regexp -all -inline -line {^.*(Warning|Error).*$} $messages]
if {[llength $problems] > 0} {
  fail "$sdc gives [llength $problems] warnings or errors, such as [lindex $problems 0]"
}

# SLACK AGAINST THE ROUTED DATABASE
# The figures that the committed constraints gave on the routed database
set figures [environment HANDOFF_FIGURES]
set handle [open $figures]
set expected {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^slack (\S+) (\S+) (\S+)$} $line -> corner setup hold]} {
    dict set expected $corner [list $setup $hold]
  }
}
close $handle

proc worst_slack {side corner} {
  set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    fail "no constrained $side path at $corner"
  }
  return [get_property [lindex $ends 0] slack]
}

set differences {}
foreach corner $corners {
  if {![dict exists $expected $corner]} {
    fail "no figures for $corner in $figures"
  }
  lassign [dict get $expected $corner] expected_setup expected_hold
  set setup [worst_slack max $corner]
  set hold [worst_slack min $corner]
  puts [format "handoff_check: %s %s %s setup %.2f ps (database %.2f), hold %.2f ps (database %.2f)" \
    $level $mode $corner $setup $expected_setup $hold $expected_hold]
  foreach {name value reference} [list setup $setup $expected_setup hold $hold $expected_hold] {
    if {$tolerance ne "none" && abs($value - $reference) > $tolerance} {
      lappend differences [format "%s at %s %.2f ps against %.2f" $name $corner $value $reference]
    }
  }
}
if {[llength $differences] > 0} {
  fail "$level $mode: [join $differences {, }] on the routed database"
}
if {$tolerance eq "none"} {
  puts "handoff_check PASS: $level $mode, constraints read without a warning, [llength $ports] ports as in the LEF, slack for the record only"
} else {
  puts "handoff_check PASS: $level $mode, [llength $ports] ports as in the LEF, slack at SS, TT and FF within $tolerance ps of the routed database"
}
