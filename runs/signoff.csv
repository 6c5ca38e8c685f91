name,figure,value
rbc_lane,bench_cycles,2389
rbc_lane,bench_pixels_per_cycle,15.769
rbc_lane,cell_area_um2,1154.72
rbc_lane,core_area_um2,6070.32
rbc_lane,die_area_um2,6415.2
rbc_lane,excepted_endpoints,0
rbc_lane,exceptions,2
rbc_lane,hold_slack_ns,0.012353
rbc_lane,period_ns,0.943
rbc_lane,power_mw,62.8838
rbc_lane,setup_slack_ns,0.092878
rbc_lane,synth_cells,5987
rbc_lane,timed_endpoints,8720
rbc_lane,wire_length_um,76004.3
