name,figure,value
slice,bench_bytes_per_cycle,28.12
slice,bench_candidates_per_kbyte,2.06
slice,bench_cycles,5969
slice,bench_floor_bytes_per_cycle,24.57
slice,bench_floor_window_hit_percent,1.03
slice,bench_steady_from_ns,30020
slice,bench_steady_to_ns,35069
slice,bench_window_hit_percent,1.07
slice,cell_area_um2,5206.28
slice,core_area_um2,23730.2
slice,die_area_um2,24424.6
slice,excepted_endpoints,0
slice,exceptions,2
slice,hold_slack_ns,0.00978
slice,period_ns,0.909
slice,power_mw,73.9491
slice,setup_slack_ns,0.042049
slice,synth_cells,24889
slice,timed_endpoints,28416
slice,wire_length_um,317431
slice-b0,bench_bytes_per_cycle,28.12
slice-b0,bench_candidates_per_kbyte,2.06
slice-b0,bench_cycles,5969
slice-b0,bench_drop_flood_bytes_per_cycle,2.67
slice-b0,bench_floor_bytes_per_cycle,24.56
slice-b0,bench_floor_window_hit_percent,1.03
slice-b0,bench_padding_alternating_bytes_per_cycle,8.13
slice-b0,bench_padding_b0_rule_bytes_per_cycle,15.22
slice-b0,bench_padding_base_rule_bytes_per_cycle,6.85
slice-b0,bench_padding_bytes_per_cycle,15.33
slice-b0,bench_padding_shared_row_beats_percent,52.6
slice-b0,bench_steady_from_ns,30020
slice-b0,bench_steady_to_ns,35069
slice-b0,bench_window_hit_percent,1.07
slice-b0,cell_area_um2,5245.36
slice-b0,core_area_um2,23730.2
slice-b0,die_area_um2,24424.6
slice-b0,eco_cells,379
slice-b0,excepted_endpoints,0
slice-b0,exceptions,2
slice-b0,hold_slack_ns,0.009428
slice-b0,period_ns,0.909
slice-b0,power_mw,73.9713
slice-b0,setup_slack_ns,-0.110787
slice-b0,synth_cells,25485
slice-b0,timed_endpoints,28440
slice-b0,wire_length_um,323261
top,bench_bytes_per_cycle,28.12
top,bench_candidates_per_kbyte,2.06
top,bench_cycles,5969
top,bench_floor_bytes_per_cycle,24.57
top,bench_floor_window_hit_percent,1.03
top,bench_steady_from_ns,30020
top,bench_steady_to_ns,35069
top,bench_window_hit_percent,1.07
top,cell_area_um2,5515.67
top,core_area_um2,181063
top,die_area_um2,183750
top,excepted_endpoints,592
top,exceptions,18
top,hold_slack_ns,0.011317
top,max_delays_ns,0.909
top,period_ns,0.909
top,power_mw,334.027
top,setup_slack_ns,0.034088
top,synth_cells,18372
top,timed_endpoints,34434
top,wire_length_um,915915
