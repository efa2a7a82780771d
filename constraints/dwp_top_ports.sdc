# Top level: port budgets, drivers and loads (ps, fF)

# The mode file sets top_axi_budget, top_ahb_budget, top_tap_budget and top_test_budget.
# Every budget counts from the mean clock arrival at the top's own registers.

set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set engine [at_mean_arrival clk]
set bus [at_mean_arrival hclk]
set tap [at_mean_arrival tck]

# AXI4 master
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast
  axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*]}]
set_input_delay {*}$engine -max $top_axi_budget $axi_inputs
set_input_delay {*}$engine -min 0 $axi_inputs
set axi_outputs [get_ports {axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] axi_arburst[*]
  axi_rready axi_awvalid axi_awaddr[*] axi_awid[*] axi_awlen[*] axi_awsize[*] axi_awburst[*]
  axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready}]
set_output_delay {*}$engine -max $top_axi_budget $axi_outputs
set_output_delay {*}$engine -min 0 $axi_outputs

# AHB-Lite slave and interrupt; hresetn is synchronous to hclk by the protocol
set ahb_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
  ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$bus -max $top_ahb_budget $ahb_inputs
set_input_delay {*}$bus -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_output_delay {*}$bus -max $top_ahb_budget $ahb_outputs
set_output_delay {*}$bus -min 0 $ahb_outputs

# TAP; tap_tdo leaves on the falling edge and is taken on the next rising one
set tap_inputs [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap -max $top_tap_budget $tap_inputs
set_input_delay {*}$tap -min 0 $tap_inputs
set tap_outputs [get_ports {tap_tdo tap_tdo_en}]
set_output_delay {*}$tap -max $top_tap_budget $tap_outputs
set_output_delay {*}$tap -min 0 $tap_outputs

# test
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$engine -max $top_test_budget $test_inputs
set_input_delay {*}$engine -min 0 $test_inputs
set_output_delay {*}$engine -max $top_test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$engine -min 0 [get_ports {scan_out[*]}]

# asynchronous resets
# rst_n asserts at once at the reset synchronizer and is released through it, and in the test
# modes it passes the synchronizer's bypass to the engine reset register and the AXI valid gates.
# Its wire is bounded to one engine period of the mode. The bound ignores clock latency at both
# ends, so the port's delay takes no reference pin, whose latency would count at the start only.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $top_clk_period
# No clock launches it, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]
# tap_trst_n clears the TAP controller, its instruction register and the BIST request flop at
# once, with TCK stopped too. Its wire is bounded like rst_n's, and its delay has no reference
# pin for the same reason.
set_input_delay -clock tck 0 [get_ports tap_trst_n]
set_max_delay -ignore_clock_latency -from [get_ports tap_trst_n] $top_clk_period
# No clock launches it, so it has no hold check.
set_false_path -hold -from [get_ports tap_trst_n]
