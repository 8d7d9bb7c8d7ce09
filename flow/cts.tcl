# Clock trunks from the corner pins, the clock root and the trees below it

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

proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc microns {point} {
    lmap value $point { format %.2f [expr {double($value) / $::dbu}] }
}

# obstacles
# Macros with their halo and the channel fences, widened by the clearance a large clock cell needs
# so that legalization does not push it out.
set clearance [expr {int(($macro_halo + $clock_cell_clearance) * $dbu)}]
set obstacles {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
set clearance [expr {int($clock_cell_clearance * $dbu)}]
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend obstacles [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
            [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
}
set free_area [list [expr {[$core xMin] + $clearance}] [expr {[$core yMin] + $clearance}] \
    [expr {[$core xMax] - $clearance}] [expr {[$core yMax] - $clearance}]]

proc is_free {x y} {
    lassign $::free_area left bottom right top
    if {$x < $left || $x > $right || $y < $bottom || $y > $top} { return 0 }
    foreach box $::obstacles {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 0 }
    }
    return 1
}

# Nearest free point to a target, on a half-micron grid, searched in growing squares.
proc free_point {point} {
    lassign $point x y
    if {[is_free $x $y]} { return $point }
    set step [expr {$::dbu / 2}]
    for {set ring 1} {$ring < 200} {incr ring} {
        set best ""
        for {set i -$ring} {$i <= $ring} {incr i} {
            foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
                set px [expr {$x + $dx * $step}]
                set py [expr {$y + $dy * $step}]
                if {![is_free $px $py]} continue
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $px $py] }
            }
        }
        if {$best ne ""} { return [lrange $best 1 2] }
    }
    error "no free place near [microns $point]"
}

# clock root location
# The root goes to the centroid of the registers that the three related trees reach, moved out
# of any macro or fence. A register belongs to the divided clock that reaches it.
proc centroid {points} {
    set count [llength $points]
    list [expr {int([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / $count)}] \
        [expr {int([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count)}]
}

set domain {}
set sinks {}
foreach clock {clk_i clk_m clk_w} {
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[string match u_clock_root.* $name] || [dict exists $domain $name]} continue
        dict set domain $name $clock
        dict lappend sinks $clock [centre_of [[$block findInst $name] getBBox]]
    }
}
foreach clock {clk_w clk_m clk_i} {
    puts "sink centroid of $clock: [microns [centroid [dict get $sinks $clock]]] um, [llength [dict get $sinks $clock]] registers"
}
set sink_centroid [centroid [concat {*}[dict values $sinks]]]
set root_location [free_point $sink_centroid]
puts "clock root at [microns $root_location] um, sink centroid [microns $sink_centroid] um, die centre [microns [centre_of $die]] um"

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

# A path from the pin to the target that only moves north and east, so that it is no longer than
# the straight line in Manhattan length, and that keeps to free space. Points reachable from the
# start are found on a grid of 2 um, then the path is traced back from the target, taking at each
# step the neighbour nearest the straight line.
proc free_trunk_path {start target} {
    set step [expr {2 * $::dbu}]
    lassign $start x0 y0
    lassign $target x1 y1
    if {$x1 < $x0 || $y1 < $y0} { error "trunk target [microns $target] is not north-east of [microns $start]" }
    set columns [expr {($x1 - $x0 + $step - 1) / $step}]
    set rows [expr {($y1 - $y0 + $step - 1) / $step}]
    for {set i 0} {$i <= $columns} {incr i} {
        for {set j 0} {$j <= $rows} {incr j} {
            set x [expr {min($x0 + $i * $step, $x1)}]
            set y [expr {min($y0 + $j * $step, $y1)}]
            set reached($i,$j) [expr {[is_free $x $y] && (($i == 0 && $j == 0) ||
                ($i > 0 && $reached([expr {$i - 1}],$j)) || ($j > 0 && $reached($i,[expr {$j - 1}])))}]
        }
    }
    if {!$reached($columns,$rows)} { error "no free trunk path from [microns $start] to [microns $target]" }
    set i $columns
    set j $rows
    set path [list [list $i $j]]
    while {$i > 0 || $j > 0} {
        set west [expr {$i > 0 && $reached([expr {$i - 1}],$j)}]
        set south [expr {$j > 0 && $reached($i,[expr {$j - 1}])}]
        set west_offset [expr {abs(($i - 1) * $rows - $j * $columns)}]
        set south_offset [expr {abs($i * $rows - ($j - 1) * $columns)}]
        if {$west && (!$south || $west_offset <= $south_offset)} { incr i -1 } else { incr j -1 }
        lappend path [list $i $j]
    }
    lmap cell [lreverse $path] {
        lassign $cell i j
        list [expr {min($x0 + $i * $step, $x1)}] [expr {min($y0 + $j * $step, $y1)}]
    }
}

