name,figure,value
chakwal_dea,bench_estimate_cycles,33753
chakwal_dea,cell_area_um2,19863.1
chakwal_dea,cell_power_mw,11.5052
chakwal_dea,core_area_um2,66069.6
chakwal_dea,die_area_um2,68309
chakwal_dea,excepted_endpoints,5946
chakwal_dea,exceptions,24
chakwal_dea,hold_slack_ns,0.005145
chakwal_dea,max_delays_ns,11.0173
chakwal_dea,period_ns,1.01725
chakwal_dea,power_mw,70.7875
chakwal_dea,setup_slack_ns,0.015352
chakwal_dea,synth_cells,136820
chakwal_dea,timed_endpoints,67861
chakwal_dea,wire_length_um,806878
chakwal_dea_eco,bench_estimate_cycles,33753
chakwal_dea_eco,cell_area_um2,19864
chakwal_dea_eco,core_area_um2,66069.6
chakwal_dea_eco,die_area_um2,68309
chakwal_dea_eco,excepted_endpoints,5948
chakwal_dea_eco,exceptions,24
chakwal_dea_eco,hold_slack_ns,0.005145
chakwal_dea_eco,max_delays_ns,11.0173
chakwal_dea_eco,period_ns,1.01725
chakwal_dea_eco,power_mw,70.7897
chakwal_dea_eco,setup_slack_ns,0.015311
chakwal_dea_eco,synth_cells,136615
chakwal_dea_eco,timed_endpoints,67865
chakwal_dea_eco,wire_length_um,807351
