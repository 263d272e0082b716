name,figure,value
pge,bench_out_beats_per_kcycle,997
pge,bench_tile_to_out_cycles,8
pge,bench_workload_end_ns,78494
pge,bench_workload_start_ns,71922
pge,cell_area_um2,7826.62
pge,core_area_um2,28784.9
pge,die_area_um2,30300.3
pge,excepted_endpoints,350
pge,exceptions,13
pge,hold_slack_ns,0.005194
pge,max_delays_ns,1
pge,period_ns,1
pge,power_mw,124.201
pge,setup_slack_ns,0.011449
pge,synth_cells,41178
pge,timed_endpoints,44246
pge,wire_length_um,614609