# Inverters at even distances along the free path, the last one at the target; returns the
# trunk's nets from the pin on. A pair of inverters costs about half a pair of buffers, so the
# count of stages must be even.
proc build_trunk {port target stages cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set net [fold_port_buffers $port]
    set loads [$net getITerms]
    set nets [list $net]
    lassign [centre_of [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]] x y
    set start [free_point [list [expr {max($x, [lindex $::free_area 0])}] [expr {max($y, [lindex $::free_area 1])}]]]
    set path [free_trunk_path $start $target]
    set length [expr {(abs([lindex $target 0] - [lindex $start 0]) + abs([lindex $target 1] - [lindex $start 1]))}]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set location [lindex $path [expr {int(round(double($stage) / ($stages - 1) * ([llength $path] - 1)))}]]
        set inverter [odb::dbInst_create $block $master ${port}_trunk_$stage]
        $inverter setLocation {*}$location
        $inverter setPlacementStatus PLACED
        [$inverter findITerm A] connect $net
        set net [odb::dbNet_create $block ${port}_trunk_net_$stage]
        [$inverter findITerm Y] connect $net
        lappend nets $net
        dict set ::trunk_targets ${port}_trunk_$stage $location
    }
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    puts [format "%s trunk: %d stages over %.1f um from %s um" $port $stages [expr {double($length) / $::dbu}] [microns $start]]
    return $nets
}

# Legalizes the trunk cells, reports each one's move, and fixes them in place; a move over the
# bound means the free-space query missed an obstacle.
proc settle_trunk {port} {
    detailed_placement
    foreach name [dict keys $::trunk_targets ${port}_trunk_*] {
        set inst [[ord::get_db_block] findInst $name]
        set target [dict get $::trunk_targets $name]
        set location [$inst getLocation]
        set move [expr {double(abs([lindex $location 0] - [lindex $target 0]) + abs([lindex $location 1] - [lindex $target 1])) / $::dbu}]
        puts [format "%-18s intended %s legal %s um, moved %.2f um" $name [microns $target] [microns $location] $move]
        if {$move > $::trunk_move_limit} { error "$name moved [format %.2f $move] um in legalization, over $::trunk_move_limit um" }
        $inst setPlacementStatus FIRM
    }
}

# Two stages, one beside the pin and one at the root: on M6 and M7, where the router takes the
# long wire between them, this is faster than the six evenly spaced stages that the first trunk had.
set trunk_cell INVx11_ASAP7_75t_SL
set trunk_stages 2
set trunk_targets {}
set clk_w_trunk [build_trunk clk_w $root_location $trunk_stages $trunk_cell]
settle_trunk clk_w

