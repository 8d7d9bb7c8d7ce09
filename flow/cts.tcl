# Clock trunks from the corner pins, the clock root and the trees below it

source flow/corners.tcl
source flow/channels.tcl
source flow/cts_queries.tcl
load_stage place 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform's clock wire estimate is about three times the resistance of M5, which the
# trees are routed on.
set_wire_rc -clock -layer M5

# clock root, trunks and gate copies
source flow/cts_trunk.tcl
source flow/cts_gates.tcl

# forwarded clock ports
# Each port gets a buffer beside it, which the tree reaches as a sink, so the forwarded clock
# leaves with the latency of the registers that launch the port's data.
set port_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set port_buffer_margin [expr {2 * $dbu}]
foreach port {clk_m_out clk_i_out_west clk_i_out_east} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set port_net [odb::dbNet_create $block ${port}_forward]
    $bterm disconnect
    $bterm connect $port_net
    set buffer [odb::dbInst_create $block $port_buffer_master ${port}_driver]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    lassign [centre_of [[lindex [$bterm getBPins] 0] getBBox]] x y
    $buffer setLocation [expr {min(max($x, [$core xMin] + $port_buffer_margin), [$core xMax] - $port_buffer_margin)}] \
        [expr {min(max($y, [$core yMin] + $port_buffer_margin), [$core yMax] - $port_buffer_margin)}]
    $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement

# SRAM clock pins off the tree
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend srams [list $inst [$pin getNet]]
    $pin disconnect
}

# trees
# Built from the clock sources, so that the core's clock gates are balanced with the rest and the
# three related trees, all reached by clk_w through the root, end together.
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_tree_options [list -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL]
hook clock_tree_options
clock_tree_synthesis {*}$clock_tree_options

# spare cells
# The spares join once the trees are built. Placed before the tree, they made the tree builder
# put several times as many buffers on clk_w.
source flow/spares.tcl

# A spare flop goes just west of its cluster's tie cell, with clock and data on the tie net. It
# stays free of dont_touch, which on a register stops the tree builder in any later rebuild of
# the trees, and no repair takes a flop whose pins are all tied or open.
set flop_master [[ord::get_db] findMaster $spare_flop_cell]
set spare_flops 0
foreach tie [$block getInsts] {
    if {![regexp {^spare_tie_([0-9]+)$} [$tie getName] -> cluster]} continue
    set net [$block findNet spare_tie_net_$cluster]
    set flop [odb::dbInst_create $block $flop_master spare_flop_$cluster]
    [$flop findITerm D] connect $net
    [$flop findITerm CLK] connect $net
    lassign [$tie getLocation] x y
    $flop setLocation [expr {$x - [$flop_master getWidth]}] $y
    $flop setPlacementStatus PLACED
    incr spare_flops
}

# tie nets kept from here on
set_dont_touch [get_nets spare_tie_net_*]
puts "spares: flop $spare_flops"
detailed_placement

# SRAM clock pins back on the tree
source flow/cts_srams.tcl

# constraints behind the tree
set clock_tree_built 1
read_sdc constraints/itasca_seq.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock tuning
source flow/cts_enables.tcl
source flow/cts_forward.tcl

# insertion of the related trees
# With both corners loaded, a pin's late arrival is that of the slow corner and its early arrival
# that of the fast corner. A register belongs to the divided clock that reaches it, as in the
# clock report, and the root's own registers are left out.
proc report_insertion {} {
    set block [ord::get_db_block]
    set domain {}
    foreach clock {clk_i clk_m clk_w} {
        foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $domain $cell] || [$block findInst $cell] in $::root_registers} continue
            dict set domain $cell $clock
            dict lappend arrivals $clock [get_property $pin arrival_max_rise]
        }
    }
    foreach clock {clk_w clk_m clk_i} {
        set late [lsort -real [dict get $arrivals $clock]]
        puts [format "insertion of %s at the slow corner, late: latest %.1f ps, mean %.1f ps, earliest %.1f ps" $clock \
            [lindex $late end] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [lindex $late 0]]
    }
    set root_pin [get_pins u_clock_root.u_mux_w.u_cell/A1]
    puts [format "trunk delay from the clk_w pin to the clock root: %.1f ps late at the slow corner, %.1f ps early at the fast corner" \
        [get_property $root_pin arrival_max_rise] [get_property $root_pin arrival_min_rise]]
}

report_insertion
foreach clock {clk_w clk_m clk_i} {
    puts [format "mean latency of $clock at the slow corner: %.1f ps" [mean_clock_arrival $clock slow]]
}
report_clock_latency
report_clock_skew
report_corner_slack

# timing repair
# The clock gate copies add their test enables to the scan_en tree, which the case analysis hides
# from repair, so it is lifted for the design rule repair as in placement.
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {scan_mode scan_en}]
repair_timing -setup -setup_margin $setup_margin_placed
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin_func_placed
set_dont_use $hold_cells
detailed_placement
check_placement

estimate_parasitics -placement
report_corner_slack
report_insertion
report_clock_latency
report_clock_skew
report_design_area
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage cts_tree
