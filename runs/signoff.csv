name,figure,value
chives_dbf,bench_latency_cycles,17
chives_dbf,bench_subcarrier_cycles,8
chives_dbf,cell_area_um2,7961.41
chives_dbf,core_area_um2,26970.3
chives_dbf,die_area_um2,27753.7
chives_dbf,excepted_endpoints,1022
chives_dbf,exceptions,19
chives_dbf,hold_slack_ns,0.013053
chives_dbf,latency_over_interval_cycles,9
chives_dbf,max_delays_ns,10.941
chives_dbf,period_ns,0.941
chives_dbf,power_mw,61.3082
chives_dbf,setup_slack_ns,0.023117
chives_dbf,subcarrier_rate_mps,132.837
chives_dbf,synth_cells,42562
chives_dbf,timed_endpoints,59805
chives_dbf,wire_length_um,412645
chives_dbf_1125,bench_latency_cycles,17
chives_dbf_1125,bench_subcarrier_cycles,8
chives_dbf_1125,cell_area_um2,8165.06
chives_dbf_1125,core_area_um2,26970.3
chives_dbf_1125,die_area_um2,27753.7
chives_dbf_1125,excepted_endpoints,1082
chives_dbf_1125,exceptions,19
chives_dbf_1125,hold_slack_ns,0.011029
chives_dbf_1125,latency_over_interval_cycles,9
chives_dbf_1125,max_delays_ns,10.888
chives_dbf_1125,period_ns,0.888
chives_dbf_1125,power_mw,65.1552
chives_dbf_1125,setup_slack_ns,0.026019
chives_dbf_1125,subcarrier_rate_mps,140.766
chives_dbf_1125,synth_cells,43882
chives_dbf_1125,timed_endpoints,59895
chives_dbf_1125,wire_length_um,412686
chives_dbf_3lane,bench_latency_cycles,20
chives_dbf_3lane,bench_subcarrier_cycles,11
chives_dbf_3lane,cell_area_um2,6657.37
chives_dbf_3lane,core_area_um2,24269.9
chives_dbf_3lane,die_area_um2,24998.5
chives_dbf_3lane,excepted_endpoints,1066
chives_dbf_3lane,exceptions,19
chives_dbf_3lane,hold_slack_ns,0.012446
chives_dbf_3lane,latency_over_interval_cycles,9
chives_dbf_3lane,max_delays_ns,10.941
chives_dbf_3lane,period_ns,0.941
chives_dbf_3lane,power_mw,53.6549
chives_dbf_3lane,setup_slack_ns,0.030593
chives_dbf_3lane,subcarrier_rate_mps,96.609
chives_dbf_3lane,synth_cells,34029
chives_dbf_3lane,timed_endpoints,51709
chives_dbf_3lane,wire_length_um,367976
chives_dbf_fullscale,bench_latency_cycles,17
chives_dbf_fullscale,bench_subcarrier_cycles,8
chives_dbf_fullscale,cell_area_um2,7982.43
chives_dbf_fullscale,core_area_um2,26970.3
chives_dbf_fullscale,die_area_um2,27753.7
chives_dbf_fullscale,excepted_endpoints,1082
chives_dbf_fullscale,exceptions,19
chives_dbf_fullscale,hold_slack_ns,0.011299
chives_dbf_fullscale,latency_over_interval_cycles,9
chives_dbf_fullscale,max_delays_ns,10.941
chives_dbf_fullscale,period_ns,0.941
chives_dbf_fullscale,power_mw,61.329
chives_dbf_fullscale,setup_slack_ns,0.023117
chives_dbf_fullscale,subcarrier_rate_mps,132.837
chives_dbf_fullscale,synth_cells,43141
chives_dbf_fullscale,timed_endpoints,59895
chives_dbf_fullscale,wire_length_um,413765
chives_dbf_lowpower,bench_latency_cycles,17
chives_dbf_lowpower,bench_subcarrier_cycles,8
chives_dbf_lowpower,cell_area_um2,7625.89
chives_dbf_lowpower,core_area_um2,26970.3
chives_dbf_lowpower,die_area_um2,27753.7
chives_dbf_lowpower,excepted_endpoints,1082
chives_dbf_lowpower,exceptions,19
chives_dbf_lowpower,hold_slack_ns,0.012792
chives_dbf_lowpower,latency_over_interval_cycles,9
chives_dbf_lowpower,max_delays_ns,10.941
chives_dbf_lowpower,period_ns,0.941
chives_dbf_lowpower,power_mw,58.3149
chives_dbf_lowpower,setup_slack_ns,0.022256
chives_dbf_lowpower,subcarrier_rate_mps,132.837
chives_dbf_lowpower,synth_cells,40966
chives_dbf_lowpower,timed_endpoints,57255
chives_dbf_lowpower,wire_length_um,414286
chives_dbf_overflow,bench_latency_cycles,17
chives_dbf_overflow,bench_subcarrier_cycles,8
chives_dbf_overflow,cell_area_um2,8050.92
chives_dbf_overflow,core_area_um2,26970.3
chives_dbf_overflow,die_area_um2,27753.7
chives_dbf_overflow,excepted_endpoints,1082
chives_dbf_overflow,exceptions,19
chives_dbf_overflow,hold_slack_ns,0.011305
chives_dbf_overflow,latency_over_interval_cycles,9
chives_dbf_overflow,max_delays_ns,10.941
chives_dbf_overflow,period_ns,0.941
chives_dbf_overflow,power_mw,61.3326
chives_dbf_overflow,setup_slack_ns,0.023117
chives_dbf_overflow,subcarrier_rate_mps,132.837
chives_dbf_overflow,synth_cells,42837
chives_dbf_overflow,timed_endpoints,59895
chives_dbf_overflow,wire_length_um,414178
chives_dbf_spares,bench_latency_cycles,17
chives_dbf_spares,bench_subcarrier_cycles,8
chives_dbf_spares,cell_area_um2,8050.92
chives_dbf_spares,core_area_um2,26970.3
chives_dbf_spares,die_area_um2,27753.7
chives_dbf_spares,excepted_endpoints,1082
chives_dbf_spares,exceptions,19
chives_dbf_spares,hold_slack_ns,0.011304
chives_dbf_spares,latency_over_interval_cycles,9
chives_dbf_spares,max_delays_ns,10.941
chives_dbf_spares,period_ns,0.941
chives_dbf_spares,power_mw,61.3315
chives_dbf_spares,setup_slack_ns,0.023117
chives_dbf_spares,subcarrier_rate_mps,132.837
chives_dbf_spares,synth_cells,43141
chives_dbf_spares,timed_endpoints,59895
chives_dbf_spares,wire_length_um,414106
