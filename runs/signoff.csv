name,figure,value
mecc,bench_clean_read_latency_cycles,5
mecc,bench_read_cycles_per_line,4
mecc,bench_write_cycles_per_line,4
mecc,cell_area_um2,13706.2
mecc,core_area_um2,46756.4
mecc,die_area_um2,48681.9
mecc,excepted_endpoints,2021
mecc,exceptions,12
mecc,hold_slack_ns,-0.000378
mecc,max_delays_ns,11.111
mecc,period_ns,1.111
mecc,power_mw,62.2876
mecc,setup_slack_ns,-0.015261
mecc,synth_cells,87524
mecc,timed_endpoints,59362
mecc,wire_length_um,932259
