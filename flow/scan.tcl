# Scan flops and chains, by database edits

# Every plain flop becomes the scan flop of the same edge, drive and flavour, with SE on scan_en.
# The clock root's registers, the divider count and the root reset sequencer, stay plain. They
# are the flops on the clk_w pin net, ahead of the root muxes. The reset synchronizers have no
# scan twin, because they reset asynchronously.
proc replace_scan_flops {} {
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set root_net [[$block findBTerm clk_w] getNet]
    set replaced 0
    set root 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge size flavour]} continue
        set name [$inst getName]
        if {[[$inst findITerm CLK] getNet] eq $root_net} {
            incr root
            continue
        }

        # The twin has two more pins, so it takes the flop's place as a new instance of the same name.
        set twin [odb::dbInst_create $block [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$flavour] ${name}_twin]
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
        }
        [$twin findITerm SE] connect $scan_enable
        odb::dbInst_destroy $inst
        $twin rename $name
        incr replaced
    }
    puts "scan: $replaced flops replaced, $root flops on the clk_w pin net left plain"
}

# The hclk flops form the last chain and the other flops share the rest in equal counts. A chain
# takes its flops clock by clock: root first, then clock gate, then place, so that nearly every
# hop joins two flops on one gate and, after the tree is built, mostly on one leaf. Hops between
# gates or roots meet the skew between their branches and need hold buffers, where a hop on one
# leaf needs almost none. Chains are numbered by the position of their first flop from west to
# east, as their ports stand on the south edge. The stages of a synchronizer follow one another,
# so that a first stage feeds nothing but the next stage and never ends a chain.
proc stitch_scan_chains {chains} {
    set block [ord::get_db_block]
    set ahb_flops [lmap cell [all_registers -clock hclk -cells] { get_full_name $cell }]

    # single flops and synchronizer bits
    set synchronizers {}
    set units {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        if {[regexp {^(.*)\.stage\\?\[([0-9]+)\\?\](.*)$} $name -> prefix stage suffix]} {
            dict lappend synchronizers $prefix\t$suffix [list $stage $inst]
        } else {
            lappend units [list $inst]
        }
    }
    dict for {key stages} $synchronizers {
        set flops [lmap stage [lsort -integer -index 0 $stages] { lindex $stage 1 }]
        if {[is_synchronizer $flops]} {
            lappend units $flops
        } else {
            foreach flop $flops { lappend units [list $flop] }
        }
    }

    # units by clock root and gate
    set ahb_groups {}
    set core_groups {}
    foreach unit $units {
        set first [lindex $unit 0]
        lassign [$first getLocation] x y
        set entry [list $x $y $unit]
        set group [clock_group $first]
        if {[string map {\\ ""} [$first getName]] in $ahb_flops} {
            dict lappend ahb_groups $group $entry
        } else {
            dict lappend core_groups $group $entry
        }
    }

    set core_order [group_order $core_groups]
    set total [tcl::mathop::+ {*}[lmap entry $core_order { llength [lindex $entry 2] }]]
    set core_chains [expr {$chains - 1}]
    set segments {}
    set segment {}
    set count 0
    foreach entry $core_order {
        lappend segment $entry
        incr count [llength [lindex $entry 2]]
        if {$count >= ([llength $segments] + 1) * $total / double($core_chains) - 0.5 && [llength $segments] < $core_chains - 1} {
            lappend segments $segment
            set segment {}
        }
    }
    lappend segments $segment
    set orders [lsort -real -index {0 0} [lmap segment $segments { south_first $segment }]]
    lappend orders [south_first [group_order $ahb_groups]]

    set chain 0
    foreach order $orders {
        set previous [scan_port_net $block scan_in\[$chain\]]
        set length 0
        set hops 0
        set last_group ""
        foreach entry $order {
            foreach flop [lindex $entry 2] {
                [$flop findITerm SI] connect $previous
                set previous [output_net $block $flop]
                incr length
            }
            set group [clock_group [lindex $entry 2 0]]
            if {$last_group ne "" && $group ne $last_group} { incr hops }
            set last_group $group
        }
        set scan_out [$block findBTerm scan_out\[$chain\]]
        release_port $block $scan_out
        $scan_out connect $previous
        puts "scan: chain $chain has $length flops and $hops hops between clock gates"
        incr chain
    }
}

# A chain starts at its southernmost unit and wraps round, so that both of its ends lie near the
# south edge, where its scan ports stand. Hold repair pads the wire from the scan input to the first
# flop in shift mode, and on a long wire the padding took the setup slack of the functional mode;
# the one long hop that the wrap leaves inside the chain has a whole period.
proc south_first {order} {
    set first 0
    for {set index 1} {$index < [llength $order]} {incr index} {
        if {[lindex $order $index 1] < [lindex $order $first 1]} { set first $index }
    }
    concat [lrange $order $first end] [lrange $order 0 [expr {$first - 1}]]
}

