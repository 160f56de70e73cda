# OPTIONS
# Options of laypnr's own, by flow step. Without -max_skew its tree builder
# spends skew on timing; the slew aims are at SS.
dict set tool_options clock_tree {-max_slew 45 -max_skew 30}
dict set tool_options macro_clock_tree {-max_slew 60 -max_skew 10}
# Its hold repair otherwise pads ends that meet the margin narrowly, and
# did so on about 2,000 slice ends a run on global routes.
dict set tool_options global_route_hold {-hold_missed_only}
# The same after the ECO route, where one end at 4.4 ps under a 5 ps margin
# otherwise brought 619 buffers on the top's routed database (eco-hold-01)
dict set tool_options eco_route_hold {-hold_missed_only}

# REPORTS
# Failing paths sorted by cause (logic, wire or skew)
proc tool_reports {stage} {
  report_failing_paths -max_count 30 > $::env(LAYOUT_OUT)/reports/${stage}_failing.rpt
}

# ROUTING
# Nets kept to a range of layers (such as M6-M7), except on the way into
# their pins
proc tool_route_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Nets held to a greatest length (net name and um), which the routers take
# first and give way last
proc tool_hold_lengths {lengths} {
  dict for {net length} $lengths {
    set_net_routing -max_length $length [get_nets $net]
  }
}
