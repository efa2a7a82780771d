# Channel partition, for synthesis and layout (ps, fF)

set channel_period 1000
set channel_setup_uncertainty 30
source constraints/dwp_channel_clock.sdc

# scan_en and bist_mode are left free here, so that one run times the functional, capture and
# BIST paths at speed and repairs hold on the shift paths too; each signoff mode holds them by
# case analysis.
#
# test_mode selects a mode and never changes within one: every mode file holds it by case
# analysis (0 in func and bist, 1 in shift and capture), so no timed path starts at it. Timed
# against the port budget here, it had repair buffer the SRAM enables and addresses, which it
# blocks, for a change that never happens at speed, once the SRAM pins came 20 ps early.
set_false_path -from [get_ports test_mode]

set channel_port_budget 500
source constraints/dwp_channel_ports.sdc
