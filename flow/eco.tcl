# ECO on the routed block: timing repair on extracted wires and reroute of the nets it touches
# or that the router's checker flags

source flow/corners.tcl
load_stage route

set reports $flow_dir/reports
file mkdir $reports
set block [ord::get_db_block]

# extracted timing
extract_for_timing eco_func
report_corner_slack

# violations left by the router
set flagged {}
set report [open $reports/route_drc.rpt]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
    lappend flagged $name
}
close $report
set flagged [lsort -unique $flagged]
puts "eco: [llength $flagged] nets flagged by the checker"

# repair
# Hold is held to 10 ps here, because sign-off's own extraction has read a few picoseconds worse.
# Fillers come out so that repair buffers find room, and go back after the reroute.
set hold_margin 10
set setup_miss [expr {[worst_slack -max] < 0}]
set hold_miss [expr {[worst_slack -min] < $hold_margin}]
if {$setup_miss || $hold_miss || [llength $flagged]} {
    remove_fillers
    global_route -start_incremental
    if {$setup_miss} { repair_timing -setup -setup_margin 5 }
    if {$hold_miss} { repair_timing -hold -hold_margin $hold_margin }
    detailed_placement
    foreach name $flagged {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer
    filler_placement $fill_cells
    global_connect
    check_placement
    extract_for_timing eco_func
    report_corner_slack
}

save_stage eco_func
