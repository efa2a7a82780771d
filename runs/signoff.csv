name,figure,value
dwp_channel,bench_pixels_per_cycle,0.921
dwp_channel,cell_area_um2,5832.15
dwp_channel,core_area_um2,23422.6
dwp_channel,die_area_um2,24089.1
dwp_channel,excepted_endpoints,0
dwp_channel,exceptions,11
dwp_channel,hold_slack_ns,0.006719
dwp_channel,period_ns,1
dwp_channel,power_mw,39.428
dwp_channel,setup_slack_ns,0.024496
dwp_channel,synth_cells,33784
dwp_channel,timed_endpoints,67032
dwp_channel,wire_length_um,258839
dwp_channel_eco1,bench_pixels_per_cycle,0.921
dwp_channel_eco1,cell_area_um2,5846.75
dwp_channel_eco1,core_area_um2,23422.6
dwp_channel_eco1,die_area_um2,24089.1
dwp_channel_eco1,excepted_endpoints,0
dwp_channel_eco1,exceptions,12
dwp_channel_eco1,hold_slack_ns,0.014075
dwp_channel_eco1,period_ns,1
dwp_channel_eco1,power_mw,39.4705
dwp_channel_eco1,setup_slack_ns,0.024754
dwp_channel_eco1,synth_cells,33923
dwp_channel_eco1,timed_endpoints,59762
dwp_channel_eco1,wire_length_um,252928
dwp_top,bench_bist_cycles,5220
dwp_top,bench_pixels_per_cycle,0.864
dwp_top,cell_area_um2,2043.33
dwp_top,core_area_um2,38257.9
dwp_top,die_area_um2,252505
dwp_top,excepted_endpoints,1580
dwp_top,exceptions,21
dwp_top,hold_slack_ns,0.007531
dwp_top,max_delays_ns,11
dwp_top,period_ns,1
dwp_top,power_mw,324.263
dwp_top,setup_slack_ns,0
dwp_top,synth_cells,7746
dwp_top,timed_endpoints,27648
dwp_top,wire_length_um,636200
dwp_top_eco1,bench_bist_cycles,5220
dwp_top_eco1,bench_pixels_per_cycle,0.864
dwp_top_eco1,cell_area_um2,1973.04
dwp_top_eco1,core_area_um2,38257.9
dwp_top_eco1,die_area_um2,252505
dwp_top_eco1,excepted_endpoints,1586
dwp_top_eco1,exceptions,22
dwp_top_eco1,hold_slack_ns,0.010094
dwp_top_eco1,max_delays_ns,11
dwp_top_eco1,period_ns,1
dwp_top_eco1,power_mw,324.202
dwp_top_eco1,setup_slack_ns,0
dwp_top_eco1,synth_cells,7773
dwp_top_eco1,timed_endpoints,25436
dwp_top_eco1,wire_length_um,642882
