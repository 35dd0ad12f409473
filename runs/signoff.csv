name,figure,value
mxu,bench_column_latency_cycles,25
mxu,bench_products_per_cycle,60.87
mxu,cell_area_um2,2419.14
mxu,core_area_um2,89353.3
mxu,die_area_um2,89353.3
mxu,excepted_endpoints,0
mxu,exceptions,2
mxu,hold_slack_ns,0.006135
mxu,period_ns,1.111
mxu,power_mw,108.775
mxu,setup_slack_ns,0.089319
mxu,synth_cells,7966
mxu,timed_endpoints,26796
mxu,wire_length_um,167659
mxu_eco,bench_column_latency_cycles,25
mxu_eco,bench_products_per_cycle,60.87
mxu_eco,cell_area_um2,2419.64
mxu_eco,core_area_um2,89353.3
mxu_eco,die_area_um2,89353.3
mxu_eco,excepted_endpoints,0
mxu_eco,exceptions,2
mxu_eco,hold_slack_ns,0.006187
mxu_eco,period_ns,1.111
mxu_eco,power_mw,108.775
mxu_eco,setup_slack_ns,0.089319
mxu_eco,synth_cells,7958
mxu_eco,timed_endpoints,26796
mxu_eco,wire_length_um,167676
mxu_tile,bench_column_latency_cycles,25
mxu_tile,bench_products_per_cycle,60.87
mxu_tile,cell_area_um2,2456.45
mxu_tile,core_area_um2,4025.9
mxu_tile,die_area_um2,4025.9
mxu_tile,excepted_endpoints,0
mxu_tile,exceptions,2
mxu_tile,hold_slack_ns,0.006431
mxu_tile,period_ns,1.111
mxu_tile,power_mw,6.4186
mxu_tile,setup_slack_ns,0.023786
mxu_tile,synth_cells,14693
mxu_tile,timed_endpoints,10928
mxu_tile,wire_length_um,84254.4
