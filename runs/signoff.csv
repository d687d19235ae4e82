name,figure,value
mecc,bench_clean_read_latency_cycles,5
mecc,bench_read_cycles_per_line,4
mecc,bench_write_cycles_per_line,4
mecc,cell_area_um2,13773.7
mecc,core_area_um2,46651.6
mecc,die_area_um2,48575
mecc,excepted_endpoints,2021
mecc,exceptions,12
mecc,hold_slack_ns,0.001539
mecc,max_delays_ns,11.111
mecc,period_ns,1.111
mecc,power_mw,62.4791
mecc,setup_slack_ns,0.029182
mecc,synth_cells,87198
mecc,timed_endpoints,59390
mecc,wire_length_um,922598
mecc_eco,bench_clean_read_latency_cycles,5
mecc_eco,bench_read_cycles_per_line,4
mecc_eco,bench_write_cycles_per_line,4
mecc_eco,cell_area_um2,13781.4
mecc_eco,core_area_um2,46651.6
mecc_eco,die_area_um2,48575
mecc_eco,eco_cells,139
mecc_eco,excepted_endpoints,2046
mecc_eco,exceptions,12
mecc_eco,hold_slack_ns,0.000801
mecc_eco,max_delays_ns,11.111
mecc_eco,period_ns,1.111
mecc_eco,power_mw,62.2463
mecc_eco,setup_slack_ns,0.029147
mecc_eco,synth_cells,87424
mecc_eco,timed_endpoints,59402
mecc_eco,wire_length_um,924648
