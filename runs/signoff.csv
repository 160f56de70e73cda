name,figure,value
ha_slice,bench_slice_cycles_per_line,6.6
ha_slice,bench_tracker_entries,15
ha_slice,cell_area_um2,5371.2
ha_slice,core_area_um2,12448.7
ha_slice,die_area_um2,12577
ha_slice,excepted_endpoints,420
ha_slice,exceptions,6
ha_slice,hold_slack_ns,0.007214
ha_slice,max_delays_ns,1.111
ha_slice,period_ns,1.111
ha_slice,power_mw,63.8775
ha_slice,setup_slack_ns,0.004875
ha_slice,synth_cells,24314
ha_slice,timed_endpoints,35108
ha_slice,wire_length_um,389063
home_agent,bench_slice_cycles_per_line,6.6
home_agent,bench_tracker_entries,15
home_agent,cell_area_um2,5871.69
home_agent,core_area_um2,145799
home_agent,die_area_um2,147555
home_agent,excepted_endpoints,56
home_agent,exceptions,8
home_agent,hold_slack_ns,0.001404
home_agent,max_delays_ns,11.111
home_agent,period_ns,1.111
home_agent,power_mw,521.299
home_agent,setup_slack_ns,0.008255
home_agent,slice_line_interval_ratio,1.03125
home_agent,synth_cells,15881
home_agent,timed_endpoints,39320
home_agent,wire_length_um,773033
