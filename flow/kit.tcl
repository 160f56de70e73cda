set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir [file dirname [file normalize [info script]]]

# OPTIONS OF THE ROUTER
# Options and reports that only the router in use has come from the tools
# include (LAYOUT_HOOKS), as a dict of step and words, so that every script
# also runs in plain OpenROAD.
set tool_options {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

proc tool_options {step} {
  if {[dict exists $::tool_options $step]} {
    return [dict get $::tool_options $step]
  }
  return {}
}

proc read_kit_lef {} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_256x64.lef
  read_lef $platform_dir/lef/fakeregfile_64x64.lef
}

# Corner is SS, TT or FF. Where the kit has two dates of one library, the
# older is the one the platform characterized its other groups with. Extra
# words (-corner NAME) go to every read_liberty. Stages that time as sign-off
# does read the register libraries from LAYOUT_GATE_LIBERTY, whose copies
# keep clock gates timed under case analysis.
proc read_kit_liberty {corner args} {
  global platform_dir
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set files [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
      set file [lindex $files 0]
      if {$group eq "SEQ" && [info exists ::env(LAYOUT_GATE_LIBERTY)] && $::env(LAYOUT_GATE_LIBERTY) ne ""} {
        set file $::env(LAYOUT_GATE_LIBERTY)/[file tail $file]
        if {![file exists $file]} {
          error "no clock gate copy $file"
        }
      }
      read_liberty {*}$args $file
    }
  }

  # The SRAM views are typical only, so every corner reads the same file
  read_liberty {*}$args $platform_dir/lib/NLDM/fakeram_256x64.lib
  read_liberty {*}$args $platform_dir/lib/NLDM/fakeregfile_64x64.lib
}

# Setup at SS and hold at FF in one session, for the repairs behind the tree.
# Extra words are read as further Liberty files of each corner, by corner
# name (a dict of corner and file).
proc read_kit_corners {corners {blocks {}}} {
  define_corners {*}$corners
  foreach corner $corners {
    read_kit_liberty $corner -corner $corner
    if {[dict exists $blocks $corner]} {
      read_liberty -corner $corner [dict get $blocks $corner]
    }
  }
}

proc apply_cell_list {} {
  set path $::env(LAYOUT_DONT_USE)
  if {![file exists $path]} {
    error "cell list $path is missing"
  }
  set handle [open $path]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  if {[llength $names] == 0} {
    error "cell list $path is empty"
  }

  # The list also names the kit's SRAM-flavour cells, which the flow never reads
  set loaded {}
  foreach name $names {
    if {[llength [get_lib_cells -quiet */$name]] > 0} {
      lappend loaded $name
    }
  }
  set_dont_use $loaded
  set ::banned_cells $names

  # Registers, latches and clock gates stay LVT, so repair may not trade them
  # for RVT copies
  set_dont_use {DFF*_ASAP7_75t_R SDF*_ASAP7_75t_R DHL*_ASAP7_75t_R DLL*_ASAP7_75t_R ICG*_ASAP7_75t_R}
}

# Sites kept free each side of every cell in detailed placement. Cells fixed
# in the rows keep none, because the placer legalizes their neighbours
# against their bodies only and its check then fails on the fixed cell.
proc set_cell_padding {sites} {
  set_placement_padding -global -left $sites -right $sites
  set fixed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] && [[$inst getMaster] getType] eq "CORE"} {
      lappend fixed [$inst getName]
    }
  }
  if {[llength $fixed] > 0} {
    set_placement_padding -instances [get_cells $fixed] -left 0 -right 0
  }
}

