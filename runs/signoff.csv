name,figure,value
coloane_scrb,bench_clean_verdict_cycles,18
coloane_scrb,bench_cycles,12267
coloane_scrb,bench_cycles_per_line,22.86
coloane_scrb,bench_failing_cycles_per_line,32
coloane_scrb,bench_repair_cycles,152
coloane_scrb,cell_area_um2,12431.1
coloane_scrb,core_area_um2,33907.6
coloane_scrb,die_area_um2,37558.4
coloane_scrb,excepted_endpoints,0
coloane_scrb,exceptions,1
coloane_scrb,hold_slack_ns,0.004318
coloane_scrb,period_ns,0.943
coloane_scrb,power_mw,124.266
coloane_scrb,setup_slack_ns,0.016058
coloane_scrb,synth_cells,82225
coloane_scrb,timed_endpoints,62438
coloane_scrb,wire_length_um,696476