# The scan trunk ends 6 um north of the root and keeps clear of the clk_w trunk's cells, so it
# runs north of them through the centre band.
foreach name [dict keys $trunk_targets] {
    set box [[$block findInst $name] getBBox]
    lappend obstacles [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
set scan_location [free_point [list [lindex $root_location 0] [expr {[lindex $root_location 1] + 6 * $dbu}]]]
set scan_clk_trunk [build_trunk scan_clk $scan_location $trunk_stages $trunk_cell]
settle_trunk scan_clk

# clock root cells
# The root's cells and the few gates around them go to the end of the trunk, and the hclk mux to
# the north strip beside its pin.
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
puts "clock root: [llength $moved] cells to the root"

# clock cells in SLVT
# The core's clock gates come as ICGx1 in RVT. As ICGx5 in SLVT, of the same input load, each
# drives its group of registers below without a buffer of its own. The root's dividers, gates
# and muxes are kept in SLVT against later repair, which took the clk_w mux back to RVT for
# 20 ps of insertion.
foreach inst $root_cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|AO)\w+_ASAP7_75t_(R|L)$} $master]} {
        $inst swapMaster [[ord::get_db] findMaster [regsub {_(R|L)$} $master _SL]]
    }
}
foreach inst [$block getInsts] {
    if {[string match ICGx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
    }
}
set mux_master [[$hclk_mux getMaster] getName]
$hclk_mux swapMaster [[ord::get_db] findMaster [regsub {_(R|L)$} $mux_master _SL]]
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

# scan_clk branch to the hclk mux
set branch_location [microns [free_point [list [lindex $scan_location 0] \
    [expr {([lindex $scan_location 1] + [lindex $hclk_location 1]) / 2}]]]]
insert_buffer -load_pins [list u_clock_root.u_mux_h.u_cell/B1] -buffer_cell BUFx12f_ASAP7_75t_SL -location $branch_location \
    -buffer_name scan_clk_north -net_name scan_clk_north_net

global_connect

# trunk wires
# The tree builder would buffer the trunk again, from the pin on, and move its inverters, so
# they and all their nets are kept as built, and so are the root's muxes and gates. The router
# tapers any wider rule on these nets down to the default width, so they carry none.
set clock_trunk_nets [lmap net [concat $clk_w_trunk $scan_clk_trunk] { $net getName }]
set_dont_touch [concat [get_cells {clk_w_trunk_* scan_clk_trunk_*}] [get_nets $clock_trunk_nets]]
set_dont_touch [get_cells {u_clock_root.u_mux_*.u_cell u_clock_root.u_gate_*.u_icg}]
detailed_placement

# clock gates at the leaves
# A gate takes its enable at its own clock pin, so a gate high in the tree takes an enable from
# another domain's leaf registers up to 130 ps early, and the tree below it costs two levels of
# insertion. Each gate is therefore split into copies, each driving one compact group of its
# registers directly from the group's centroid, so that its clock pin sits at the level of a
# leaf buffer. The copies share the gate's clock, enable and test enable. A copy keeps out of
# macros and fences: in a channel fence, which the tree's buffers cannot enter, one buffer drove
# 20 copies and the window registers ended 25 ps later.
proc split_sinks {sinks} {
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $::clock_gate_group_size && max($width, $height) <= $::clock_gate_group_span * $::dbu} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]
}

# A gate whose enable comes from a register of another domain is a crossing endpoint, whose copies
# are balanced against the enable's launch registers once the tree is built.
proc enable_launchers {gate clock} {
    set launchers {}
    foreach cell [get_fanin -to [get_pins [$gate getName]/ENA] -startpoints_only -only_cells -trace_arcs enabled] {
        set name [get_full_name $cell]
        if {[dict exists $::domain $name] && [dict get $::domain $name] ne $clock} { lappend launchers $name }
    }
    return $launchers
}

set gate_count 0
set copy_count 0
set crossing_gates {}
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [string match u_clock_root.* [$gate getName]]} continue
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    set clock ""
    foreach pin [$output getITerms] {
        if {[$pin getInst] eq $gate} continue
        lappend sinks [list $pin {*}[centre_of [[$pin getInst] getBBox]]]
        set name [get_full_name [get_cells -of_objects [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]]]
        if {$clock eq "" && [dict exists $domain $name]} { set clock [dict get $domain $name] }
    }
    if {![llength $sinks]} continue
    set launchers [expr {$clock eq "" ? {} : [enable_launchers $gate $clock]}]
    set copy 0
    foreach group [split_sinks $sinks] {
        if {$copy == 0} {
            set cell $gate
        } else {
            set cell [odb::dbInst_create $block [$gate getMaster] [$gate getName]_leaf_$copy]
            foreach pin {CLK ENA SE} {
                [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block [$output getName]_leaf_$copy]
            $net setSigType CLOCK
            [$cell findITerm GCLK] connect $net
            foreach sink $group {
                [lindex $sink 0] disconnect
                [lindex $sink 0] connect $net
            }
            incr copy_count
        }
        $cell setLocation {*}[free_point [centroid [lmap sink $group { lrange $sink 1 2 }]]]
        $cell setPlacementStatus PLACED
        if {[llength $launchers]} { dict set crossing_gates [$cell getName] [list $clock $launchers] }
        incr copy
    }
    incr gate_count
}
puts "clock gates: $gate_count gates at their registers, $copy_count copies added, [dict size $crossing_gates] copies behind crossing enables"
global_connect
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
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_tree_options [list -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL]
hook clock_tree_options
clock_tree_synthesis {*}$clock_tree_options