proc set_kit_parasitics {} {
  global platform_dir signal_layers clock_layers
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# A name in the SDC that matches nothing is only a warning to the timer, so
# the warnings are caught and turned into an error.
proc read_flow_sdc {} {
  tee -quiet -variable ::sdc_messages [list read_sdc $::env(LAYOUT_SDC)]
  puts -nonewline $::sdc_messages
  set missing [regexp -all -inline -line {^.*not found.*$} $::sdc_messages]
  if {[llength $missing] > 0} {
    error "the SDC names [llength $missing] objects that do not exist, such as [lindex $missing 0]"
  }
}

# The same SDC again in another mode (func or shift), as sign-off reads it.
# Behind the tree the clocks are propagated.
proc read_mode_sdc {mode} {
  set ::SIGNOFF_MODE $mode
  read_flow_sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Placed, in the core, on the manufacturing grid and clear of each other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set problems {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
        || [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend problems "[$inst getName] is not fixed on the grid inside the core"
    }
    foreach other $macros {
      set obox [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
          && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend problems "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  return $problems
}

proc unconnected_supplies {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr count
      }
    }
  }
  return $count
}

# Endpoints that the timer finds unconstrained. Input ports that drive
# nothing (unused header bits) are listed by the router behind the tree,
# though no path ends there, so they are left out.
proc unconstrained_endpoints {} {
  tee -quiet -variable ::setup_messages {check_setup -verbose -unconstrained_endpoints}
  set names {}
  set listing 0
  foreach line [split $::setup_messages "\n"] {
    if {[regexp {unconstrained endpoints} $line]} {
      set listing 1
      continue
    }
    if {$listing && [regexp {^\s+(\S+)\s*$} $line -> name]} {
      set port [[ord::get_db_block] findBTerm $name]
      if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
        continue
      }
      lappend names $name
    } else {
      set listing 0
    }
  }
  return $names
}

# Instances of a cell on the cell list, which every repair must avoid
proc banned_instances {} {
  set banned {}
  foreach name $::banned_cells {
    dict set banned $name 1
  }
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $banned [[$inst getMaster] getName]]} {
      lappend found "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
  return $found
}

# What the flow must never pass on: an unconstrained endpoint, an illegal
# macro, an unconnected supply pin or a banned cell
proc check_flow_rules {} {
  set problems [check_macros]
  set banned [banned_instances]
  if {[llength $banned] > 0} {
    lappend problems "[llength $banned] banned cells such as [lindex $banned 0]"
  }
  set unconstrained [unconstrained_endpoints]
  if {[llength $unconstrained] > 0} {
    lappend problems "[llength $unconstrained] unconstrained endpoints such as [lindex $unconstrained 0]"
  }
  set open [unconnected_supplies]
  if {$open > 0} {
    lappend problems "$open supply pins unconnected"
  }
  if {[llength $problems] > 0} {
    error "[llength $problems] flow rules broken: [lrange $problems 0 4]"
  }
}

proc write_stage {name} {
  set out $::env(LAYOUT_OUT)
  write_db $out/$name.odb
  write_def $out/$name.def
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SI] ne "NULL"}]
}

proc instances_of_master {name} {
  set found {}
  foreach cell [get_cells -hierarchical -filter "ref_name == $name"] {
    lappend found [list [get_full_name $cell] [sta::sta_to_db_inst $cell]]
  }
  set insts {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend insts [lindex $pair 1]
  }
  return $insts
}

# Timing, limits and a trial global route of a placed stage, with a summary
# of the figures that the runs table takes
proc report_placement {stage} {
  set reports $::env(LAYOUT_OUT)/reports
  file mkdir $reports
  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {capacitance slew input_pin net} -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.rpt
  if {[info procs tool_reports] ne ""} {
    tool_reports $stage
  }

  # CONGESTION
  # A trial global route only measures the overflow; it is not kept.
  set overflow [global_route_overflow -allow_congestion -verbose]
  estimate_parasitics -placement
  write_summary $stage [list overflow $overflow]
}

