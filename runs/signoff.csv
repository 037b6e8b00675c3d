name,figure,value
trg_matcher,bench_cycles,5982
trg_matcher,bench_hit_to_first_candidate_cycles,8
trg_matcher,bench_hit_to_fourth_candidate_cycles,11
trg_matcher,bench_hits_per_tick,75
trg_matcher,cell_area_um2,991014
trg_matcher,core_area_um2,1.66851e+06
trg_matcher,die_area_um2,1.6898e+06
trg_matcher,excepted_endpoints,7516
trg_matcher,exceptions,6
trg_matcher,hold_slack_ns,0.018379
trg_matcher,max_delays_ns,5
trg_matcher,period_ns,6.666
trg_matcher,power_mw,33.0874
trg_matcher,setup_slack_ns,0.046647
trg_matcher,synth_cells,51663
trg_matcher,timed_endpoints,38435
trg_matcher,wire_length_um,4.20288e+06
trg_matcher_eco,bench_cycles,5982
trg_matcher_eco,bench_hit_to_first_candidate_cycles,8
trg_matcher_eco,bench_hit_to_fourth_candidate_cycles,11
trg_matcher_eco,bench_hits_per_tick,75
trg_matcher_eco,cell_area_um2,982314
trg_matcher_eco,core_area_um2,1.66851e+06
trg_matcher_eco,die_area_um2,1.6898e+06
trg_matcher_eco,excepted_endpoints,7516
trg_matcher_eco,exceptions,6
trg_matcher_eco,hold_slack_ns,0.057749
trg_matcher_eco,max_delays_ns,5
trg_matcher_eco,period_ns,6.666
trg_matcher_eco,power_mw,32.4752
trg_matcher_eco,setup_slack_ns,0.029592
trg_matcher_eco,synth_cells,51663
trg_matcher_eco,timed_endpoints,38435
trg_matcher_eco,wire_length_um,4.12324e+06
trg_top,bench_hits_per_tick,75
trg_top,bench_tp_latency_crowded_cycles,23
trg_top,bench_tp_latency_cycles,19
trg_top,bench_tp_latency_rv25_cycles,23
trg_top,bench_tp_latency_rv26_cycles,23
trg_top,bench_tp_latency_rv27_cycles,23
trg_top,bench_tp_latency_rv28_cycles,19
trg_top,bench_tp_latency_rv29_cycles,23
trg_top,cell_area_um2,720642
trg_top,core_area_um2,1.43653e+06
trg_top,die_area_um2,8.2944e+06
trg_top,excepted_endpoints,204
trg_top,exceptions,14
trg_top,hold_slack_ns,0.022486
trg_top,max_delays_ns,26.666
trg_top,period_ns,6.666
trg_top,power_mw,152.28
trg_top,setup_slack_ns,0.042671
trg_top,synth_cells,24621
trg_top,timed_endpoints,32032
trg_top,wire_length_um,3.33045e+06
trg_top_eco,bench_hits_per_tick,75
trg_top_eco,bench_tp_latency_cycles,21
trg_top_eco,cell_area_um2,598975
trg_top_eco,core_area_um2,8.26002e+06
trg_top_eco,die_area_um2,8.2944e+06
trg_top_eco,excepted_endpoints,204
trg_top_eco,exceptions,14
trg_top_eco,hold_slack_ns,0.012768
trg_top_eco,max_delays_ns,26.666
trg_top_eco,period_ns,6.666
trg_top_eco,power_mw,144.828
trg_top_eco,setup_slack_ns,0.082965
trg_top_eco,synth_cells,17761
trg_top_eco,timed_endpoints,29268
trg_top_eco,wire_length_um,2.88147e+06
