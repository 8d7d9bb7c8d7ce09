# Clock root and the trunks from the corner pins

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
set core [$block getCoreArea]
set free_area [list [expr {[$core xMin] + $clearance}] [expr {[$core yMin] + $clearance}] \
    [expr {[$core xMax] - $clearance}] [expr {[$core yMax] - $clearance}]]

# clock root location
# The root goes to the centroid of the registers that the three related trees reach, moved out
# of any macro or fence. A register belongs to the divided clock that reaches it. The root's own
# registers, which the clk_w pin net reaches ahead of the root mux, are left out.
set pin_net_cells [net_loads [[$block findBTerm clk_w] getNet]]
set domain {}
set sinks {}
foreach clock {clk_i clk_m clk_w} {
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $domain $name] || [$block findInst $name] in $pin_net_cells} continue
        dict set domain $name $clock
        dict lappend sinks $clock [centre_of [[$block findInst $name] getBBox]]
    }
}
foreach clock {clk_w clk_m clk_i} {
    puts "sink centroid of $clock: [microns [centroid [dict get $sinks $clock]]] um, [llength [dict get $sinks $clock]] registers"
}
set sink_centroid [centroid [concat {*}[dict values $sinks]]]
set root_location [free_point $sink_centroid]
set die [$block getDieArea]
puts "clock root at [microns $root_location] um, sink centroid [microns $sink_centroid] um, die centre [microns [centre_of $die]] um"

# clock trunks
# A trunk is a chain of inverters at even distances along a path from the pin to the target
# through free space, the last one at the target. The path only moves north and east, so it is
# no longer than the straight line in Manhattan length. The inverters are legalized and fixed in
# place, and a move over the bound means that the free-space query missed an obstacle. Returns
# the trunk's nets from the pin on.
proc build_trunk {port target stages cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]

    # buffers on the pin's net
    # Buffers and pairs of inverters that placement put on the pin's net are taken out, and their
    # loads move to the pin. Setup repair in placement can rebuffer the scan clock's net with two
    # weak inverters, which left scan_clk 235 ps late at the roots in shift mode.
    set net [[$block findBTerm $port] getNet]
    while {[llength [$net getITerms]] == 1} {
        set first [[lindex [$net getITerms] 0] getInst]
        set removed [list $first]
        set output [[$first findITerm Y] getNet]
        if {[string match INV* [[$first getMaster] getName]]} {
            if {[llength [$output getITerms]] != 2} break
            set second ""
            foreach pin [$output getITerms] {
                if {[$pin getInst] ne $first} { set second [$pin getInst] }
            }
            if {![string match INV* [[$second getMaster] getName]]} break
            odb::dbNet_destroy $output
            set output [[$second findITerm Y] getNet]
            lappend removed $second
        } elseif {![string match BUF* [[$first getMaster] getName]]} {
            break
        }
        foreach load [$output getITerms] {
            if {[$load getInst] in $removed} continue
            $load disconnect
            $load connect $net
        }
        foreach cell $removed { odb::dbInst_destroy $cell }
        odb::dbNet_destroy $output
    }
    set loads [$net getITerms]
    set nets [list $net]

    # path through free space
    # Points reachable from the start are found on a grid of 2 um, then the path is traced back
    # from the target, taking at each step the neighbour nearest the straight line.
    lassign [centre_of [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]] x y
    set start [free_point [list [expr {max($x, [lindex $::free_area 0])}] [expr {max($y, [lindex $::free_area 1])}]]]
    lassign $start x0 y0
    lassign $target x1 y1
    if {$x1 < $x0 || $y1 < $y0} { error "trunk target [microns $target] is not north-east of [microns $start]" }
    set step [expr {2 * $::dbu}]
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
    set trace [list [list $i $j]]
    while {$i > 0 || $j > 0} {
        set west [expr {$i > 0 && $reached([expr {$i - 1}],$j)}]
        set south [expr {$j > 0 && $reached($i,[expr {$j - 1}])}]
        set west_offset [expr {abs(($i - 1) * $rows - $j * $columns)}]
        set south_offset [expr {abs($i * $rows - ($j - 1) * $columns)}]
        if {$west && (!$south || $west_offset <= $south_offset)} { incr i -1 } else { incr j -1 }
        lappend trace [list $i $j]
    }
    set path [lmap point [lreverse $trace] {
        lassign $point i j
        list [expr {min($x0 + $i * $step, $x1)}] [expr {min($y0 + $j * $step, $y1)}]
    }]

    # inverters
    set intended {}
    for {set stage 0} {$stage < $stages} {incr stage} {
        set location [lindex $path [expr {int(round(double($stage) / ($stages - 1) * ([llength $path] - 1)))}]]
        set inverter [odb::dbInst_create $block $master ${port}_trunk_$stage]
        $inverter setLocation {*}$location
        $inverter setPlacementStatus PLACED
        [$inverter findITerm A] connect $net
        set net [odb::dbNet_create $block ${port}_trunk_net_$stage]
        [$inverter findITerm Y] connect $net
        lappend nets $net
        dict set intended ${port}_trunk_$stage $location
    }
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    puts [format "%s trunk: %d stages over %.1f um from %s um" $port $stages [expr {double($length) / $::dbu}] [microns $start]]

    # legalization
    detailed_placement
    dict for {name location} $intended {
        set inst [$block findInst $name]
        set legal [$inst getLocation]
        set move [expr {double(abs([lindex $legal 0] - [lindex $location 0]) + abs([lindex $legal 1] - [lindex $location 1])) / $::dbu}]
        puts [format "%-18s intended %s legal %s um, moved %.2f um" $name [microns $location] [microns $legal] $move]
        if {$move > $::trunk_move_limit} { error "$name moved [format %.2f $move] um in legalization, over $::trunk_move_limit um" }
        $inst setPlacementStatus FIRM
    }
    return $nets
}

