source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/scan.tcl
source $::env(LAYOUT_SETTINGS)

read_kit_liberty SS
read_db $::env(LAYOUT_OUT)/3_pdn.odb
read_flow_sdc
set_kit_parasitics
apply_cell_list

# PORT BUFFERS
# Fixed beside their pins before any placement, so that the top sees the
# same pin loads from every build of the slice. The scan ports are buffered
# once the chains reach them.
set port_buffers [fix_port_buffers $port_buffer $place_pad \
  [list $scan_in_port* $scan_out_port* $scan_enable_port]]

# FIRST PLACEMENT
# Only to order the chains by location
global_placement -timing_driven -keep_resize_below_overflow $place_resize -density $place_density

# DOMAINS
set block [ord::get_db_block]
set flops {}
set domains {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
    dict set domains $inst [clock_port_of [$inst findITerm CLK]]
  }
}
set first [first_stages $flops $domains $sync_first_stage_pattern]
foreach clock [lsort -unique [dict values $domains]] {
  if {![dict exists $scan_chains $clock]} {
    error "registers on $clock have no chain"
  }
}

# CHAINS
set report [open $::env(LAYOUT_OUT)/reports/4_stitch.rpt w]
puts $report [format "%-4s %-10s %6s %6s  %s" bit clock flops syncs "first .. last"]
set chain_order {}
dict for {clock bits} $scan_chains {
  set members {}
  set member_first {}
  foreach flop $flops {
    if {[dict get $domains $flop] eq $clock} {
      lappend members $flop
      if {$flop in $first} {
        lappend member_first $flop
      }
    }
  }
  if {[llength $members] < [llength $bits]} {
    error "$clock has [llength $members] registers for [llength $bits] chains"
  }
  set chains [order_chains [scan_units $members $member_first] [llength $bits]]
  foreach chain $chains bit $bits {
    if {[lindex $chain end end] in $member_first} {
      set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }
    set flat [concat {*}$chain]
    if {[lindex $flat end] in $member_first} {
      error "chain $bit ends on a synchronizer's first stage"
    }
    connect_chain [lmap flop $flat {list flop $flop}] "$scan_in_port\[$bit\]" "$scan_out_port\[$bit\]"
    lappend chain_order {*}$flat
    puts $report [format "%-4s %-10s %6d %6d  %s .. %s" $bit $clock [llength $flat] \
      [llength [lmap flop $flat {if {$flop in $member_first} {set flop} else continue}]] \
      [[lindex $flat 0] getName] [[lindex $flat end] getName]]
  }
}

# SCAN ENABLE
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set sinks {}
set chained {}
foreach flop $chain_order {
  lappend sinks [$flop findITerm SE]
  dict set chained [$flop findITerm SE] 1
}
set others {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal] && ![dict exists $chained $iterm]} {
    lassign [[$iterm getInst] getLocation] x y
    lappend others [list $x $y $iterm]
  }
}
foreach entry [lsort -integer -index 0 $others] {
  lappend sinks [lindex $entry 2]
}
set levels [build_enable_tree $scan_enable_port $sinks $scan_enable_buffer $scan_enable_fanout]
puts $report "scan enable: [llength $sinks] pins under $levels levels of $scan_enable_buffer"
incr port_buffers [fix_port_buffers $port_buffer $place_pad]
puts $report "port buffers fixed at their pins: $port_buffers"
close $report
global_connect

write_stage 4_stitch
