name,figure,value
urr_slice,bench_cycles,195009
urr_slice,bench_events_per_cycle,2
urr_slice,cell_area_um2,2358.58
urr_slice,core_area_um2,9136.85
urr_slice,die_area_um2,9962.08
urr_slice,excepted_endpoints,0
urr_slice,exceptions,1
urr_slice,hold_slack_ns,0.00866
urr_slice,period_ns,0.74
urr_slice,power_mw,22.9964
urr_slice,setup_slack_ns,0.02352
urr_slice,synth_cells,12615
urr_slice,timed_endpoints,14542
urr_slice,wire_length_um,201396
urr_top,bench_cycles,195009
urr_top,bench_events_per_cycle,2
urr_top,cell_area_um2,4865.4
urr_top,core_area_um2,121780
urr_top,die_area_um2,125244
urr_top,excepted_endpoints,326
urr_top,exceptions,9
urr_top,hold_slack_ns,0.003346
urr_top,max_delays_ns,0.74
urr_top,period_ns,0.74
urr_top,power_mw,188.245
urr_top,setup_slack_ns,0.005735
urr_top,synth_cells,17380
urr_top,timed_endpoints,34728
urr_top,wire_length_um,396323
