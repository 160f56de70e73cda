source [file dirname [info script]]/kit.tcl
source $::env(LAYOUT_SETTINGS)

read_kit_liberty SS
read_liberty $::env(LAYOUT_SLICE_VIEWS)/${slice_master}_SS.lib
read_db $::env(LAYOUT_OUT)/4_stitch.odb
read_flow_sdc
set_kit_parasitics
apply_cell_list

# GLOBAL PLACEMENT
global_placement -timing_driven -incremental -keep_resize_below_overflow $place_resize \
  -density $place_density

# CLOCK GATE GROUPS
# The chains are stitched on an earlier placement, and a chain neighbour
# can pull one register far from the rest of its clock gate's group (a fill
# queue register 318 um south of its entry in run topcol-06). The gate then
# stands between them, is clocked early for its long branch, and the
# enable from the cluster port misses. A register much farther from its
# group's median than the rest of the group is moved to that median, and
# the gate with it.
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set block [ord::get_db_block]
set report [open $::env(LAYOUT_OUT)/reports/5_place_groups.rpt w]
set moved_registers 0
foreach gate [$block getInsts] {
  set output [$gate findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set registers {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend registers [$iterm getInst]
    }
  }
  if {[llength $registers] < 4} {
    continue
  }
  set xs {}
  set ys {}
  foreach register $registers {
    lassign [$register getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set center_x [median $xs]
  set center_y [median $ys]
  set distances [lmap x $xs y $ys {expr {abs($x - $center_x) + abs($y - $center_y)}}]
  set spread [lindex [lsort -integer $distances] [expr {int(0.9 * ([llength $distances] - 1))}]]
  set limit [expr {max([dbu $clock_group_reach], $clock_group_spread * $spread)}]
  set moved 0
  foreach register $registers distance $distances {
    if {$distance > $limit} {
      puts $report [format "%s %.1f um from %.2f %.2f" [$register getName] [microns $distance] \
        [microns $center_x] [microns $center_y]]
      $register setLocation $center_x $center_y
      $register setPlacementStatus PLACED
      incr moved
    }
  }
  if {$moved > 0} {
    $gate setLocation $center_x $center_y
    $gate setPlacementStatus PLACED
    incr moved_registers $moved
  }
}
puts $report "$moved_registers registers moved to their clock gate's group"
close $report

# TEST CONTROLS
# Sign-off holds scan_en and test_mode in every mode, so no repair ever
# buffers them. Each gets a trunk up the west column with a buffer beside
# every slice's pin, and the top's own pins hang on small trees by location
# from the nearest trunk buffer. The trees are built on the final global
# placement, since registers move far from where the chains were ordered.
proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# A buffer at a location, with a new net on its output
proc control_buffer {name master location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  [$buffer findITerm Y] connect [odb::dbNet_create $block $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Groups of at most fanout points whose box spans at most span, split at the
# median of the longer side. A point is {x y payload}.
proc split_by_location {points fanout span} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] == 1 || ([llength $points] <= $fanout && $width + $height <= $span)} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $fanout $span] \
    [split_by_location [lrange $sorted $half end] $fanout $span]]
}

# Connects a pin to a driver's net, with repeaters on the straight line
# between them wherever it is longer than reach
proc attach_pin {net from pin to reach master name} {
  set steps [expr {int(ceil(double([distance $from $to]) / $reach))}]
  lassign $from x0 y0
  lassign $to x1 y1
  for {set step 1} {$step < $steps} {incr step} {
    set location [list [expr {$x0 + ($x1 - $x0) * $step / $steps}] [expr {$y0 + ($y1 - $y0) * $step / $steps}]]
    set repeater [control_buffer ${name}_repeater_$step $master $location]
    [$repeater findITerm A] connect $net
    set net [[$repeater findITerm Y] getNet]
  }
  $pin disconnect
  $pin connect $net
  return [expr {max($steps - 1, 0)}]
}

