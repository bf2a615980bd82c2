name,figure,value
otdr_combiner,bench_bin_cycles,8
otdr_combiner,bench_marker_latency,36
otdr_combiner,bench_missed_bins,0
otdr_combiner,cell_area_um2,2127.85
otdr_combiner,core_area_um2,10735
otdr_combiner,die_area_um2,11244.1
otdr_combiner,excepted_endpoints,0
otdr_combiner,exceptions,4
otdr_combiner,hold_slack_ns,0.015004
otdr_combiner,period_ns,1
otdr_combiner,power_mw,56.414
otdr_combiner,setup_slack_ns,0.007789
otdr_combiner,synth_cells,12324
otdr_combiner,timed_endpoints,9996
otdr_combiner,wire_length_um,155640
otdr_tone,bench_cycles,17049
otdr_tone,bench_latency,32
otdr_tone,bench_result_interval,8
otdr_tone,cell_area_um2,6106.66
otdr_tone,core_area_um2,10617.9
otdr_tone,die_area_um2,11083.7
otdr_tone,excepted_endpoints,0
otdr_tone,exceptions,4
otdr_tone,hold_slack_ns,0.010978
otdr_tone,period_ns,1
otdr_tone,power_mw,15.5054
otdr_tone,setup_slack_ns,0.028165
otdr_tone,synth_cells,39886
otdr_tone,timed_endpoints,24260
otdr_tone,wire_length_um,150952
otdr_top,bench_bin_cycles,8
otdr_top,bench_marker_latency,36
otdr_top,bench_missed_bins,0
otdr_top,cell_area_um2,1249.62
otdr_top,core_area_um2,68151.6
otdr_top,die_area_um2,69354.6
otdr_top,excepted_endpoints,49
otdr_top,exceptions,14
otdr_top,hold_slack_ns,0.015626
otdr_top,max_delays_ns,1
otdr_top,period_ns,1
otdr_top,power_mw,121.954
otdr_top,setup_slack_ns,0.02803
otdr_top,synth_cells,5337
otdr_top,timed_endpoints,7081
otdr_top,wire_length_um,163325
