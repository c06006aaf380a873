name,figure,value
chives_dbf,bench_latency_cycles,17
chives_dbf,bench_subcarrier_cycles,8
chives_dbf,cell_area_um2,7957.03
chives_dbf,core_area_um2,27505.8
chives_dbf,die_area_um2,28322
chives_dbf,excepted_endpoints,1022
chives_dbf,exceptions,19
chives_dbf,hold_slack_ns,0.008092
chives_dbf,latency_over_interval_cycles,9
chives_dbf,max_delays_ns,10.941
chives_dbf,period_ns,0.941
chives_dbf,power_mw,58.5492
chives_dbf,setup_slack_ns,0.016296
chives_dbf,subcarrier_rate_mps,132.837
chives_dbf,synth_cells,42562
chives_dbf,timed_endpoints,59805
chives_dbf,wire_length_um,412158
