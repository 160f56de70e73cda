source [file dirname [info script]]/timing_setup.tcl

set corners {SS FF}
set limits [dict create block_latency 595 block_skew 100 trunk_latency 230 trunk_skew 22 slice_latency 265 slice_skew 76 \
  top_offset 2]
set sram_clock_pins [dict create fakeram_256x64 {clk} fakeregfile_64x64 {rclk wclk}]
set sources [environment CHECK_SOURCES]

define_corners {*}$corners
foreach corner $corners {
  read_corner_liberty $corner -corner $corner
}
set top_spef [environment CHECK_TOP_SPEF]
set slices [read_flat_design [environment CHECK_TOP_NETLIST] [environment CHECK_SLICE_NETLIST] \
  $top_spef [environment CHECK_SLICE_SPEF] ha_slice]

proc fail {message} {
  puts "clock_latency FAIL: $message"
  exit 1
}

if {$top_spef ne "none"} {
  set bare [unannotated_drivers]
  if {[llength $bare] > 0} {
    fail "[llength $bare] loaded nets have no parasitics, such as the one driven by [lindex $bare 0]"
  }
}

# CLOCK TREE
# A level has a tree when no register, SRAM or slice clock pin hangs on its
# clk net, directly or through clock gates alone.
proc is_sink {pin} {
  if {[get_property $pin is_hierarchical]} {
    return 1
  }
  set cell [get_cells -of_objects $pin]
  if {[dict exists $::sram_clock_pins [get_property $cell ref_name]]} {
    return 1
  }
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if {$lib_cell eq ""} {
    return 0
  }
  return [expr {[get_property $lib_cell is_sequential] && ![get_property $lib_cell is_clock_gate]}]
}

proc untreed_sinks {net} {
  set count 0
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set lib_cell [get_lib_cells -quiet -of_objects $cell]
        if {$lib_cell ne "" && [get_property $lib_cell is_clock_gate]} {
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            lappend next [get_nets -of_objects $output]
          }
        } elseif {[is_sink $pin]} {
          incr count
        }
      }
    }
    set nets $next
  }
  return $count
}

set bare {}
set count [untreed_sinks [get_nets clk]]
if {$count > 0} {
  lappend bare "$count at the top"
}
foreach slice $slices {
  set count [untreed_sinks [get_nets $slice/clk]]
  if {$count > 0} {
    lappend bare "$count in $slice"
  }
}
if {[llength $bare] > 0} {
  fail "no clock tree: clock pins hang on the clk net without a buffer ([join [lrange $bare 0 3] {, }][expr {[llength $bare] > 4 ? ", ..." : ""}]) on $sources"
}

# ARRIVALS
set ::SIGNOFF_MODE func
read_sdc [environment CHECK_SDC]
set_propagated_clock [all_clocks]

# Late arrival of the rising clk edge at a pin, in ps, derates included
proc late_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no rising clk arrival at [get_full_name $pin] at $corner"
  }
  return $late
}

# SINKS
# Register clock pins and SRAM clock pins of clk by level; clock gates and
# lockup latches are part of the tree.
set sinks [dict create top {}]
foreach slice $slices {
  dict set sinks $slice {}
}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[dict exists $sram_clock_pins [get_property $cell ref_name]] || [get_property $cell is_clock_gate]} {
    continue
  }
  dict lappend sinks [level_of $pin $slices] $pin
}
dict for {master names} $sram_clock_pins {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
    foreach name $names {
      set pin [get_pins [get_full_name $cell]/$name]
      dict lappend sinks [level_of $pin $slices] $pin
    }
  }
}

# Every slice holds registers and SRAMs on clk
foreach slice $slices {
  set pins [dict get $sinks $slice]
  set srams [llength [lmap pin $pins {if {[dict exists $sram_clock_pins [get_property [get_cells -of_objects $pin] ref_name]]} {set pin} else continue}]]
  if {$srams == 0 || $srams == [llength $pins]} {
    fail "$slice has [expr {[llength $pins] - $srams}] register and $srams SRAM clock pins on clk"
  }
}

