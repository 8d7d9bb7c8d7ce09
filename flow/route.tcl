# Routing: global route judged by its congestion, detailed route, antenna check and fill

source flow/corners.tcl
load_stage cts

set reports $flow_dir/reports
file mkdir $reports

# global route
# A sixth of each layer's tracks is held back for detailed routing at the pins; the kit's own flow
# holds back a quarter, which left the die some 2,600 tracks short at global route while detailed
# routing still closed.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.15
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_corner_slack
report_clock_skew

# timing repair on global routes
repair_timing -setup -setup_margin $setup_margin_routed
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin_func_global_route
set_dont_use $hold_cells
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slack

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer

# antennas
# The kit's technology LEF carries no antenna rules, so the check finds nothing to repair; it runs
# so that a later kit with rules stops here.
check_antennas -report_file $reports/antenna.rpt

# fill
filler_placement $fill_cells
global_connect
check_placement

report_design_area
save_stage route
