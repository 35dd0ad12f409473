name,figure,value
mxu,bench_column_latency_cycles,25
mxu,bench_products_per_cycle,60.87
mxu,cell_area_um2,2398.18
mxu,core_area_um2,89353.3
mxu,die_area_um2,89353.3
mxu,excepted_endpoints,0
mxu,exceptions,4
mxu,hold_slack_ns,0.009077
mxu,period_ns,1
mxu,power_mw,108.854
mxu,setup_slack_ns,0.10742
mxu,synth_cells,7968
mxu,timed_endpoints,26870
mxu,wire_length_um,168475
mxu_metal,bench_column_latency_cycles,25
mxu_metal,bench_products_per_cycle,60.87
mxu_metal,cell_area_um2,2389.73
mxu_metal,core_area_um2,89353.3
mxu_metal,die_area_um2,89353.3
mxu_metal,excepted_endpoints,0
mxu_metal,exceptions,4
mxu_metal,hold_slack_ns,0.007637
mxu_metal,period_ns,1
mxu_metal,power_mw,108.902
mxu_metal,setup_slack_ns,0.070686
mxu_metal,synth_cells,7964
mxu_metal,timed_endpoints,26860
mxu_metal,wire_length_um,168090
mxu_tile,bench_column_latency_cycles,25
mxu_tile,bench_products_per_cycle,60.87
mxu_tile,cell_area_um2,2508.88
mxu_tile,core_area_um2,4025.9
mxu_tile,die_area_um2,4025.9
mxu_tile,excepted_endpoints,0
mxu_tile,exceptions,4
mxu_tile,hold_slack_ns,0.008429
mxu_tile,period_ns,1
mxu_tile,power_mw,6.41167
mxu_tile,setup_slack_ns,0.017669
mxu_tile,synth_cells,15585
mxu_tile,timed_endpoints,10742
mxu_tile,wire_length_um,86802.8
