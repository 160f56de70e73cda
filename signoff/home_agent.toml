include = ["signoff/home_agent.limits.toml", "signoff/home_agent_power.toml"]
design = "designs/home_agent.json"
patience = 4

# Layout folder, so that a trial layout can be judged with -D layout=FOLDER
[vars]
layout = "build/layout"

[files]
synth = "build/synth/home_agent/home_agent.v"
def = "$layout/home_agent/final.def"
gds = "$layout/home_agent/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/home_agent.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/home_agent.sdc"]

# Ports that the specification gives no budget. Scan ports take 40% of
# their clock's period from the tester; the resets and test controls are
# asynchronous or static, so they carry no input delay of their own.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "ring_clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "ha_slice"
lef = "$layout/ha_slice/views/ha_slice.lef"
gds = "$layout/ha_slice/final.gds"
lib = { slow = "$layout/ha_slice/views/ha_slice_SS.lib", typical = "$layout/ha_slice/views/ha_slice_TT.lib", fast = "$layout/ha_slice/views/ha_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Each slice counts at its own workload power, 63.5 mW on the slice of run
# layout-31, because the top took no figure from the slice's own power run,
# which has not passed whole. The feed points under the pads are generated
# into signoff/home_agent_power.toml.
[power]
macro_mw.ha_slice = 63.5
