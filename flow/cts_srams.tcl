# SRAM clock pins back on the tree

# Each SRAM gets its own buffer right at its clock pin (25 fF, at the far end of the macro's edge),
# fed from the first net above its slot registers' leaf that is still on the SRAM's own ungated
# clock. Clocking the macro about 20 ps before its slot registers covers its hold requirement at
# the fast corner for a little of the setup slack into it.

# The net at the top of a chain of buffers.
proc buffer_root {net} {
    while {[set cell [driver_of $net]] ne "" && [string match BUF* [[$cell getMaster] getName]]} {
        set net [[$cell findITerm A] getNet]
    }
    return $net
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
