# Placement and timing queries shared by the parts of the clock step

# geometry
proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc microns {point} {
    lmap value $point { format %.2f [expr {double($value) / $::dbu}] }
}

proc centroid {points} {
    set count [llength $points]
    list [expr {int([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / $count)}] \
        [expr {int([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count)}]
}

# free space
# A clock cell may stand inside free_area and outside every box of obstacles, which the trunk
# step fills from the macros and fences.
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

# Cells that a net reaches through buffers and inverters only.
proc net_loads {net} {
    set loads {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set cell [$pin getInst]
        if {[regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
            lappend loads {*}[net_loads [[$cell findITerm Y] getNet]]
        } elseif {$cell ni $loads} {
            lappend loads $cell
        }
    }
    return $loads
}

# tree nets
proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return [$pin getInst] }
    }
    return ""
}

# The net above a buffer or clock gate of the tree, or none.
proc feeding_net {net} {
    set cell [driver_of $net]
    if {$cell eq ""} { return "" }
    switch -glob [[$cell getMaster] getName] {
        BUF* { return [[$cell findITerm A] getNet] }
        ICG* { return [[$cell findITerm CLK] getNet] }
    }
    return ""
}

# With both corners loaded, a pin's late arrival is that of the slow corner.
proc late_arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}
