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
bier_slice,bench_cycles,4100
bier_slice,bench_engine_copy_rate,1
bier_slice,bench_liveness_latency_cycles,6
bier_slice,cell_area_um2,13263.6
bier_slice,core_area_um2,48112.8
bier_slice,die_area_um2,48112.8
bier_slice,excepted_endpoints,0
bier_slice,exceptions,4
bier_slice,hold_slack_ns,0.008873
bier_slice,period_ns,0.851
bier_slice,power_mw,61.8792
bier_slice,setup_slack_ns,0.060774
bier_slice,synth_cells,89488
bier_slice,timed_endpoints,64412
bier_slice,wire_length_um,1.08111e+06
