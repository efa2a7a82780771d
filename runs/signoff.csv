name,figure,value
dwp_channel,bench_pixels_per_cycle,0.921
dwp_channel,cell_area_um2,5869.22
dwp_channel,core_area_um2,24114
dwp_channel,die_area_um2,24789.8
dwp_channel,excepted_endpoints,0
dwp_channel,exceptions,12
dwp_channel,hold_slack_ns,0.010965
dwp_channel,period_ns,1
dwp_channel,power_mw,47.0693
dwp_channel,setup_slack_ns,0.023235
dwp_channel,synth_cells,34282
dwp_channel,timed_endpoints,61100
dwp_channel,wire_length_um,257797
