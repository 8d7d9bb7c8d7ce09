# Hold buffers of a final layout by the endpoints they serve, at the fast corner

set layout $::env(LAYOUT)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/itasca_seq.func.sdc"}]
sta::set_thread_count $::env(THREADS)

# repair session of each buffer
# Each line of the sessions file names a buffer and the stage database that first holds it.
set session_mode {cts_tree func cts shift route func eco_func func eco shift}
set sessions [dict create]
set file [open $::env(HOLD_SESSIONS)]
while {[gets $file line] >= 0} {
    lassign $line name session
    dict set sessions $name $session
}
close $file
if {![dict size $sessions]} { error "no hold buffers in $::env(HOLD_SESSIONS)" }

# functional timing at the fast corner
foreach library [concat [lmap library $::env(SLOW_LIBS) { string map {_SS_ _FF_} $library }] $::env(MACRO_LIBS)] {
    read_liberty $library
}
read_verilog $layout.v
link_design $::env(DESIGN_TOP)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef ${layout}_fast.spef

proc is_buffer {cell} {
    regexp {^(BUF|HB|INV)} [get_property $cell ref_name]
}

# Pins and ports that a buffer drives, through any further buffers and inverters.
proc served_pins {buffer} {
    set served {}
    set outputs [get_pins -of_objects $buffer -filter "direction == output"]
    while {[llength $outputs]} {
        set next {}
        foreach net [get_nets -of_objects $outputs] {
            foreach port [get_ports -quiet -of_objects $net] { lappend served $port }
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $pin]
                if {[is_buffer $cell]} {
                    lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
                } else {
                    lappend served $pin
                }
            }
        }
        set outputs $next
    }
    return $served
}

# registers behind balanced gate copies
# The clock step delays a gate copy behind an enable from another clock with buffers named
# enable_delay ahead of its clock pin. A copy counts as balanced when such a buffer drives its
# clock pin through buffers of one load each. BALANCED_GATES names the copies of another layout
# instead, so that a layout built without the balancing is counted on the same registers.
set balanced_gates {}
if {[info exists ::env(BALANCED_GATES)] && $::env(BALANCED_GATES) ne ""} {
    set file [open $::env(BALANCED_GATES)]
    foreach name [split [string trim [read $file]] "\n"] {
        set gate [get_cells -quiet $name]
        if {![llength $gate]} { error "$name of $::env(BALANCED_GATES) is not in the layout" }
        lappend balanced_gates $gate
    }
    close $file
} else {
    foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
        set pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
        while 1 {
            set net [get_nets -of_objects $pin]
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1 || ![llength $driver]} break
            set buffer [get_cells -of_objects $driver]
            if {![is_buffer $buffer]} break
            if {[string match enable_delay_* [get_full_name $buffer]]} {
                lappend balanced_gates $gate
                break
            }
            set pin [get_pins -of_objects $buffer -filter "direction == input"]
        }
    }
}
set behind_balanced [dict create]
foreach gate $balanced_gates {
    foreach pin [served_pins $gate] {
        if {![llength [get_ports -quiet [get_full_name $pin]]]} {
            dict set behind_balanced [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
}
set file [open $::env(BALANCED_GATES_OUT) w]
foreach gate $balanced_gates { puts $file [get_full_name $gate] }
close $file
puts "hold balanced copies [llength $balanced_gates], registers behind them [dict size $behind_balanced]"

# Worst functional path into a pin: hold if it has a check, else setup.
proc worst_path {pin} {
    foreach delay {min max} {
        set path [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        if {[llength $path]} { return [lindex $path 0] }
    }
    return ""
}

proc pin_class {pin mode} {
    if {[llength [get_ports -quiet [get_full_name $pin]]] && [get_property $pin direction] eq "output"} { return other }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set name [get_property $pin lib_pin_name]
    if {[string match fakeram* $master]} { return sram }
    if {![string match SDF* $master] || $name ni {SI D}} { return other }
    if {$mode eq "shift"} { return [expr {$name eq "SI" ? "hop_shift" : "data_shift"}] }
    set path [worst_path $pin]
    if {$path eq ""} { return other }
    set start [get_full_name [get_property $path startpoint]]
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    set crossing [expr {$launch eq "" || $capture eq "" || [get_name $launch] ne [get_name $capture]}]
    if {$name eq "SI"} {
        if {[llength [get_ports -quiet $start]]} { return other }
        return [expr {$crossing ? "hop_func_across" : "hop_func_within"}]
    }
    if {[llength [get_ports -quiet $start]]} { return data_func_port }
    return [expr {$crossing ? "crossing" : "other"}]
}

proc most_voted {votes classes} {
    set best other
    set most 0
    foreach class $classes {
        if {[dict exists $votes $class] && [dict get $votes $class] > $most} {
            set best $class
            set most [dict get $votes $class]
        }
    }
    return $best
}

# buffers by class
# A buffer that serves pins of several classes counts in the class of most of its pins, and a
# tie goes to the class listed first. A pin behind a balanced copy counts as balanced, and the
# class it would have had otherwise is kept for the buffers of that class.
set classes {hop_shift hop_func_within hop_func_across data_shift data_func_port crossing sram balanced other}
foreach class $classes { set count($class) 0; set area($class) 0.0; set balanced_as($class) 0 }
foreach session [dict keys $session_mode] { set by_session($session) 0 }
set by_session(none) 0
set total 0
set total_area 0.0
foreach buffer [get_cells -quiet hold*] {
    set name [get_full_name $buffer]
    if {![regexp {^hold[0-9]+$} $name]} continue
    set session [expr {[dict exists $sessions $name] ? [dict get $sessions $name] : "none"}]
    incr by_session($session)
    set mode [expr {$session eq "none" ? "func" : [dict get $session_mode $session]}]
    set votes [dict create]
    set balanced_votes [dict create]
    foreach pin [served_pins $buffer] {
        set class [pin_class $pin $mode]
        if {![llength [get_ports -quiet [get_full_name $pin]]] &&
            [dict exists $behind_balanced [get_full_name [get_cells -of_objects $pin]]]} {
            dict incr votes balanced
            dict incr balanced_votes $class
        } else {
            dict incr votes $class
        }
    }
    set best [most_voted $votes $classes]
    if {$best eq "balanced"} { incr balanced_as([most_voted $balanced_votes $classes]) }
    set cell_area [get_property [get_lib_cells -of_objects $buffer] area]
    incr count($best)
    set area($best) [expr {$area($best) + $cell_area}]
    incr total
    set total_area [expr {$total_area + $cell_area}]
}

foreach session [concat [dict keys $session_mode] none] {
    puts [format "hold session %-9s %6d" $session $by_session($session)]
}
foreach class $classes {
    puts [format "hold class %-16s %6d %5.1f%% %8.1f um2" $class $count($class) \
        [expr {$total ? 100.0 * $count($class) / $total : 0}] $area($class)]
}
puts [format "hold class %-16s %6d %5.1f%% %8.1f um2" total $total 100.0 $total_area]
foreach class $classes {
    if {$balanced_as($class)} { puts [format "hold balanced as %-16s %6d" $class $balanced_as($class)] }
}
