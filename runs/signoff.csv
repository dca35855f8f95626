name,figure,value
tile,bench_cycles,10714
tile,bench_peak_end_ns,5422.47
tile,bench_peak_start_ns,5331.8
tile,bench_tile_compare_gbps,358.5
tile,cell_area_um2,5458.78
tile,core_area_um2,8566.04
tile,die_area_um2,8707.13
tile,excepted_endpoints,0
tile,exceptions,2
tile,hold_slack_ns,0.004174
tile,period_ns,0.714
tile,power_mw,3.9627
tile,setup_slack_ns,0.025972
tile,synth_cells,32476
tile,timed_endpoints,48696
tile,wire_length_um,326341
top,bench_cycles,10714
top,bench_peak_end_ns,5422.47
top,bench_peak_start_ns,5331.8
top,bench_tile_compare_gbps,358.5
top,cell_area_um2,5719.11
top,core_area_um2,228260
top,die_area_um2,229105
top,excepted_endpoints,404
top,exceptions,21
top,hold_slack_ns,-0.009815
top,max_delays_ns,3.214
top,period_ns,0.714
top,power_mw,65.7018
top,setup_slack_ns,-0.073123
top,synth_cells,15535
top,timed_endpoints,55415
top,wire_length_um,621506
