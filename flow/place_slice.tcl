source [file dirname [info script]]/kit.tcl
source $::env(LAYOUT_SETTINGS)

read_kit_liberty SS
read_db $::env(LAYOUT_OUT)/4_stitch.odb
read_flow_sdc
set_kit_parasitics
apply_cell_list

# GLOBAL PLACEMENT
# Goes on from the placement that ordered the chains, so that the chains keep
# their short hops.
global_placement -timing_driven -incremental -keep_resize_below_overflow $place_resize \
  -density $place_density -routability_target_rc_metric $place_routing_target

# REPAIR
estimate_parasitics -placement
repair_design
if {$place_repair_timing} {
  repair_timing -setup -setup_margin 0
}

# DETAILED PLACEMENT
set_cell_padding $place_pad
detailed_placement
improve_placement
check_placement
global_connect

write_stage 5_place

# REPORTS
report_placement 5_place
check_flow_rules
