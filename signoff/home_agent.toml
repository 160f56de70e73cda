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
hold = { scan_en = 0, test_mode = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement, which rewires the slices' scan inputs; with scan_en low the slices ignore them"

# Each slice counts at 64.0 mW: the release 1.1 slice's own workload power,
# 63.58 mW in its power check of run integ-03, rounded up to the half
# milliwatt (63.28 mW in release 1.0). The feed points under the pads are
# generated into signoff/home_agent_power.toml.
[power]
macro_mw.ha_slice = 64.0

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain leaves a slice, inserted by the stitching stage, or crosses between leaf nets of the clock tree with its shift hold slack under the repair margin, inserted behind the tree"

[[allow]]
what = "constant_output"
names = ["link_rsp_hdr[22]", "link_rsp_hdr[23]", "link_rsp_hdr[24]", "link_rsp_hdr[25]", "link_rsp_hdr[26]", "link_rsp_hdr[27]", "link_rsp_hdr[28]", "link_rsp_hdr[29]", "link_rsp_hdr[30]", "link_rsp_hdr[31]"]
reason = "reserved bits 31:22 of the response header, zero by the specification"

[[allow]]
what = "unread_input"
names = ["link_req_hdr[1]", "link_req_hdr[2]", "link_req_hdr[3]", "link_req_hdr[4]", "link_req_hdr[5]", "link_req_hdr[6]", "link_req_hdr[7]", "link_req_hdr[24]", "link_req_hdr[25]", "link_req_hdr[26]", "link_req_hdr[27]", "link_req_hdr[28]", "link_req_hdr[29]", "link_req_hdr[64]", "link_req_hdr[65]", "link_req_hdr[66]", "link_req_hdr[67]", "link_req_hdr[68]", "link_req_hdr[69]", "link_req_hdr[70]", "link_req_hdr[71]", "link_req_hdr[72]", "link_req_hdr[73]", "link_req_hdr[74]", "link_req_hdr[75]", "link_req_hdr[76]", "link_req_hdr[77]", "link_req_hdr[78]", "link_req_hdr[79]", "link_req_hdr[80]", "link_req_hdr[81]", "link_req_hdr[82]", "link_req_hdr[83]", "link_req_hdr[84]", "link_req_hdr[85]", "link_req_hdr[86]", "link_req_hdr[87]", "link_req_hdr[88]", "link_req_hdr[89]", "link_req_hdr[90]", "link_req_hdr[91]", "link_req_hdr[92]", "link_req_hdr[93]", "link_req_hdr[94]", "link_req_hdr[95]"]
reason = "reserved header bits 7:1 and 95:64 and byte-address bits 5:0 (header bits 29:24), which the specification ignores"

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_core_reset.u_sync.first_stage"]
reason = "core reset pin into its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["ring_rst_n"]
to = ["u_ring_reset.u_sync.first_stage"]
reason = "ring reset pin into its two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_core_reset.stage_n", "u_ring_reset.stage_n"]
reason = "the test_mode bypass around each reset synchronizer, which carries the pin only with test_mode high; test_mode is held low in functional use"

[[crossing]]
scheme = "synchroniser"
from = ["u_slice*.init_done", "u_core_reset.reset_n[11]"]
reason = "each slice's clear-walk flag and the core reset copy that the ring node reads as core running, each into a two-flop synchronizer in the top's ring node"
