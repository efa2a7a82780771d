# Channel partition: port budgets, drivers and loads (ps, fF)

# Every data port has a register of the channel right behind the pin and a register of a
# spine hub at its other end. Across the spine the hub's flop takes about 100 ps from clock
# to output at SS (DFFHQNx2, RVT). The ports take the middle half of the 162 um spine edge, so
# from a hub in the gap beside a partition the farthest pin lies about 155 um away (three
# quarters of the edge, plus half the 48 um spine), about 110 ps with two repeaters: the
# outside needs about 220 ps with derates, and the hub's setup and wire are less on the
# output side. Inside, the pin buffer, up to 150 um of wire to the register and its setup take
# about 130 ps. The 970 ps that the setup uncertainty leaves of the period are split at the
# pin: 500 ps outside, 470 ps inside, so both sides keep about twice what they need. Scan
# shift gives 30% of its period to the outside.
# The mode file sets channel_port_budget to 500 or 3000.

set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset
set_input_delay {*}$outside -max $channel_port_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# register access
set register_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max $channel_port_budget $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$outside -max $channel_port_budget $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# read requests
set_input_delay {*}$outside -max $channel_port_budget [get_ports rdreq_ready]
set_input_delay {*}$outside -min 0 [get_ports rdreq_ready]
set request_outputs [get_ports {rdreq_valid rdreq_addr[*] rdreq_tag[*]}]
set_output_delay {*}$outside -max $channel_port_budget $request_outputs
set_output_delay {*}$outside -min 0 $request_outputs

# read data
set response_inputs [get_ports {rdrsp_valid rdrsp_tag[*] rdrsp_last rdrsp_err rdrsp_data[*]}]
set_input_delay {*}$outside -max $channel_port_budget $response_inputs
set_input_delay {*}$outside -min 0 $response_inputs

# output writes
set write_inputs [get_ports {wr_ready wr_done wr_err}]
set_input_delay {*}$outside -max $channel_port_budget $write_inputs
set_input_delay {*}$outside -min 0 $write_inputs
set write_outputs [get_ports {wr_valid wr_addr[*] wr_data[*]}]
set_output_delay {*}$outside -max $channel_port_budget $write_outputs
set_output_delay {*}$outside -min 0 $write_outputs

# status
set_output_delay {*}$outside -max $channel_port_budget [get_ports {irq busy}]
set_output_delay {*}$outside -min 0 [get_ports {irq busy}]

# BIST
set bist_inputs [get_ports {bist_mode bist_cmd_valid bist_cmd_op[*] bist_cmd_addr[*] bist_cmd_bg}]
set_input_delay {*}$outside -max $channel_port_budget $bist_inputs
set_input_delay {*}$outside -min 0 $bist_inputs
set_output_delay {*}$outside -max $channel_port_budget [get_ports {bist_fail[*]}]
set_output_delay {*}$outside -min 0 [get_ports {bist_fail[*]}]

# test
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max $channel_port_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $channel_port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
