# Spare cells for metal-only changes

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# keep-outs
# Macros with their halo and the channel fences, widened by a clearance so that legalization
# never pushes a cluster into them.
set clearance [expr {int($spare_clearance * $dbu)}]
set halo [expr {int($macro_halo * $dbu) + $clearance}]
set keep_outs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keep_outs [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
            [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
}

proc is_open {x y} {
    foreach box $::keep_outs {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 0 }
    }
    return 1
}

# tiles
# The core is cut into square tiles, and each tile keeps its open points on a 2 um grid and the
# registers whose centres lie in it.
set core_low_x [expr {[$core xMin] + $clearance}]
set core_low_y [expr {[$core yMin] + $clearance}]
set tile_size [expr {([$core xMax] - [$core xMin] - 2 * $clearance) / $spare_tiles}]
set step [expr {2 * $dbu}]
set points_per_tile [expr {($tile_size / $step) * ($tile_size / $step)}]
for {set x $core_low_x} {$x < [$core xMax] - $clearance} {incr x $step} {
    for {set y $core_low_y} {$y < [$core yMax] - $clearance} {incr y $step} {
        if {![is_open $x $y]} continue
        set tile [expr {min(($x - $core_low_x) / $tile_size, $spare_tiles - 1)}],[expr {min(($y - $core_low_y) / $tile_size, $spare_tiles - 1)}]
        dict lappend open_points $tile [list $x $y]
    }
}
set registers {}
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set tile [expr {min(max($x - $core_low_x, 0) / $tile_size, $spare_tiles - 1)}],[expr {min(max($y - $core_low_y, 0) / $tile_size, $spare_tiles - 1)}]
    dict lappend registers $tile [list $x $y]
}

# clusters per tile
# Every tile with a quarter of its area open gets one cluster, and the rest are shared out in
# proportion to the registers of those tiles, by largest remainder.
set tiles {}
set register_total 0
dict for {tile points} $open_points {
    if {[llength $points] < $points_per_tile / 4} continue
    lappend tiles $tile
    set count [expr {[dict exists $registers $tile] ? [llength [dict get $registers $tile]] : 0}]
    dict set tile_registers $tile $count
    incr register_total $count
}
set extra [expr {$spare_clusters - [llength $tiles]}]
if {$extra < 0} { error "spares: [llength $tiles] open tiles for $spare_clusters clusters" }
set remainders {}
foreach tile $tiles {
    set share [expr {double($extra) * [dict get $tile_registers $tile] / $register_total}]
    dict set tile_clusters $tile [expr {1 + int($share)}]
    lappend remainders [list $tile [expr {$share - int($share)}]]
}
set left [expr {$spare_clusters - [tcl::mathop::+ {*}[dict values $tile_clusters]]}]
foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$left - 1}]] {
    dict incr tile_clusters [lindex $entry 0]
}

# cluster locations
# A tile's registers are sorted along its longer spread and cut into equal slices, one per
# cluster, and each cluster goes to the open point nearest its slice's centroid.
proc nearest_open {points target} {
    lassign $target tx ty
    set best ""
    foreach point $points {
        lassign $point x y
        set distance [expr {abs($x - $tx) + abs($y - $ty)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $point] }
    }
    lindex $best 1
}

set locations {}
foreach tile [lsort -dictionary $tiles] {
    set count [dict get $tile_clusters $tile]
    set points [dict get $open_points $tile]
    set members [expr {[dict exists $registers $tile] ? [dict get $registers $tile] : {}}]
    if {![llength $members]} {
        lassign [split $tile ,] column row
        set members [list [list [expr {$core_low_x + (2 * $column + 1) * $tile_size / 2}] [expr {$core_low_y + (2 * $row + 1) * $tile_size / 2}]]]
    }
    set xs [lmap member $members { lindex $member 0 }]
    set ys [lmap member $members { lindex $member 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set members [lsort -integer -index $axis $members]
    for {set slice 0} {$slice < $count} {incr slice} {
        set part [lrange $members [expr {$slice * [llength $members] / $count}] [expr {($slice + 1) * [llength $members] / $count - 1}]]
        if {![llength $part]} { set part [lrange $members 0 0] }
        set centroid [list [expr {[tcl::mathop::+ {*}[lmap member $part { lindex $member 0 }]] / [llength $part]}] \
            [expr {[tcl::mathop::+ {*}[lmap member $part { lindex $member 1 }]] / [llength $part]}]]
        lappend locations [nearest_open $points $centroid]
    }
}

# clusters
# Each cluster is laid out as one row of gates from its tie cell eastward, so that legalization
# moves it little. Every input is on the tie cell and every output is left open.
set tie_master [[ord::get_db] findMaster $spare_tie_cell]
set kind_count {}
set cluster 0
foreach location $locations {
    lassign $location x y
    set tie [odb::dbInst_create $block $tie_master spare_tie_$cluster]
    set tie_net [odb::dbNet_create $block spare_tie_net_$cluster]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set x [expr {$x + [$tie_master getWidth]}]
    foreach {kind cell count} $spare_cluster_cells {
        set master [[ord::get_db] findMaster $cell]
        for {set i 0} {$i < $count} {incr i} {
            set index [expr {[dict exists $kind_count $kind] ? [dict get $kind_count $kind] : 0}]
            set spare [odb::dbInst_create $block $master spare_${kind}_$index]
            foreach pin [$spare getITerms] {
                if {[$pin isInputSignal]} { $pin connect $tie_net }
            }
            $spare setLocation $x $y
            $spare setPlacementStatus PLACED
            set x [expr {$x + [$master getWidth]}]
            dict incr kind_count $kind
        }
    }
    incr cluster
}
global_connect

# Gates and ties are kept from repair, and so are the tie nets once the spare flops join them.
set_dont_touch [get_cells spare_*]

set spare_area 0.0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts "spares: [llength $tiles] tiles, $spare_clusters clusters, [format %.1f $spare_area] um2 with ties"
dict for {kind count} $kind_count {
    puts "spares: $kind $count"
}
puts "spares: tie $cluster"