# Figures of a stage for the runs table, in the timer's unit (the second)
# turned into ps, with extra words as further pairs. A stage whose wires the
# timer does not see as they stand leaves the slack out (timed 0).
proc write_summary {stage {extra {}} {timed 1}} {
  set summary [open $::env(LAYOUT_OUT)/reports/$stage.rpt w]
  if {$timed} {
    puts $summary "wns_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
    puts $summary "tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"
    puts $summary "hold_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
  }
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  puts $summary "cells $cells"
  puts $summary "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
  puts $summary "cell_area_um2 [format %.1f $area]"
  foreach {key value} $extra {
    puts $summary "$key $value"
  }
  close $summary
}

# Global route with its total overflow as the result, read from the router's
# final congestion table
proc global_route_overflow {args} {
  tee -quiet -variable ::grt_messages [list global_route {*}$args]
  puts -nonewline $::grt_messages
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $::grt_messages -> overflow]} {
    error "global route printed no congestion table"
  }
  return $overflow
}

# Markers in a router's violation report
proc route_violations {path} {
  if {![file exists $path]} {
    error "no violation report $path"
  }
  set handle [open $path]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# Setup and hold paths of both modes, each read as sign-off reads it. A
# load that the SDC sets after the parasitics is timed wrongly until they
# are read again, so the given SPEF is read after each SDC.
proc report_modes {stage {spef ""}} {
  global level_corners
  set reports $::env(LAYOUT_OUT)/reports
  foreach mode {shift func} {
    read_mode_sdc $mode
    if {$spef ne ""} {
      foreach corner $level_corners {
        read_spef -corner $corner $spef
      }
    }
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
      -fields {capacitance slew input_pin net} -digits 1 > $reports/${stage}_${mode}_setup.rpt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
      -digits 1 > $reports/${stage}_${mode}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_${mode}_drv.rpt
    set slack [open $reports/${stage}_${mode}_slack.rpt w]
    puts $slack "wns_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
    puts $slack "hold_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
    close $slack
  }
  if {[info procs tool_reports] ne ""} {
    tool_reports $stage
  }
}

# The corners of a level and any extra ones, with the slice's views at the
# top; the list read stays in level_corners
proc read_level_corners {{extra {}}} {
  global timing_corners level_corners
  set level_corners [concat $timing_corners $extra]
  set blocks {}
  if {[info exists ::slice_master]} {
    foreach corner $level_corners {
      dict set blocks $corner $::env(LAYOUT_SLICE_VIEWS)/${::slice_master}_$corner.lib
    }
  }
  read_kit_corners $level_corners $blocks
}

# PORT BUFFERS
# A port that switches and meets logic gets a buffer of its own next to its
# pin. An input meets logic when it has several loads or one that is neither
# a buffer nor an inverter, an output when its net has other loads or its
# driver is neither. A register counts as logic, as at sign-off, so an input
# that only feeds a flop's D pin gets a buffer too.
proc clock_port_names {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

proc is_bare_port {bterm} {
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] > 1} {
    return 1
  }
  set lib_cell [lindex [get_lib_cells -quiet */[[[[lindex $iterms 0] getInst] getMaster] getName]] 0]
  return [expr {$lib_cell eq "" || !([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])}]
}

# Ports that switch and drive or are driven by something, clocks left out
proc signal_ports {} {
  set clock_ports [clock_port_names]
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports
        || [llength [$net getITerms]] == 0} {
      continue
    }
    lappend ports $bterm
  }
  return $ports
}

# Puts a new buffer between a port and its net and returns it. Inputs feed
# all their loads through it, outputs take their driver through it.
proc insert_port_buffer {bterm master} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst port_buffer_$index] ne "NULL" || [$block findNet port_buffer_$index] ne "NULL"} {
    incr index
  }
  set name port_buffer_$index
  set net [$bterm getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set new_net [odb::dbNet_create $block $name]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $new_net
    }
  } else {
    $bterm connect $new_net
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new_net
  return $inst
}

