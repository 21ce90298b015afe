name,figure,value
dvse_lane,bench_freerun_rows_per_1000_pin_cycles,1000
dvse_lane,bench_literal_only_rows_per_1000_cycles,250
dvse_lane,bench_lockstep_rows_per_1000_cycles,1000
dvse_lane,bench_shape_rows_per_1000_cycles_alternate1_chain,1000
dvse_lane,bench_shape_rows_per_1000_cycles_literal1_alternate1_literal1_alternate9,752
dvse_lane,bench_shape_rows_per_1000_cycles_literal1_repeat2_alternate4,875
dvse_lane,bench_shape_rows_per_1000_cycles_literal1_repeat2_alternate5,1000
dvse_lane,bench_shape_rows_per_1000_cycles_literal1_repeat3_alternate3,778
dvse_lane,bench_shape_rows_per_1000_cycles_literal1_repeat4_alternate2,700
dvse_lane,bench_shape_rows_per_1000_cycles_literal1_repeat5,1000
dvse_lane,bench_shape_rows_per_1000_cycles_literal2_repeat12,823
dvse_lane,bench_shape_rows_per_1000_cycles_literal2_repeat40,934
dvse_lane,bench_shape_rows_per_1000_cycles_literal2_repeat8,769
dvse_lane,bench_shape_rows_per_1000_cycles_literal3_repeat40,880
dvse_lane,bench_shape_rows_per_1000_cycles_repeat1_chain,1000
dvse_lane,bench_shape_rows_per_1000_cycles_repeat5_chain,1000
dvse_lane,cell_area_um2,2939.4
dvse_lane,core_area_um2,4609.15
dvse_lane,die_area_um2,4955.8
dvse_lane,excepted_endpoints,928
dvse_lane,exceptions,48
dvse_lane,hold_slack_ns,0.004439
dvse_lane,max_delays_ns,12.1389
dvse_lane,period_ns,0.8889
dvse_lane,power_mw,6.43852
dvse_lane,setup_slack_ns,0.01077
dvse_lane,synth_cells,14303
dvse_lane,timed_endpoints,33966
dvse_lane,wire_length_um,97894.4
dvse_top,bench_freerun_rows_per_1000_pin_cycles,1000
dvse_top,bench_literal_only_rows_per_1000_cycles,250
dvse_top,bench_lockstep_rows_per_1000_cycles,1000
dvse_top,bench_shape_rows_per_1000_cycles_alternate1_chain,1000
dvse_top,bench_shape_rows_per_1000_cycles_literal1_alternate1_literal1_alternate9,752
dvse_top,bench_shape_rows_per_1000_cycles_literal1_repeat2_alternate4,875
dvse_top,bench_shape_rows_per_1000_cycles_literal1_repeat2_alternate5,1000
dvse_top,bench_shape_rows_per_1000_cycles_literal1_repeat3_alternate3,778
dvse_top,bench_shape_rows_per_1000_cycles_literal1_repeat4_alternate2,700
dvse_top,bench_shape_rows_per_1000_cycles_literal1_repeat5,1000
dvse_top,bench_shape_rows_per_1000_cycles_literal2_repeat12,823
dvse_top,bench_shape_rows_per_1000_cycles_literal2_repeat40,934
dvse_top,bench_shape_rows_per_1000_cycles_literal2_repeat8,769
dvse_top,bench_shape_rows_per_1000_cycles_literal3_repeat40,880
dvse_top,bench_shape_rows_per_1000_cycles_repeat1_chain,1000
dvse_top,bench_shape_rows_per_1000_cycles_repeat5_chain,1000
dvse_top,cell_area_um2,4514.97
dvse_top,core_area_um2,126959
dvse_top,die_area_um2,130254
dvse_top,excepted_endpoints,1034
dvse_top,exceptions,65
dvse_top,hold_slack_ns,0.004969
dvse_top,max_delays_ns,10.8889
dvse_top,period_ns,0.8889
dvse_top,power_mw,181.046
dvse_top,setup_slack_ns,0.011235
dvse_top,synth_cells,15696
dvse_top,timed_endpoints,52994
dvse_top,wire_length_um,565878
