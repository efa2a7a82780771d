# The top's power and static drop on the requirements' basis: each partition at its own run's
# power (39.43 mW, so-ch-9) plus the 2.32 mW by which its gated mesh SRAM falls short of the
# stated 2.5 mW; its other SRAMs draw more than their stated figures. A hardened block's power
# given here replaces its own run's, so the sum is given. Run with --only power,ir.
include = "signoff/dwp_top.toml"

[power]
macro_mw.dwp_channel = 41.75
