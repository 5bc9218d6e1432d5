name,figure,value
slice,bench_bytes_per_cycle,26.59
slice,bench_cycles,6639
slice,bench_steady_from_ns,30020
slice,bench_steady_to_ns,35104
slice,cell_area_um2,4890.37
slice,core_area_um2,23730.2
slice,die_area_um2,24424.6
slice,excepted_endpoints,0
slice,exceptions,2
slice,hold_slack_ns,0.001517
slice,period_ns,0.909
slice,power_mw,73.6191
slice,setup_slack_ns,0.029753
slice,synth_cells,24215
slice,timed_endpoints,26924
slice,wire_length_um,297828
