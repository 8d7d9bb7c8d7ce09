name,figure,value
itasca_seq,bench_drain_per_kcycle,1000
itasca_seq,bench_egress_per_kcycle,1000
itasca_seq,bench_idle_latency_cycles,8
itasca_seq,cell_area_um2,13171.5
itasca_seq,core_area_um2,41775.3
itasca_seq,die_area_um2,43559.9
itasca_seq,excepted_endpoints,172
itasca_seq,exceptions,14
itasca_seq,hold_slack_ns,0.013473
itasca_seq,max_delays_ns,1.6
itasca_seq,multicycles,3
itasca_seq,period_ns,0.8
itasca_seq,power_mw,76.1147
itasca_seq,setup_slack_ns,0.152407
itasca_seq,synth_cells,68914
itasca_seq,timed_endpoints,73082
itasca_seq,wire_length_um,1.01602e+06
