source [file dirname [info script]]/timing_setup.tcl

set model [environment BOUNDARY_MODEL]
set folder [environment BOUNDARY_FOLDER]
set output [environment BOUNDARY_OUT]
set mode [environment BOUNDARY_MODE]
set corners {SS FF}

# DESIGN
# The top from its hand-off files, with each slice as its Liberty view or
# as its netlist and parasitics
define_corners {*}$corners
foreach corner $corners {
  read_corner_liberty $corner -corner $corner
  if {$model eq "views"} {
    read_liberty -corner $corner $folder/ha_slice/ha_slice_$corner.lib
  }
}
if {$model eq "views"} {
  read_verilog $folder/home_agent/home_agent.v
  link_design home_agent
  read_spef $folder/home_agent/home_agent_SS.spef
  set slices [lsort [lmap slice [get_cells -filter "ref_name == ha_slice" *] {get_full_name $slice}]]
} elseif {$model eq "flat"} {
  set slices [read_flat_design $folder/home_agent/home_agent.v $folder/ha_slice/ha_slice.v \
    $folder/home_agent/home_agent_SS.spef $folder/ha_slice/ha_slice_SS.spef ha_slice]
} else {
  error "BOUNDARY_MODEL is views or flat, not $model"
}
if {[llength $slices] != 8} {
  error "[llength $slices] slices in the top"
}

# Worst slack and its endpoint of the paths that the words select
proc worst {side corner words} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack {*}$words]
  if {[llength $paths] == 0} {
    return [list none none]
  }
  set path [lindex $paths 0]
  return [list [format %.2f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

# ENDPOINTS OF THE TOP
set top_ends [all_outputs]
foreach pin [all_registers -data_pins] {
  if {[level_of $pin $slices] eq "top"} {
    lappend top_ends $pin
  }
}

# CONSTRAINTS
read_sdc $folder/home_agent/home_agent_$mode.sdc

# The slice's own bound on its ring-to-core crossing, which the top's
# constraints do not carry: configuration data are held still behind a
# synchronized request
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# BOUNDARY PATHS
# Into a slice ends at its pins in the views and inside it when flat.
set into [expr {$model eq "views" ? "-to" : "-through"}]
set results [open $output w]
foreach corner $corners {
  foreach side {max min} {
    lassign [worst $side $corner [list -to $top_ends]] slack end
    puts $results "$mode $corner $side top ends $slack $end"
    foreach slice $slices {
      set inputs [get_pins -of_objects [get_cells $slice] -filter "direction == input"]
      set inputs [lmap pin $inputs {if {[get_name $pin] in {clk ring_clk}} continue; set pin}]
      set outputs [get_pins -of_objects [get_cells $slice] -filter "direction == output"]
      lassign [worst $side $corner [list $into $inputs]] slack end
      puts $results "$mode $corner $side $slice into $slack $end"
      lassign [worst $side $corner [list -through $outputs]] slack end
      puts $results "$mode $corner $side $slice from $slack $end"
    }
  }
}
close $results
puts "boundary_timing: $model written to $output"