# Clock root (a root mux or a port) and first clock gate above a flop, traced up through gates,
# buffers and inverters.
proc clock_group {flop} {
    set net [[$flop findITerm CLK] getNet]
    set gate -
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq ""} {
            return [list [lindex [lmap port [$net getBTerms] { $port getName }] 0] $gate]
        }
        if {[string match u_clock_root.u_mux_* [$driver getName]]} {
            return [list [$driver getName] $gate]
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            if {$gate eq "-"} { set gate [$driver getName] }
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        set inputs [lmap pin [$driver getITerms] { expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" ? $pin : [continue]} }]
        set net [[lindex $inputs 0] getNet]
    }
    error "scan: the clock of [$flop getName] has no root"
}

# Units of each root in turn; within a root, its gates in the order of their centres. The units of a
# gate of up to 1,500 follow one another nearest first. A larger gate, whose flops spread over the
# die, is taken in vertical strips, up one strip and down the next; a strip is about sqrt(3 A / n)
# wide for n units on an area A, which keeps the hops short on a random spread. Each gate starts
# at the unit or corner nearest the last unit before it.
proc group_order {groups} {
    set roots {}
    dict for {group entries} $groups {
        lassign $group root gate
        set centre_x [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 0 }]] / double([llength $entries])}]
        set centre_y [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 1 }]] / double([llength $entries])}]
        dict lappend roots $root [list $centre_x $centre_y $entries]
    }
    set order {}
    foreach root [lsort [dict keys $roots]] {
        foreach gate [snake [dict get $roots $root] {}] {
            set last [expr {[llength $order] ? [lrange [lindex $order end] 0 1] : {}}]
            if {[llength [lindex $gate 2]] <= 1500} {
                lappend order {*}[nearest_first [lindex $gate 2] $last]
            } else {
                lappend order {*}[snake [lindex $gate 2] $last]
            }
        }
    }
    return $order
}

# Entries {x y ...}, each followed by the nearest one left, from the one nearest the point given.
proc nearest_first {entries from} {
    if {![llength $from]} { set from [lrange [lindex $entries 0] 0 1] }
    lassign $from x y
    set order {}
    while {[llength $entries]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach entry $entries {
            set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set entry [lindex $entries $best]
        lappend order $entry
        lassign $entry x y
        set entries [lreplace $entries $best $best]
    }
    return $order
}

# Entries {x y ...} in strips of equal count across the x axis, each strip in turn north or south,
# begun from the corner nearest the point given, if any.
proc snake {entries from} {
    set xs [lmap entry $entries { lindex $entry 0 }]
    set ys [lmap entry $entries { lindex $entry 1 }]
    set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set total [llength $entries]
    set strips [expr {max(1, int(round(sqrt($total * $width / (3.0 * $height)))))}]
    set best {}
    set best_distance Inf
    foreach x_order {-increasing -decreasing} {
        foreach y_order {-increasing -decreasing} {
            set sorted [lsort -real -index 0 $x_order $entries]
            set order {}
            for {set strip 0} {$strip < $strips} {incr strip} {
                set members [lrange $sorted [expr {$strip * $total / $strips}] [expr {($strip + 1) * $total / $strips - 1}]]
                set direction [expr {($strip % 2) == ($y_order eq "-increasing" ? 0 : 1) ? "-increasing" : "-decreasing"}]
                lappend order {*}[lsort -real -index 1 $direction $members]
            }
            if {![llength $from]} { return $order }
            lassign [lindex $order 0] x y
            set distance [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
            if {$distance < $best_distance} {
                set best $order
                set best_distance $distance
            }
        }
    }
    return $best
}

# In a synchronizer each stage's output reaches the next stage's D and nothing else, directly or
# through one inverter or buffer.
proc is_synchronizer {flops} {
    if {[llength $flops] < 2} { return 0 }
    foreach flop [lrange $flops 0 end-1] next [lrange $flops 1 end] {
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2} { return 0 }
        set target [[$next findITerm D] getNet]
        if {$net eq $target} continue
        set reader [lindex [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }] 0]
        if {![regexp {^(INV|BUF)} [[$reader getMaster] getName]]} { return 0 }
        set output [[$reader getFirstOutput] getNet]
        if {$output ne $target || [llength [$output getITerms]] != 2} { return 0 }
    }
    return 1
}

proc scan_port_net {block name} {
    set port [$block findBTerm $name]
    if {[$port getNet] eq "NULL"} {
        $port connect [odb::dbNet_create $block $name]
    }
    return [$port getNet]
}

proc output_net {block flop} {
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block [$flop getName]_scan]
    }
    return [$output getNet]
}

# The RTL ties scan_out low; the tie cell goes once the port is taken off its net.
proc release_port {block port} {
    set net [$port getNet]
    if {$net eq "NULL"} return
    $port disconnect
    if {[llength [$net getBTerms]] > 0} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
}
