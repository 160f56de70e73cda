set script_dir [file dirname [file normalize [info script]]]
set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
source $::env(CHECK_SETTINGS)

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
if {[info exists ::env(CHECK_LEFS)]} {
  foreach lef [split [string trim $::env(CHECK_LEFS)]] {
    read_lef $lef
  }
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$tech getDbUnitsPerMicron]
set failures 0
set passes 0

proc um {value} {
  global unit
  return [expr {double($value) / $unit}]
}

proc result {name ok detail} {
  global failures passes
  if {$ok} {
    incr passes
    puts "PASS $name: $detail"
  } else {
    incr failures
    puts "FAIL $name: $detail"
  }
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

proc range_top {range} {
  return [lindex [split $range -] end]
}

# TARGETS
# The specification's numbers, against which the settings and layout are held
set target_utilization 0.53
set utilization_tolerance 0.005
set max_channel 12.0
set min_macro_channel 14.0
array set target_top_layer {ha_slice M6 home_agent M7}
array set target_chains {
  ha_slice {clk {0 1 2 3 4 5 6 7} ring_clk {8}}
  home_agent {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} ring_clk {16 17}}
}
array set target_sides {
  ha_slice {
    left {req_* rsp_* rcl_* ack_* fill_* ring_* scan_* clk rst_n slice_id* init_done}
    right {mf_*}
  }
  home_agent {
    left {link_* clk rst_n}
    right {mf_*}
    top {cl_*}
    bottom {ring_* scan_* test_mode}
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]

# UTILIZATION
# Counted on the floorplan with scan flops, before placement adds cells
if {$stage eq "floorplan"} {
  result settings_utilization [expr {$core_utilization == $target_utilization}] \
    "core_utilization $core_utilization, target $target_utilization"
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE"} {
      set cells [expr {$cells + $area}]
    }
  }
  set free [expr {[um [$core dx]] * [um [$core dy]] - $macros}]
  set utilization [expr {$cells / $free}]
  result utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.2f%% of %.1f um2 outside the macros, target %.0f%%" [expr {100 * $utilization}] \
      $free [expr {100 * $target_utilization}]]
  set unflopped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name]} {
      incr unflopped
    }
  }
  result scan_flops [expr {$unflopped == 0}] "$unflopped registers without scan"
}

# ROUTING LAYERS
set top_layer $target_top_layer($level)
result settings_top_layer [expr {$top_routing_layer eq $top_layer}] \
  "top_routing_layer $top_routing_layer, target $top_layer"
foreach name {signal_layers clock_layers} {
  set highest [range_top [set $name]]
  result settings_$name [expr {[layer_number $highest] <= [layer_number $top_layer]}] \
    "$name [set $name], highest allowed $top_layer"
}
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [layer_number $top_layer]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result pin_layers [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] signal pins above $top_layer [lrange $high_pins 0 4]"

if {$stage eq "floorplan"} {
  puts "check_floorplan: $passes passed, $failures failed"
  exit [expr {$failures > 0}]
}

# PLACEMENT
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
result placed [expr {$unplaced == 0}] "$unplaced instances not placed"

# PIN SIDES
proc side_of {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {
    return left
  } elseif {[$box xMax] >= [$die xMax]} {
    return right
  } elseif {[$box yMin] <= [$die yMin]} {
    return bottom
  } elseif {[$box yMax] >= [$die yMax]} {
    return top
  }
  return inside
}

set wrong {}
set unmatched {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {side patterns} $target_sides($level) {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  if {$expected eq ""} {
    lappend unmatched $name
  } elseif {[side_of $bterm] ne $expected} {
    lappend wrong "$name on [side_of $bterm], not $expected"
  }
}
result pin_sides [expr {[llength $wrong] == 0 && [llength $unmatched] == 0}] \
  "[llength $wrong] on the wrong edge [lrange $wrong 0 3], [llength $unmatched] of no interface [lrange $unmatched 0 3]"

# MACROS
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [[$inst getBBox] xMin] $inst]
    }
  }
  set insts {}
  foreach pair [lsort -integer -index 0 $found] {
    lappend insts [lindex $pair 1]
  }
  return $insts
}

proc on_grid {inst} {
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set box [$inst getBBox]
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$value % $grid != 0} {
      return 0
    }
  }
  return 1
}

set pin_pitch [[$tech findLayer M4] getPitch]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set outside {}
set off_grid {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  if {![on_grid $inst]} {
    lappend off_grid [$inst getName]
  }
}
result macros_inside [expr {[llength $outside] == 0}] "[llength $outside] outside the core [lrange $outside 0 3]"
result macros_on_grid [expr {[llength $off_grid] == 0}] "[llength $off_grid] off the manufacturing grid [lrange $off_grid 0 3]"

