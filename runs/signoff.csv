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
chives_dbf,power_mw,58.9354
chives_dbf,setup_slack_ns,0.023117
chives_dbf,subcarrier_rate_mps,132.837
chives_dbf,synth_cells,42562
chives_dbf,timed_endpoints,59805
chives_dbf,wire_length_um,412645
