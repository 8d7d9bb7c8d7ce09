# Flow settings that route above M7, so the floorplan check must reject them

set core_utilization 0.53
set window_channel 15.0
set egress_edge_gap 15.0
set egress_gap 1.104
set macro_halo 1.08
set max_routing_layer M8
