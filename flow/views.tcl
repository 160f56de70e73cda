source [file dirname [info script]]/kit.tcl
source $::env(LAYOUT_SETTINGS)

# One corner a session, or every view takes the slow clock-to-output
set corner $::env(LAYOUT_CORNER)
read_kit_liberty $corner
if {[info exists slice_master]} {
  read_liberty $::env(LAYOUT_SLICE_VIEWS)/${slice_master}_$corner.lib
}
read_db $::env(LAYOUT_OUT)/final.odb
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_kit_parasitics
read_spef $::env(LAYOUT_OUT)/final.spef

set views $::env(LAYOUT_OUT)/views
file mkdir $views
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