proc build_control_tree {port trunk_pins master trunk_master fanout span reach} {
  set block [ord::get_db_block]
  set port_term [$block findBTerm $port]
  set root [$port_term getNet]
  set sinks {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set buffers 0

  # TRUNK
  # From a buffer at the pin, north along the column past each slice's pin
  set core [$block getCoreArea]
  lassign [pin_location $port_term] x y
  set location [list $x [expr {max($y, [$core yMin])}]]
  set tap [control_buffer ${port}_trunk_0 $trunk_master $location]
  [$tap findITerm A] connect $root
  set taps [list [list {*}$location $tap]]
  incr buffers
  set ordered [lsort -integer -index 1 [lmap pin $trunk_pins {concat [pin_location $pin] $pin}]]
  foreach entry $ordered {
    lassign $entry x y pin
    set location [list [expr {$x - [dbu 2.0]}] $y]
    set previous [lindex $taps end]
    set name ${port}_trunk_[llength $taps]
    set tap [control_buffer $name $trunk_master $location]
    incr buffers [attach_pin [[[lindex $previous 2] findITerm Y] getNet] [lrange $previous 0 1] \
      [$tap findITerm A] $location $reach $trunk_master $name]
    incr buffers
    $pin disconnect
    $pin connect [[$tap findITerm Y] getNet]
    lappend taps [list {*}$location $tap]
  }

  # BRANCHES
  # Every other pin joins its nearest trunk buffer, through levels of
  # location groups whose span doubles at each level
  set groups {}
  foreach sink $sinks {
    if {$sink in $trunk_pins} {
      continue
    }
    set location [pin_location $sink]
    set best 0
    for {set index 1} {$index < [llength $taps]} {incr index} {
      if {[distance $location [lindex $taps $index]] < [distance $location [lindex $taps $best]]} {
        set best $index
      }
    }
    dict lappend groups $best [list {*}$location $sink]
  }
  dict for {index points} $groups {
    set level 0
    set level_span $span
    set level_master $master
    while {[llength $points] > $fanout} {
      incr level
      set next {}
      set count 0
      foreach cluster [split_by_location $points $fanout $level_span] {
        if {[llength $cluster] == 1} {
          lappend next [lindex $cluster 0]
          continue
        }
        set sum_x 0
        set sum_y 0
        foreach point $cluster {
          incr sum_x [lindex $point 0]
          incr sum_y [lindex $point 1]
        }
        set location [list [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]]
        set buffer [control_buffer ${port}_branch_${index}_${level}_$count $level_master $location]
        foreach point $cluster {
          [lindex $point 2] disconnect
          [lindex $point 2] connect [[$buffer findITerm Y] getNet]
        }
        lappend next [list {*}$location [$buffer findITerm A]]
        incr count
        incr buffers
      }
      set points $next
      set level_span [expr {2 * $level_span}]
      set level_master $trunk_master
    }
    set tap [lindex $taps $index]
    set tap_net [[[lindex $tap 2] findITerm Y] getNet]
    set count 0
    foreach point $points {
      incr buffers [attach_pin $tap_net [lrange $tap 0 1] [lindex $point 2] [lrange $point 0 1] $reach \
        $trunk_master ${port}_branch_${index}_top_$count]
      incr count
    }
  }
  return $buffers
}

set block [ord::get_db_block]
set slice_insts [instances_of_master $slice_master]
set control_trunk_buffer BUFx8_ASAP7_75t_R
set report [open $::env(LAYOUT_OUT)/reports/5_place_controls.rpt w]
# test_mode reaches only the reset synchronizers in the south strip, three
# pins, so it needs no tree
foreach port [list $scan_enable_port] {
  set net [[$block findBTerm $port] getNet]
  set pins {}
  foreach slice $slice_insts {
    set pin [$slice findITerm $port]
    if {$pin ne "NULL" && [$pin getNet] eq $net} {
      lappend pins $pin
    }
  }
  set sinks [llength [$net getITerms]]
  set buffers [build_control_tree $port $pins $scan_enable_buffer $control_trunk_buffer $scan_enable_fanout \
    [dbu 30.0] [dbu 80.0]]
  puts $report "$port: $sinks pins under $buffers buffers"

  # Repairs and area recovery resize or rebuild buffers on a held net, so
  # the trees are kept as built until the ECO
  set_dont_touch [get_cells [list ${port}_trunk_* ${port}_branch_*]]
  set_dont_touch [get_nets [list $port ${port}_trunk_* ${port}_branch_*]]
}
close $report

# FLAG REGISTERS
# The merge arbiter reads each slice's flags through a register of the
# column, which stands beside the arbiter logic that it feeds. The wire up
# the column then has the first cycle and the arbitration the second. Next
# to the slice pins, the registers left wire and arbitration in one cycle,
# 73 ps short on global routes (run topcol-03). Every register that a flag
# pin feeds, and the reset gate in front of it, is moved to the mean of its
# loads, and the registers are fixed once legal.
proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

# The cells that a pin's net feeds, through at most depth levels of logic,
# up to and including the first registers
proc cone_to_registers {iterm depth} {
  set cells {}
  foreach load [[$iterm getNet] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set cell [$load getInst]
    lappend cells $cell
    if {![is_register $cell] && $depth > 1} {
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend cells {*}[cone_to_registers $output [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $cells]
}

set flag_registers {}
foreach inst $slice_insts {
  foreach pin_name $column_flag_pins {
    set iterm [$inst findITerm $pin_name]
    set cells [cone_to_registers $iterm 2]
    set registers {}
    foreach cell $cells {
      if {[is_register $cell]} {
        lappend registers $cell
      }
    }
    if {[llength $registers] == 0} {
      error "no register takes [$inst getName]/$pin_name"
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach register $registers {
      foreach output [$register getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SI"} {
              lassign [pin_location $load] load_x load_y
              incr sum_x $load_x
              incr sum_y $load_y
              incr count
            }
          }
        }
      }
    }
    if {$count == 0} {
      error "the registers of [$inst getName]/$pin_name drive nothing"
    }
    foreach cell $cells {
      $cell setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $cell setPlacementStatus PLACED
    }
    lappend flag_registers {*}$registers
  }
}

# COLUMN REPEATERS
# Nets that run along the column get repeaters of one derived cell at a
# fixed spacing (see the plan's column wiring), since repair_design sizes
# each repeater to its own segment's load and strings x2 buffers along
# them. Each net with one driver and loads farther than the spacing gets a
# straight chain toward its farthest load in each direction, and every top
# load hangs on the nearest point of its chain. The pins of each slice get
# a tap of the same cell beside them instead, fed from the nearest point.
# Hung straight on the chain, each slice pin was a stub across the lane's
# offset, and repair split the stubs with strings of x2 and x3 buffers
# (seven on one request data bit between two repeaters). Nets of ports are
# left to the port buffers.
proc slice_box_at {location} {
  foreach inst $::slice_insts {
    set box [$inst getBBox]
    lassign $location x y
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return $box
    }
  }
  return ""
}

proc clock_pins_on {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc repeat_net {net master reach} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {$driver ne ""} {
        return 0
      }
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    return 0
  }
  set origin [pin_location $driver]
  lassign $origin x0 y0
  set directions {}
  foreach load $loads {
    set location [pin_location $load]
    lassign $location x y
    if {abs($y - $y0) >= abs($x - $x0)} {
      set direction [expr {$y >= $y0 ? "north" : "south"}]
    } else {
      set direction [expr {$x >= $x0 ? "east" : "west"}]
    }
    dict lappend directions $direction [list {*}$location $load]
  }
  set added 0
  dict for {direction points} $directions {
    set far ""
    set far_distance -1
    foreach point $points {
      set length [distance $origin [lrange $point 0 1]]
      if {$length > $far_distance} {
        set far $point
        set far_distance $length
      }
    }
    set steps [expr {int(ceil(double($far_distance) / $reach))}]
    if {$steps < 2} {
      continue
    }
    lassign $far x1 y1
    set nodes [list [list $x0 $y0 $net]]
    set upstream $net
    set lane [lindex $::column_lanes [expr {$::column_chains % [llength $::column_lanes]}]]
    set phase [expr {0.125 * (($::column_chains / [llength $::column_lanes]) % 4)}]
    incr ::column_chains
    for {set step 1} {$step < $steps} {incr step} {
      set fraction [expr {($step - $phase) / $steps}]
      set location [list [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
      if {$direction in {north south}} {
        lset location 0 $lane
      }
      set box [slice_box_at $location]
      if {$box ne ""} {
        lset location 0 [expr {[$box xMin] - [dbu 4.0]}]
      }
      set name column_repeater_[incr ::column_repeaters]
      set repeater [control_buffer $name $master $location]
      [$repeater findITerm A] connect $upstream
      set upstream [[$repeater findITerm Y] getNet]
      lappend nodes [list {*}$location $upstream]
      incr added
    }
    set slice_points {}
    foreach point $points {
      set load [lindex $point 2]
      if {[[[$load getInst] getMaster] isBlock]} {
        dict lappend slice_points [$load getInst] $point
        continue
      }
      set best [nearest_node $nodes [lrange $point 0 1]]
      if {[lindex $best 2] ne $net} {
        $load disconnect
        $load connect [lindex $best 2]
      }
    }

    # SLICE TAPS
    dict for {slice members} $slice_points {
      set sum_y 0
      foreach point $members {
        incr sum_y [lindex $point 1]
      }
      set location [list [expr {[[$slice getBBox] xMin] - $::tap_offset}] [expr {$sum_y / [llength $members]}]]
      set tap [control_buffer column_repeater_tap_[incr ::column_taps] $master $location]
      [$tap findITerm A] connect [lindex [nearest_node $nodes $location] 2]
      foreach point $members {
        [lindex $point 2] disconnect
        [lindex $point 2] connect [[$tap findITerm Y] getNet]
      }
      incr added
    }
  }
  return $added
}

proc nearest_node {nodes location} {
  set best [lindex $nodes 0]
  foreach node $nodes {
    if {[distance $location $node] < [distance $location $best]} {
      set best $node
    }
  }
  return $best
}

# Chains along the column take lanes across its width in turn, and their
# repeaters are staggered along it. Straight chains put the repeaters of a
# whole bus on one spot beside the slice pins, where detailed routing then
# stalled, while the column's western half stayed empty (run topcol-04).
set core [$block getCoreArea]
set lane_west [expr {[$core xMin] + [dbu 2.0]}]
set tap_offset [dbu [expr {[lindex $slice_halo 0] + $slice_pin_channel + 2.0}]]
set lane_east [expr {[[[lindex $slice_insts 0] getBBox] xMin] - $tap_offset}]
set column_lanes {}
for {set x $lane_west} {$x <= $lane_east} {incr x [dbu $column_lane_pitch]} {
  lappend column_lanes $x
}
set column_chains 0
set column_repeaters 0
set column_taps 0
set repeated_nets 0
set reach [dbu $column_repeater_spacing]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 || [$net isDoNotTouch]
      || [clock_pins_on $net]} {
    continue
  }
  if {[repeat_net $net $column_repeater $reach] > 0} {
    incr repeated_nets
  }
}
# Area recovery in later repairs shrank these to x2 and strung new x2
# buffers between them, so they are kept as inserted.
if {$column_repeaters > 0} {
  set_dont_touch [get_cells column_repeater_*]
}
set report [open $::env(LAYOUT_OUT)/reports/5_place_column.rpt w]
puts $report "$column_repeater every $column_repeater_spacing um: $column_repeaters repeaters on $repeated_nets nets"
puts $report "$column_taps slice taps"
puts $report "[llength $flag_registers] flag registers beside the arbiter"
close $report

# REPAIR
estimate_parasitics -placement
test_controls free
repair_design
test_controls held
if {$place_repair_timing} {
  repair_timing -setup -setup_margin 0
}

# DETAILED PLACEMENT
set_placement_padding -global -left $place_pad -right $place_pad
detailed_placement
improve_placement
check_placement
set report [open $::env(LAYOUT_OUT)/reports/5_place_column.rpt a]
foreach register $flag_registers {
  $register setPlacementStatus FIRM
  lassign [$register getLocation] x y
  puts $report [format "%s %.2f %.2f" [$register getName] [microns $x] [microns $y]]
}
close $report
global_connect

write_stage 5_place

# REPORTS
report_placement 5_place
check_flow_rules
