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
coloane_scrb_eco,bench_clean_verdict_cycles,18
coloane_scrb_eco,bench_cycles,12267
coloane_scrb_eco,bench_cycles_per_line,22.86
coloane_scrb_eco,bench_failing_cycles_per_line,27.87
coloane_scrb_eco,bench_failing_cycles_per_line_after,27.71
coloane_scrb_eco,bench_failing_cycles_per_line_before,31.92
coloane_scrb_eco,bench_failing_report_cycles,2
coloane_scrb_eco,bench_marked_cycles_per_line,27.52
coloane_scrb_eco,bench_marked_repair_cycles,45
coloane_scrb_eco,bench_marked_worst_repair_cycles,49
coloane_scrb_eco,bench_repair_cycles,159
coloane_scrb_eco,bench_unmarked_failing_cycles_per_line,32
coloane_scrb_eco,bench_unmarked_repair_cycles,69
coloane_scrb_eco,cell_area_um2,12612.3
coloane_scrb_eco,core_area_um2,33907.6
coloane_scrb_eco,die_area_um2,37558.4
coloane_scrb_eco,excepted_endpoints,0
coloane_scrb_eco,exceptions,1
coloane_scrb_eco,hold_slack_ns,0.001723
coloane_scrb_eco,period_ns,0.943
coloane_scrb_eco,power_mw,124.343
coloane_scrb_eco,setup_slack_ns,0.009831
coloane_scrb_eco,synth_cells,84376
coloane_scrb_eco,timed_endpoints,63661
coloane_scrb_eco,wire_length_um,710050
