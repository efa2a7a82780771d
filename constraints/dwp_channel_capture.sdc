# Channel partition, at-speed scan capture mode (ps, fF)

set channel_period 1000
set channel_setup_uncertainty 30
source constraints/dwp_channel_clock.sdc

# Scan capture: test_mode still blocks every SRAM enable.
set_case_analysis 1 [get_ports test_mode]
# Scan capture: the flops take D for the launch and capture pulses.
set_case_analysis 0 [get_ports scan_en]
# Scan capture: BIST is idle and the collars pass the functional ports through.
set_case_analysis 0 [get_ports bist_mode]

set channel_port_budget 500
source constraints/dwp_channel_ports.sdc