# Keep-outs: no row and no cell within the halo of a macro
lassign $macro_halo halo_x halo_y
set halo_x [expr {round($halo_x * $unit)}]
set halo_y [expr {round($halo_y * $unit)}]
set intrusions {}
foreach inst $macros {
  set box [$inst getBBox]
  set lx [expr {[$box xMin] - $halo_x}]
  set ly [expr {[$box yMin] - $halo_y}]
  set ux [expr {[$box xMax] + $halo_x}]
  set uy [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $ux && [$rbox xMax] > $lx && [$rbox yMin] < $uy && [$rbox yMax] > $ly} {
      lappend intrusions "row [$row getName] at [$inst getName]"
    }
  }
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox xMin] < $ux && [$obox xMax] > $lx && [$obox yMin] < $uy && [$obox yMax] > $ly} {
      lappend intrusions "[$other getName] at [$inst getName]"
    }
  }
}
result keepouts [expr {[llength $intrusions] == 0}] \
  "[llength $intrusions] rows or cells within the macro halos [lrange $intrusions 0 3]"

# Every row piece holds a tap, so no thin row beside a macro is left without one
set untapped 0
set taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend taps [list [$box xMin] [$box yMin] [$box xMax]]
  }
}
foreach row [$block getRows] {
  set rbox [$row getBBox]
  set found 0
  foreach tap $taps {
    lassign $tap x y ux
    if {$y == [$rbox yMin] && $x >= [$rbox xMin] && $ux <= [$rbox xMax]} {
      set found 1
      break
    }
  }
  if {!$found} {
    incr untapped
  }
}
result row_taps [expr {$untapped == 0}] "$untapped of [llength [$block getRows]] rows without a tap"

# SLICE MACROS
# Filter macros stand as mirrored pairs (MY then R0) facing their channel,
# line buffers in two columns of two with pins to the west.
if {$level eq "ha_slice"} {
  set filters [macros_of fakeram_256x64]
  set lines [macros_of fakeregfile_64x64]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set orients [lmap inst $filters {$inst getOrient}]
  result filter_orientation [expr {$orients eq {MY R0 MY R0}}] "west to east: $orients, target MY R0 MY R0"
  set problems {}
  foreach inst $filters {
    set box [$inst getBBox]
    if {([$box xMin] + [$box xMax]) / 2 > $middle} {
      lappend problems "[$inst getName] stands in the east half"
    }
    if {[$box yMin] - [$core yMin] >= $pin_pitch} {
      lappend problems "[$inst getName] is not flush with the south edge"
    }
  }
  if {[llength $filters] == 4} {
    foreach {west east} {0 1 2 3} {
      set gap [um [expr {[[[lindex $filters $east] getBBox] xMin] - [[[lindex $filters $west] getBBox] xMax]}]]
      if {$gap < $min_macro_channel} {
        lappend problems [format "pair channel %.2f um" $gap]
      }
    }
    set back [expr {[[[lindex $filters 2] getBBox] xMin] - [[[lindex $filters 1] getBBox] xMax]}]
    if {$back > 2 * $halo_x} {
      lappend problems [format "middle macros %.2f um apart" [um $back]]
    }
  } else {
    lappend problems "[llength $filters] filter macros"
  }
  result filter_placement [expr {[llength $problems] == 0}] "[llength $problems] problems [lrange $problems 0 3]"

  set problems {}
  set columns {}
  foreach inst $lines {
    set box [$inst getBBox]
    dict lappend columns [$box xMin] $inst
    if {([$box xMin] + [$box xMax]) / 2 < $middle} {
      lappend problems "[$inst getName] stands in the west half"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      lappend problems "[$inst getName] is [$inst getOrient], pins not to the west"
    }
  }
  if {[llength $lines] != 4 || [dict size $columns] != 2} {
    lappend problems "[llength $lines] line-buffer macros in [dict size $columns] columns"
  } else {
    dict for {x column} $columns {
      set boxes [lsort -integer -index 0 [lmap inst $column {list [[$inst getBBox] yMin] [[$inst getBBox] yMax]}]]
      if {[lindex $boxes 0 0] - [$core yMin] >= $pin_pitch || [$core yMax] - [lindex $boxes 1 1] >= $pin_pitch} {
        lappend problems "column at [um $x] does not fill the slice's height"
      }
    }
    set xs [lsort -integer [dict keys $columns]]
    set width [[[lindex $lines 0] getMaster] getWidth]
    set gap [um [expr {[lindex $xs 1] - [lindex $xs 0] - $width}]]
    if {$gap < $min_macro_channel} {
      lappend problems [format "column channel %.2f um" $gap]
    }
  }
  result line_placement [expr {[llength $problems] == 0}] "[llength $problems] problems [lrange $problems 0 3]"

  set supply_layers {}
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          dict set supply_layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  result supply_pins [expr {[dict keys $supply_layers] eq {M6}}] "supply pins on [dict keys $supply_layers], target M6"
}