# Two stages, one beside the pin and one at the root, with the long wire between them on the trunk
# layers: this is faster than more stages spaced evenly. A pair of inverters costs about half a
# pair of buffers, so the count of stages must be even.
set trunk_cell INVx11_ASAP7_75t_SL
set trunk_stages 2
set clk_w_trunk [build_trunk clk_w $root_location $trunk_stages $trunk_cell]

# The scan trunk ends 6 um north of the root and keeps clear of the clk_w trunk's cells, so it
# runs north of them through the centre band.
for {set stage 0} {$stage < $trunk_stages} {incr stage} {
    set box [[$block findInst clk_w_trunk_$stage] getBBox]
    lappend obstacles [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
set scan_location [free_point [list [lindex $root_location 0] [expr {[lindex $root_location 1] + 6 * $dbu}]]]
set scan_clk_trunk [build_trunk scan_clk $scan_location $trunk_stages $trunk_cell]

# clock root cells
# The root's cells are those on the trunk's last net, the clk_w mux, the two divider gates and
# the registers of the divider and the root reset sequencer, and the muxes of the divided clocks
# behind the gates. The muxes and gates go to the end of the trunk. The registers go to a cluster
# beside them, with the logic around them and the domain sequencer's catch register, so that
# both catch registers take rst_n at one place. The hclk mux goes to the north strip beside its
# pin.
set hclk_location [list [lindex [centre_of [[lindex [[$block findBTerm hclk] getBPins] 0] getBBox]] 0] \
    [expr {[$core yMax] - int($north_strip * $dbu / 2)}]]

set root_cells {}
set root_registers {}
foreach inst [net_loads [lindex $clk_w_trunk end]] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        lappend root_registers $inst
        continue
    }
    lappend root_cells $inst
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend root_cells {*}[net_loads [[$inst findITerm GCLK] getNet]]
    }
}
# The cluster stands 4 um south of the root, clear of the mux and gates and of the scan trunk's
# end to the north.
set root_register_offset 4
set root_register_location [free_point [list [lindex $root_location 0] [expr {[lindex $root_location 1] - $root_register_offset * $dbu}]]]

