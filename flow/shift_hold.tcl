# Hold repair in scan shift, where scan_clk drives every tree and the scan inputs are timed; a
# session of its own, because the functional constraints leave the shift paths untimed

source flow/corners.tcl
load_stage $::env(HOLD_FROM) 1 shift

set block [ord::get_db_block]
set routed [expr {[llength [lsearch -all -not [lmap net [$block getNets] { $net getWire }] NULL]] > 0}]

# parasitics
if {$routed} {
    extract_for_timing $::env(HOLD_TO)
} else {
    estimate_parasitics -placement
}
report_corner_slack
report_checks -path_delay min -group_path_count 5 -format end -corner fast

# repair
# On a routed block the fillers make room for the hold buffers and the touched nets are routed
# again. The delay cells stay barred here, because on the long scan wires they slow the functional
# paths at the slow corner, which this session does not time.
set hold_margin [expr {$routed ? $hold_margin_shift_routed : $hold_margin_shift_placed}]
if {[worst_slack -min] < $hold_margin} {
    if {$routed} {
        remove_fillers
        global_route -start_incremental
    }
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    if {$routed} {
        global_route -end_incremental
        detailed_route -output_drc $flow_dir/reports/$::env(HOLD_TO)_drc.rpt \
            -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
        filler_placement $fill_cells
        global_connect
        extract_for_timing $::env(HOLD_TO)
    } else {
        estimate_parasitics -placement
    }
    check_placement
    report_corner_slack
    report_checks -path_delay min -group_path_count 5 -format end -corner fast
}

save_stage $::env(HOLD_TO)
