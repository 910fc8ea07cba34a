name,figure,value
rebab_foe,bench_nco_latency_cycles,111
rebab_foe,bench_round_cycles,4096
rebab_foe,cell_area_um2,7080.33
rebab_foe,core_area_um2,20027.8
rebab_foe,die_area_um2,20770.7
rebab_foe,excepted_endpoints,304
rebab_foe,exceptions,8
rebab_foe,hold_slack_ns,0.014047
rebab_foe,max_delays_ns,0.941
rebab_foe,period_ns,0.941
rebab_foe,power_mw,67.8453
rebab_foe,setup_slack_ns,0.062358
rebab_foe,synth_cells,39740
rebab_foe,timed_endpoints,32616
rebab_foe,wire_length_um,267442
rebab_foe-eco,bench_nco_latency_cycles,111
rebab_foe-eco,bench_round_cycles,4096
rebab_foe-eco,cell_area_um2,7080.33
rebab_foe-eco,core_area_um2,20027.8
rebab_foe-eco,die_area_um2,20770.7
rebab_foe-eco,excepted_endpoints,304
rebab_foe-eco,exceptions,8
rebab_foe-eco,hold_slack_ns,0.014148
rebab_foe-eco,max_delays_ns,0.941
rebab_foe-eco,period_ns,0.941
rebab_foe-eco,power_mw,67.8454
rebab_foe-eco,setup_slack_ns,0.062358
rebab_foe-eco,synth_cells,39745
rebab_foe-eco,timed_endpoints,32616
rebab_foe-eco,wire_length_um,267585
rebab_foe_compact,bench_nco_latency_cycles,111
rebab_foe_compact,bench_round_cycles,4096
rebab_foe_compact,cell_area_um2,6535.92
rebab_foe_compact,core_area_um2,17180.5
rebab_foe_compact,die_area_um2,17845.9
rebab_foe_compact,excepted_endpoints,304
rebab_foe_compact,exceptions,8
rebab_foe_compact,hold_slack_ns,0.013577
rebab_foe_compact,max_delays_ns,0.941
rebab_foe_compact,period_ns,0.941
rebab_foe_compact,power_mw,65.2778
rebab_foe_compact,setup_slack_ns,0.025973
rebab_foe_compact,standard_cell_power_mw,17.546
rebab_foe_compact,synth_cells,39657
rebab_foe_compact,timed_endpoints,32618
rebab_foe_compact,wire_length_um,248693
rebab_foe_fast,bench_nco_latency_cycles,117
rebab_foe_fast,bench_round_cycles,4096
rebab_foe_fast,cell_area_um2,7792.51
rebab_foe_fast,core_area_um2,20027.8
rebab_foe_fast,die_area_um2,20770.7
rebab_foe_fast,excepted_endpoints,304
rebab_foe_fast,exceptions,8
rebab_foe_fast,hold_slack_ns,0.012206
rebab_foe_fast,max_delays_ns,0.8
rebab_foe_fast,period_ns,0.8
rebab_foe_fast,power_mw,84.224
rebab_foe_fast,setup_slack_ns,0.036597
rebab_foe_fast,synth_cells,45484
rebab_foe_fast,timed_endpoints,38046
rebab_foe_fast,wire_length_um,276361
rebab_foe_r13,bench_nco_latency_cycles,111
rebab_foe_r13,bench_round_cycles,4096
rebab_foe_r13,cell_area_um2,6578.86
rebab_foe_r13,core_area_um2,20027.8
rebab_foe_r13,die_area_um2,20770.7
rebab_foe_r13,excepted_endpoints,304
rebab_foe_r13,exceptions,8
rebab_foe_r13,hold_slack_ns,0.010536
rebab_foe_r13,max_delays_ns,0.941
rebab_foe_r13,period_ns,0.941
rebab_foe_r13,power_mw,65.4081
rebab_foe_r13,setup_slack_ns,0.038468
rebab_foe_r13,standard_cell_power_mw,17.6654
rebab_foe_r13,synth_cells,39640
rebab_foe_r13,timed_endpoints,32618
rebab_foe_r13,wire_length_um,257586
rebab_foe_sixmacro,bench_nco_latency_cycles,111
rebab_foe_sixmacro,bench_round_cycles,4096
rebab_foe_sixmacro,cell_area_um2,6598.79
rebab_foe_sixmacro,core_area_um2,17180.5
rebab_foe_sixmacro,die_area_um2,17845.9
rebab_foe_sixmacro,excepted_endpoints,304
rebab_foe_sixmacro,exceptions,8
rebab_foe_sixmacro,hold_slack_ns,0.013123
rebab_foe_sixmacro,max_delays_ns,0.941
rebab_foe_sixmacro,period_ns,0.941
rebab_foe_sixmacro,power_mw,57.8871
rebab_foe_sixmacro,setup_slack_ns,0.035191
rebab_foe_sixmacro,standard_cell_power_mw,17.9946
rebab_foe_sixmacro,synth_cells,40042
rebab_foe_sixmacro,timed_endpoints,32834
rebab_foe_sixmacro,wire_length_um,249443
rebab_foe_sixmacro-eco,bench_nco_latency_cycles,111
rebab_foe_sixmacro-eco,bench_round_cycles,4096
rebab_foe_sixmacro-eco,cell_area_um2,6598.79
rebab_foe_sixmacro-eco,core_area_um2,17180.5
rebab_foe_sixmacro-eco,die_area_um2,17845.9
rebab_foe_sixmacro-eco,excepted_endpoints,304
rebab_foe_sixmacro-eco,exceptions,8
rebab_foe_sixmacro-eco,hold_slack_ns,0.013123
rebab_foe_sixmacro-eco,max_delays_ns,0.941
rebab_foe_sixmacro-eco,period_ns,0.941
rebab_foe_sixmacro-eco,power_mw,57.8875
rebab_foe_sixmacro-eco,setup_slack_ns,0.035191
rebab_foe_sixmacro-eco,standard_cell_power_mw,17.995
rebab_foe_sixmacro-eco,synth_cells,40042
rebab_foe_sixmacro-eco,timed_endpoints,32834
rebab_foe_sixmacro-eco,wire_length_um,249454
