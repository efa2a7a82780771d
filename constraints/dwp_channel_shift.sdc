# Channel partition, scan shift mode (ps, fF)

set channel_period 10000
set channel_setup_uncertainty 300
source constraints/dwp_channel_clock.sdc

# Scan shift: test_mode blocks every SRAM enable, so the tester can shift freely.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every flop takes SI and every stage gate is open.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: BIST is idle and the collars pass the functional ports through.
set_case_analysis 0 [get_ports bist_mode]

set channel_port_budget 3000
source constraints/dwp_channel_ports.sdc
