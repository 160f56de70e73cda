source [file dirname [info script]]/kit.tcl
source $::env(LAYOUT_SETTINGS)

read_db $::env(LAYOUT_OUT)/2_scan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SLICE PIN PIECES
# Each M6 strap of a slice is cut into pins one slice M7 pitch long, the last
# keeping the remainder. The M7 straps are placed so that one VSS and VDD
# pair is centred on every piece, which keeps the vias off the joints.
set piece_length [dbu $pdn_m7_slice_pitch]
if {[dbu $pdn_m7_pitch] % $piece_length != 0} {
  error "the M7 pitch of $pdn_m7_pitch um is not a multiple of the slice M7 pitch of $pdn_m7_slice_pitch um"
}
set slice_straps {}
foreach mpin [[[[ord::get_db] findMaster $slice_master] findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getName] eq "M6"} {
      dict lappend slice_straps [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {[dict size $slice_straps] == 0} {
  error "$slice_master has no VDD pins on M6"
}
foreach y [dict keys $slice_straps] {
  set pieces [lsort -integer -index 0 [dict get $slice_straps $y]]
  foreach piece $pieces {
    set length [expr {[lindex $piece 2] - [lindex $piece 0]}]
    if {$piece eq [lindex $pieces end]} {
      set good [expr {$length >= $piece_length && $length < 2 * $piece_length}]
    } else {
      set good [expr {$length == $piece_length}]
    }
    if {!$good} {
      error "slice supply pin pieces are [microns $length] um long, not the slice M7 pitch of $pdn_m7_slice_pitch um"
    }
  }
}
set first_piece [lindex [lsort -integer -index 0 [dict get $slice_straps [lindex [lsort -integer [dict keys $slice_straps]] 0]]] 0]

set slices [instances_of_master $slice_master]
set strap_step [expr {[dbu $pdn_m7_width] + [dbu $pdn_m7_spacing]}]
set core_left [[[ord::get_db_block] getCoreArea] xMin]
foreach inst $slices {
  if {[$inst getOrient] ni {R0 MX}} {
    error "[$inst getName] is mirrored in x, so its pin pieces would not meet the M7 straps"
  }
}
set inst_left [[[lindex $slices 0] getBBox] xMin]
set piece_centre [expr {$inst_left + ([lindex $first_piece 0] + [lindex $first_piece 2]) / 2}]
set pdn_m7_offset [microns [expr {($piece_centre - $core_left - $strap_step / 2) % [dbu $pdn_m7_pitch]}]]
set slice_m7_offset [microns [expr {([lindex $first_piece 0] + [lindex $first_piece 2]) / 2 - $strap_step / 2}]]

# CELL GRID
# Rails and M5/M6 straps serve the top's own rows in the column, strips and
# channels. M7 runs over everything and takes up the slices' M6 pins; M8 and
# M9 carry only power, and the M9 straps are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing \
  -pitch $pdn_m5_pitch -offset $pdn_m5_offset
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing \
  -pitch $pdn_m6_pitch -offset $pdn_m6_offset
add_pdn_stripe -grid core -layer M7 -width $pdn_m7_width -spacing $pdn_m7_spacing \
  -pitch $pdn_m7_pitch -offset $pdn_m7_offset
add_pdn_stripe -grid core -layer M8 -width $pdn_m8_width -spacing $pdn_m8_spacing \
  -pitch $pdn_m8_pitch -offset $pdn_m8_offset
add_pdn_stripe -grid core -layer M9 -width $pdn_m9_width -spacing $pdn_m9_spacing \
  -pitch $pdn_m9_pitch -offset $pdn_m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn_cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $pdn_cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn_cut_pitch_m8_m9

# SLICES
# Over the slices the M7 pairs stand at the pieces' pitch, a quarter of the
# core's, because the line-buffer macros' current runs along the M6 pieces to
# these vias and the slice's IR share counts that drop.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master \
  -halo [concat $slice_halo $slice_halo]
add_pdn_stripe -grid slices -layer M7 -width $pdn_m7_width -spacing $pdn_m7_spacing \
  -pitch $pdn_m7_slice_pitch -offset $slice_m7_offset
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $pdn_cut_pitch_m6_m7
add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch $pdn_cut_pitch_m7_m8

pdngen

# CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
foreach inst $slices {
  foreach net {VDD VSS} {
    if {[[$inst findITerm $net] getNet] eq "NULL"} {
      error "[$inst getName] $net is not connected"
    }
  }
}

# A VDD strap on M7 must land half a pitch from the start of every pin piece
# of every slice, which is the centre of every piece but the longer last one
set vdd_straps {}
foreach swire [[[ord::get_db_block] findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
      lappend vdd_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach inst $slices {
  set box [$inst getBBox]
  foreach y [dict keys $slice_straps] {
    foreach piece [dict get $slice_straps $y] {
      set piece_low [expr {[$box xMin] + [lindex $piece 0]}]
      set piece_high [expr {[$box xMin] + [lindex $piece 2]}]
      set piece_y [expr {[$inst getOrient] eq "MX" ? [$box yMax] - $y : [$box yMin] + $y}]
      set landed 0
      foreach strap $vdd_straps {
        lassign $strap x_low y_low x_high y_high
        set off_centre [expr {abs(($x_low + $x_high) / 2 - $piece_low - $piece_length / 2)}]
        if {$x_low >= $piece_low && $x_high <= $piece_high && $off_centre <= $strap_step
            && $y_low <= $piece_y && $y_high >= $piece_y} {
          set landed 1
          break
        }
      }
      if {!$landed} {
        error "no VDD strap on M7 lands at the centre of the supply pin piece at [microns [lindex $piece 0]] um, [microns $y] um of [$inst getName]"
      }
    }
  }
}

write_stage 3_pdn
