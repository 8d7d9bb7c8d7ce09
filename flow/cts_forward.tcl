# Forwarded clocks

# A port buffer reached as a sink leaves its pin a buffer and the edge wire after the port
# registers, and the gate copies balanced before move the registers' mean. While the pin is later
# than that mean by more than the bound, the port buffer moves up the tree and next to the buffer
# that now drives it, so that the long wire to the pin hangs on the port buffer alone and no other
# sink of the tree is slowed. Small buffers go ahead of it while the pin is earlier than the mean
# by more than the bound. A step that leaves the pin further from the mean is undone, because a
# level up can add more wire than it saves and a delay buffer can overshoot the bound.

# Late arrival at the pin less the mean late arrival at the port registers.
proc forward_offset {port registers} {
    set times [lmap cell $registers {
        get_property [get_pins -of_objects [get_cells $cell] -filter "is_clock == 1"] arrival_max_rise
    }]
    expr {[get_property [get_ports $port] arrival_max_rise] - [tcl::mathop::+ {*}$times] / [llength $times]}
}

foreach {port patterns} {clk_m_out egress* clk_i_out_west {feed* gapfill*} clk_i_out_east gapreq*} {
    # port registers
    set cells {}
    foreach cell [get_fanout -from [get_ports -filter "direction == input" $patterns] -endpoints_only -only_cells] {
        lappend cells [get_full_name $cell]
    }
    foreach cell [get_fanin -to [get_ports -filter "direction == output" $patterns] -startpoints_only -only_cells] {
        lappend cells [get_full_name $cell]
    }
    set registers {}
    foreach cell [lsort -unique $cells] {
        if {[dict exists $domain $cell]} { lappend registers $cell }
    }

    # port buffer up the tree
    set driver [$block findInst ${port}_driver]
    set offset [forward_offset $port $registers]
    set offset_before $offset
    set raised 0
    while {$offset > $forward_offset_bound && $raised < 2} {
        set input [$driver findITerm A]
        set previous_net [$input getNet]
        set previous_location [$driver getLocation]
        set source [feeding_net $previous_net]
        if {$source eq ""} break
        $input disconnect
        $input connect $source
        $driver setLocation {*}[free_point [centre_of [[driver_of $source] getBBox]]]
        detailed_placement
        estimate_parasitics -placement
        set new_offset [forward_offset $port $registers]
        if {abs($new_offset) >= abs($offset)} {
            $input disconnect
            $input connect $previous_net
            $driver setLocation {*}$previous_location
            detailed_placement
            estimate_parasitics -placement
            break
        }
        set offset $new_offset
        incr raised
    }

    # delay buffers
    set delays 0
    while {$offset < -$forward_offset_bound && $delays < 4} {
        set input [$driver findITerm A]
        set previous_net [$input getNet]
        insert_buffer -load_pins [list ${port}_driver/A] -buffer_cell BUFx2_ASAP7_75t_SL \
            -location [microns [centre_of [$driver getBBox]]] \
            -buffer_name ${port}_delay_$delays -net_name ${port}_delay_net_$delays
        estimate_parasitics -placement
        set new_offset [forward_offset $port $registers]
        if {abs($new_offset) >= abs($offset)} {
            set input [$driver findITerm A]
            set delay_net [$input getNet]
            set delay [driver_of $delay_net]
            $input disconnect
            $input connect $previous_net
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $delay_net
            estimate_parasitics -placement
            break
        }
        set offset $new_offset
        incr delays
    }
    puts [format "%s: pin %.1f ps after the mean of its %d port registers at the slow corner, %.1f ps before tuning (%d levels up, %d delay buffers)" \
        $port $offset [llength $registers] $offset_before $raised $delays]
}
detailed_placement
