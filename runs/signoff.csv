name,figure,value
dwp_channel,bench_pixels_per_cycle,0.921
dwp_channel,cell_area_um2,5841.68
dwp_channel,core_area_um2,23422.6
dwp_channel,die_area_um2,24089.1
dwp_channel,excepted_endpoints,0
dwp_channel,exceptions,12
dwp_channel,hold_slack_ns,0.009225
dwp_channel,period_ns,1
dwp_channel,power_mw,46.9959
dwp_channel,setup_slack_ns,0.028459
dwp_channel,synth_cells,34282
dwp_channel,timed_endpoints,61100
dwp_channel,wire_length_um,256921
