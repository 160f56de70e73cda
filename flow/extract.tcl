source [file dirname [info script]]/kit.tcl
source $::env(LAYOUT_SETTINGS)

set stage $::env(LAYOUT_STAGE)
read_kit_lef
if {[info exists slice_master]} {
  read_lef $::env(LAYOUT_SLICE_VIEWS)/$slice_master.lef
}
read_def $::env(LAYOUT_OUT)/$stage.def

# CUT RESISTANCE
# The technology LEF gives the cuts none, and the extractor reads them from
# the database, so the platform's via values (ohms) are set there.
set tech [ord::get_db_tech]
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $cut] setResistance $ohms
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(LAYOUT_OUT)/$stage.spef
