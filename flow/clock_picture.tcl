source [file dirname [info script]]/kit.tcl

read_kit_lef
read_def $::env(IMAGE_DEF)

# SEGMENTS
# Every driver-to-load hop of the clock from its port, with the driver's
# depth and whether a clock gate lies above it, for the picture's script
set block [ord::get_db_block]
set out [open $::env(IMAGE_SEGMENTS) w]
set die [$block getDieArea]
puts $out "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
  }
}
proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set pin [lindex [[$block findBTerm $::env(IMAGE_CLOCK)] getBPins] 0]
set box [$pin getBBox]
set queue [list [list [[$block findBTerm $::env(IMAGE_CLOCK)] getNet] [microns [$box xMin]] [microns [$box yMin]] 0 0]]
set hops 0
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net x y depth gated
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [centre $iterm] load_x load_y
    set inst [$iterm getInst]
    set output ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
        set output $candidate
      }
    }
    set master [[$inst getMaster] getName]
    set is_gate [string match ICG* $master]
    set is_repeater [expr {[string match BUF* $master] || [string match INV* $master]}]
    if {$output ne "" && ($is_gate || $is_repeater)} {
      puts $out "hop $depth $gated $x $y $load_x $load_y [expr {$is_gate ? "gate" : "buffer"}]"
      lappend queue [list [$output getNet] $load_x $load_y [expr {$depth + 1}] [expr {$gated || $is_gate}]]
    } else {
      puts $out "hop $depth $gated $x $y $load_x $load_y sink"
    }
    incr hops
  }
}
close $out
puts "clock_picture: $hops hops from $::env(IMAGE_CLOCK)"
