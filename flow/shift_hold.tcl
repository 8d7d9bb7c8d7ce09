# Hold repair in scan shift, where scan_clk drives every tree and the scan inputs are timed. The
# functional mode is timed beside it at the slow corner, so that the repair keeps its setup slack.

set timing_scenes {func_slow shift_fast}
source flow/corners.tcl
load_stage_scenes $::env(HOLD_FROM) $timing_scenes

set block [ord::get_db_block]
set routed [expr {[llength [lsearch -all -not [lmap net [$block getNets] { $net getWire }] NULL]] > 0}]

# parasitics
if {$routed} {
    extract_for_timing $::env(HOLD_TO)
} else {
    estimate_parasitics -placement
}
report_scene_slack
report_checks -path_delay min -group_path_count 5 -format end -scenes shift_fast

# repair
# On a routed block the fillers make room for the hold buffers and the touched nets are routed
# again. The delay cells are freed here as in the functional repairs, since the chain hops now get
# their hold buffers only in this repair.
set hold_margin [expr {$routed ? $hold_margin_shift_routed : $hold_margin_shift_placed}]
if {[worst_slack -min -scene shift_fast] < $hold_margin} {
    if {$routed} {
        remove_fillers
        global_route -start_incremental
    }
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $hold_cells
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
    report_scene_slack
    report_checks -path_delay min -group_path_count 5 -format end -scenes shift_fast
}

save_stage $::env(HOLD_TO)
