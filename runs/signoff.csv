name,figure,value
mecc,bench_clean_read_latency_cycles,5
mecc,bench_read_cycles_per_line,4
mecc,bench_write_cycles_per_line,4
mecc,cell_area_um2,13731.9
mecc,core_area_um2,46756.4
mecc,die_area_um2,48681.9
mecc,excepted_endpoints,2021
mecc,exceptions,12
mecc,hold_slack_ns,0.005037
mecc,max_delays_ns,11.111
mecc,period_ns,1.111
mecc,power_mw,62.6184
mecc,setup_slack_ns,0.006577
mecc,synth_cells,87524
mecc,timed_endpoints,59354
mecc,wire_length_um,934626
mecc_eco,bench_clean_read_latency_cycles,5
mecc_eco,bench_read_cycles_per_line,4
mecc_eco,bench_write_cycles_per_line,4
mecc_eco,cell_area_um2,13738.7
mecc_eco,core_area_um2,46756.4
mecc_eco,die_area_um2,48681.9
mecc_eco,eco_cells,134
mecc_eco,excepted_endpoints,2046
mecc_eco,exceptions,12
mecc_eco,hold_slack_ns,0.005037
mecc_eco,max_delays_ns,11.111
mecc_eco,period_ns,1.111
mecc_eco,power_mw,62.3817
mecc_eco,setup_slack_ns,0.006232
mecc_eco,synth_cells,87189
mecc_eco,timed_endpoints,59366
mecc_eco,wire_length_um,936548
