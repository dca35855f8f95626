name,figure,value
tile,bench_cycles,10714
tile,bench_peak_end_ns,5422.47
tile,bench_peak_start_ns,5331.8
tile,bench_tile_compare_gbps,358.5
tile,cell_area_um2,5579.55
tile,core_area_um2,8566.04
tile,die_area_um2,8707.13
tile,excepted_endpoints,0
tile,exceptions,2
tile,hold_slack_ns,0.005875
tile,period_ns,0.714
tile,power_mw,4.10232
tile,setup_slack_ns,0.011792
tile,synth_cells,32476
tile,timed_endpoints,48696
tile,wire_length_um,329901
top,bench_cycles,10714
top,bench_peak_end_ns,5422.47
top,bench_peak_start_ns,5331.8
top,bench_tile_compare_gbps,358.5
top,cell_area_um2,5695.72
top,core_area_um2,228260
top,die_area_um2,229105
top,excepted_endpoints,404
top,exceptions,21
top,hold_slack_ns,-0.007465
top,max_delays_ns,3.214
top,period_ns,0.714
top,power_mw,66.2176
top,setup_slack_ns,-0.208814
top,synth_cells,15192
top,timed_endpoints,55366
top,wire_length_um,618684
