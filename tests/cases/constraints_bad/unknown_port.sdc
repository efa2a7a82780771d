# Bad constraints for the constraint check: a register input under a name the channel lacks
set channel_period 1000
set channel_setup_uncertainty 30
source constraints/dwp_channel_clock.sdc
set_input_delay -clock clk -max 500 [get_ports {cfg_request}]
