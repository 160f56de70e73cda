# MODE
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  error "home_agent.sdc: set SIGNOFF_MODE to func or shift"
}
if {$mode ni {func shift}} {
  error "home_agent.sdc: unknown mode $mode"
}

# CLOCKS
if {$mode eq "func"} {
  set core_period 1111
} else {
  set core_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# The layout flow may leave them free (SDC_TEST_CONTROLS free), so that hold
# repair also sees the shift paths. Sign-off holds them per mode.
set test_controls held
if {[info exists ::SDC_TEST_CONTROLS]} {
  set test_controls $::SDC_TEST_CONTROLS
} elseif {[info exists ::env(SDC_TEST_CONTROLS)]} {
  set test_controls $::env(SDC_TEST_CONTROLS)
}
if {$test_controls ni {held free}} {
  error "unknown SDC_TEST_CONTROLS $test_controls"
}
if {$test_controls eq "held"} {
  # Scan enable and test mode are low in the functional mode and high while shifting
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  } else {
    set_case_analysis 1 [get_ports {scan_en test_mode}]
  }
}

# PORT DRIVE AND LOAD
# Views are written with SDC_PORT_DRIVERS 0, since a driving cell on the
# clock port would be counted into every arc of a view.
set port_drivers 1
if {[info exists ::SDC_PORT_DRIVERS]} {
  set port_drivers $::SDC_PORT_DRIVERS
} elseif {[info exists ::env(SDC_PORT_DRIVERS)]} {
  set port_drivers $::env(SDC_PORT_DRIVERS)
}
if {$port_drivers} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
}
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only. They are seen here only where the slices
# are read as netlists, as in flat timing; their Liberty views are not.
foreach macro {fakeram_256x64 fakeregfile_64x64} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
  }
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
# Flat timing names the top register nearest the mean arrival of the top's
# own registers (port_reference, by clock), which is where sign-off of the
# top counts from. Across the flat block at_mean_arrival would also count the
# slices' registers.
if {[info exists ::port_reference] && [dict exists $::port_reference clk]} {
  set core_outside [list -clock clk -reference_pin [get_pins [dict get $::port_reference clk]]]
}
if {[info exists ::port_reference] && [dict exists $::port_reference ring_clk]} {
  set ring_outside [list -clock ring_clk -reference_pin [get_pins [dict get $::port_reference ring_clk]]]
}

# Scan ports sit on the south edge beside the ring and take the same 40% of
# their clock's period from the tester
set core_test [expr {round(0.4 * $core_period)}]
set ring_test 4000

# CLK: HOST LINK
set inputs [get_ports {link_req_valid link_req_hdr link_req_data link_rsp_ready}]
set_input_delay {*}$core_outside -max 450 $inputs
set_input_delay {*}$core_outside -min 0 $inputs
set outputs [get_ports {link_req_ready link_rsp_valid link_rsp_hdr link_rsp_data}]
set_output_delay {*}$core_outside -max 450 $outputs
set_output_delay {*}$core_outside -min 0 $outputs

# CLK: MEMORY FABRIC
set inputs [get_ports {mf_req_ready mf_rsp_valid mf_rsp_id mf_rsp_data mf_rsp_last mf_rsp_error}]
set_input_delay {*}$core_outside -max 560 $inputs
set_input_delay {*}$core_outside -min 0 $inputs
set outputs [get_ports {mf_req_valid mf_req_write mf_req_id mf_req_addr mf_req_data mf_req_last}]
set_output_delay {*}$core_outside -max 560 $outputs
set_output_delay {*}$core_outside -min 0 $outputs

# CLK: CLUSTER CHANNELS
set inputs [get_ports {cl_rcl_credit cl_ack_valid cl_ack_slice cl_ack_entry cl_fill_valid cl_fill_excl cl_fill_addr}]
set_input_delay {*}$core_outside -max 610 $inputs
set_input_delay {*}$core_outside -min 0 $inputs
set outputs [get_ports {cl_rcl_valid cl_rcl_type cl_rcl_addr cl_rcl_slice cl_rcl_entry cl_ack_credit cl_fill_credit}]
set_output_delay {*}$core_outside -max 610 $outputs
set_output_delay {*}$core_outside -min 0 $outputs

# CLK: TEST CONTROLS
if {$test_controls eq "free"} {
  set inputs [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_outside -max $core_test $inputs
  set_input_delay {*}$core_outside -min 0 $inputs
}

# CLK: CORE SCAN CHAINS
set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend chains "scan_in\[$chain\]"
}
set inputs [get_ports $chains]
set_input_delay {*}$core_outside -max $core_test $inputs
set_input_delay {*}$core_outside -min 0 $inputs
set outputs [get_ports [string map {scan_in scan_out} $chains]]
set_output_delay {*}$core_outside -max $core_test $outputs
set_output_delay {*}$core_outside -min 0 $outputs

# CLK: RESET PIN
# The core reset is asserted asynchronously and only enters the reset
# synchronizer (or its test bypass), so it is bounded to one core cycle
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# The pin has no hold relation to the clock
set_false_path -hold -from [get_ports rst_n]

# RING_CLK: RING
set inputs [get_ports {ring_in_valid ring_in_data}]
set_input_delay {*}$ring_outside -max 4000 $inputs
set_input_delay {*}$ring_outside -min 0 $inputs
set outputs [get_ports {ring_out_valid ring_out_data}]
set_output_delay {*}$ring_outside -max 4000 $outputs
set_output_delay {*}$ring_outside -min 0 $outputs

# RING_CLK: RING SCAN CHAINS
set inputs [get_ports {scan_in[16] scan_in[17]}]
set_input_delay {*}$ring_outside -max $ring_test $inputs
set_input_delay {*}$ring_outside -min 0 $inputs
set outputs [get_ports {scan_out[16] scan_out[17]}]
set_output_delay {*}$ring_outside -max $ring_test $outputs
set_output_delay {*}$ring_outside -min 0 $outputs

# RING_CLK: RESET PIN
# The ring reset enters its own synchronizer like the core reset, bounded to one ring cycle
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
# The pin has no hold relation to the clock
set_false_path -hold -from [get_ports ring_rst_n]

# CROSSINGS
# The top's only crossing carries the slices' status bits into the ring
# node. Configuration from the ring crosses inside each slice and is
# constrained there.
# Core to ring: each status bit is quasi-static and has its own
# synchronizer, so the bound only keeps the bits within one core cycle
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
