source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/clock.tcl
source [file dirname [info script]]/scan.tcl
source $::env(LAYOUT_SETTINGS)

read_kit_corners $timing_corners
read_db $::env(LAYOUT_OUT)/5_place.odb
read_flow_sdc
set_kit_parasitics
apply_cell_list
set_wire_rc -clock -layer $clock_wire_layer
foreach master [concat $cts_buffers {*}$macro_clock_pad_chains $macro_clock_root_sizes] {
  if {$master in $::banned_cells} {
    error "$master is on the cell list"
  }
}

# MACRO CLOCK PINS
# The SRAMs come off the clock before the tree is built and get a branch of
# their own afterwards, so that they are clocked early and stay off the
# registers' leaves.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set macro_pins [macro_clock_pins [list $filter_master $line_master] $macro_clock_pin_names]
foreach iterm $macro_pins {
  if {[$iterm getNet] ne $clock_net} {
    error "[[$iterm getInst] getName] is not clocked straight from clk"
  }
  $iterm disconnect
}

# REGISTER TREE
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer {*}[tool_options clock_tree]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement

# MACRO BRANCH
# A buffer at the clock pin drives a tree of its own to the SRAM clock pins.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {[microns [$pin_box xMax]] + 2.0}]
set root_y [microns [$pin_box yMin]]
set macro_root [drive_pins $clock_net $macro_pins $cts_root_buffer macro_clock $root_x $root_y]
clock_tree_synthesis -clk_nets [list [[$macro_root findITerm Y] getNet]] -buf_list $cts_buffers \
  {*}[tool_options macro_clock_tree]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The branch is then padded at its root, and its root sized, until the SRAMs
# are clocked about macro_clock_lead ahead of the registers' mean at the
# slow corner. Every chain of pads is tried with every root size.
set slow [lindex $timing_corners 0]
set registers [register_clock_pins clk]
set target [expr {[mean_arrival $registers clk $slow] - $macro_clock_lead}]
set sta_macro_pins [lmap iterm $macro_pins {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
set db [ord::get_db]
set best {}
foreach chain $macro_clock_pad_chains {
  set pads [pad_macro_branch $macro_root $clock_net $chain $root_x $root_y]
  foreach size $macro_clock_root_sizes {
    $macro_root swapMaster [$db findMaster $size]
    estimate_parasitics -placement
    set arrival [mean_arrival $sta_macro_pins clk $slow]
    puts [format "macro branch: pads {%s}, root %s, SRAMs at %.1f ps for %.1f" $chain $size $arrival $target]
    if {$best eq "" || abs($arrival - $target) < [lindex $best 0]} {
      set best [list [expr {abs($arrival - $target)}] $chain $size]
    }
  }
}
lassign $best miss chain size
pad_macro_branch $macro_root $clock_net $chain $root_x $root_y
$macro_root swapMaster [$db findMaster $size]
estimate_parasitics -placement
set_dont_touch [get_cells *macro_clock*]
set_dont_touch [get_nets *macro_clock*]
set lead [expr {[mean_arrival $registers clk $slow] - [mean_arrival $sta_macro_pins clk $slow]}]

# SCAN ORDER ON THE TREE
read_mode_sdc shift
set scan_order [order_chains_by_leaf [concat {*}[dict values $scan_chains]] $cts_hold_margin]
puts "scan order: [lindex $scan_order 0] crossings between leaf nets, [lindex $scan_order 1] lockup latches"

write_db $::env(LAYOUT_OUT)/6_tree.odb

# CONSTRAINTS BEHIND THE TREE
# The port budgets count from the registers' mean arrival, which the tree
# has just set.
read_mode_sdc func
estimate_parasitics -placement

# REPAIR
# Setup and hold in the functional mode, then hold of the scan paths in the
# shift mode, where only those are new. Hold uses ordinary buffers, since
# the kit's delay cells are on the list.
# Setup repair moves cells along late paths and can leave a small driver on
# a long wire across the filter macros, whose route over or around them came
# out at up to 2.7 times the estimated slew (layout-39). Slew is
# therefore repaired after it with a wide margin.
repair_timing -setup -setup_margin $cts_setup_margin
repair_design -slew_margin $cts_slew_margin
repair_timing -hold -hold_margin $cts_hold_margin
read_mode_sdc shift
repair_timing -hold -hold_margin $cts_hold_margin
read_mode_sdc func

# DETAILED PLACEMENT
set_cell_padding $place_pad
detailed_placement
check_placement
global_connect

write_stage 6_cts

# REPORTS
report_placement 6_cts
report_clock_sinks $::env(LAYOUT_OUT)/reports/6_cts_clock.rpt
set summary [open $::env(LAYOUT_OUT)/reports/6_cts_clock.rpt a]
puts $summary [format "macro branch: pads {%s}, root %s, SRAMs %.1f ps ahead of the registers' mean at %s" $chain $size $lead $slow]
close $summary
check_flow_rules
