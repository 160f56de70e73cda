source [file dirname [info script]]/timing_setup.tcl

# A placed or routed level as the checks read it: its netlist, its DEF, and
# its parasitics, extracted for a routed level and estimated from the
# placement before
read_corner_liberty SS
read_db [environment CHECK_DB]
set block [ord::get_db_block]

# PORT NET NAMES
# Where the layout buffered a port and left the port's name on the net
# inside the buffer, the netlist writer renames that net on its own, and the
# extracted parasitics no longer fit it. Such nets are renamed here instead,
# and the same names are given to the parasitics below.
set renamed {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set holder [$block findNet $name]
  if {$holder eq "NULL" || $holder eq [$bterm getNet]} {
    continue
  }
  set new_name [string map {[ _ ] _} $name]_unbuffered
  while {[$block findNet $new_name] ne "NULL"} {
    append new_name _
  }
  $holder rename $new_name
  dict set renamed $name $new_name
}
puts "export: [dict size $renamed] nets inside port buffers renamed"

set netlist [environment CHECK_NETLIST none]
if {$netlist ne "none"} {
  write_verilog $netlist
}

set def [environment CHECK_DEF none]
if {$def ne "none"} {
  write_def $def
}

# PARASITICS
# The name map of the extracted file comes ahead of its nets, and names
# every net once, so only its entries for renamed nets change.
set spef [environment CHECK_SPEF none]
set extracted [environment CHECK_EXTRACTED none]
if {$spef ne "none" && $extracted ne "none"} {
  set input [open $extracted r]
  set output [open $spef w]
  set changed 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*(PORTS|D_NET|POWER_NETS|GROUND_NETS)\M} $line]} {
      puts $output $line
      break
    }
    if {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
      set name [string map {\\ ""} $name]
      if {[dict exists $renamed $name]} {
        set line "$index [dict get $renamed $name]"
        incr changed
      }
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
  if {$changed != [dict size $renamed]} {
    error "[dict size $renamed] nets renamed but $changed found in the name map of $extracted"
  }
} elseif {$spef ne "none"} {
  source $kit_dir/setRC.tcl
  estimate_parasitics -placement -spef_file $spef
}
