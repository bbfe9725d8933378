name,figure,value
tnr,bench_latency_cycles,1190
tnr,bench_tile_cycles,1065
tnr,bench_tile_mean_cycles,1064.5
tnr,cell_area_um2,12783.3
tnr,core_area_um2,86930.6
tnr,die_area_um2,89496.7
tnr,excepted_endpoints,1616
tnr,exceptions,18
tnr,hold_slack_ns,0.003239
tnr,max_delays_ns,13
tnr,period_ns,1
tnr,power_mw,130.108
tnr,setup_slack_ns,0.041377
tnr,synth_cells,83399
tnr,timed_endpoints,73832
tnr,wire_length_um,504104
tnr_eco,bench_latency_cycles,1190
tnr_eco,bench_tile_cycles,1064
tnr_eco,bench_tile_mean_cycles,1063.4
tnr_eco,cell_area_um2,12901.4
tnr_eco,core_area_um2,86930.6
tnr_eco,die_area_um2,89496.7
tnr_eco,excepted_endpoints,1693
tnr_eco,exceptions,18
tnr_eco,hold_slack_ns,0.00316
tnr_eco,max_delays_ns,13
tnr_eco,period_ns,1
tnr_eco,power_mw,130.414
tnr_eco,setup_slack_ns,0.042842
tnr_eco,synth_cells,83510
tnr_eco,timed_endpoints,74402
tnr_eco,wire_length_um,516005