# TOP OUTLINE
if {$level eq "home_agent"} {
  set ratio [expr {double([$die dy]) / [$die dx]}]
  result outline [expr {abs($ratio - 2.0) <= 0.005}] \
    [format "%.2f x %.2f um, height over width %.4f, target 2" [um [$die dx]] [um [$die dy]] $ratio]

  set slices [lsort -dictionary -index 0 [lmap inst [macros_of ha_slice] {list [$inst getName] $inst}]]
  set problems {}
  if {[llength $slices] != 8} {
    lappend problems "[llength $slices] slices"
  }
  set previous ""
  set index 0
  set channels {}
  foreach pair $slices {
    set inst [lindex $pair 1]
    set box [$inst getBBox]
    if {[um [expr {[$die xMax] - [$box xMax]}]] > $max_channel} {
      lappend problems "[$inst getName] is [um [expr {[$die xMax] - [$box xMax]}]] um from the east edge"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      lappend problems "[$inst getName] is [$inst getOrient], which moves its west pins"
    }
    if {$previous ne ""} {
      set gap [expr {[$box yMin] - [[$previous getBBox] yMax]}]
      # The slices of a pair stand less than one row apart, so no cell fits
      # between them; the gap puts the upper slice's edge pins on the tracks.
      set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
      if {$index % 2 == 1 && ($gap < 0 || $gap >= $row_height)} {
        lappend problems "[$inst getName] is [format %.3f [um $gap]] um from its pair"
      }
      if {$index % 2 == 0} {
        lappend channels [format %.2f [um $gap]]
        if {$gap < 0 || [um $gap] > $max_channel} {
          lappend problems [format "channel below [$inst getName] is %.2f um" [um $gap]]
        }
      }
    }
    set previous $inst
    incr index
  }
  result slice_stack [expr {[llength $problems] == 0}] \
    "[llength $problems] problems [lrange $problems 0 3], channels $channels um"

  # Each slice's share of the fabric buses faces that slice
  set problems {}
  set buses {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(mf_\w+)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
      dict lappend buses $bus [list $bit $bterm]
    }
  }
  dict for {bus bits} $buses {
    set width [expr {[llength $bits] / [llength $slices]}]
    foreach pair $bits {
      lassign $pair bit bterm
      set slice [lindex $slices [expr {$bit / $width}] 1]
      set box [$bterm getBBox]
      set sbox [$slice getBBox]
      if {[$box yMin] < [$sbox yMin] || [$box yMax] > [$sbox yMax]} {
        lappend problems "[$bterm getName] is not beside [$slice getName]"
      }
    }
  }
  result fabric_pins [expr {[llength $problems] == 0 && [dict size $buses] > 0}] \
    "[llength $problems] fabric pins away from their slice [lrange $problems 0 3]"

  set problems {}
  foreach name {clk rst_n} {
    set bterm [$block findBTerm $name]
    set box [$bterm getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {abs($middle - ([$die yMin] + [$die yMax]) / 2.0) > 0.1 * [$die dy]} {
      lappend problems "$name at [format %.1f [um $middle]] um"
    }
  }
  result clock_pins [expr {[llength $problems] == 0}] "[llength $problems] away from the middle of the west edge $problems"

  set supply_layers {}
  foreach swire_net [$block getNets] {
    if {[$swire_net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$swire_net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  set missing {}
  foreach layer {M7 M8 M9} {
    if {![dict exists $supply_layers $layer]} {
      lappend missing $layer
    }
  }
  result supply_layers [expr {[llength $missing] == 0}] "grid layers [lsort [dict keys $supply_layers]], missing $missing"
}

# SCAN CHAINS
proc is_latch {inst} {
  return [string match DLL* [[$inst getMaster] getName]]
}

proc single_input_cell {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1 && [[$inst getMaster] findMTerm CLK] eq "NULL"} {
    return [lindex $outputs 0]
  }
  return ""
}

# The next element of a chain behind a net: a scan input, a lockup latch, a
# slice's scan input or a scan output port, through buffers and inverters.
proc chain_successors {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[is_latch $inst] && $pin eq "D"} {
          lappend found [list latch $inst]
        } elseif {[[$inst getMaster] getName] eq "ha_slice" && [string match scan_in* $pin]} {
          lappend found [list slice $inst $pin]
        } elseif {[set output [single_input_cell $inst]] ne "" && [$output getNet] ne "NULL"} {
          lappend next_nets [$output getNet]
        }
      }
    }
    set nets $next_nets
  }
  return $found
}

