source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/clock.tcl
source $::env(LAYOUT_SETTINGS)

read_level_corners
read_db $::env(LAYOUT_OUT)/8_eco.odb
set ::clock_tree_built 1
read_mode_sdc func
set_kit_parasitics
apply_cell_list

# FILL
# Fillers only: decap cells placed after routing can break spacing to wires.
filler_placement $filler_cells
global_connect
check_placement
set reports $::env(LAYOUT_OUT)/reports
detailed_route -check_only -output_drc $reports/9_final_drc.rpt
set violations [route_violations $reports/9_final_drc.rpt]

# NAMES
# A net that shares its name with an instance cannot be written to Verilog,
# so such nets are renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL"} {
      append new_name _
    }
    $net rename $new_name
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

write_db $::env(LAYOUT_OUT)/final.odb
write_def $::env(LAYOUT_OUT)/final.def
write_verilog $::env(LAYOUT_OUT)/final.v

# Extraction and timing follow from the DEF, as at sign-off (extract.tcl,
# timing.tcl)
if {$violations > 0} {
  error "the filled design has $violations router violations"
}
check_flow_rules
