set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set folder $::env(HANDOFF_FOLDER)

proc fail {message} {
  puts "handoff_view FAIL: $message"
  exit 1
}

# One view a session, as another team's timer would read it
sta::redirect_string_begin
set status [catch {read_liberty $folder/${level}_$corner.lib} error]
set messages [sta::redirect_string_end]
if {$status} {
  fail "${level}_$corner.lib does not read: $error"
}
set problems [regexp -all -inline -line {^.*(Warning|Error).*$} $messages]
if {[llength $problems] > 0} {
  fail "${level}_$corner.lib gives [llength $problems] warnings or errors, such as [lindex $problems 0]"
}
set cell [get_lib_cells -quiet ${level}_$corner/$level]
if {$cell eq ""} {
  fail "${level}_$corner.lib holds no cell $level"
}

# PINS AGAINST THE ABSTRACT
# The view lists each bus and its bits, the LEF only the bits.
set handle [open $folder/$level.lef]
set lef_pins {}
foreach {line name} [regexp -all -inline -line {^\s*PIN\s+(\S+)} [read $handle]] {
  if {$name ni {VDD VSS}} {
    lappend lef_pins $name
  }
}
close $handle
set view_pins [lmap pin [get_lib_pins ${level}_$corner/$level/*] {get_name $pin}]
set missing [lmap name $lef_pins {if {$name in $view_pins} continue; set name}]
set extra {}
foreach name $view_pins {
  if {$name ni $lef_pins && [lsearch -glob $lef_pins "$name\\\[*"] < 0} {
    lappend extra $name
  }
}
if {[llength $missing] + [llength $extra] > 0} {
  fail "${level}_$corner.lib lacks [llength $missing] LEF pins ([lrange $missing 0 2]) and has [llength $extra] pins that the LEF lacks ([lrange $extra 0 2])"
}
puts "handoff_view PASS: ${level}_$corner.lib reads without a warning and has the LEF's [llength $lef_pins] signal pins"
