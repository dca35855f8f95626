name,figure,value
tile,bench_cycles,10990
tile,bench_peak_end_ns,5560.27
tile,bench_peak_start_ns,5469.6
tile,bench_tile_compare_gbps,358.5
tile,cell_area_um2,5435.61
tile,core_area_um2,8566.04
tile,die_area_um2,8707.13
tile,excepted_endpoints,0
tile,exceptions,2
tile,hold_slack_ns,0.006147
tile,period_ns,0.714
tile,power_mw,3.83924
tile,setup_slack_ns,0.02636
tile,synth_cells,32476
tile,timed_endpoints,48696
tile,wire_length_um,326617
tile_shift,bench_cycles,2542
tile_shift,bench_peak_end_ns,5560.27
tile_shift,bench_peak_start_ns,5469.6
tile_shift,bench_tile_compare_gbps,358.5
tile_shift,cell_area_um2,5458.78
tile_shift,core_area_um2,8566.04
tile_shift,die_area_um2,8707.13
tile_shift,excepted_endpoints,0
tile_shift,exceptions,2
tile_shift,hold_slack_ns,0.004174
tile_shift,period_ns,0.714
tile_shift,power_mw,2.73552
tile_shift,setup_slack_ns,0.025972
tile_shift,synth_cells,32476
tile_shift,timed_endpoints,48696
tile_shift,wire_length_um,326341
top,bench_cycles,10990
top,bench_peak_end_ns,5560.27
top,bench_peak_start_ns,5469.6
top,bench_tile_compare_gbps,358.5
top,cell_area_um2,5813.32
top,core_area_um2,129347
top,die_area_um2,131038
top,excepted_endpoints,404
top,exceptions,21
top,hold_slack_ns,0.003662
top,max_delays_ns,3.214
top,period_ns,0.714
top,power_mw,91.5704
top,setup_slack_ns,0.000911
top,synth_cells,17761
top,timed_endpoints,64044
top,wire_length_um,687660
