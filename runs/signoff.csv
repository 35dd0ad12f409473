name,figure,value
mxu,bench_column_latency_cycles,25
mxu,bench_products_per_cycle,60.87
mxu,cell_area_um2,2353.82
mxu,core_area_um2,89353.3
mxu,die_area_um2,89353.3
mxu,excepted_endpoints,0
mxu,exceptions,2
mxu,hold_slack_ns,0.009244
mxu,period_ns,1
mxu,power_mw,107.645
mxu,setup_slack_ns,0.052341
mxu,synth_cells,7965
mxu,timed_endpoints,26796
mxu,wire_length_um,169306
mxu_tile,bench_column_latency_cycles,25
mxu_tile,bench_products_per_cycle,60.87
mxu_tile,cell_area_um2,2465.55
mxu_tile,core_area_um2,4025.9
mxu_tile,die_area_um2,4025.9
mxu_tile,excepted_endpoints,0
mxu_tile,exceptions,2
mxu_tile,hold_slack_ns,0.008878
mxu_tile,period_ns,1
mxu_tile,power_mw,6.33707
mxu_tile,setup_slack_ns,0.023308
mxu_tile,synth_cells,15585
mxu_tile,timed_endpoints,10678
mxu_tile,wire_length_um,85891.3
