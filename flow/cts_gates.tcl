# Clock gate copies at the leaves

# A gate takes its enable at its own clock pin, so a gate high in the tree samples an enable from
# another domain's leaf registers early by the whole tree below it, and that tree costs two levels
# of insertion. Each gate is therefore split into copies, each driving one compact group of its
# registers directly from the group's centroid, so that its clock pin sits at the level of a
# leaf buffer. The copies share the gate's clock, enable and test enable. A copy keeps out of
# macros and fences, because the tree's buffers cannot enter a channel fence.

# Halves a gate's sinks along their longer spread until each group is small and compact enough.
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

# A gate whose enable comes from a register of another domain is a crossing endpoint. Its copies
# are kept in crossing_gates with the enable's launch registers, to be balanced once the tree is
# built.
set gate_count 0
set copy_count 0
set crossing_gates {}
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || $gate in $root_cells} continue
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

    set launchers {}
    if {$clock ne ""} {
        foreach launcher [get_fanin -to [get_pins [$gate getName]/ENA] -startpoints_only -only_cells -trace_arcs enabled] {
            set name [get_full_name $launcher]
            if {[dict exists $domain $name] && [dict get $domain $name] ne $clock} { lappend launchers $name }
        }
    }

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
