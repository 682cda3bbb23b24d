name,figure,value
bier_frr,bench_copies_per_cycle,4
bier_frr,bench_cycles,4100
bier_frr,bench_engine_copy_rate,1
bier_frr,bench_liveness_latency_cycles,6
bier_frr,cell_area_um2,8198.32
bier_frr,core_area_um2,315917
bier_frr,die_area_um2,315917
bier_frr,excepted_endpoints,10070
bier_frr,exceptions,18
bier_frr,hold_slack_ns,0.004426
bier_frr,max_delays_ns,56.8615
bier_frr,period_ns,0.851
bier_frr,power_mw,303.726
bier_frr,setup_slack_ns,0.037797
bier_frr,synth_cells,24774
bier_frr,timed_endpoints,45682
bier_frr,wire_length_um,2.05659e+06
bier_slice,bench_copies_per_cycle,4
bier_slice,bench_cycles,57802
bier_slice,bench_engine_copy_rate,1
bier_slice,bench_liveness_latency_cycles,6
bier_slice,bench_traffic_from_ns,48462.7
bier_slice,bench_traffic_to_ns,49175.9
bier_slice,cell_area_um2,13507.4
bier_slice,core_area_um2,48112.8
bier_slice,die_area_um2,48112.8
bier_slice,excepted_endpoints,0
bier_slice,exceptions,4
bier_slice,hold_slack_ns,0.003785
bier_slice,period_ns,0.851
bier_slice,power_mw,103.304
bier_slice,setup_slack_ns,0.026262
bier_slice,synth_cells,92050
bier_slice,timed_endpoints,64412
bier_slice,wire_length_um,1.06343e+06
bier_slice_eco,bench_copies_per_cycle,4
bier_slice_eco,bench_cycles,57802
bier_slice_eco,bench_engine_copy_rate,1
bier_slice_eco,bench_liveness_latency_cycles,6
bier_slice_eco,bench_traffic_from_ns,48462.7
bier_slice_eco,bench_traffic_to_ns,49175.9
bier_slice_eco,cell_area_um2,13511.4
bier_slice_eco,core_area_um2,48112.8
bier_slice_eco,die_area_um2,48112.8
bier_slice_eco,eco_cells_changed,28
bier_slice_eco,excepted_endpoints,0
bier_slice_eco,exceptions,4
bier_slice_eco,hold_slack_ns,0.00378
bier_slice_eco,period_ns,0.851
bier_slice_eco,power_mw,103.333
bier_slice_eco,setup_slack_ns,0.026262
bier_slice_eco,synth_cells,90037
bier_slice_eco,timed_endpoints,64418
bier_slice_eco,wire_length_um,1.06403e+06
