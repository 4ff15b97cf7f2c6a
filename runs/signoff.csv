name,figure,value
correlator,bench_activity_start_ns,102749
correlator,bench_handover_cycles,9782
correlator,bench_lags_per_pass,16
correlator,bench_pass_cycles,32
correlator,bench_pass_latency_cycles,77
correlator,cell_area_um2,9238.12
correlator,core_area_um2,27227
correlator,die_area_um2,27950.7
correlator,excepted_endpoints,622
correlator,exceptions,13
correlator,handover_cycles_at_16_lags,9782
correlator,hold_slack_ns,0.005107
correlator,max_delays_ns,1
correlator,period_ns,1
correlator,power_mw,60.5588
correlator,setup_slack_ns,0.037966
correlator,synth_cells,49412
correlator,timed_endpoints,64848
correlator,wire_length_um,370887
correlator_1200,bench_activity_start_ns,85690
correlator_1200,bench_handover_cycles,9761
correlator_1200,bench_lags_per_pass,16
correlator_1200,bench_pass_cycles,32
correlator_1200,bench_pass_latency_cycles,77
correlator_1200,cell_area_um2,9238.12
correlator_1200,core_area_um2,27227
correlator_1200,die_area_um2,27950.7
correlator_1200,excepted_endpoints,622
correlator_1200,exceptions,13
correlator_1200,handover_cycles_at_16_lags,9761
correlator_1200,hold_slack_ns,0.005107
correlator_1200,max_delays_ns,1
correlator_1200,period_ns,0.833
correlator_1200,power_mw,71.5439
correlator_1200,setup_slack_ns,0.033362
correlator_1200,synth_cells,49412
correlator_1200,timed_endpoints,64848
correlator_1200,wire_length_um,370887
correlator_compact,bench_activity_start_ns,102749
correlator_compact,bench_handover_cycles,9782
correlator_compact,bench_lags_per_pass,16
correlator_compact,bench_pass_cycles,32
correlator_compact,bench_pass_latency_cycles,77
correlator_compact,cell_area_um2,9210.26
correlator_compact,core_area_um2,21740.6
correlator_compact,die_area_um2,22387.8
correlator_compact,excepted_endpoints,622
correlator_compact,exceptions,13
correlator_compact,handover_cycles_at_16_lags,9782
correlator_compact,hold_slack_ns,0.006102
correlator_compact,max_delays_ns,1
correlator_compact,period_ns,1
correlator_compact,power_mw,60.379
correlator_compact,setup_slack_ns,0.042886
correlator_compact,synth_cells,49412
correlator_compact,timed_endpoints,64800
correlator_compact,wire_length_um,340788
correlator_compact_1200,bench_activity_start_ns,85690
correlator_compact_1200,bench_handover_cycles,9761
correlator_compact_1200,bench_lags_per_pass,16
correlator_compact_1200,bench_pass_cycles,32
correlator_compact_1200,bench_pass_latency_cycles,77
correlator_compact_1200,cell_area_um2,9210.26
correlator_compact_1200,core_area_um2,21740.6
correlator_compact_1200,die_area_um2,22387.8
correlator_compact_1200,excepted_endpoints,622
correlator_compact_1200,exceptions,13
correlator_compact_1200,handover_cycles_at_16_lags,9761
correlator_compact_1200,hold_slack_ns,0.006102
correlator_compact_1200,max_delays_ns,1
correlator_compact_1200,period_ns,0.833
correlator_compact_1200,power_mw,71.3379
correlator_compact_1200,setup_slack_ns,0.022219
correlator_compact_1200,synth_cells,49412
correlator_compact_1200,timed_endpoints,64800
correlator_compact_1200,wire_length_um,340788
correlator_compact_eco,bench_activity_start_ns,102749
correlator_compact_eco,bench_handover_cycles,9782
correlator_compact_eco,bench_lags_per_pass,16
correlator_compact_eco,bench_pass_cycles,32
correlator_compact_eco,bench_pass_latency_cycles,77
correlator_compact_eco,cell_area_um2,9210.26
correlator_compact_eco,core_area_um2,21740.6
correlator_compact_eco,die_area_um2,22387.8
correlator_compact_eco,excepted_endpoints,622
correlator_compact_eco,exceptions,13
correlator_compact_eco,handover_cycles_at_16_lags,9782
correlator_compact_eco,hold_slack_ns,0.006102
correlator_compact_eco,max_delays_ns,1
correlator_compact_eco,period_ns,1
correlator_compact_eco,power_mw,60.3797
correlator_compact_eco,setup_slack_ns,0.042388
correlator_compact_eco,synth_cells,49552
correlator_compact_eco,timed_endpoints,64802
correlator_compact_eco,wire_length_um,340913
correlator_compact_eco_1200,bench_activity_start_ns,85690
correlator_compact_eco_1200,bench_handover_cycles,9761
correlator_compact_eco_1200,bench_lags_per_pass,16
correlator_compact_eco_1200,bench_pass_cycles,32
correlator_compact_eco_1200,bench_pass_latency_cycles,77
correlator_compact_eco_1200,cell_area_um2,9210.26
correlator_compact_eco_1200,core_area_um2,21740.6
correlator_compact_eco_1200,die_area_um2,22387.8
correlator_compact_eco_1200,excepted_endpoints,622
correlator_compact_eco_1200,exceptions,13
correlator_compact_eco_1200,handover_cycles_at_16_lags,9761
correlator_compact_eco_1200,hold_slack_ns,0.006102
correlator_compact_eco_1200,max_delays_ns,1
correlator_compact_eco_1200,period_ns,0.833
correlator_compact_eco_1200,power_mw,71.3387
correlator_compact_eco_1200,setup_slack_ns,0.022219
correlator_compact_eco_1200,synth_cells,49552
correlator_compact_eco_1200,timed_endpoints,64802
correlator_compact_eco_1200,wire_length_um,340913
correlator_compact_rules,bench_activity_start_ns,102749
correlator_compact_rules,bench_handover_cycles,9782
correlator_compact_rules,bench_lags_per_pass,16
correlator_compact_rules,bench_pass_cycles,32
correlator_compact_rules,bench_pass_latency_cycles,77
correlator_compact_rules,cell_area_um2,9210.26
correlator_compact_rules,core_area_um2,21740.6
correlator_compact_rules,die_area_um2,22387.8
correlator_compact_rules,excepted_endpoints,622
correlator_compact_rules,exceptions,13
correlator_compact_rules,handover_cycles_at_16_lags,9782
correlator_compact_rules,hold_slack_ns,0.005983
correlator_compact_rules,max_delays_ns,1
correlator_compact_rules,period_ns,1
correlator_compact_rules,power_mw,60.4036
correlator_compact_rules,setup_slack_ns,0.042888
correlator_compact_rules,synth_cells,49222
correlator_compact_rules,timed_endpoints,64832
correlator_compact_rules,wire_length_um,345045
correlator_compact_rules_1200,bench_activity_start_ns,85690
correlator_compact_rules_1200,bench_handover_cycles,9761
correlator_compact_rules_1200,bench_lags_per_pass,16
correlator_compact_rules_1200,bench_pass_cycles,32
correlator_compact_rules_1200,bench_pass_latency_cycles,77
correlator_compact_rules_1200,cell_area_um2,9210.26
correlator_compact_rules_1200,core_area_um2,21740.6
correlator_compact_rules_1200,die_area_um2,22387.8
correlator_compact_rules_1200,excepted_endpoints,622
correlator_compact_rules_1200,exceptions,13
correlator_compact_rules_1200,handover_cycles_at_16_lags,9761
correlator_compact_rules_1200,hold_slack_ns,0.005983
correlator_compact_rules_1200,max_delays_ns,1
correlator_compact_rules_1200,period_ns,0.833
correlator_compact_rules_1200,power_mw,71.367
correlator_compact_rules_1200,setup_slack_ns,0.022219
correlator_compact_rules_1200,synth_cells,49222
correlator_compact_rules_1200,timed_endpoints,64832
correlator_compact_rules_1200,wire_length_um,345045
correlator_eco,bench_activity_start_ns,102749
correlator_eco,bench_handover_cycles,9782
correlator_eco,bench_lags_per_pass,16
correlator_eco,bench_pass_cycles,32
correlator_eco,bench_pass_latency_cycles,77
correlator_eco,cell_area_um2,9238.12
correlator_eco,core_area_um2,27227
correlator_eco,die_area_um2,27950.7
correlator_eco,excepted_endpoints,622
correlator_eco,exceptions,13
correlator_eco,handover_cycles_at_16_lags,9782
correlator_eco,hold_slack_ns,0.005107
correlator_eco,max_delays_ns,1
correlator_eco,period_ns,1
correlator_eco,power_mw,60.5589
correlator_eco,setup_slack_ns,0.037983
correlator_eco,synth_cells,49552
correlator_eco,timed_endpoints,64850
correlator_eco,wire_length_um,371249
correlator_eco_1200,bench_activity_start_ns,85690
correlator_eco_1200,bench_handover_cycles,9761
correlator_eco_1200,bench_lags_per_pass,16
correlator_eco_1200,bench_pass_cycles,32
correlator_eco_1200,bench_pass_latency_cycles,77
correlator_eco_1200,cell_area_um2,9238.12
correlator_eco_1200,core_area_um2,27227
correlator_eco_1200,die_area_um2,27950.7
correlator_eco_1200,excepted_endpoints,622
correlator_eco_1200,exceptions,13
correlator_eco_1200,handover_cycles_at_16_lags,9761
correlator_eco_1200,hold_slack_ns,0.005107
correlator_eco_1200,max_delays_ns,1
correlator_eco_1200,period_ns,0.833
correlator_eco_1200,power_mw,71.544
correlator_eco_1200,setup_slack_ns,0.033362
correlator_eco_1200,synth_cells,49552
correlator_eco_1200,timed_endpoints,64850
correlator_eco_1200,wire_length_um,371249
correlator_rules,bench_activity_start_ns,102749
correlator_rules,bench_handover_cycles,9782
correlator_rules,bench_lags_per_pass,16
correlator_rules,bench_pass_cycles,32
correlator_rules,bench_pass_latency_cycles,77
correlator_rules,cell_area_um2,9238.12
correlator_rules,core_area_um2,27227
correlator_rules,die_area_um2,27950.7
correlator_rules,excepted_endpoints,622
correlator_rules,exceptions,13
correlator_rules,handover_cycles_at_16_lags,9782
correlator_rules,hold_slack_ns,0.005107
correlator_rules,max_delays_ns,1
correlator_rules,period_ns,1
correlator_rules,power_mw,60.5835
correlator_rules,setup_slack_ns,0.037035
correlator_rules,synth_cells,49222
correlator_rules,timed_endpoints,64880
correlator_rules,wire_length_um,375746
correlator_rules_1200,bench_activity_start_ns,85690
correlator_rules_1200,bench_handover_cycles,9761
correlator_rules_1200,bench_lags_per_pass,16
correlator_rules_1200,bench_pass_cycles,32
correlator_rules_1200,bench_pass_latency_cycles,77
correlator_rules_1200,cell_area_um2,9238.12
correlator_rules_1200,core_area_um2,27227
correlator_rules_1200,die_area_um2,27950.7
correlator_rules_1200,excepted_endpoints,622
correlator_rules_1200,exceptions,13
correlator_rules_1200,handover_cycles_at_16_lags,9761
correlator_rules_1200,hold_slack_ns,0.005107
correlator_rules_1200,max_delays_ns,1
correlator_rules_1200,period_ns,0.833
correlator_rules_1200,power_mw,71.5731
correlator_rules_1200,setup_slack_ns,0.028471
correlator_rules_1200,synth_cells,49222
correlator_rules_1200,timed_endpoints,64880
correlator_rules_1200,wire_length_um,375746
