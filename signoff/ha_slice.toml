include = ["signoff/ha_slice.limits.toml", "signoff/ha_slice_power.toml"]
design = "designs/ha_slice.json"

# Layout folder, so that a trial layout can be judged with -D layout=FOLDER
[vars]
layout = "build/layout"

[files]
synth = "build/synth/ha_slice/ha_slice.v"
def = "$layout/ha_slice/final.def"
gds = "$layout/ha_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ha_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ha_slice.sdc"]

# Port budgets of the slice, its share of each boundary cycle as the
# constraints derive it: 620 ps outside for the fabric ports behind the east
# strip, 6.9 ns for ring-clock ports, and 778 ps for every other port, which
# meets a top register. Hold counts 25 ps of the top register's launch and
# wire, and the fabric and core scan inputs may come 9 ps before the slice's
# mean clock arrival.
[[timing.port]]
name = "mf_*"
input_ns = [-0.009, 0.62]
output_ns = [0.0, 0.62]

[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 6.9]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 6.9]

[[timing.port]]
name = "ring_rst_n"
input_ns = [0.0, 6.9]

[[timing.port]]
name = "scan_in[8]"
input_ns = [0.0, 6.9]

[[timing.port]]
name = "scan_out[8]"
output_ns = [0.0, 6.9]

[[timing.port]]
name = "scan_in*"
input_ns = [-0.009, 0.778]

[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "ring_clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "*"
input_ns = [0.025, 0.778]
output_ns = [0.0, 0.778]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# The slice's own bench drives it at its ports and holds it to the response
# offer rhythm that the top's merge relies on, which the top bench cannot see.
[[extra_bench]]
top = "ha_slice_tb"
files = ["tb/ha_slice_tb.sv"]
plusargs = ["+test=offers"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain crosses between leaf nets of the clock tree and its shift hold slack was under the repair margin, inserted behind the tree"

# CLOCK CROSSINGS
# The ring node and the core's configuration unit meet through two request
# and acknowledge handshakes (ring commands, core status), each bit into a
# two-flop synchronizer, with the data held still on the sending side. The
# core's side of the status handshake takes the ring node's reset through a
# synchronizer of its own.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.command_request", "u_ring_node.status_acknowledge", "u_config.command_acknowledge", "u_config.status_request"]
reason = "request and acknowledge of the two handshakes between the ring node and the configuration unit"

[[crossing]]
scheme = "synchroniser"
from = ["ring_reset_n"]
to = ["u_config.u_ring_reset_sync.first_stage"]
reason = "the ring node's reset into the core, where it resets the status handshake so that a core reset leaves that handshake running"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.command_data", "u_ring_node.command_index", "u_ring_node.command_op", "u_ring_node.command_stop"]
reason = "a ring command is held from its request until the acknowledgment, behind a gate that stays shut in a ring reset, and the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.command_result", "u_config.command_refused"]
reason = "a command's result is held from the acknowledgment until the ring node has taken it on the synchronized edge; its gates stay shut in a core reset, and the clear walk after the reset holds off the next command"

[[crossing]]
scheme = "qualified"
from = ["u_config.status_data"]
reason = "the status loads only while the request and the synchronized acknowledgment are both low, in a handshake that takes the ring node's reset and runs on through a core reset, so it is held from the request until the ring node has taken it"

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "slice number tied per instance at the top, constant after reset"
