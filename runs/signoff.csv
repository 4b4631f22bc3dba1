name,figure,value
bdc_tile,bench_cycles,3215
bdc_tile,bench_measure_end_ns,4423.4
bdc_tile,bench_measure_start_ns,1556.5
bdc_tile,bench_survivors_per_cycle,0.893
bdc_tile,cell_area_um2,2466.7
bdc_tile,core_area_um2,2964.99
bdc_tile,die_area_um2,3213.08
bdc_tile,excepted_endpoints,0
bdc_tile,exceptions,2
bdc_tile,hold_slack_ns,0.009308
bdc_tile,period_ns,0.8928
bdc_tile,power_mw,6.22133
bdc_tile,setup_slack_ns,0.030145
bdc_tile,synth_cells,15066
bdc_tile,timed_endpoints,14426
bdc_tile,wire_length_um,58585.1
bdc_tile_eco,bench_cycles,3215
bdc_tile_eco,bench_measure_end_ns,4423.4
bdc_tile_eco,bench_measure_start_ns,1556.5
bdc_tile_eco,bench_survivors_per_cycle,0.893
bdc_tile_eco,cell_area_um2,2466.7
bdc_tile_eco,core_area_um2,2964.99
bdc_tile_eco,die_area_um2,3213.08
bdc_tile_eco,excepted_endpoints,0
bdc_tile_eco,exceptions,2
bdc_tile_eco,hold_slack_ns,0.009334
bdc_tile_eco,period_ns,0.8928
bdc_tile_eco,power_mw,6.11671
bdc_tile_eco,setup_slack_ns,0.009956
bdc_tile_eco,synth_cells,15066
bdc_tile_eco,timed_endpoints,14426
bdc_tile_eco,wire_length_um,58585.1
bdc_top,bench_cycles,3215
bdc_top,bench_measure_end_ns,4423.4
bdc_top,bench_measure_start_ns,1556.5
bdc_top,bench_survivors_per_cycle,0.893
bdc_top,cell_area_um2,6284.81
bdc_top,core_area_um2,31202.8
bdc_top,die_area_um2,61181.8
bdc_top,excepted_endpoints,0
bdc_top,exceptions,2
bdc_top,hold_slack_ns,0.010493
bdc_top,period_ns,0.8928
bdc_top,power_mw,224.657
bdc_top,setup_slack_ns,0.065931
bdc_top,synth_cells,27736
bdc_top,timed_endpoints,49431
bdc_top,wire_length_um,695615
bdc_top_eco,bench_cycles,3215
bdc_top_eco,bench_measure_end_ns,4423.4
bdc_top_eco,bench_measure_start_ns,1556.5
bdc_top_eco,bench_survivors_per_cycle,0.893
bdc_top_eco,cell_area_um2,6284.81
bdc_top_eco,core_area_um2,31202.8
bdc_top_eco,die_area_um2,61181.8
bdc_top_eco,excepted_endpoints,0
bdc_top_eco,exceptions,2
bdc_top_eco,hold_slack_ns,0.011128
bdc_top_eco,period_ns,0.8928
bdc_top_eco,power_mw,223.778
bdc_top_eco,setup_slack_ns,0.013085
bdc_top_eco,synth_cells,27736
bdc_top_eco,timed_endpoints,49431
bdc_top_eco,wire_length_um,695615
