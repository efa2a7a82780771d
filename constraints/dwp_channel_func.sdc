# Channel partition, functional mode (ps, fF)

set channel_period 1000
set channel_setup_uncertainty 30
source constraints/dwp_channel_clock.sdc

# Functional mode: no scan, no BIST run; the SRAMs belong to the datapath.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: the flops take D and the stage gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the BIST collars pass the functional ports through.
set_case_analysis 0 [get_ports bist_mode]

set channel_port_budget 500
source constraints/dwp_channel_ports.sdc
