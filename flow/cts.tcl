# Clock trees: clock root at the die centre, trunks from the corner pins, trees from the root muxes

source flow/corners.tcl
source flow/channels.tcl
load_stage place 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# The platform's clock wire estimate is about three times the resistance of M5, which the
# trees are routed on.
set_wire_rc -clock -layer M5

# clock root
# The hclk mux goes to the north strip beside its pin, the rest of the root to the die centre with
# the few gates around it.
proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set root_location [centre_of $die]
set hclk_location [list [lindex [centre_of [[lindex [[$block findBTerm hclk] getBPins] 0] getBBox]] 0] \
    [expr {[$core yMax] - int($north_strip * $dbu / 2)}]]

set root_cells {}
foreach inst [$block getInsts] {
    if {[string match u_clock_root.* [$inst getName]] && ![string match u_clock_root.u_mux_h.* [$inst getName]]} {
        lappend root_cells $inst
    }
}
set moved $root_cells
foreach inst $root_cells {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 8} continue
        if {[llength [$net getBTerms]] > 0} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {[$cell isFixed] || [[$cell getMaster] isBlock] || $cell in $moved} continue
            lappend moved $cell
        }
    }
}
foreach inst $moved {
    $inst setLocation {*}$root_location
    $inst setPlacementStatus PLACED
}
set hclk_mux [$block findInst u_clock_root.u_mux_h.u_cell]
$hclk_mux setLocation {*}$hclk_location
puts "clock root: [llength $moved] cells to the centre"

# clock gates and dividers in SLVT
# The core's clock gates come as ICGx1 in RVT; as ICGx2 in SLVT their branches end about 20 ps
# sooner, and the trees, which are balanced to their slowest branch, with them.
foreach inst $root_cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF\w+_ASAP7_75t_(R|L)$} $master]} {
        $inst swapMaster [[ord::get_db] findMaster [regsub {_(R|L)$} $master _SL]]
    }
}
foreach inst [$block getInsts] {
    if {[string match ICGx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
    }
}
detailed_placement

# buffers below the root muxes
# Buffers that placement put on the clock nets are taken out so that the tree builder starts
# from the muxes; the loads and ports of a removed buffer move up to the net that fed it.
proc unbuffer_tree {net} {
    while 1 {
        set buffers {}
        foreach load [$net getITerms] {
            set cell [$load getInst]
            if {[$load isInputSignal] && [string match BUF* [[$cell getMaster] getName]]} { lappend buffers $cell }
        }
        if {![llength $buffers]} break
        foreach buffer $buffers {
            set output [[$buffer findITerm Y] getNet]
            odb::dbInst_destroy $buffer
            if {$output eq "NULL"} continue
            foreach load [$output getITerms] {
                $load disconnect
                $load connect $net
            }
            foreach port [$output getBTerms] {
                $port disconnect
                $port connect $net
            }
            odb::dbNet_destroy $output
        }
    }
}
foreach mux {u_mux_w u_mux_m u_mux_i u_mux_h} {
    unbuffer_tree [[[$block findInst u_clock_root.$mux.u_cell] findITerm Y] getNet]
}

# clock trunks
proc fold_port_buffers {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    while {[llength [$net getITerms]] == 1} {
        set buffer [[lindex [$net getITerms] 0] getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} break
        set output [[$buffer findITerm Y] getNet]
        foreach load [$output getITerms] {
            if {[$load getInst] eq $buffer} continue
            $load disconnect
            $load connect $net
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
    return $net
}

# Inverters evenly spaced from the pin to the target, the last one at the target; returns the
# trunk's nets from the pin on. A pair of inverters costs about half a pair of buffers, so the
# count of stages must be even.
proc build_trunk {port target stages cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $cell]
    set net [fold_port_buffers $port]
    set loads [$net getITerms]
    set nets [list $net]
    set start [centre_of [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]]
    set core [$block getCoreArea]
    lassign $start x0 y0
    set x0 [expr {max($x0, [$core xMin] + 2 * $dbu)}]
    set y0 [expr {max($y0, [$core yMin] + 2 * $dbu)}]
    lassign $target x1 y1
    for {set stage 0} {$stage < $stages} {incr stage} {
        set share [expr {double($stage) / ($stages - 1)}]
        set inverter [odb::dbInst_create $block $master ${port}_trunk_$stage]
        $inverter setLocation [expr {int($x0 + ($x1 - $x0) * $share)}] [expr {int($y0 + ($y1 - $y0) * $share)}]
        $inverter setPlacementStatus PLACED
        [$inverter findITerm A] connect $net
        set net [odb::dbNet_create $block ${port}_trunk_net_$stage]
        [$inverter findITerm Y] connect $net
        lappend nets $net
    }
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    return $nets
}

set trunk_cell INVx11_ASAP7_75t_SL
set trunk_stages 6
set clk_w_trunk [build_trunk clk_w $root_location $trunk_stages $trunk_cell]
set scan_location [list [expr {[lindex $root_location 0] + 3 * $dbu}] [lindex $root_location 1]]
set scan_clk_trunk [build_trunk scan_clk $scan_location $trunk_stages $trunk_cell]

# scan_clk branch to the hclk mux
set branch_location [list [expr {[lindex $scan_location 0] / $dbu}] \
    [expr {([lindex $scan_location 1] + [lindex $hclk_location 1]) / 2 / $dbu}]]
insert_buffer -load_pins [list u_clock_root.u_mux_h.u_cell/B1] -buffer_cell BUFx12f_ASAP7_75t_SL -location $branch_location \
    -buffer_name scan_clk_north -net_name scan_clk_north_net

global_connect

# trunk wires
# The tree builder would buffer the trunk again and move its inverters, so they are kept as built.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach net [concat $clk_w_trunk $scan_clk_trunk] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
set_dont_touch [concat [get_cells {clk_w_trunk_* scan_clk_trunk_*}] [get_nets {clk_w_trunk_net_* scan_clk_trunk_net_*}]]
detailed_placement

# forwarded clock ports
# Each port gets a buffer beside it, which the tree reaches as a sink, so the forwarded clock
# leaves with the latency of the registers that launch the port's data.
proc buffer_port {port cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set port_net [odb::dbNet_create $block ${port}_forward]
    $bterm disconnect
    $bterm connect $port_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${port}_driver]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    lassign [centre_of [[lindex [$bterm getBPins] 0] getBBox]] x y
    set margin [expr {2 * $dbu}]
    $buffer setLocation [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}] \
        [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
    $buffer setPlacementStatus PLACED
}
foreach port {clk_m_out clk_i_out_west clk_i_out_east} {
    buffer_port $port BUFx12f_ASAP7_75t_SL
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
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_tree_options [list -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL]
hook clock_tree_options
clock_tree_synthesis {*}$clock_tree_options

# SRAM clock pins back on the tree
# Each SRAM gets its own buffer right at its clock pin (25 fF, at the far end of the macro's edge),
# fed from the first net above its slot registers' leaf that is still on the SRAM's own ungated
# clock. Clocking the macro about 20 ps before its slot registers covers its hold requirement at
# the fast corner for a little of the setup slack into it.
proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return [$pin getInst] }
    }
    return ""
}

