name,figure,value
rru_link,bench_link_flits_per_cycle,1.9968
rru_link,bench_replay_latency_cycles,6
rru_link,bench_replay_span_cycles,256
rru_link,cell_area_um2,6068.6
rru_link,core_area_um2,14374.7
rru_link,die_area_um2,14929.9
rru_link,excepted_endpoints,2340
rru_link,exceptions,19
rru_link,hold_slack_ns,0.002288
rru_link,max_delays_ns,0.5
rru_link,period_ns,1
rru_link,power_mw,36.8634
rru_link,setup_slack_ns,0.01707
rru_link,synth_cells,30908
rru_link,timed_endpoints,36859
rru_link,wire_length_um,263362
rru_top,bench_link_flits_per_cycle,1.988
rru_top,bench_replay_latency_cycles,6
rru_top,bench_replay_span_cycles,256
rru_top,cell_area_um2,15810.1
rru_top,core_area_um2,177349
rru_top,die_area_um2,181708
rru_top,excepted_endpoints,300
rru_top,exceptions,11
rru_top,hold_slack_ns,-2.8e-05
rru_top,max_delays_ns,0.5
rru_top,period_ns,1
rru_top,power_mw,417.832
rru_top,setup_slack_ns,-0.016864
rru_top,synth_cells,73790
rru_top,timed_endpoints,103558
rru_top,wire_length_um,932339
