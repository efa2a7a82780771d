name,figure,value
dwp_channel,bench_pixels_per_cycle,0.921
dwp_channel,cell_area_um2,5867.17
dwp_channel,core_area_um2,23422.6
dwp_channel,die_area_um2,24089.1
dwp_channel,excepted_endpoints,0
dwp_channel,exceptions,12
dwp_channel,hold_slack_ns,0.012213
dwp_channel,period_ns,1
dwp_channel,power_mw,46.9917
dwp_channel,setup_slack_ns,0.030919
dwp_channel,synth_cells,34282
dwp_channel,timed_endpoints,61100
dwp_channel,wire_length_um,256934
dwp_top,bench_bist_cycles,5220
dwp_top,bench_pixels_per_cycle,0.864
dwp_top,cell_area_um2,2021.63
dwp_top,core_area_um2,38257.9
dwp_top,die_area_um2,252505
dwp_top,excepted_endpoints,1586
dwp_top,exceptions,22
dwp_top,hold_slack_ns,0.009493
dwp_top,max_delays_ns,11
dwp_top,period_ns,1
dwp_top,power_mw,384.891
dwp_top,setup_slack_ns,0
dwp_top,synth_cells,7713
dwp_top,timed_endpoints,25436
dwp_top,wire_length_um,633087
