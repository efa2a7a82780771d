# Bad constraints for the constraint check: the functional mode without the write port's output delays
set channel_period 1000
set channel_setup_uncertainty 30
source constraints/dwp_channel_clock.sdc
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_mode]
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_input_delay -clock clk -max 500 [all_inputs -no_clocks]
set_input_delay -clock clk -min 0 [all_inputs -no_clocks]
set outputs [get_ports {cfg_ack cfg_rdata[*] rdreq_valid rdreq_addr[*] rdreq_tag[*] irq busy bist_fail[*] scan_out[*]}]
set_output_delay -clock clk -max 500 $outputs
set_output_delay -clock clk -min 0 $outputs
