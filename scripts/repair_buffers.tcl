read_db $::env(REPAIR_DB)
set block [ord::get_db_block]
set repair_prefixes {rebuffer load_slew max_length split wire detour}

proc is_repair {name} {
  foreach prefix $::repair_prefixes {
    if {[string match $prefix* $name]} {
      return 1
    }
  }
  return 0
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# The signal behind a net, followed back through buffers and inverters: a
# port, a slice output by pin name, or a top cell by module and register
proc source_of {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [regsub {\[\d+\]$} [$bterm getName] {}]"
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return undriven
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return "slice [regsub {\[\d+\]$} [[$driver getMTerm] getName] {}]"
    }
    if {![is_buffer $inst] || [string match port_buffer* [$inst getName]]} {
      set name [regsub {\\?\[\d+\\?\]} [$inst getName] {}]
      if {[string match _* $name]} {
        return "top logic logic"
      }
      return "top [lindex [split [regsub {\$.*$} $name {}] .] 0] [regsub {\$.*$} $name {}]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Whether the buffer's output reaches a slice pin through buffers
proc feeds_slice {net} {
  set nets [list $net]
  set seen 0
  while {[llength $nets] > 0 && $seen < 200} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          return 1
        }
        if {[is_buffer $inst]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
      incr seen
    }
    set nets $next
  }
  return 0
}

set total 0
set modules {}
set signals {}
foreach inst [$block getInsts] {
  if {![is_repair [$inst getName]] || ![is_buffer $inst]} {
    continue
  }
  incr total
  set source [source_of [[$inst findITerm A] getNet]]
  set into [expr {[feeds_slice [[$inst findITerm Y] getNet]] ? "into slices" : "top only"}]
  set kind [lindex $source 0]
  if {$kind eq "top"} {
    dict incr modules "top [lindex $source 1], $into"
    dict incr signals "[lindex $source 2], $into"
  } else {
    dict incr modules "$kind, $into"
    dict incr signals "$source, $into"
  }
}
puts "repair_buffers $::env(REPAIR_DB): $total"
foreach {name count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $modules] 0 39] {
  puts [format "repair_buffers class %6d  %s" $count $name]
}
foreach {name count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $signals] 0 29] {
  puts [format "repair_buffers signal %6d  %s" $count $name]
}
