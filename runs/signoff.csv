name,figure,value
coloane_scrb,bench_clean_verdict_cycles,18
coloane_scrb,bench_cycles,12267
coloane_scrb,bench_cycles_per_line,22.86
coloane_scrb,bench_failing_cycles_per_line,32
coloane_scrb,bench_repair_cycles,152
coloane_scrb,cell_area_um2,12235.8
coloane_scrb,core_area_um2,33907.6
coloane_scrb,die_area_um2,37558.4
coloane_scrb,excepted_endpoints,0
coloane_scrb,exceptions,1
coloane_scrb,hold_slack_ns,0.002628
coloane_scrb,period_ns,0.943
coloane_scrb,power_mw,123.532
coloane_scrb,setup_slack_ns,0.005185
coloane_scrb,synth_cells,81819
coloane_scrb,timed_endpoints,62278
coloane_scrb,wire_length_um,687170
