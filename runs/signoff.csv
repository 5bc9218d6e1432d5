name,figure,value
slice,bench_bytes_per_cycle,26.59
slice,bench_candidates_per_kbyte,2.06
slice,bench_cycles,6639
slice,bench_floor_bytes_per_cycle,24.36
slice,bench_floor_window_hit_percent,1.03
slice,bench_steady_from_ns,30020
slice,bench_steady_to_ns,35104
slice,bench_window_hit_percent,1.07
slice,cell_area_um2,4974.33
slice,core_area_um2,23730.2
slice,die_area_um2,24424.6
slice,excepted_endpoints,0
slice,exceptions,2
slice,hold_slack_ns,0.014972
slice,period_ns,0.909
slice,power_mw,73.7487
slice,setup_slack_ns,0.031248
slice,synth_cells,24301
slice,timed_endpoints,26976
slice,wire_length_um,307519
top,bench_bytes_per_cycle,26.59
top,bench_candidates_per_kbyte,2.06
top,bench_cycles,6639
top,bench_floor_bytes_per_cycle,24.36
top,bench_floor_window_hit_percent,1.03
top,bench_steady_from_ns,30020
top,bench_steady_to_ns,35104
top,bench_window_hit_percent,1.07
top,cell_area_um2,5426.62
top,core_area_um2,181063
top,die_area_um2,183750
top,excepted_endpoints,592
top,exceptions,18
top,hold_slack_ns,0.007192
top,max_delays_ns,0.909
top,period_ns,0.909
top,power_mw,333.057
top,setup_slack_ns,0.009109
top,synth_cells,19181
top,timed_endpoints,34434
top,wire_length_um,892866
