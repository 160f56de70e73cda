source [file dirname [info script]]/kit.tcl
source $::env(LAYOUT_SETTINGS)

set views $::env(LAYOUT_SLICE_VIEWS)
read_kit_lef
read_lef $views/$slice_master.lef
read_kit_liberty SS
read_liberty $views/${slice_master}_SS.lib
read_verilog $::env(LAYOUT_NETLIST)
link_design $design

set block [ord::get_db_block]
set db [ord::get_db]
foreach lib [$db getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# OUTLINE
# The width follows from the column, a slice and the east strip, the height
# is twice the width, and what the slices and strips leave of the height
# goes to the three channels between slice pairs.
set slices [instances_of_master $slice_master]
if {[llength $slices] != $slice_count} {
  error "expected $slice_count $slice_master, found [llength $slices]"
}
set slice_db [$db findMaster $slice_master]
set slice_width [microns [$slice_db getWidth]]
set slice_height [microns [$slice_db getHeight]]
set pitch [expr {2 * $row_height}]
set die_width [expr {ceil(($west_column + $slice_width + $east_strip) / $pitch) * $pitch}]
set die_height [expr {2 * $die_width}]
set pairs [expr {$slice_count / 2}]
set channel [expr {($die_height - $north_strip - $south_strip - $slice_count * $slice_height) / ($pairs - 1)}]
set channel [expr {floor($channel / $pitch) * $pitch}]
if {$channel < 0 || $channel > $max_channel} {
  error [format "a %.2f um slice stack in a %.2f x %.2f um outline leaves %.2f um channels" \
    [expr {$slice_count * $slice_height}] $die_width $die_height $channel]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# SLICES
# Stacked from slice 0 at the south against the east strip. Each slice is
# moved up onto the grid on which its edge pins meet the top's tracks, the
# common multiple of the track pitches of its pin layers. The slices of a
# pair are then 0.12 um apart rather than abutting: a slice's height of
# 59.4 um is no multiple of that grid, and off-track pins found no access
# in detailed routing (run layout-26).
proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set pin_layers {}
foreach mterm [$slice_db getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pin_layers [$box getTechLayer]
    }
  }
}
set pin_grid 1
foreach layer [lsort -unique $pin_layers] {
  lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
  set pin_grid [expr {$pin_grid * $step / [gcd $pin_grid $step]}]
}
set x [expr {floor(($die_width - $east_strip - $slice_width) / $site_width) * $site_width}]
set y $south_strip
set index 0
foreach inst $slices {
  set y [microns [expr {int(ceil([dbu $y] / double($pin_grid))) * $pin_grid}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  set y [expr {$y + $slice_height}]
  incr index
  if {$index % 2 == 0} {
    set y [expr {$y + $channel}]
  }
}

set problems [check_macros]
if {[llength $problems] > 0} {
  error "illegal slices: $problems"
}

# TAPS
lassign $slice_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

# PIN ACCESS
# About 650 slice pins on M4 and M6 line each slice's west edge at two
# tracks. Cells placed right up to the halo left no room to jog into them,
# and global routing overflowed on M6 in the gcells beside the edge, so a
# strip west of each slice is kept free of cells. The row-end caps that
# the tap step puts against the halo stay outside the strip.
set cap_width [[[ord::get_db] findMaster $tap_master] getWidth]
foreach inst $slices {
  set box [$inst getBBox]
  set x_high [expr {[$box xMin] - [dbu [lindex $slice_halo 0]] - $cap_width}]
  odb::dbBlockage_create $block [expr {$x_high - [dbu $slice_pin_channel]}] [$box yMin] $x_high [$box yMax]
}

# PINS
proc ports_of_group {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

proc constrain_edge {edge groups begin end} {
  set counts {}
  set total 0
  foreach group $groups {
    set names [ports_of_group $group]
    if {[llength $names] == 0} {
      error "no port matches $group"
    }
    lappend counts [llength $names]
    incr total [llength $names]
  }
  foreach group $groups count $counts {
    set stop [expr {$begin + ($end - $begin) * $count / $total}]
    set_io_pin_constraint -pin_names [ports_of_group $group] -region [format "%s:%.3f-%.3f" $edge $begin $stop]
    set begin $stop
  }
  return $total
}

set keepout $pin_corner_keepout
set placed_ports [constrain_edge left $west_pin_groups $keepout [expr {$die_height - $keepout}]]
incr placed_ports [constrain_edge top $north_pin_groups $keepout [expr {$die_width - $keepout}]]
incr placed_ports [constrain_edge bottom $south_pin_groups $keepout [expr {$die_width - $keepout}]]

# The clock and reset pins take the middle of the west edge
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names {clk rst_n} -region [format "left:%.3f-%.3f" [expr {$middle - 2}] [expr {$middle + 2}]]
incr placed_ports 2

# Each slice's share of the fabric buses faces that slice on the east edge
set index 0
foreach inst $slices {
  set names {}
  foreach bus $east_pin_buses {
    set width [expr {[llength [get_ports $bus\[*\]]] / $slice_count}]
    for {set bit [expr {$index * $width}]} {$bit < ($index + 1) * $width} {incr bit} {
      lappend names "$bus\[$bit\]"
    }
  }
  set box [$inst getBBox]
  set_io_pin_constraint -pin_names $names \
    -region [format "right:%.3f-%.3f" [microns [$box yMin]] [microns [$box yMax]]]
  incr placed_ports [llength $names]
  incr index
}
if {$placed_ports != [llength [get_ports *]]} {
  error "pin groups cover $placed_ports of [llength [get_ports *]] ports"
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks \
  -corner_avoidance $pin_corner_keepout

# REPORT
file mkdir $::env(LAYOUT_OUT)/reports
set report [open $::env(LAYOUT_OUT)/reports/1_floorplan.rpt w]
puts $report [format "die %.3f x %.3f um, height over width %.4f" $die_width $die_height [expr {$die_height / $die_width}]]
puts $report [format "slice %.3f x %.3f um, channels %.3f um" $slice_width $slice_height $channel]
foreach inst $slices {
  set box [$inst getBBox]
  puts $report [format "%-10s %s %.3f %.3f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
close $report

write_stage 1_floorplan
