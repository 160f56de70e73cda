# SWAP
# The scan flops have pins that the plain ones lack, so each flop is rebuilt
# under its own name. Every scan flop has only QN, so D, CLK and QN keep their
# nets and the function is unchanged.
proc swap_scan_flops {flop_map enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm $enable_port] getNet]
  if {$scan_enable eq "NULL"} {
    error "$enable_port drives nothing"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set from [[$inst getMaster] getName]
    if {![dict exists $flop_map $from]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster [dict get $flop_map $from]] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  }

  # Anything else that stores a bit would leave a hole in the chains
  set left {}
  foreach cell [get_cells -hierarchical *] {
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {$lib_cell ne "" && [get_property $lib_cell is_sequential] && ![get_property $lib_cell is_clock_gate]
        && ![get_property $lib_cell is_macro] && ![is_scan_flop [sta::sta_to_db_inst $cell]]} {
      lappend left "[get_full_name $cell] ([get_property $lib_cell name])"
    }
  }
  if {[llength $left] > 0} {
    error "[llength $left] registers have no scan twin: [lrange $left 0 9]"
  }
  return $swapped
}

# CLOCK DOMAINS
# The clock port behind a register's clock pin, through buffers, inverters
# and clock gates.
proc clock_port_of {iterm} {
  global clock_port_of_net
  set net [$iterm getNet]
  set seen {}
  while {$net ne "NULL"} {
    if {[info exists clock_port_of_net($net)]} {
      set port $clock_port_of_net($net)
      break
    }
    lappend seen $net
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set inputs {}
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          lappend inputs $candidate
        }
      }
      if {[llength $inputs] != 1} {
        error "clock of [[$iterm getInst] getName] passes [$inst getName], which is no buffer or clock gate"
      }
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
  }
  if {$net eq "NULL"} {
    error "clock pin of [[$iterm getInst] getName] is not driven"
  }
  foreach visited $seen {
    set clock_port_of_net($visited) $port
  }
  return $port
}

proc output_of {flop} {
  set iterm [$flop findITerm QN]
  if {$iterm eq "NULL"} {
    set iterm [$flop findITerm Q]
  }
  return $iterm
}

# The register behind a pin, through buffers and inverters only
proc register_behind {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
      return $inst
    }
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}

# A register whose data input comes from a register of another clock through
# no logic is the first stage of a synchronizer, as is any that the pattern
# names.
proc first_stages {flops domains pattern} {
  set found {}
  foreach flop $flops {
    if {[string match $pattern [$flop getName]]} {
      dict set found $flop 1
      continue
    }
    set source [register_behind [$flop findITerm D]]
    if {$source ne "" && [dict exists $domains $source]
        && [dict get $domains $source] ne [dict get $domains $flop]} {
      dict set found $flop 1
    }
  }
  return [dict keys $found]
}

# The one register that a first stage feeds, through buffers and inverters
# only
proc next_stage_of {flop registers} {
  set found {}
  set nets [list [[output_of $flop] getNet]]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {[dict exists $registers $inst]} {
          if {[[$load getMTerm] getName] eq "D"} {
            lappend found $inst
          }
          continue
        }
        set inputs 0
        set output ""
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            incr inputs
          } elseif {[$iterm isOutputSignal]} {
            set output $iterm
          }
        }
        if {$inputs == 1 && $output ne ""} {
          lappend next_nets [$output getNet]
        }
      }
    }
    set nets $next_nets
  }
  set found [lsort -unique $found]
  if {[llength $found] == 1} {
    return [lindex $found 0]
  }
  return ""
}

# Synchronizer stages travel together, so that a first stage is always
# followed by its own second stage and never ends a chain.
proc scan_units {flops first} {
  set registers {}
  foreach flop $flops {
    dict set registers $flop 1
  }
  set claimed {}
  set units {}
  foreach flop $first {
    if {[dict exists $claimed $flop]} {
      continue
    }
    set unit [list $flop]
    dict set claimed $flop 1
    set tail $flop
    while {[set next [next_stage_of $tail $registers]] ne "" && ![dict exists $claimed $next]} {
      lappend unit $next
      dict set claimed $next 1
      if {$next ni $first} {
        break
      }
      set tail $next
    }
    lappend units $unit
  }
  foreach flop $flops {
    if {![dict exists $claimed $flop]} {
      lappend units [list $flop]
    }
  }
  return $units
}