proc buffer_root {net} {
    while {[set cell [driver_of $net]] ne "" && [string match BUF* [[$cell getMaster] getName]]} {
        set net [[$cell findITerm A] getNet]
    }
    return $net
}

proc feeding_net {net} {
    set cell [driver_of $net]
    if {$cell eq ""} { return "" }
    switch -glob [[$cell getMaster] getName] {
        BUF* { return [[$cell findITerm A] getNet] }
        ICG* { return [[$cell findITerm CLK] getNet] }
    }
    return ""
}

set sram_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set sram_slots {}
set sram_index 0
foreach entry $srams {
    lassign $entry sram own_net
    set leaves {}
    set slots {}
    foreach cell [macro_drivers $sram] {
        if {![is_register $cell]} continue
        dict incr leaves [[[$cell findITerm CLK] getNet] getName]
        lappend slots [$cell getName]
    }
    set leaf_net [$block findNet [lindex [lsort -integer -decreasing -stride 2 -index 1 $leaves] 0]]
    set source [feeding_net $leaf_net]
    while {$source ne "" && [buffer_root $source] ne $own_net} {
        set source [feeding_net $source]
    }
    if {$source eq ""} { set source $own_net }
    set clock_pin [$sram findITerm clk]
    set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_$sram_index]
    set sram_net [odb::dbNet_create $block sram_clock_net_$sram_index]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $sram_net
    $clock_pin connect $sram_net
    $buffer setLocation {*}[centre_of [$clock_pin getBBox]]
    $buffer setPlacementStatus PLACED
    dict set sram_slots [$sram getName] [list $own_net $slots $sram_index]
    incr sram_index
    puts "[$sram getName]: clock buffer on [$source getName], slot registers on [$leaf_net getName]"
}
global_connect
detailed_placement

# SRAM clock lead
# Measured at the slow corner against the mean of the slot registers. Over 35 ps, as behind a
# slot clock gate, small buffers go ahead of the SRAM's buffer; under 5 ps, the buffer moves one
# level up. Names here are the database's, whose escaped brackets the timer's patterns need.
proc late_arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

proc sram_lead {sram slots} {
    set times [lmap slot $slots { late_arrival $slot/CLK }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times] - [late_arrival $sram/clk]}
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
dict for {name entry} $sram_slots {
    lassign $entry own_net slots index
    set sram [$block findInst $name]
    set lead [sram_lead $name $slots]
    set raised 0
    if {$lead < 5} {
        set sram_buffer [$block findInst sram_clock_$index]
        set source [feeding_net [[$sram_buffer findITerm A] getNet]]
        if {$source ne "" && [buffer_root $source] eq $own_net} {
            set input [$sram_buffer findITerm A]
            $input disconnect
            $input connect $source
            set raised 1
            estimate_parasitics -placement
            set lead [sram_lead $name $slots]
        }
    }
    set delays 0
    while {$lead > 35 && $delays < 4} {
        insert_buffer -load_pins [list sram_clock_$index/A] -buffer_cell BUFx2_ASAP7_75t_SL \
            -location [lmap value [centre_of [[$sram findITerm clk] getBBox]] { expr {$value / $dbu} }] \
            -buffer_name sram_delay_${index}_$delays -net_name sram_delay_net_${index}_$delays
        incr delays
        estimate_parasitics -placement
        set lead [sram_lead $name $slots]
    }
    puts [format "%s: clock %.1f ps ahead of its slot registers at the slow corner (%d delay buffers%s)" \
        $name $lead $delays [expr {$raised ? ", one level up" : ""}]]
}
detailed_placement

# constraints behind the tree
set ::clock_tree_built 1
read_sdc constraints/itasca_seq.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# mean latency of the related trees
foreach clock {clk_w clk_m clk_i} {
    puts [format "mean latency of $clock at the slow corner: %.1f ps" [mean_clock_arrival $clock slow]]
}
report_clock_latency
report_clock_skew
report_corner_slack

# timing repair
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
report_corner_slack
report_clock_latency
report_clock_skew
report_design_area
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage cts_tree
