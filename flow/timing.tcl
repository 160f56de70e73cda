source [file dirname [info script]]/kit.tcl
source $::env(LAYOUT_SETTINGS)

set out $::env(LAYOUT_OUT)
read_level_corners
read_kit_lef
if {[info exists slice_master]} {
  read_lef $::env(LAYOUT_SLICE_VIEWS)/$slice_master.lef
}
read_def $out/final.def
set ::clock_tree_built 1

# PARASITICS
# Extracted from the final DEF as sign-off extracts them. Each corner reads
# the file, or the fast corner keeps no parasitics of its own.
set spef $out/final.spef
foreach corner $level_corners {
  read_spef -corner $corner $spef
}

# CHECKS
# Sign-off also times gated clocks inferred on plain gates, and recovery and
# removal.
set sta_gated_clock_checks_enabled 1
set sta_recovery_removal_checks_enabled 1

# REPORTS
report_modes 9_final $spef
write_summary 9_final [list drc [route_violations $out/reports/9_final_drc.rpt]]
