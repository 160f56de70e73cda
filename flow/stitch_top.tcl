source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/scan.tcl
source $::env(LAYOUT_SETTINGS)

read_kit_liberty SS
read_liberty $::env(LAYOUT_SLICE_VIEWS)/${slice_master}_SS.lib
read_db $::env(LAYOUT_OUT)/3_pdn.odb
read_flow_sdc
set_kit_parasitics
apply_cell_list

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
set clocks {}
foreach {bit clock slices slice_bit} $scan_chains {
  dict lappend clocks $clock $bit
}
foreach clock [lsort -unique [dict values $domains]] {
  if {![dict exists $clocks $clock]} {
    error "registers on $clock have no chain"
  }
}

# TOP SEGMENTS
# The top's own registers of each clock are shared out by location among that
# clock's chains, the southern bands to the chains through the southern slices.
set segments {}
dict for {clock bits} $clocks {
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
  set bands [order_chains [scan_units $members $member_first] [llength $bits]]
  foreach bit $bits band $bands {
    if {[llength $band] > 0 && [lindex $band end end] in $member_first} {
      set band [linsert [lrange $band 0 end-1] 0 [lindex $band end]]
    }
    dict set segments $bit [concat {*}$band]
  }
}

# CHAINS
# Each chain runs from its scan input through its slices, south to north,
# with a lockup latch behind every slice, then through its share of the
# top's registers to its scan output.
set slice_insts [instances_of_master $slice_master]
set report [open $::env(LAYOUT_OUT)/reports/4_stitch.rpt w]
puts $report [format "%-4s %-10s %-8s %6s %6s" bit clock slices top latches]
foreach {bit clock slices slice_bit} $scan_chains {
  set clock_net [[$block findBTerm $clock] getNet]
  set chain {}
  lassign $slices from to
  for {set index $from} {$index <= $to} {incr index} {
    set slice [lindex $slice_insts $index]
    lappend chain [list slice $slice $slice_bit]
    set pin [[$slice findITerm "scan_out\[$slice_bit\]"] getBBox]
    lappend chain [list latch "scan_lockup_${bit}_$index" $clock_net [list [$pin xMin] [$pin yMin]]]
  }
  set top_flops [dict get $segments $bit]
  if {[llength $top_flops] > 0 && [lindex $top_flops end] in $first} {
    error "chain $bit ends on a synchronizer's first stage"
  }
  foreach flop $top_flops {
    lappend chain [list flop $flop]
  }
  connect_chain $chain "$scan_in_port\[$bit\]" "$scan_out_port\[$bit\]"
  puts $report [format "%-4s %-10s %-8s %6d %6d" $bit $clock "$from..$to" [llength $top_flops] [expr {$to - $from + 1}]]
}

close $report
global_connect

write_stage 4_stitch
