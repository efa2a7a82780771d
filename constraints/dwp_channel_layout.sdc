# Channel partition, for synthesis and layout (ps, fF)

set channel_period 1000
set channel_setup_uncertainty 30
source constraints/dwp_channel_clock.sdc

# test_mode, scan_en and bist_mode are left free here, so that one run times the functional,
# capture and BIST paths at speed and repairs hold on the shift paths too; each signoff mode
# holds them by case analysis.

set channel_port_budget 500
source constraints/dwp_channel_ports.sdc
