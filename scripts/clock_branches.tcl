source [file dirname [info script]]/../flow/kit.tcl
source [file dirname [info script]]/../flow/clock.tcl
source $::env(LAYOUT_SETTINGS)

read_kit_corners $timing_corners
read_db $::env(BRANCH_DB)
read_flow_sdc
set_kit_parasitics
set_propagated_clock [all_clocks]

# PARASITICS
# Extracted ones where a SPEF is given, else the placement estimate with
# clock wires as the tree builder sees them
if {[info exists ::env(BRANCH_SPEF)] && $::env(BRANCH_SPEF) ne ""} {
  foreach corner $timing_corners {
    read_spef -corner $corner $::env(BRANCH_SPEF)
  }
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# BRANCHES
# Every sink of clk is filed under the last clock gate on its way from the
# port, or under "free" when it passes none.
set block [ord::get_db_block]
set branch_of [dict create]
set gates {}
set clock_buffers 0
set nets [list [list [[$block findBTerm clk] getNet] free]]
while {[llength $nets] > 0} {
  set next {}
  foreach item $nets {
    lassign $item net branch
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        incr clock_buffers
        lappend next [list [[$inst findITerm Y] getNet] $branch]
      } elseif {[string match ICG* [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend gates $inst
          lappend next [list [[$inst findITerm GCLK] getNet] [$inst getName]]
        }
      } else {
        dict set branch_of [$inst getName]/[[$iterm getMTerm] getName] $branch
      }
    }
  }
  set nets $next
}

set sinks [dict create]
foreach pin [register_clock_pins clk] {
  set key [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]/[get_property $pin lib_pin_name]
  if {![dict exists $branch_of $key]} {
    error "register clock pin $key is not reached from the clk port"
  }
  dict lappend sinks [dict get $branch_of $key] $pin
}

# REPORT
# One line a branch: registers, the gate's place and its distance from the
# registers' centre, the registers' span, and late arrivals by corner
set out [open $::env(BRANCH_REPORT) w]
puts $out "clock_buffers $clock_buffers clock_gates [llength $gates] free_registers [llength [dict get $sinks free]]"
puts $out [join [list branch registers gate_x gate_y centre_x centre_y distance span \
  {*}[concat {*}[lmap corner $timing_corners {list ${corner}_gate ${corner}_min ${corner}_mean ${corner}_max}]]]]
dict for {branch pins} $sinks {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    lappend xs [microns $x]
    lappend ys [microns $y]
  }
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {$branch eq "free"} {
    set row [list free [llength $pins] - - [format %.1f $centre_x] [format %.1f $centre_y] - [format %.1f $span]]
  } else {
    set gate [$block findInst $branch]
    lassign [$gate getLocation] x y
    set gate_x [microns $x]
    set gate_y [microns $y]
    set row [list $branch [llength $pins] [format %.1f $gate_x] [format %.1f $gate_y] [format %.1f $centre_x] \
      [format %.1f $centre_y] [format %.1f [expr {abs($gate_x - $centre_x) + abs($gate_y - $centre_y)}]] [format %.1f $span]]
    set gate_pin [get_pins -of_objects [sta::db_inst_to_sta $gate] -filter "lib_pin_name == CLK"]
  }
  foreach corner $timing_corners {
    set late {}
    foreach pin $pins {
      lappend late [lindex [clock_arrival $pin clk $corner] 1]
    }
    set gate_arrival [expr {$branch eq "free" ? "-" : [format %.1f [lindex [clock_arrival $gate_pin clk $corner] 1]]}]
    lappend row $gate_arrival [format %.1f [tcl::mathfunc::min {*}$late]] \
      [format %.1f [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]] [format %.1f [tcl::mathfunc::max {*}$late]]
  }
  puts $out [join $row]
}
close $out
