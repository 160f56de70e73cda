source flow/kit.tcl
source flow/clock.tcl
source flow/scan.tcl
source $::env(LAYOUT_SETTINGS)

read_kit_corners $timing_corners
read_db $::env(PAIRS_DB)
set ::clock_tree_built 1
read_mode_sdc shift
set_kit_parasitics
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set block [ord::get_db_block]
set fast [lindex $timing_corners end]

# The clock gate behind a clock pin, through buffers and inverters, or the
# clock port where no gate stands between
proc gate_of {iterm} {
  set net [$iterm getNet]
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# SHIFT PAIRS
# Every SI pin whose net a register drives, straight or through buffers
set classes {leaf gate other}
foreach class $classes {
  dict set count $class 0
  dict set skew_sum $class 0.0
  dict set skew_max $class -1e9
  dict set slack_min $class 1e9
  dict set below $class 0
  dict set buffered $class 0
}
set margin $cts_hold_margin
set out [open $::env(PAIRS_OUT) w]
puts $out [format "%-8s %9s %9s %9s  %s" class skew_ps hold_ps buffered "launch -> capture"]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set si [$inst findITerm SI]
  set launch [register_behind $si]
  if {$launch eq "" || ![is_scan_flop $launch]} {
    continue
  }
  set direct [expr {[[$si getNet] getFirstOutput] eq [output_of $launch]}]
  set launch_clock [$launch findITerm CLK]
  set capture_clock [$inst findITerm CLK]
  if {[$launch_clock getNet] eq [$capture_clock getNet]} {
    set class leaf
  } elseif {[gate_of $launch_clock] eq [gate_of $capture_clock]} {
    set class gate
  } else {
    set class other
  }
  set clock [clock_port_of $capture_clock]
  lassign [clock_arrival [get_pins [$launch getName]/CLK] $clock $fast] launch_early launch_late
  lassign [clock_arrival [get_pins [$inst getName]/CLK] $clock $fast] capture_early capture_late
  set skew [expr {($capture_early + $capture_late - $launch_early - $launch_late) / 2.0}]
  set slack [get_property [get_pins [$inst getName]/SI] slack_min]
  dict incr count $class
  dict set skew_sum $class [expr {[dict get $skew_sum $class] + $skew}]
  dict set skew_max $class [expr {max([dict get $skew_max $class], $skew)}]
  dict set slack_min $class [expr {min([dict get $slack_min $class], $slack)}]
  if {$slack < $margin} {
    dict incr below $class
  }
  if {!$direct} {
    dict incr buffered $class
  }
  puts $out [format "%-8s %9.1f %9.1f %9d  %s -> %s" $class $skew $slack [expr {!$direct}] [$launch getName] [$inst getName]]
}
close $out

foreach class $classes {
  set pairs [dict get $count $class]
  if {$pairs == 0} {
    puts "scan_pairs $class: none"
    continue
  }
  puts [format "scan_pairs %s: %d pairs, %d through buffers, capture minus launch arrival at %s mean %.1f ps max %.1f ps, hold slack min %.1f ps, %d under the %s ps margin" \
    $class $pairs [dict get $buffered $class] $fast [expr {[dict get $skew_sum $class] / $pairs}] [dict get $skew_max $class] \
    [dict get $slack_min $class] [dict get $below $class] $margin]
}
