# Channel partition, release 1.4: ECO 1 on release 1.3's routed channel (the specification,
# section Engineering change orders). The bench, equivalence and mutants run on the patched copy
# of the sources that flow/eco.mk makes; the layout is the ECO stage's database.
include = "signoff/dwp_channel.limits.toml"
design = "$source/designs/dwp_channel.json"

[vars]
source = "build/eco1/source"

[files]
synth = "build/eco1/synth/dwp_channel.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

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

# Only the metal and via layers change: the ECO joins spare cells that release 1.3 placed.
[frozen]
start = "build/flow_channel/final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "ECO 1 is a metal-only change on release 1.3's routed channel"

# the ECO's own targets (the specification, section Engineering change orders)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"            # the plan's eight: five nets with pins changed, three new
max = 8
