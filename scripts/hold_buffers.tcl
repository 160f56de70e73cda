read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The net's driver, followed back through buffers; a port or the first
# other cell
proc source_of {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return port
        }
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return logic
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Pins that the net reaches through buffers
proc sinks_of {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[string match scan_lockup* [$inst getName]]} {
          # A lockup latch stands in the chain, so its data pin counts as a scan input
          lappend found SI
        } else {
          lappend found [[$iterm getMTerm] getName]
        }
      }
    }
    set nets $next
  }
  return $found
}

set counts [dict create port 0 shift 0 functional 0]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  if {[source_of [[$inst findITerm A] getNet]] eq "port"} {
    dict incr counts port
  } elseif {[lsort -unique [sinks_of [[$inst findITerm Y] getNet]]] eq "SI"} {
    dict incr counts shift
  } else {
    dict incr counts functional
  }
}
puts "hold_buffers $::env(HOLD_DB): port inputs [dict get $counts port], shift paths [dict get $counts shift], functional paths [dict get $counts functional]"