proc clock_of {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 24} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    if {[$source findITerm CLK] ne "NULL"} {
      set iterm [$source findITerm CLK]
    } else {
      set inputs [lmap candidate [$source getITerms] {expr {[$candidate isInputSignal] ? $candidate : [continue]}}]
      if {[llength $inputs] != 1} {
        return ""
      }
      set iterm [lindex $inputs 0]
    }
  }
  return ""
}

proc register_behind {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    set inputs [lmap candidate [$inst getITerms] {expr {[$candidate isInputSignal] ? $candidate : [continue]}}]
    if {[llength $inputs] != 1} {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}

proc output_net {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    dict set scan_flops $inst 0
  }
}
set chain_problems {}
set lengths {}
dict for {clock bits} $target_chains($level) {
  foreach bit $bits {
    set bterm [$block findBTerm "scan_in\[$bit\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend chain_problems "scan_in\[$bit\] is missing or unconnected"
      continue
    }
    set net [$bterm getNet]
    set count 0
    set last ""
    set ended 0
    while {1} {
      set next [chain_successors $net]
      if {[llength $next] != 1} {
        lappend chain_problems "chain $bit splits or stops after $count elements ([llength $next] successors)"
        break
      }
      lassign [lindex $next 0] kind inst pin
      if {$kind eq "port"} {
        if {$inst ne "scan_out\[$bit\]"} {
          lappend chain_problems "chain $bit ends at $inst"
        }
        set ended 1
        break
      }
      if {$kind eq "slice"} {
        if {$last ne "" && [clock_of $last] ne $clock} {
          lappend chain_problems "chain $bit enters [$inst getName] from [clock_of $last]"
        }
        set out [$inst findITerm [string map {scan_in scan_out} $pin]]
        set net [$out getNet]
        set after [chain_successors $net]
        if {[llength $after] == 1 && [lindex $after 0 0] ne "latch"} {
          lappend chain_problems "chain $bit leaves [$inst getName] without a lockup latch"
        }
        set last ""
        incr count
        if {$net eq "NULL"} {
          lappend chain_problems "chain $bit stops in [$inst getName]"
          break
        }
        continue
      }
      if {$kind eq "flop"} {
        if {[dict get $scan_flops $inst] > 0} {
          lappend chain_problems "[$inst getName] is in two chains"
          break
        }
        dict set scan_flops $inst 1
      }
      if {[clock_of $inst] ne $clock} {
        lappend chain_problems "chain $bit on $clock passes [$inst getName] on [clock_of $inst]"
      }
      set last $inst
      incr count
      set net [output_net $inst]
      if {$net eq "NULL"} {
        lappend chain_problems "chain $bit stops at [$inst getName]"
        break
      }
    }
    dict lappend lengths $clock $count
    if {$ended && $last ne ""} {
      set source [register_behind [$last findITerm D]]
      if {[string match $sync_first_stage_pattern [$last getName]]
          || ($source ne "" && [clock_of $source] ne [clock_of $last])} {
        lappend chain_problems "chain $bit ends on a synchronizer's first stage [$last getName]"
      }
    }
  }
}
set orphans 0
dict for {inst seen} $scan_flops {
  if {!$seen} {
    incr orphans
  }
}
result chains [expr {[llength $chain_problems] == 0}] \
  "[llength $chain_problems] problems [lrange $chain_problems 0 3], lengths $lengths"
result chain_coverage [expr {$orphans == 0}] "$orphans scan flops in no chain"
dict for {clock counts} $lengths {
  set counts [lsort -integer $counts]
  set spread [expr {[lindex $counts 0] > 0 ? double([lindex $counts end]) / [lindex $counts 0] : 0}]
  result chain_balance_$clock [expr {$spread > 0 && $spread <= 1.1}] \
    [format "elements per chain %s to %s" [lindex $counts 0] [lindex $counts end]]
}

# Scan enable reaches every scan flop through buffers only, and its port
# drives a tree rather than every pin
set enable [$block findBTerm $scan_enable_port]
set reached {}
set nets [list [$enable getNet]]
set port_loads [llength [lmap iterm [[$enable getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
while {[llength $nets] > 0} {
  set next_nets {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SE"} {
        dict set reached $inst 1
      } elseif {[set output [single_input_cell $inst]] ne "" && [$output getNet] ne "NULL"} {
        lappend next_nets [$output getNet]
      }
    }
  }
  set nets $next_nets
}
set missed 0
dict for {inst seen} $scan_flops {
  if {![dict exists $reached $inst]} {
    incr missed
  }
}
result scan_enable [expr {$missed == 0 && $port_loads <= 2 * $scan_enable_fanout}] \
  "$missed scan flops off the enable tree, port drives $port_loads pins"

puts "check_floorplan: $passes passed, $failures failed"
exit [expr {$failures > 0}]
