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
rbc_lane_b,bench_cycles,2389
rbc_lane_b,bench_pixels_per_cycle,15.769
rbc_lane_b,cell_area_um2,1212.62
rbc_lane_b,core_area_um2,6070.32
rbc_lane_b,die_area_um2,6415.2
rbc_lane_b,excepted_endpoints,0
rbc_lane_b,exceptions,2
rbc_lane_b,hold_slack_ns,0.014558
rbc_lane_b,period_ns,0.943
rbc_lane_b,power_mw,62.9912
rbc_lane_b,setup_slack_ns,0.085668
rbc_lane_b,synth_cells,6422
rbc_lane_b,timed_endpoints,8960
rbc_lane_b,wire_length_um,77378.6
rbc_lane_c,bench_cycles,2389
rbc_lane_c,bench_pixels_per_cycle,15.769
rbc_lane_c,cell_area_um2,1221.1
rbc_lane_c,core_area_um2,6070.32
rbc_lane_c,die_area_um2,6415.2
rbc_lane_c,excepted_endpoints,0
rbc_lane_c,exceptions,2
rbc_lane_c,hold_slack_ns,0.010088
rbc_lane_c,period_ns,0.943
rbc_lane_c,power_mw,42.88
rbc_lane_c,setup_slack_ns,0.086343
rbc_lane_c,synth_cells,6392
rbc_lane_c,timed_endpoints,8992
rbc_lane_c,wire_length_um,76629.5
rbc_lane_d,bench_cycles,2389
rbc_lane_d,bench_pixels_per_cycle,15.769
rbc_lane_d,cell_area_um2,1233.37
rbc_lane_d,core_area_um2,6070.32
rbc_lane_d,die_area_um2,6415.2
rbc_lane_d,excepted_endpoints,0
rbc_lane_d,exceptions,2
rbc_lane_d,hold_slack_ns,0.012728
rbc_lane_d,period_ns,0.8
rbc_lane_d,power_mw,50.5109
rbc_lane_d,setup_slack_ns,0.040126
rbc_lane_d,synth_cells,6423
rbc_lane_d,timed_endpoints,8992
rbc_lane_d,wire_length_um,79799.3
rbc_lane_e,bench_cycles,2389
rbc_lane_e,bench_pixels_per_cycle,15.769
rbc_lane_e,cell_area_um2,1258.41
rbc_lane_e,core_area_um2,6159.12
rbc_lane_e,die_area_um2,6628.88
rbc_lane_e,excepted_endpoints,0
rbc_lane_e,exceptions,2
rbc_lane_e,hold_slack_ns,0.012799
rbc_lane_e,period_ns,0.943
rbc_lane_e,power_mw,42.9519
rbc_lane_e,setup_slack_ns,0.077863
rbc_lane_e,synth_cells,6390
rbc_lane_e,timed_endpoints,8992
rbc_lane_e,wire_length_um,104560
rbc_lane_eco,bench_cycles,2389
rbc_lane_eco,bench_pixels_per_cycle,15.769
rbc_lane_eco,cell_area_um2,1210.37
rbc_lane_eco,core_area_um2,6070.32
rbc_lane_eco,die_area_um2,6415.2
rbc_lane_eco,excepted_endpoints,0
rbc_lane_eco,exceptions,2
rbc_lane_eco,hold_slack_ns,0.012864
rbc_lane_eco,period_ns,0.943
rbc_lane_eco,power_mw,62.9937
rbc_lane_eco,setup_slack_ns,0.04558
rbc_lane_eco,synth_cells,6422
rbc_lane_eco,timed_endpoints,8960
rbc_lane_eco,touched_pct,5.6833
rbc_lane_eco,wire_length_um,79449.7
rbc_lane_f,bench_cycles,2389
rbc_lane_f,bench_pixels_per_cycle,15.769
rbc_lane_f,cell_area_um2,1234.81
rbc_lane_f,core_area_um2,6070.32
rbc_lane_f,die_area_um2,6415.2
rbc_lane_f,excepted_endpoints,0
rbc_lane_f,exceptions,2
rbc_lane_f,hold_slack_ns,0.014597
rbc_lane_f,period_ns,0.943
rbc_lane_f,power_mw,42.8708
rbc_lane_f,setup_slack_ns,0.086917
rbc_lane_f,synth_cells,6392
rbc_lane_f,timed_endpoints,9016
rbc_lane_f,wire_length_um,77009.9
rbc_lane_g,bench_cycles,2389
rbc_lane_g,bench_pixels_per_cycle,15.769
rbc_lane_g,cell_area_um2,1234.81
rbc_lane_g,core_area_um2,6070.32
rbc_lane_g,die_area_um2,6415.2
rbc_lane_g,excepted_endpoints,0
rbc_lane_g,exceptions,2
rbc_lane_g,hold_slack_ns,0.014597
rbc_lane_g,period_ns,0.943
rbc_lane_g,power_mw,42.871
rbc_lane_g,setup_slack_ns,0.086918
rbc_lane_g,synth_cells,6420
rbc_lane_g,timed_endpoints,9016
rbc_lane_g,wire_length_um,77065.2
rbc_top,bench_cycles,5169
rbc_top,bench_lane_pixels_per_cycle,16
rbc_top,bench_pass_through_cycles,4
rbc_top,bench_pixels_per_cycle,62.119
rbc_top,cell_area_um2,1803.21
rbc_top,core_area_um2,46591.2
rbc_top,die_area_um2,48407.8
rbc_top,excepted_endpoints,496
rbc_top,exceptions,14
rbc_top,hold_slack_ns,0.012217
rbc_top,lane_throughput_ratio,0.970609
rbc_top,max_delays_ns,0.943
rbc_top,period_ns,0.943
rbc_top,power_mw,281.782
rbc_top,setup_slack_ns,0.050754
rbc_top,synth_cells,7118
rbc_top,timed_endpoints,15692
rbc_top,wire_length_um,109815
rbc_top_b,bench_cycles,5169
rbc_top_b,bench_lane_pixels_per_cycle,16
rbc_top_b,bench_pass_through_cycles,4
rbc_top_b,bench_pixels_per_cycle,62.119
rbc_top_b,cell_area_um2,1777.78
rbc_top_b,core_area_um2,46591.2
rbc_top_b,die_area_um2,48407.8
rbc_top_b,excepted_endpoints,496
rbc_top_b,exceptions,14
rbc_top_b,hold_slack_ns,0.013216
rbc_top_b,lane_throughput_ratio,0.970609
rbc_top_b,max_delays_ns,0.943
rbc_top_b,period_ns,0.943
rbc_top_b,power_mw,281.944
rbc_top_b,setup_slack_ns,0.05432
rbc_top_b,synth_cells,7101
rbc_top_b,timed_endpoints,15692
rbc_top_b,wire_length_um,111558
rbc_top_c,bench_cycles,5169
rbc_top_c,bench_lane_pixels_per_cycle,16
rbc_top_c,bench_pass_through_cycles,4
rbc_top_c,bench_pixels_per_cycle,62.119
rbc_top_c,cell_area_um2,1800.25
rbc_top_c,core_area_um2,46591.2
rbc_top_c,die_area_um2,48407.8
rbc_top_c,excepted_endpoints,496
rbc_top_c,exceptions,14
rbc_top_c,hold_slack_ns,0.012974
rbc_top_c,lane_throughput_ratio,0.970609
rbc_top_c,max_delays_ns,0.943
rbc_top_c,period_ns,0.943
rbc_top_c,power_mw,194.92
rbc_top_c,setup_slack_ns,0.081314
rbc_top_c,synth_cells,7136
rbc_top_c,timed_endpoints,15704
rbc_top_c,wire_length_um,111887
rbc_top_d,bench_cycles,5256
rbc_top_d,bench_lane_pixels_per_cycle,16
rbc_top_d,bench_pass_through_cycles,4
rbc_top_d,bench_pixels_per_cycle,62.119
rbc_top_d,cell_area_um2,1832.56
rbc_top_d,core_area_um2,46591.2
rbc_top_d,die_area_um2,48407.8
rbc_top_d,excepted_endpoints,496
rbc_top_d,exceptions,14
rbc_top_d,hold_slack_ns,0.013111
rbc_top_d,lane_throughput_ratio,0.970609
rbc_top_d,max_delays_ns,0.8
rbc_top_d,period_ns,0.8
rbc_top_d,power_mw,229.068
rbc_top_d,setup_slack_ns,0.023693
rbc_top_d,synth_cells,7127
rbc_top_d,timed_endpoints,15704
rbc_top_d,wire_length_um,110776
rbc_top_e,bench_cycles,5169
rbc_top_e,bench_lane_pixels_per_cycle,16
rbc_top_e,bench_pass_through_cycles,4
rbc_top_e,bench_pixels_per_cycle,62.119
rbc_top_e,cell_area_um2,1723.79
rbc_top_e,core_area_um2,43231
rbc_top_e,die_area_um2,44543.4
rbc_top_e,excepted_endpoints,496
rbc_top_e,exceptions,14
rbc_top_e,hold_slack_ns,0.013318
rbc_top_e,lane_throughput_ratio,0.970609
rbc_top_e,max_delays_ns,0.943
rbc_top_e,period_ns,0.943
rbc_top_e,power_mw,195.122
rbc_top_e,setup_slack_ns,0.063654
rbc_top_e,synth_cells,7125
rbc_top_e,timed_endpoints,15704
rbc_top_e,wire_length_um,89932.9
rbc_top_eco,bench_cycles,5169
rbc_top_eco,bench_lane_pixels_per_cycle,16
rbc_top_eco,bench_pass_through_cycles,4
rbc_top_eco,bench_pixels_per_cycle,62.119
rbc_top_eco,cell_area_um2,1803.21
rbc_top_eco,core_area_um2,46591.2
rbc_top_eco,die_area_um2,48407.8
rbc_top_eco,excepted_endpoints,496
rbc_top_eco,exceptions,14
rbc_top_eco,hold_slack_ns,0.012217
rbc_top_eco,lane_throughput_ratio,0.970609
rbc_top_eco,max_delays_ns,0.943
rbc_top_eco,period_ns,0.943
rbc_top_eco,power_mw,282.222
rbc_top_eco,setup_slack_ns,0.050754
rbc_top_eco,synth_cells,7118
rbc_top_eco,timed_endpoints,15692
rbc_top_eco,wire_length_um,109815
rbc_top_f,bench_cycles,5169
rbc_top_f,bench_lane_pixels_per_cycle,16
rbc_top_f,bench_pass_through_cycles,4
rbc_top_f,bench_pixels_per_cycle,62.119
rbc_top_f,cell_area_um2,1814.31
rbc_top_f,core_area_um2,46591.2
rbc_top_f,die_area_um2,48407.8
rbc_top_f,excepted_endpoints,496
rbc_top_f,exceptions,14
rbc_top_f,hold_slack_ns,0.012239
rbc_top_f,lane_throughput_ratio,0.970609
rbc_top_f,max_delays_ns,0.943
rbc_top_f,period_ns,0.943
rbc_top_f,power_mw,194.917
rbc_top_f,setup_slack_ns,0.0644
rbc_top_f,synth_cells,7138
rbc_top_f,timed_endpoints,15746
rbc_top_f,wire_length_um,109508
rbc_top_g,bench_cycles,5169
rbc_top_g,bench_lane_pixels_per_cycle,16
rbc_top_g,bench_pass_through_cycles,4
rbc_top_g,bench_pixels_per_cycle,62.119
rbc_top_g,cell_area_um2,1814.31
rbc_top_g,core_area_um2,46591.2
rbc_top_g,die_area_um2,48407.8
rbc_top_g,excepted_endpoints,496
rbc_top_g,exceptions,14
rbc_top_g,hold_slack_ns,0.012249
rbc_top_g,lane_throughput_ratio,0.970609
rbc_top_g,max_delays_ns,0.943
rbc_top_g,period_ns,0.943
rbc_top_g,power_mw,194.918
rbc_top_g,setup_slack_ns,0.064405
rbc_top_g,synth_cells,7109
rbc_top_g,timed_endpoints,15746
rbc_top_g,wire_length_um,109799
rbc_top_h,bench_cycles,5169
rbc_top_h,bench_lane_pixels_per_cycle,16
rbc_top_h,bench_pass_through_cycles,4
rbc_top_h,bench_pixels_per_cycle,62.119
rbc_top_h,cell_area_um2,1551.43
rbc_top_h,core_area_um2,40361.5
rbc_top_h,die_area_um2,42136
rbc_top_h,excepted_endpoints,496
rbc_top_h,exceptions,14
rbc_top_h,hold_slack_ns,0.008356
rbc_top_h,lane_throughput_ratio,0.970609
rbc_top_h,max_delays_ns,0.943
rbc_top_h,period_ns,0.943
rbc_top_h,power_mw,199.871
rbc_top_h,setup_slack_ns,0.021318
rbc_top_h,synth_cells,6365
rbc_top_h,timed_endpoints,13802
rbc_top_h,wire_length_um,115284
