kind = "block"
kit = "asap7"
cells = 24000                      # twice the top's own 12,000-cell estimate

[limits]
ir_drop_pct = 2.5                  # the top's share of the 3% drop; each slice has 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "mf_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "cl_*"
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

# One slice saturated with recall-free reads: the line interval times the
# entry count, over the 96-cycle fabric round trip.
[[goal]]
figure = "slice_line_interval_ratio"
value = "bench_slice_cycles_per_line * bench_tracker_entries / 96"
max = 1.05

# Outline at RTL freeze: 271.62 x 543.24 um, the 2:1 rectangle that the
# slices' 53% starting utilization gives with the west column, strips and
# channels.
[[goal]]
figure = "die_area_um2"
max = 147555
