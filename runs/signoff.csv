name,figure,value
tnr,bench_latency_cycles,1190
tnr,bench_tile_cycles,1065
tnr,bench_tile_mean_cycles,1064.5
tnr,cell_area_um2,12739.8
tnr,core_area_um2,86930.6
tnr,die_area_um2,89496.7
tnr,excepted_endpoints,1616
tnr,exceptions,18
tnr,hold_slack_ns,0.002336
tnr,max_delays_ns,13
tnr,period_ns,1
tnr,power_mw,129.905
tnr,setup_slack_ns,0.02382
tnr,synth_cells,83561
tnr,timed_endpoints,73827
tnr,wire_length_um,503404
tnr_eco,bench_latency_cycles,1190
tnr_eco,bench_tile_cycles,1064
tnr_eco,bench_tile_mean_cycles,1063.4
tnr_eco,cell_area_um2,12856.9
tnr_eco,core_area_um2,86930.6
tnr_eco,die_area_um2,89496.7
tnr_eco,excepted_endpoints,1693
tnr_eco,exceptions,18
tnr_eco,hold_slack_ns,0.002317
tnr_eco,max_delays_ns,13
tnr_eco,period_ns,1
tnr_eco,power_mw,130.215
tnr_eco,setup_slack_ns,0.027585
tnr_eco,synth_cells,83263
tnr_eco,timed_endpoints,74397
tnr_eco,wire_length_um,514934