# spare cells
# The spares join once the trees are built. Placed before the tree, the 880 small cells moved
# the placement just enough that the tree builder made 951 buffers where it makes 253 without them.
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

# clock gates behind crossing enables
# The tree leaves some gate copies with their registers well ahead of the domain, and each copy's
# clock pin sits a gate stage ahead of them, so an enable launched late in another domain meets
# the copy's clock up to 70 ps early. Small buffers ahead of such a copy's clock pin bring its
# worst enable pair up to the aim, measured late at the slow corner, as long as its registers stay
# within half a buffer of the latest register of the three trees, so that insertion hardly grows.
proc domain_latest {} {
    set latest {}
    dict for {cell clock} $::domain {
        set pin [get_pins -of_objects [get_cells $cell] -filter "is_clock == 1"]
        if {![llength $pin]} continue
        set time [get_property [lindex $pin 0] arrival_max_rise]
        if {![dict exists $latest $clock] || $time > [dict get $latest $clock]} { dict set latest $clock $time }
    }
    return $latest
}

# Latest register below a gate copy, through any buffers of the tree under it.
proc latest_below {net} {
    set latest 0
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set cell [$pin getInst]
        if {[string match BUF* [[$cell getMaster] getName]]} {
            set time [latest_below [[$cell findITerm Y] getNet]]
        } else {
            set time [late_arrival [$cell getName]/[[$pin getMTerm] getName]]
        }
        set latest [expr {max($latest, $time)}]
    }
    return $latest
}

proc gate_sinks_latest {gate} {
    latest_below [[[[ord::get_db_block] findInst $gate] findITerm GCLK] getNet]
}

proc enable_skew {gate launchers} {
    set capture [late_arrival $gate/CLK]
    tcl::mathfunc::min {*}[lmap launcher $launchers {
        expr {$capture - [get_property [get_pins -of_objects [get_cells $launcher] -filter "is_clock == 1"] arrival_max_rise]}
    }]
}

set latest [domain_latest]
set tree_latest [tcl::mathfunc::max {*}[dict values $latest]]
set enable_delays {}
set delay_count 0
set worst_before ""
for {set round 0} {$round < 4} {incr round} {
    set added 0
    dict for {gate entry} $crossing_gates {
        lassign $entry clock launchers
        set skew [enable_skew $gate $launchers]
        if {$round == 0 && ($worst_before eq "" || $skew < $worst_before)} { set worst_before $skew }
        if {!$balance_enable_gates || $skew >= -$enable_skew_aim} continue
        if {[gate_sinks_latest $gate] + $enable_delay_step / 2 > $tree_latest} continue
        set count [expr {[dict exists $enable_delays $gate] ? [dict get $enable_delays $gate] : 0}]
        set inst [$block findInst $gate]
        insert_buffer -load_pins [list $gate/CLK] -buffer_cell BUFx2_ASAP7_75t_SL \
            -location [microns [centre_of [$inst getBBox]]] \
            -buffer_name enable_delay_$delay_count -net_name enable_delay_net_$delay_count
        incr delay_count
        dict set enable_delays $gate [expr {$count + 1}]
        incr added
    }
    if {!$added} break
    detailed_placement
    estimate_parasitics -placement
}
set remaining [lsort -real -index 1 [lmap {gate entry} $crossing_gates { list $gate [enable_skew $gate [lindex $entry 1]] }]]
set worst_after [lindex $remaining 0 1]
foreach entry [lrange $remaining 0 4] {
    lassign $entry gate skew
    set clock [lindex [dict get $crossing_gates $gate] 0]
    puts [format "%s: enable skew %.1f ps, registers latest %.1f ps against %.1f ps in %s, %d delay buffers" $gate $skew \
        [gate_sinks_latest $gate] [dict get $latest $clock] $clock \
        [expr {[dict exists $enable_delays $gate] ? [dict get $enable_delays $gate] : 0}]]
}
puts [format "crossing enables: worst late skew at the slow corner %.1f ps before, %.1f ps after, %d delay buffers on %d gate copies" \
    $worst_before $worst_after [tcl::mathop::+ 0 {*}[dict values $enable_delays]] [dict size $enable_delays]]

