# MODE
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  error "ha_slice.sdc: set SIGNOFF_MODE to func or shift"
}
if {$mode ni {func shift}} {
  error "ha_slice.sdc: unknown mode $mode"
}

# CLOCKS
if {$mode eq "func"} {
  create_clock -name clk -period 1111 [get_ports clk]
} else {
  create_clock -name clk -period 10000 [get_ports clk]
}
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
  # Scan enable is low in the functional mode and high while shifting
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
  } else {
    set_case_analysis 1 [get_ports scan_en]
  }
}

# PORT DRIVE AND LOAD
# Port views for the top are written with SDC_PORT_DRIVERS 0, since a driving
# cell on the clock port would be counted into every arc of the view.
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

# Outputs leave the slice with at most 200 ps of slew, so that the top's
# wire to its receivers still fits under the library's 320 ps. Without a
# limit, rsp_hdr[1] reached its top receivers at 397 ps.
set_max_transition 200 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only
foreach macro {fakeram_256x64 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# PORT BUDGETS
# Every slice input goes to a flop and every output comes from one, so a
# boundary path is a register and a port buffer in the slice and a register
# and wire outside it. Of the 1111 ps period less 33 ps uncertainty the
# slice keeps 300 ps (clock to output or setup, port buffer and up to 60 um
# of wire), and 778 ps go to the top's register, the up to 230 um of
# buffered wire in the west column, and the skew between the two levels.
# The fabric ports pass the east strip to the top's pins, whose 560 ps
# budget the slice takes over with 60 ps more for the strip's port buffer
# and wire. Ring neighbours are up to 460 um apart; of the 10 ns ring period
# the slice keeps 3000 ps.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set top_register 778
set fabric 620
set ring_neighbour 6900

# HOLD BUDGETS
# At FF the inputs that a top register launches reached the slice at least
# 39.6 ps after the mean clock arrival at the slice's registers, and the
# fabric and scan inputs, which the top counts from its own registers' mean,
# as early as 2.6 ps before it (flat timing of layout-39). Each budget keeps
# 6 ps for hold inside the slice reading worse flat than alone, and the top
# register's budget another 8 ps for changes to the top's tree.
set top_register_hold 25
set outside_hold -9

# CLK: CONTROL AND RESET
set inputs [get_ports {rst_n slice_id}]
set_input_delay {*}$core_outside -max $top_register $inputs
set_input_delay {*}$core_outside -min $top_register_hold $inputs
set outputs [get_ports init_done]
set_output_delay {*}$core_outside -max $top_register $outputs
set_output_delay {*}$core_outside -min 0 $outputs

# CLK: REQUEST BUS
set inputs [get_ports {req_valid req_beat req_write req_tag req_line req_data}]
set_input_delay {*}$core_outside -max $top_register $inputs
set_input_delay {*}$core_outside -min $top_register_hold $inputs
set outputs [get_ports req_credit]
set_output_delay {*}$core_outside -max $top_register $outputs
set_output_delay {*}$core_outside -min 0 $outputs

# CLK: RESPONSE
set inputs [get_ports rsp_grant]
set_input_delay {*}$core_outside -max $top_register $inputs
set_input_delay {*}$core_outside -min $top_register_hold $inputs
set outputs [get_ports {rsp_avail rsp_two rsp_valid rsp_hdr rsp_data}]
set_output_delay {*}$core_outside -max $top_register $outputs
set_output_delay {*}$core_outside -min 0 $outputs

# CLK: RECALL, ACKNOWLEDGMENT AND FILL
set inputs [get_ports {rcl_ready ack_valid ack_cluster ack_entry fill_valid fill_cluster fill_excl fill_line}]
set_input_delay {*}$core_outside -max $top_register $inputs
set_input_delay {*}$core_outside -min $top_register_hold $inputs
set outputs [get_ports {rcl_valid rcl_type rcl_dest rcl_line rcl_entry fill_credit}]
set_output_delay {*}$core_outside -max $top_register $outputs
set_output_delay {*}$core_outside -min 0 $outputs

# CLK: MEMORY FABRIC
set inputs [get_ports {mf_req_ready mf_rsp_valid mf_rsp_id mf_rsp_data mf_rsp_last mf_rsp_error}]
set_input_delay {*}$core_outside -max $fabric $inputs
set_input_delay {*}$core_outside -min $outside_hold $inputs
set outputs [get_ports {mf_req_valid mf_req_write mf_req_id mf_req_addr mf_req_data mf_req_last}]
set_output_delay {*}$core_outside -max $fabric $outputs
set_output_delay {*}$core_outside -min 0 $outputs

# CLK: TEST CONTROLS
if {$test_controls eq "free"} {
  set inputs [get_ports scan_en]
  set_input_delay {*}$core_outside -max $top_register $inputs
  set_input_delay {*}$core_outside -min 0 $inputs
}

# CLK: CORE SCAN CHAINS
set inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -max $top_register $inputs
set_input_delay {*}$core_outside -min $outside_hold $inputs
set outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -max $top_register $outputs
set_output_delay {*}$core_outside -min 0 $outputs

# RING_CLK: RING AND RING SCAN CHAIN
set inputs [get_ports {ring_rst_n ring_in_valid ring_in_data scan_in[8]}]
set_input_delay {*}$ring_outside -max $ring_neighbour $inputs
set_input_delay {*}$ring_outside -min 0 $inputs
set outputs [get_ports {ring_out_valid ring_out_data scan_out[8]}]
set_output_delay {*}$ring_outside -max $ring_neighbour $outputs
set_output_delay {*}$ring_outside -min 0 $outputs

# CROSSINGS
# Ring to core: configuration passes a synchronized request while its data
# is held still, so the bound keeps the data's skew within one core cycle
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Core to ring: status returns the same way, behind a synchronized acknowledge
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
