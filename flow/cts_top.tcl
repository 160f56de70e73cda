source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/clock.tcl
source $::env(LAYOUT_SETTINGS)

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

# CLOCK TREE
# The slices' views carry their own clock latency, which the tree builder
# takes as the insertion delay of their clock pins. The top's registers are
# therefore clocked later than the slice pins by about that latency, and
# every register of the block sees the edge at about the same time.
# A net of the trunk that ran 113 um from its buffer to slice 7's leaf
# reached it with 168 ps of slew once routed, and clocked slices 4 to 7 up
# to 60 ps after slices 0 to 3 (run topfix-02). Tree buffers therefore stand
# at most about one slice pitch apart.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -distance_between_buffers $cts_buffer_distance {*}[tool_options clock_tree]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement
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