# forwarded clocks
# A port buffer reached as a sink leaves its pin a buffer and the edge wire after the port
# registers, and the gate copies balanced above move the registers' mean. While the pin is later
# than that mean by more than the bound, the port buffer moves up the tree and next to the buffer
# that now drives it, so that the long wire to the pin hangs on the port buffer alone and no other
# sink of the tree is slowed. Small buffers go ahead of it while the pin is earlier than the mean
# by more than the bound.
proc port_registers {patterns} {
    set cells {}
    foreach cell [get_fanout -from [get_ports -filter "direction == input" $patterns] -endpoints_only -only_cells] {
        lappend cells [get_full_name $cell]
    }
    foreach cell [get_fanin -to [get_ports -filter "direction == output" $patterns] -startpoints_only -only_cells] {
        lappend cells [get_full_name $cell]
    }
    set registers {}
    foreach cell [lsort -unique $cells] {
        if {[dict exists $::domain $cell]} { lappend registers $cell }
    }
    return $registers
}

proc forward_offset {port registers} {
    set times [lmap cell $registers {
        get_property [get_pins -of_objects [get_cells $cell] -filter "is_clock == 1"] arrival_max_rise
    }]
    expr {[get_property [get_ports $port] arrival_max_rise] - [tcl::mathop::+ {*}$times] / [llength $times]}
}

foreach {port patterns} {clk_m_out egress* clk_i_out_west {feed* gapfill*} clk_i_out_east gapreq*} {
    set registers [port_registers $patterns]
    set driver [$block findInst ${port}_driver]
    set offset [forward_offset $port $registers]
    set offset_before $offset
    set raised 0
    while {$offset > $forward_offset_bound && $raised < 2} {
        set input [$driver findITerm A]
        set source [feeding_net [$input getNet]]
        if {$source eq ""} break
        $input disconnect
        $input connect $source
        $driver setLocation {*}[free_point [centre_of [[driver_of $source] getBBox]]]
        incr raised
        detailed_placement
        estimate_parasitics -placement
        set offset [forward_offset $port $registers]
    }
    set delays 0
    while {$offset < -$forward_offset_bound && $delays < 4} {
        insert_buffer -load_pins [list ${port}_driver/A] -buffer_cell BUFx2_ASAP7_75t_SL \
            -location [microns [centre_of [$driver getBBox]]] \
            -buffer_name ${port}_delay_$delays -net_name ${port}_delay_net_$delays
        incr delays
        estimate_parasitics -placement
        set offset [forward_offset $port $registers]
    }
    puts [format "%s: pin %.1f ps after the mean of its %d port registers at the slow corner, %.1f ps before tuning (%d levels up, %d delay buffers)" \
        $port $offset [llength $registers] $offset_before $raised $delays]
}
detailed_placement

# insertion of the related trees
# With both corners loaded, a pin's late arrival is that of the slow corner and its early arrival
# that of the fast corner. A register belongs to the divided clock that reaches it, as in the
# clock report, and the root's own registers are left out.
proc report_insertion {} {
    set domain {}
    foreach clock {clk_i clk_m clk_w} {
        foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {[string match u_clock_root.* $cell] || [dict exists $domain $cell]} continue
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