set moved [concat $root_cells $root_registers]
set cluster $root_registers
foreach inst [net_loads [[$block findBTerm rst_n] getNet]] {
    if {$inst in $cluster} continue
    lappend cluster $inst
    lappend moved $inst
}
# The movable cells on the small signal nets of the given cells, other than those already taken
proc neighbours {cells taken} {
    set found {}
    foreach inst $cells {
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 8} continue
            if {[llength [$net getBTerms]] > 0} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {[$cell isFixed] || [[$cell getMaster] isBlock] || $cell in $taken || $cell in $found} continue
                lappend found $cell
            }
        }
    }
    return $found
}
set logic [neighbours $root_registers $moved]
lappend moved {*}$logic
lappend cluster {*}$logic
lappend moved {*}[neighbours $root_cells $moved]
foreach inst $moved {
    $inst setLocation {*}[expr {$inst in $cluster ? $root_register_location : $root_location}]
    $inst setPlacementStatus PLACED
}
set hclk_mux [$block findInst u_clock_root.u_mux_h.u_cell]
$hclk_mux setLocation {*}$hclk_location
puts "clock root: [expr {[llength $moved] - [llength $cluster]}] cells to the root at [microns $root_location] um,\
 [llength $cluster] to its registers' cluster at [microns $root_register_location] um, [llength $root_registers] registers"

# The root's registers take their clock through one buffer of their own, so that they do not
# load the root inverter.
set root_register_buffer BUFx12f_ASAP7_75t_SL
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $root_register_buffer] clk_w_root_registers]
set root_register_net [odb::dbNet_create $block clk_w_root_registers_net]
[$root_buffer findITerm A] connect [lindex $clk_w_trunk end]
[$root_buffer findITerm Y] connect $root_register_net
foreach inst $root_registers {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $root_register_net
}
$root_buffer setLocation {*}$root_register_location
$root_buffer setPlacementStatus PLACED

# clock cells in SLVT
# The core's clock gates come as ICGx1 in RVT. As ICGx5 in SLVT, of the same input load, each
# drives its group of registers below without a buffer of its own. The root's dividers, gates
# and muxes are kept in SLVT against later repair, which would take the clk_w mux back to RVT.
foreach inst [concat $root_cells $root_registers] {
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
foreach mux {u_mux_w u_mux_m u_mux_i u_mux_h} {
    set net [[[$block findInst u_clock_root.$mux.u_cell] findITerm Y] getNet]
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

# scan_clk branch to the hclk mux
set branch_location [microns [free_point [list [lindex $scan_location 0] \
    [expr {([lindex $scan_location 1] + [lindex $hclk_location 1]) / 2}]]]]
insert_buffer -load_pins [list u_clock_root.u_mux_h.u_cell/B1] -buffer_cell BUFx12f_ASAP7_75t_SL -location $branch_location \
    -buffer_name scan_clk_north -net_name scan_clk_north_net

global_connect

# trunk wires
# The tree builder would buffer the trunk again, from the pin on, and move its inverters, so
# they and all their nets are kept as built, and so are the root's muxes, gates and registers,
# which repair would otherwise take back from SLVT. The router tapers any wider rule on these
# nets down to the default width, so they carry none.
set clock_trunk_nets [lmap net [concat $clk_w_trunk $scan_clk_trunk $root_register_net] { $net getName }]
set_dont_touch [concat [get_cells {clk_w_trunk_* scan_clk_trunk_* clk_w_root_registers}] [get_nets $clock_trunk_nets]]
set_dont_touch [get_cells {u_clock_root.u_mux_*.u_cell u_clock_root.u_gate_*.u_icg}]
foreach inst $root_registers {
    $inst setDoNotTouch 1
}
detailed_placement
