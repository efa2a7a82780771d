# Channel partition, scan shift mode (ps, fF)

set channel_period 10000
set channel_setup_uncertainty 300
source constraints/dwp_channel_clock.sdc

# Scan shift: test_mode blocks every SRAM enable, so the tester can shift freely.
set_case_analysis 1 [get_ports test_mode]
# scan_en is left free: it is high while the chains shift and falls ahead of the capture edge, so
# its path to every scan enable is timed here, to the next edge of this mode's clock, against the
# test budget below. The functional paths that it then opens are timed at this mode's period too.
# Scan shift: BIST is idle and the collars pass the functional ports through.
set_case_analysis 0 [get_ports bist_mode]

set channel_port_budget 3000
source constraints/dwp_channel_ports.sdc
