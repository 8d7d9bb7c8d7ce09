name,figure,value
itasca_seq,bench_drain_per_kcycle,1000
itasca_seq,bench_egress_per_kcycle,1000
itasca_seq,bench_idle_latency_cycles,8
itasca_seq,cell_area_um2,13212.4
itasca_seq,core_area_um2,41775.3
itasca_seq,die_area_um2,43559.9
itasca_seq,excepted_endpoints,154
itasca_seq,exceptions,12
itasca_seq,hold_slack_ns,0.008111
itasca_seq,max_delays_ns,1.6
itasca_seq,period_ns,0.8
itasca_seq,power_mw,76.4121
itasca_seq,setup_slack_ns,0.159601
itasca_seq,synth_cells,68755
itasca_seq,timed_endpoints,72828
itasca_seq,wire_length_um,1.01891e+06