proc buffer_bare_ports {master} {
  set count 0
  foreach bterm [signal_ports] {
    if {![is_bare_port $bterm]} {
      continue
    }
    set box [$bterm getBBox]
    set inst [insert_port_buffer $bterm $master]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    incr count
  }
  return $count
}

# A port that stands behind a buffer fixed there already
proc has_fixed_buffer {bterm} {
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    return 0
  }
  set inst [[lindex $iterms 0] getInst]
  return [expr {[string match port_buffer_* [$inst getName]] && [$inst isFixed]}]
}

# FIXED PORT BUFFERS
# Every signal port, bare or not, gets a buffer fixed on the free run of
# sites nearest its pin, padded by the sites given, so that the load seen
# at the pin is that buffer's whatever placement and repair do later. The
# buffer and the wire between it and the port are dont-touch. Ports that
# match a pattern in skip are left for a later call. Returns the count.
proc fix_port_buffers {master padding {skip {}}} {
  set block [ord::get_db_block]
  set master_db [[ord::get_db] findMaster $master]
  set width [$master_db getWidth]
  set height [$master_db getHeight]

  # Free runs of each row, between the cells already fixed there
  set occupied {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] $site [$row getOrient]]
  }

  set count 0
  foreach bterm [signal_ports] {
    set name [$bterm getName]
    set skipped [has_fixed_buffer $bterm]
    foreach pattern $skip {
      if {[string match $pattern $name]} {
        set skipped 1
      }
    }
    if {$skipped} {
      continue
    }
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    set best {}
    foreach row $rows {
      lassign $row row_y row_lx row_ux site orient
      set reach_y [expr {abs($row_y + $height / 2 - $pin_y)}]
      if {$best ne "" && $reach_y >= [lindex $best 0]} {
        continue
      }
      set taken {}
      if {[dict exists $occupied $row_y]} {
        set taken [lsort -integer -index 0 [dict get $occupied $row_y]]
      }
      set free_lx $row_lx
      foreach span [concat $taken [list [list $row_ux $row_ux]]] {
        lassign $span span_lx span_ux
        set gap_lx [expr {$free_lx + $padding * $site}]
        set gap_ux [expr {min($span_lx, $row_ux) - $padding * $site - $width}]
        set free_lx [expr {max($free_lx, $span_ux)}]
        if {$gap_ux < $gap_lx} {
          continue
        }
        set x [expr {min(max($pin_x - $width / 2, $gap_lx), $gap_ux)}]
        set x [expr {$row_lx + (($x - $row_lx + $site - 1) / $site) * $site}]
        if {$x > $gap_ux} {
          set x [expr {$row_lx + (($x - $row_lx) / $site - 1) * $site}]
        }
        if {$x < $gap_lx || $x > $gap_ux} {
          continue
        }
        set reach [expr {abs($x + $width / 2 - $pin_x) + $reach_y}]
        if {$best eq "" || $reach < [lindex $best 0]} {
          set best [list $reach $x $row_y $orient]
        }
      }
    }
    if {$best eq ""} {
      error "no free site for the buffer of $name"
    }

    lassign $best reach x y orient
    set inst [insert_port_buffer $bterm $master]
    $inst setOrient $orient
    $inst setLocation $x $y
    # FIRM is written to DEF as FIXED
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    [$bterm getNet] setDoNotTouch 1
    dict lappend occupied $y [list $x [expr {$x + $width}]]
    incr count
  }
  return $count
}

# TEST CONTROLS
# The router's timer gives a net that case analysis holds constant no slew,
# while sign-off times its slew all the same: an INVx1 that placement repair
# hung on a scan enable branch read 0 ps here and 334 ps at sign-off
# (portbuf-01). Slew and load are therefore counted and repaired with the
# functional mode's test controls free, at placement and in the ECO.
proc test_controls {state} {
  global test_control_ports
  set ports [get_ports $test_control_ports]
  if {$state eq "free"} {
    unset_case_analysis $ports
  } else {
    set_case_analysis 0 $ports
  }
}
