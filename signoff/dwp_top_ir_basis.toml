# The top's power and static drop on the requirements' basis: each partition at its own run's
# power plus the 2.32 mW by which its gated mesh SRAM falls short of the stated 2.5 mW (run
# so-ch-7); its other SRAMs draw more than their stated figures. Run with --only power,ir.
include = "signoff/dwp_top.toml"

[power]
macro_mw.dwp_channel = 2.32
