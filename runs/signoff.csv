name,figure,value
pge,bench_out_beats_per_kcycle,997
pge,bench_tile_to_out_cycles,8
pge,bench_workload_end_ns,78494
pge,bench_workload_start_ns,71922
pge,cell_area_um2,8134.97
pge,core_area_um2,28784.9
pge,die_area_um2,30300.3
pge,excepted_endpoints,350
pge,exceptions,13
pge,hold_slack_ns,0.000655
pge,max_delays_ns,1
pge,period_ns,1
pge,power_mw,126.184
pge,setup_slack_ns,0.0095
pge,synth_cells,41250
pge,timed_endpoints,45128
pge,wire_length_um,635104
pge_a1,bench_out_beats_per_kcycle,997
pge_a1,bench_out_beats_per_kcycle_at_latency_108,997
pge_a1,bench_out_beats_per_kcycle_at_latency_120,960
pge_a1,bench_tile_to_out_cycles,8
pge_a1,bench_workload_end_ns,78494
pge_a1,bench_workload_start_ns,71922
pge_a1,cell_area_um2,8134.97
pge_a1,core_area_um2,28784.9
pge_a1,die_area_um2,30300.3
pge_a1,excepted_endpoints,350
pge_a1,exceptions,13
pge_a1,hold_slack_ns,0.000655
pge_a1,max_delays_ns,1
pge_a1,period_ns,1
pge_a1,power_mw,111.811
pge_a1,setup_slack_ns,0.009174
pge_a1,synth_cells,41252
pge_a1,timed_endpoints,45136
pge_a1,wire_length_um,635821
