# Channel partition: implementation side of the sign-off configuration
include = "signoff/dwp_channel.limits.toml"
design = "designs/dwp_channel.json"

[files]
synth = "build/flow_channel/synth/dwp_channel.v"
def = "build/flow_channel/final.def"
gds = "build/flow_channel/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dwp_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dwp_channel_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dwp_channel_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dwp_channel_bist.sdc"]

# Port budgets of the partition: half the period on each side of the hub's register stage,
# as constraints/dwp_channel_ports.sdc derives them.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in layout; the RTL ties scan_out low"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[allow]]
what = "constant_output"
names = ["wr_addr[0]", "wr_addr[1]", "wr_addr[2]", "wr_addr[3]"]
reason = "output writes are 16-byte aligned by the interface, so the low four address bits are zero"
