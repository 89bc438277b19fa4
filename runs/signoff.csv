name,figure,value
urr_slice,bench_cycles,195009
urr_slice,bench_events_per_cycle,2
urr_slice,cell_area_um2,2463.92
urr_slice,core_area_um2,9136.85
urr_slice,die_area_um2,9962.08
urr_slice,excepted_endpoints,0
urr_slice,exceptions,1
urr_slice,hold_slack_ns,0.01027
urr_slice,period_ns,0.74
urr_slice,power_mw,22.9985
urr_slice,setup_slack_ns,0.028324
urr_slice,synth_cells,12615
urr_slice,timed_endpoints,14542
urr_slice,wire_length_um,218001
urr_top,bench_cycles,195009
urr_top,bench_events_per_cycle,2
urr_top,cell_area_um2,5151.42
urr_top,core_area_um2,121780
urr_top,die_area_um2,125244
urr_top,excepted_endpoints,5318
urr_top,exceptions,13
urr_top,hold_slack_ns,0.005822
urr_top,max_delays_ns,0.74
urr_top,multicycles,8
urr_top,period_ns,0.74
urr_top,power_mw,189.181
urr_top,setup_slack_ns,0.028572
urr_top,synth_cells,17171
urr_top,timed_endpoints,34792
urr_top,wire_length_um,410304
urr_top4,bench_cycles,109187
urr_top4,bench_events_per_cycle,2
urr_top4,cell_area_um2,3725.39
urr_top4,core_area_um2,61930.9
urr_top4,die_area_um2,63881.4
urr_top4,excepted_endpoints,4390
urr_top4,exceptions,13
urr_top4,hold_slack_ns,0.016413
urr_top4,max_delays_ns,0.74
urr_top4,multicycles,8
urr_top4,period_ns,0.74
urr_top4,power_mw,104.337
urr_top4,setup_slack_ns,0.081546
urr_top4,synth_cells,12604
urr_top4,timed_endpoints,25332
urr_top4,wire_length_um,219372
urr_top_eco1,bench_cycles,195009
urr_top_eco1,bench_events_per_cycle,2
urr_top_eco1,cell_area_um2,5029.23
urr_top_eco1,core_area_um2,121780
urr_top_eco1,die_area_um2,125244
urr_top_eco1,excepted_endpoints,326
urr_top_eco1,exceptions,9
urr_top_eco1,hold_slack_ns,0.003368
urr_top_eco1,max_delays_ns,0.74
urr_top_eco1,period_ns,0.74
urr_top_eco1,power_mw,188.875
urr_top_eco1,setup_slack_ns,0.030853
urr_top_eco1,synth_cells,17021
urr_top_eco1,timed_endpoints,34792
urr_top_eco1,wire_length_um,406494
urr_top_eco2,bench_cycles,195009
urr_top_eco2,bench_events_per_cycle,2
urr_top_eco2,cell_area_um2,5159.63
urr_top_eco2,core_area_um2,121780
urr_top_eco2,die_area_um2,125244
urr_top_eco2,excepted_endpoints,326
urr_top_eco2,exceptions,9
urr_top_eco2,hold_slack_ns,0.007456
urr_top_eco2,max_delays_ns,0.74
urr_top_eco2,period_ns,0.74
urr_top_eco2,power_mw,188.953
urr_top_eco2,setup_slack_ns,0.039815
urr_top_eco2,synth_cells,17128
urr_top_eco2,timed_endpoints,34796
urr_top_eco2,wire_length_um,414523
