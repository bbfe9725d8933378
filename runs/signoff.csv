name,figure,value
tnr,bench_latency_cycles,1190
tnr,bench_tile_cycles,1027
tnr,cell_area_um2,12671.7
tnr,core_area_um2,86930.6
tnr,die_area_um2,89496.7
tnr,excepted_endpoints,1594
tnr,exceptions,18
tnr,hold_slack_ns,0.003399
tnr,max_delays_ns,13
tnr,period_ns,1
tnr,power_mw,129.419
tnr,setup_slack_ns,0.045196
tnr,synth_cells,82544
tnr,timed_endpoints,73472
tnr,wire_length_um,498801
