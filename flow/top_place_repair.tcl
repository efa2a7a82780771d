# Setup repair after placement, before legalisation, with wires estimated from the placement

estimate_parasitics -placement
repair_timing -setup -verbose
report_worst_slack -max -digits 1
