source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/clock.tcl
source [file dirname [info script]]/scan.tcl
source $::env(LAYOUT_SETTINGS)

# TREE AIM
# The tree builder aims the top's registers at the slices' latest sinks, by
# the clock tree paths of the slice views, and that aim moved by 50 ps
# between two outlines of one slice (runs signoff-make-06 and top-aim-01). The
# tree is built on copies of the views whose clock tree paths are shorter by
# cts_slice_aim, so that the registers land early, and the delay buffers on
# the tree's root net bring them into the slices' span at both corners.
proc write_aim_view {source target offset} {
  set in [open $source]
  set out [open $target w]
  set left 0
  set tables 0
  while {[gets $in line] >= 0} {
    if {[regexp {timing_type : (min|max)_clock_tree_path;} $line]} {
      set left 2
      incr tables
    } elseif {$left > 0 && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
      set shifted [lmap value [split $numbers ,] {format %.2f [expr {$value - $offset}]}]
      set line "$head[join $shifted ,]$tail"
      incr left -1
    }
    puts $out $line
  }
  close $in
  close $out
  if {$left != 0 || $tables < 2} {
    error "$source: $tables clock tree path tables, the last one cut short: $left"
  }
}

set aim_views $::env(LAYOUT_OUT)/aim_views
file mkdir $aim_views
foreach corner $timing_corners {
  write_aim_view $::env(LAYOUT_SLICE_VIEWS)/${slice_master}_$corner.lib $aim_views/${slice_master}_$corner.lib \
    [dict get $cts_slice_aim $corner]
}
set ::env(LAYOUT_SLICE_VIEWS) $aim_views
read_level_corners
read_db $::env(LAYOUT_OUT)/5_place.odb
read_flow_sdc
set_kit_parasitics
apply_cell_list
set_wire_rc -clock -layer $clock_wire_layer
foreach master $cts_buffers {
  if {$master in $::banned_cells} {
    error "$master is on the cell list"
  }
}

# CLOCK TRUNK
# The tree builder's trunk to the slice pins moved by 30 to 50 ps between
# two routings of one tree (runs topfix-03 and topfix-05), so the pins hang
# on a trunk built here. Every buffer stands at the midpoint of what it
# drives, so both branches get the same wire, and the root lands beside the
# clk port. Buffers beside the slice pins, one level more, added about 40 ps
# to the trunk (run trunk-01).
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set trunk_x [expr {$west_column - $clock_trunk_inset}]
set taps {}
foreach iterm [macro_clock_pins $slice_master clk] {
  lassign [$iterm getAvgXY] found x y
  lappend taps [list [microns $y] $iterm]
}
set taps [lsort -real -index 0 $taps]
if {[llength $taps] < 4 || [llength $taps] & ([llength $taps] - 1)} {
  error "the clock trunk pairs its taps and needs four, eight or more (a power of two) slice pins, not [llength $taps]"
}

# FIRST LEVEL
# A slice pin loads its driver with 17 fF. Each pin gets a buffer of its
# own, and the two buffers of a pair of slices stand at the pair's midpoint,
# where the level above reaches both. One buffer for both pins left them
# 72 to 81 ps of slew at SS and over the ECO's limit at TT (run trunk-02).
set next {}
foreach {lower upper} $taps {
  set y [expr {([lindex $lower 0] + [lindex $upper 0]) / 2.0}]
  set inputs {}
  foreach tap [list $lower $upper] {
    set name ${clock_trunk_prefix}_0_[[[lindex $tap 1] getInst] getName]
    set buffer [drive_pins $clock_net [list [lindex $tap 1]] $clock_trunk_buffer $name \
      $trunk_x [expr {$y - $clock_trunk_pin_height}]]
    lappend inputs [$buffer findITerm A]
  }
  lappend next [list $y $inputs]
}
set taps $next

# MIDDLE LEVELS
set level 1
while {[llength $taps] > 2} {
  set next {}
  foreach {lower upper} $taps {
    set y [expr {([lindex $lower 0] + [lindex $upper 0]) / 2.0}]
    set name ${clock_trunk_prefix}_${level}_[llength $next]
    set buffer [drive_pins $clock_net [concat [lindex $lower 1] [lindex $upper 1]] $clock_trunk_buffer $name \
      $trunk_x [expr {$y - $clock_trunk_pin_height}]]
    lappend next [list $y [list [$buffer findITerm A]]]
  }
  set taps $next
  incr level
}

