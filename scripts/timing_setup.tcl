set kit_dir $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
# Every group of each threshold at one corner, the older file where the kit
# has two dates, and the SRAMs' typical-only views at every corner. Extra
# words (-corner NAME) go to every read_liberty. The register libraries come
# from LAYOUT_GATE_LIBERTY where it is set, whose clock gates stay timed
# under case analysis as at sign-off.
proc read_corner_liberty {corner args} {
  global kit_dir
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set files [lsort [glob -nocomplain $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
      if {[llength $files] == 0} {
        error "no $group $vt library at $corner in the kit"
      }
      set file [lindex $files 0]
      if {$group eq "SEQ" && [info exists ::env(LAYOUT_GATE_LIBERTY)] && $::env(LAYOUT_GATE_LIBERTY) ne ""} {
        set file $::env(LAYOUT_GATE_LIBERTY)/[file tail $file]
      }
      read_liberty {*}$args $file
    }
  }
  read_liberty {*}$args $kit_dir/lib/NLDM/fakeram_256x64.lib
  read_liberty {*}$args $kit_dir/lib/NLDM/fakeregfile_64x64.lib
}

proc environment {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  error "$name is not set"
}

# FLAT DESIGN
# The top's netlist and the slice's, linked into one design, with the
# top's parasitics and the slice's read under each slice instance
proc read_flat_design {top_netlist slice_netlist top_spef slice_spef slice_master} {
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design home_agent
  set slices [get_cells -filter "ref_name == $slice_master" *]
  if {[llength $slices] == 0} {
    error "the top netlist holds no $slice_master"
  }

  # Only the test cases go without parasitics
  if {$top_spef ne "none"} {
    read_spef $top_spef
  }
  if {$slice_spef ne "none"} {
    foreach slice $slices {
      read_spef -path [get_full_name $slice] $slice_spef
    }
  }
  return [lsort [lmap slice $slices {get_full_name $slice}]]
}

# Drivers of nets that have loads but no parasitics, or loads that the
# parasitics leave unjoined. Nets that drive nothing, such as a half adder's
# unused carry, and constant nets from tie cells are left out.
proc unannotated_drivers {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set found {}
  set section ""
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $name -> section]} {
      continue
    }
    if {$name eq ""} {
      continue
    }
    if {$section eq ""} {
      error "unread line in the annotation report: $name"
    }
    set port 0
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
      set port 1
    } elseif {[string match TIE* [get_property [get_lib_cells -of_objects [get_cells -of_objects $object]] name]]} {
      continue
    }
    if {$object eq ""} {
      error "the annotation report names $name, which is no pin or port"
    }
    # OpenSTA finds no net of a port, but a port's net has its name
    if {$port} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects $object]
    }
    if {$net ne "" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend found $name
    }
  }
  return $found
}

proc picoseconds {value} {
  return [format %.1f $value]
}

# The instance a pin lies in: a slice, or the top itself
proc level_of {pin slices} {
  set name [get_full_name $pin]
  foreach slice $slices {
    if {[string match "$slice/*" $name]} {
      return $slice
    }
  }
  return top
}