# CHAINS
# Each chain is a list of units. Bands by height, each chain running east along the upper half of its band
# and back west along the lower half, so that both ends are at the west edge.
proc order_chains {units count} {
  set placed {}
  set total 0
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    lappend placed [list $x $y $unit]
    incr total [llength $unit]
  }
  set placed [lsort -integer -index 1 $placed]

  set bands {}
  set band {}
  set taken 0
  set index 1
  foreach entry $placed {
    lappend band $entry
    incr taken [llength [lindex $entry 2]]
    if {$taken >= $index * $total / double($count) && $index < $count} {
      lappend bands $band
      set band {}
      incr index
    }
  }
  lappend bands $band

  set chains {}
  foreach band $bands {
    set half [expr {[llength $band] / 2}]
    set lower [lsort -integer -decreasing -index 0 [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -integer -index 0 [lrange $band $half end]]
    set chain {}
    foreach entry [concat $upper $lower] {
      lappend chain [lindex $entry 2]
    }
    lappend chains $chain
  }
  return $chains
}

proc net_of_output {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Removes cells left driving nothing, such as the tie cells and buffers that
# held a scan output low before the chain reached it, or the top's column
# repeaters behind a scan input that the chain's new order moved away.
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_drivers $input
  }
}

# A chain is a list of elements: {flop INST}, {slice INST BIT} for a
# hardened slice's own chain, or {latch NAME CLOCK_NET LOCATION} for a lockup
# latch to be made.
proc connect_chain {chain in_port out_port} {
  global lockup_latch
  set block [ord::get_db_block]
  set bterm [$block findBTerm $in_port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $in_port]
    $bterm connect $net
  }
  foreach element $chain {
    lassign $element kind inst detail location
    switch $kind {
      flop {
        [$inst findITerm SI] connect $net
        set net [net_of_output [output_of $inst] "[$inst getName]_scan"]
      }
      slice {
        set input [$inst findITerm "scan_in\[$detail\]"]
        $input disconnect
        $input connect $net
        set net [net_of_output [$inst findITerm "scan_out\[$detail\]"] "[$inst getName]_scan_out_$detail"]
      }
      latch {
        set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_latch] $inst]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect $detail
        $latch setLocation {*}$location
        $latch setPlacementStatus PLACED
        set net [odb::dbNet_create $block "${inst}_q"]
        [$latch findITerm Q] connect $net
      }
    }
  }
  set bterm [$block findBTerm $out_port]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL"} {
    remove_dead_drivers $old
  }
}