# ROOT
# Two buffers at the column's midpoint, one for each half, since one buffer
# for both 126 um branches gave the slowest stage of the trunk (run trunk-03)
lassign $taps lower upper
set y [expr {([lindex $lower 0] + [lindex $upper 0]) / 2.0}]
set root_buffers {}
foreach tap $taps {
  set name ${clock_trunk_prefix}_${level}_[llength $root_buffers]
  lappend root_buffers [drive_pins $clock_net [lindex $tap 1] $clock_trunk_buffer $name \
    $trunk_x [expr {$y - $clock_trunk_pin_height}]]
}
set trunk_cells [get_cells ${clock_trunk_prefix}_*]
set trunk_nets [get_nets ${clock_trunk_prefix}_*]
set_dont_touch $trunk_cells
set_dont_touch $trunk_nets
puts "clock trunk: [llength $trunk_cells] buffers on [expr {$level + 1}] levels, root at [format %.1f $y] um"

# CLOCK TREE
# The slices' views carry their own clock latency, which the tree builder
# takes as the insertion delay of their clock pins, with the time through
# the trunk ahead of them. The top's registers are therefore clocked later
# than the slice pins by about that latency, and every register of the
# block sees the edge at about the same time.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -distance_between_buffers $cts_buffer_distance {*}[tool_options clock_tree]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# TRUNK ROOT
# The tree builder drives the trunk's root buffers through its own root
# buffer. They go back onto the clk port's net, which takes about 28 ps off
# the way to the slice pins. The top's registers, balanced to the trunk's
# old place, then stand that much later against the slices' sinks.
foreach root $root_buffers {
  unset_dont_touch [get_cells [$root getName]]
  [$root findITerm A] disconnect
  [$root findITerm A] connect $clock_net
  set_dont_touch [get_cells [$root getName]]
}

# TOP REGISTERS IN THE SLICES' SPAN
# Their branches are buffers, which speed up more from SS to FF than the
# trunk's wires and the slices' own paths, so a tree aimed at SS alone
# leaves them early at FF. A chain of buffers on the tree's root net delays
# every top register by the same amount. Behind the early aim above, two
# BUFx4f added 37 ps at SS and 21 ps at FF at the tree stage of run
# top-aim-06, which put the registers inside the slices' span at both
# corners.
if {$clock_register_delay_buffer ne ""} {
  set tree_root ""
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![string match ${clock_trunk_prefix}_* [$inst getName]] && [$iterm isInputSignal]} {
      lappend tree_root $inst
    }
  }
  if {[llength $tree_root] != 1} {
    error "the clk net drives [llength $tree_root] cells besides the trunk, not the tree builder's one root buffer"
  }
  set root_net [[$tree_root findITerm Y] getNet]
  set root_loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend root_loads $iterm
    }
  }
  lassign [$tree_root getLocation] root_x root_y
  set index 0
  foreach master $clock_register_delay_buffer {
    set buffer [drive_pins $root_net $root_loads $master clock_register_delay_$index \
      [microns $root_x] [microns $root_y]]
    set root_loads [list [$buffer findITerm A]]
    incr index
  }
  puts "clock register delay: $clock_register_delay_buffer after [$tree_root getName]"
}

# TRUNK WIRES
# The detailed router wrote every M6 and M7 segment of the trunk at the
# default width in runs trunk-01 to trunk-05, so this rule has not yet
# widened a wire.
create_ndr -name clock_trunk -width [list $clock_trunk_ndr_layers *2] -spacing [list $clock_trunk_ndr_layers *2]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [get_full_name $net]
}
estimate_parasitics -placement

# SCAN ORDER ON THE TREE
read_mode_sdc shift
set scan_bits {}
foreach {bit clock slices slice_bit} $scan_chains {
  lappend scan_bits $bit
}
set scan_order [order_chains_by_leaf $scan_bits $cts_hold_margin]
puts "scan order: [lindex $scan_order 0] crossings between leaf nets, [lindex $scan_order 1] lockup latches"
write_db $::env(LAYOUT_OUT)/6_tree.odb

# CONSTRAINTS BEHIND THE TREE
read_mode_sdc func
estimate_parasitics -placement

# PORT BUFFERS
# Hold repair pads no net that runs from a port straight to a slice pin, and
# the fabric inputs missed hold at FF by up to 13 ps into slice 7 (run
# topfix-03). The ports get their buffers here, so that hold buffers can
# stand behind them.
buffer_bare_ports $port_buffer
estimate_parasitics -placement

# REPAIR
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
read_mode_sdc shift
repair_timing -hold -hold_margin $cts_hold_margin
read_mode_sdc func

# DETAILED PLACEMENT
set_placement_padding -global -left $place_pad -right $place_pad
detailed_placement
check_placement
global_connect

write_stage 6_cts

# REPORTS
report_placement 6_cts
report_clock_sinks $::env(LAYOUT_OUT)/reports/6_cts_clock.rpt
check_flow_rules
