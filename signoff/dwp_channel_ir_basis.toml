# The channel's power and static drop on the requirements' basis: every SRAM at no less than its
# stated power (2.5 mW for a 256x64, 0.8 mW for the 32x46). Gated, the mesh SRAM draws 0.18 mW
# by its Liberty view in the workload (runs so-ch-7 and so-ch-9), 2.32 mW short. A macro's addition applies to
# every instance of it, so the nine 256x64 macros all get it, and the drop this gives is an
# upper bound: the banks already draw 2.64 mW each. Run with --only power,ir.
include = "signoff/dwp_channel.toml"
name = "dwp_channel-ir-basis"

[power]
macro_mw.fakeram_256x64 = 2.32
