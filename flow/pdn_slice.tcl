source [file dirname [info script]]/kit.tcl
source $::env(LAYOUT_SETTINGS)

read_db $::env(LAYOUT_OUT)/2_scan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# The M6 straps are the slice's supply pins, taken up by M7 straps at the top.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing \
  -pitch $pdn_m5_pitch -offset $pdn_m5_offset
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing \
  -pitch $pdn_m6_pitch -offset $pdn_m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# FILTER MACROS
# The SRAM supply pins are M4 bars across the whole macro, met by the M5 straps
define_pdn_grid -name filters -voltage_domains CORE -macro -cells $filter_master \
  -halo [concat $macro_halo $macro_halo]
add_pdn_connect -grid filters -layers {M4 M5}

# LINE-BUFFER MACROS
# Their M4 bars are only 8.2 um long, so a core strap every 5.4 um meets each
# bar once, off its centre. Seven pairs of own M5 straps, centred on the
# macro, take every bar up to the core M6 straps instead, and the core M5
# straps stay out of the halo.
set line_strap_width 0.12
set line_strap_pitch 1.152
set line_strap_pairs 7
set line_width [microns [[[ord::get_db] findMaster $line_master] getWidth]]
set line_strap_offset [expr {($line_width - ($line_strap_pairs - 0.5) * $line_strap_pitch) / 2}]
define_pdn_grid -name line_buffers -voltage_domains CORE -macro -cells $line_master \
  -halo [concat $macro_halo $macro_halo]
add_pdn_stripe -grid line_buffers -layer M5 -width $line_strap_width \
  -spacing [expr {$line_strap_pitch / 2 - $line_strap_width}] -pitch $line_strap_pitch \
  -offset $line_strap_offset -number_of_straps $line_strap_pairs
add_pdn_connect -grid line_buffers -layers {M4 M5}
add_pdn_connect -grid line_buffers -layers {M5 M6}

pdngen

# SUPPLY PINS
# pdngen also makes pins of the M5 straps where they end on the die's edge,
# so the pins are made again from the M6 straps alone. Each M6 strap is cut
# into pins as long as the top's M7 pitch over the slice, the last keeping
# the remainder, while its metal stays whole. The top's IR check places a
# block's current at the centre of each pin shape, so whole-strap pins would
# put each slice's current on one column.
foreach net {VDD VSS} {
  set bterm [[ord::get_db_block] findBTerm $net]
  set straps {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $pin
  }
  foreach strap $straps {
    lassign $strap layer x_low y_low x_high y_high
    set count [expr {max(1, ($x_high - $x_low) / [dbu $pdn_pin_piece])}]
    for {set index 0} {$index < $count} {incr index} {
      set start [expr {$x_low + $index * [dbu $pdn_pin_piece]}]
      set end [expr {$index == $count - 1 ? $x_high : $start + [dbu $pdn_pin_piece]}]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer $start $y_low $end $y_high
      $pin setPlacementStatus FIRM
    }
  }
}

# CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
foreach inst [concat [instances_of_master $filter_master] [instances_of_master $line_master]] {
  foreach net {VDD VSS} {
    set iterm [$inst findITerm $net]
    if {[$iterm getNet] eq "NULL"} {
      error "[$inst getName] $net is not connected"
    }
  }
}

write_stage 3_pdn
