name,figure,value
itasca_seq,bench_drain_per_kcycle,1000
itasca_seq,bench_egress_per_kcycle,1000
itasca_seq,bench_idle_latency_cycles,8
itasca_seq,cell_area_um2,12777
itasca_seq,core_area_um2,41775.3
itasca_seq,die_area_um2,43559.9
itasca_seq,excepted_endpoints,16906
itasca_seq,exceptions,13
itasca_seq,hold_slack_ns,0.010111
itasca_seq,max_delays_ns,1.6
itasca_seq,period_ns,0.8
itasca_seq,power_mw,74.5348
itasca_seq,setup_slack_ns,0.160593
itasca_seq,synth_cells,68493
itasca_seq,timed_endpoints,71337
itasca_seq,wire_length_um,984198
