read_db $::env(PORT_DB)
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The cell that stands between a port and the rest of its net: the only
# load of an input, the only driver of an output
proc port_cell {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return ""
  }
  return [[lindex $iterms 0] getInst]
}

set distances {}
set fixed 0
set bare {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk ring_clk} || [$bterm getNet] eq "NULL"} {
    continue
  }
  if {[llength [[$bterm getNet] getITerms]] == 0} {
    continue
  }
  set inst [port_cell $bterm]
  if {$inst eq "" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    lappend bare [$bterm getName]
    continue
  }
  lassign [center [$bterm getBBox]] pin_x pin_y
  lassign [center [$inst getBBox]] cell_x cell_y
  set distance [expr {double(abs($pin_x - $cell_x) + abs($pin_y - $cell_y)) / $unit}]
  lappend distances [list $distance [$bterm getName] [$inst getName] [$inst getPlacementStatus]]
  if {[$inst isFixed]} {
    incr fixed
  }
}

set distances [lsort -real -index 0 $distances]
set total 0.0
foreach entry $distances {
  set total [expr {$total + [lindex $entry 0]}]
}
set count [llength $distances]
set median [lindex $distances [expr {$count / 2}] 0]
puts [format "port_buffers %s: %d ports behind a buffer (%d fixed), %d without, distance median %.2f mean %.2f max %.2f um" \
  $::env(PORT_DB) $count $fixed [llength $bare] $median [expr {$total / max($count, 1)}] [lindex $distances end 0]]
foreach limit {2 5 10 20} {
  set over 0
  foreach entry $distances {
    if {[lindex $entry 0] > $limit} {
      incr over
    }
  }
  puts "port_buffers: $over farther than $limit um"
}
foreach entry [lrange $distances end-4 end] {
  puts [format "port_buffers: %.2f um %s %s %s" {*}$entry]
}
if {[llength $bare] > 0} {
  puts "port_buffers: without a buffer [lrange $bare 0 9]"
}