# FIGURES
# A slice's share counts from its clock pin, taken as the latest input that
# the pin drives, since a hierarchical pin has no arrival of its own. Its
# skew runs from the earliest to the latest sink of any copy, each counted
# from its own pin. The trunk is the top's tree from clk to the slice pins.
# The top's registers are balanced to the slices, so they are judged by how
# far they stand out of the span of the slices' sinks, on both sides
# together. The three skews then add up to at least the block's.
proc mean {values} {
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

set labels [dict create block_latency "block latency" block_skew "block skew" trunk_latency "top trunk latency" \
  trunk_skew "top trunk skew" slice_latency "slice latency" slice_skew "slice skew" \
  top_offset "top registers outside the slices' span by"]
set problems {}
set figures {}
foreach corner $corners {
  set entries {}
  set slice_arrivals {}
  set register_arrivals {}
  set sram_arrivals {}
  set offsets {}
  foreach slice $slices {
    set entry [lmap pin [get_pins -of_objects [get_nets $slice/clk] -filter "direction == input"] {late_arrival $pin $corner}]
    if {[llength $entry] == 0} {
      fail "$slice/clk drives nothing"
    }
    set entry [tcl::mathfunc::max {*}$entry]
    lappend entries $entry
    set arrivals {}
    foreach pin [dict get $sinks $slice] {
      set arrival [late_arrival $pin $corner]
      lappend arrivals $arrival
      lappend offsets [expr {$arrival - $entry}]
      if {[dict exists $sram_clock_pins [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend sram_arrivals [expr {$arrival - $entry}]
      } else {
        lappend register_arrivals [expr {$arrival - $entry}]
      }
    }
    lappend slice_arrivals {*}$arrivals
  }
  set slice_latency [tcl::mathfunc::max {*}$offsets]
  set slice_skew [expr {$slice_latency - [tcl::mathfunc::min {*}$offsets]}]
  set top_arrivals [lmap pin [dict get $sinks top] {late_arrival $pin $corner}]
  set all [concat $slice_arrivals $top_arrivals]
  set block_latency [tcl::mathfunc::max {*}$all]
  set block_skew [expr {$block_latency - [tcl::mathfunc::min {*}$all]}]
  set trunk_latency [tcl::mathfunc::max {*}$entries]
  set trunk_skew [expr {$trunk_latency - [tcl::mathfunc::min {*}$entries]}]
  set span_first [tcl::mathfunc::min {*}$slice_arrivals]
  set span_last [tcl::mathfunc::max {*}$slice_arrivals]
  set top_offset 0.0
  if {[llength $top_arrivals] > 0} {
    set top_offset [expr {max(0.0, [tcl::mathfunc::max {*}$top_arrivals] - $span_last)
      + max(0.0, $span_first - [tcl::mathfunc::min {*}$top_arrivals])}]
  }
  set sram_lead [expr {[mean $register_arrivals] - [mean $sram_arrivals]}]
  puts [format "clock_latency: %s: block %.1f/%.1f ps, top trunk %.1f/%.1f ps, slices up to %.1f/%.1f ps (latency/skew),\
    top registers %.1f ps outside the slices' span (%.1f to %.1f ps), SRAMs %.1f ps ahead of the slice registers' mean, %d sinks" \
    $corner $block_latency $block_skew $trunk_latency $trunk_skew $slice_latency $slice_skew $top_offset \
    $span_first $span_last $sram_lead [llength $all]]

  # Insertion is judged at SS with the late derate, skew at every corner
  set checked [list block_skew $block_skew trunk_skew $trunk_skew slice_skew $slice_skew top_offset $top_offset]
  if {$corner eq "SS"} {
    lappend checked block_latency $block_latency trunk_latency $trunk_latency slice_latency $slice_latency
    lappend figures [format "latency block %.0f ps (limit 595), top trunk %.0f (%d), slice %.0f (%d) at SS" \
      $block_latency $trunk_latency [dict get $limits trunk_latency] $slice_latency [dict get $limits slice_latency]]
  }
  lappend figures [format "skew block %.0f ps (100), top trunk %.0f (%d), slice %.0f (%d), top registers %.0f (%d) at %s" \
    $block_skew $trunk_skew [dict get $limits trunk_skew] $slice_skew [dict get $limits slice_skew] \
    $top_offset [dict get $limits top_offset] $corner]
  foreach {name value} $checked {
    if {$value > [dict get $limits $name]} {
      lappend problems [format "%s %.1f ps at %s is over %d ps" [dict get $labels $name] $value $corner [dict get $limits $name]]
    }
  }
}

if {[llength $problems] > 0} {
  fail "[join $problems {; }] ([join $figures {; }], on $sources)"
}
puts "clock_latency PASS: [join $figures {; }] (on $sources)"
