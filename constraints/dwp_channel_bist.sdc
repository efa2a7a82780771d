# Channel partition, at-speed memory BIST mode (ps, fF)

set channel_period 1000
set channel_setup_uncertainty 30
source constraints/dwp_channel_clock.sdc

# BIST: test_mode is low so the collars can enable the SRAMs.
set_case_analysis 0 [get_ports test_mode]
# BIST: the flops take D.
set_case_analysis 0 [get_ports scan_en]
# BIST: the collars own the SRAM ports, every register gate is forced open and each SRAM
# gate follows its collar.
set_case_analysis 1 [get_ports bist_mode]

set channel_port_budget 500
source constraints/dwp_channel_ports.sdc
