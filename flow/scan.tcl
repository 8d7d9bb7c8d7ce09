# Scan flops and chains, by database edits

# Every plain flop becomes the scan flop of the same edge, drive and flavour, with SE on scan_en.
# The clock root's dividers stay plain. The reset synchronizers have no scan twin, because they
# reset asynchronously.
proc replace_scan_flops {} {
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set replaced 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge size flavour]} continue
        set name [$inst getName]
        if {[string match u_clock_root.* $name]} continue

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
    puts "scan: $replaced flops replaced"
}

# The hclk flops form the last chain, and the other flops are shared among the rest in vertical
# strips of equal count. A chain runs up the west half of its strip and back down the east half,
# from scan_in to scan_out on the south edge. The stages of a synchronizer follow one another, so
# that a first stage feeds nothing but the next stage.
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

    set ahb_units {}
    set core_units {}
    foreach unit $units {
        set first [lindex $unit 0]
        set location [$first getLocation]
        set entry [list [lindex $location 0] [lindex $location 1] $unit]
        if {[string map {\\ ""} [$first getName]] in $ahb_flops} { lappend ahb_units $entry } else { lappend core_units $entry }
    }

    # strips of equal flop count, west to east
    set core_units [lsort -integer -index 0 $core_units]
    set strips [expr {$chains - 1}]
    set total [llength $core_units]
    set orders {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set members [lrange $core_units [expr {$strip * $total / $strips}] [expr {($strip + 1) * $total / $strips - 1}]]
        set half [expr {[llength $members] / 2}]
        set up [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 1 [lrange $members $half end]]
        lappend orders [concat $up $down]
    }
    set half [expr {[llength $ahb_units] / 2}]
    set ahb_units [lsort -integer -index 0 $ahb_units]
    lappend orders [concat [lsort -integer -index 1 [lrange $ahb_units 0 [expr {$half - 1}]]] \
                           [lsort -integer -decreasing -index 1 [lrange $ahb_units $half end]]]

    set chain 0
    foreach order $orders {
        set previous [scan_port_net $block scan_in\[$chain\]]
        set length 0
        foreach entry $order {
            foreach flop [lindex $entry 2] {
                [$flop findITerm SI] connect $previous
                set previous [output_net $block $flop]
                incr length
            }
        }
        set scan_out [$block findBTerm scan_out\[$chain\]]
        release_port $block $scan_out
        $scan_out connect $previous
        puts "scan: chain $chain has $length flops"
        incr chain
    }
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
