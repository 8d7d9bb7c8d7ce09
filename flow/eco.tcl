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
# Fillers come out so that repair buffers find room, and go back after the reroute.
# Slew and capacitance are judged on extracted wires too. Case analysis hides the nets behind
# scan_mode and scan_en from the count and from repair, while sign-off judges their slew (0.97 ns
# on the inverted scan_mode net once the tree step had moved the root muxes), so both ports are
# freed for the count and the design-rule repair.
proc rule_violations {} {
    unset_case_analysis [get_ports {scan_mode scan_en}]
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
    return $count
}
set hold_margin $hold_margin_func_routed
set setup_miss [expr {[worst_slack -max] < 0}]
set hold_miss [expr {[worst_slack -min] < $hold_margin}]
set rule_count [rule_violations]
puts "eco: $rule_count slew and capacitance violations"
if {$setup_miss || $hold_miss || $rule_count || [llength $flagged]} {
    remove_fillers
    global_route -start_incremental
    if {$rule_count} {
        unset_case_analysis [get_ports {scan_mode scan_en}]
        repair_design -slew_margin $eco_rule_margin -cap_margin $eco_rule_margin
        set_case_analysis 0 [get_ports {scan_mode scan_en}]
    }
    if {$setup_miss} { repair_timing -setup -setup_margin $setup_margin_routed }
    # Design-rule repair can speed up a path that had its hold, so hold is judged again after it.
    if {$hold_miss || [worst_slack -min] < $hold_margin} {
        unset_dont_use $hold_cells
        repair_timing -hold -hold_margin $hold_margin
        set_dont_use $hold_cells
    }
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
    # A layout that still breaks a slew or capacitance limit on extracted wires goes no further.
    set rule_count [rule_violations]
    puts "eco: $rule_count slew and capacitance violations left"
    if {$rule_count} {
        unset_case_analysis [get_ports {scan_mode scan_en}]
        report_check_types -max_slew -max_capacitance -violators
        error "eco: $rule_count slew and capacitance violations left after the repair"
    }
}

save_stage eco_func
