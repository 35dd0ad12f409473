name,figure,value
mxu,bench_column_latency_cycles,25
mxu,bench_products_per_cycle,60.87
mxu,cell_area_um2,2427.03
mxu,core_area_um2,89353.3
mxu,die_area_um2,89353.3
mxu,excepted_endpoints,0
mxu,exceptions,2
mxu,hold_slack_ns,0.008962
mxu,period_ns,1.111
mxu,power_mw,95.9336
mxu,setup_slack_ns,0.034855
mxu,synth_cells,7956
mxu,timed_endpoints,26796
mxu,wire_length_um,169823
mxu_tile,bench_column_latency_cycles,25
mxu_tile,bench_products_per_cycle,60.87
mxu_tile,cell_area_um2,2412.2
mxu_tile,core_area_um2,4025.9
mxu_tile,die_area_um2,4025.9
mxu_tile,excepted_endpoints,0
mxu_tile,exceptions,2
mxu_tile,hold_slack_ns,0.009193
mxu_tile,period_ns,1.111
mxu_tile,power_mw,5.63962
mxu_tile,setup_slack_ns,0.017172
mxu_tile,synth_cells,14810
mxu_tile,timed_endpoints,10678
mxu_tile,wire_length_um,85047.6