# SCAN ENABLE
# A tree of buffers, each driving a run of neighbouring enable pins in chain
# order, and the port driving the top of the tree.
proc build_enable_tree {port sinks master fanout} {
  set block [ord::get_db_block]
  set master_db [[ord::get_db] findMaster $master]
  set root [[$block findBTerm $port] getNet]
  set old_nets {}
  foreach sink $sinks {
    if {[$sink getNet] ne "NULL"} {
      dict set old_nets [[$sink getNet] getName] 1
    }
  }
  set level 0
  while {[llength $sinks] > $fanout} {
    incr level
    set drivers {}
    for {set first 0} {$first < [llength $sinks]} {incr first $fanout} {
      set group [lrange $sinks $first [expr {$first + $fanout - 1}]]
      set index [llength $drivers]
      set buffer [odb::dbInst_create $block $master_db "scan_enable_buffer_${level}_$index"]
      set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
      [$buffer findITerm Y] connect $net
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        $sink disconnect
        $sink connect $net
        lassign [[$sink getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend drivers [$buffer findITerm A]
    }
    set sinks $drivers
  }
  foreach sink $sinks {
    $sink disconnect
    $sink connect $root
  }

  # Buffers that placement put on the enable before the tree are left driving
  # nothing
  foreach name [dict keys $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && $net ne $root} {
      remove_dead_drivers $net
    }
  }
  return $level
}

# CHAINS BEHIND THE TREE
# The scan flops at the end of a chain, in chain order, traced back from its
# scan output through flops, buffers and inverters to the scan input, a
# lockup latch or a slice, where the top's own part of a chain begins
proc chain_tail {bit} {
  global scan_out_port
  set block [ord::get_db_block]
  set net [[$block findBTerm "$scan_out_port\[$bit\]"] getNet]
  set flops {}
  while {[lsearch [lmap bterm [$net getBTerms] {$bterm getIoType}] INPUT] < 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [lreverse $flops]
}

# Payloads of entries {x y payload}, each next the nearest to the one before,
# starting from (x y)
proc nearest_first {entries x y} {
  set ordered {}
  while {[llength $entries] > 0} {
    set nearest 0
    set best 1e30
    for {set index 0} {$index < [llength $entries]} {incr index} {
      lassign [lindex $entries $index] entry_x entry_y
      set distance [expr {abs($entry_x - $x) + abs($entry_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $index
      }
    }
    lassign [lindex $entries $nearest] x y payload
    lappend ordered $payload
    set entries [lreplace $entries $nearest $nearest]
  }
  return $ordered
}

# Each chain's flops are put in a new order in which the flops of one leaf
# net follow one another, nearest first. The leaf nets follow the chain's
# own path, east along the upper half of its band and back west along the
# lower half. A chain keeps its flops, its first net and its last unit, so
# that its length, its ports and its end stay. Where the chain then
# crosses to another leaf net and the shift hold slack there is below the
# margin, a lockup latch on the launching flop's leaf net holds the bit for
# half a cycle. The slack decides rather than the arrivals: at the fast
# corner the leaf nets' arrivals lie within 16 ps of each other, under a
# flop's clock-to-output, while the derating of the branches that two flops
# do not share takes such pairs below the margin.
proc order_chains_by_leaf {bits margin} {
  global lockup_latch sync_first_stage_pattern
  set block [ord::get_db_block]
  set flops {}
  set domains {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      lappend flops $inst
      dict set domains $inst [clock_port_of [$inst findITerm CLK]]
    }
  }
  set first {}
  foreach flop [first_stages $flops $domains $sync_first_stage_pattern] {
    dict set first $flop 1
  }

  # NEW ORDER
  set crossings {}
  foreach bit $bits {
    set tail [chain_tail $bit]
    if {[llength $tail] < 3} {
      continue
    }
    set units {}
    set unit {}
    foreach flop $tail {
      lappend unit $flop
      if {![dict exists $first $flop]} {
        lappend units $unit
        set unit {}
      }
    }
    if {[llength $unit] > 0} {
      lappend units $unit
    }
    set last_unit [lindex $units end]
    set leaves {}
    foreach unit [lrange $units 0 end-1] {
      lassign [[lindex $unit 0] getLocation] x y
      dict lappend leaves [[[lindex $unit 0] findITerm CLK] getNet] [list $x $y $unit]
    }
    set last_leaf [[[lindex $last_unit 0] findITerm CLK] getNet]

    set groups {}
    set heights {}
    dict for {leaf members} $leaves {
      set sum_x 0.0
      set sum_y 0.0
      foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 0]}]
        set sum_y [expr {$sum_y + [lindex $member 1]}]
        lappend heights [lindex $member 1]
      }
      lappend groups [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $leaf]
    }
    set middle [lindex [lsort -real $heights] [expr {[llength $heights] / 2}]]
    set upper {}
    set lower {}
    set closing {}
    foreach group $groups {
      if {[lindex $group 2] eq $last_leaf} {
        set closing [list $group]
      } elseif {[lindex $group 1] >= $middle} {
        lappend upper $group
      } else {
        lappend lower $group
      }
    }
    set order {}
    lassign [[lindex $tail 0] getLocation] x y
    foreach group [concat [lsort -real -index 0 $upper] [lsort -real -decreasing -index 0 $lower] $closing] {
      foreach unit [nearest_first [dict get $leaves [lindex $group 2]] $x $y] {
        lappend order {*}$unit
        lassign [[lindex $unit end] getLocation] x y
      }
    }
    lappend order {*}$last_unit

    # RECONNECTION
    set net [[[lindex $tail 0] findITerm SI] getNet]
    set dropped {}
    set previous ""
    foreach flop $order {
      set input [$flop findITerm SI]
      if {[$input getNet] ne $net} {
        lappend dropped [[$input getNet] getName]
        $input disconnect
        $input connect $net
      }
      # A synchronizer's first stage feeds its own second stage and nothing else
      if {$previous ne "" && ![dict exists $first $previous]
          && [[$previous findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
        lappend crossings [list $previous $flop]
      }
      set previous $flop
      set net [[output_of $flop] getNet]
    }
    foreach name [lsort -unique $dropped] {
      set old [$block findNet $name]
      if {$old ne "NULL"} {
        remove_dead_drivers $old
      }
    }
  }
  estimate_parasitics -placement

  # LOCKUP LATCHES
  set master [[ord::get_db] findMaster $lockup_latch]
  set latches 0
  foreach crossing $crossings {
    lassign $crossing launch capture
    set slack [get_property [get_pins [$capture getName]/SI] slack_min]
    if {$slack >= $margin} {
      continue
    }
    set input [$capture findITerm SI]
    set name scan_lockup_leaf_$latches
    set latch [odb::dbInst_create $block $master $name]
    [$latch findITerm D] connect [$input getNet]
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
    set net [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $net
    $input disconnect
    $input connect $net
    $latch setLocation {*}[$launch getLocation]
    $latch setPlacementStatus PLACED
    incr latches
  }
  estimate_parasitics -placement
  return [list [llength $crossings] $latches]
}
