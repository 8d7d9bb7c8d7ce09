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

# buffers by class
# A buffer that serves pins of several classes counts in the class of most of its pins, and a
# tie goes to the class listed first.
set classes {hop_shift hop_func_within hop_func_across data_shift data_func_port crossing sram other}
foreach class $classes { set count($class) 0; set area($class) 0.0 }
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
    foreach pin [served_pins $buffer] { dict incr votes [pin_class $pin $mode] }
    set best other
    set most 0
    foreach class $classes {
        if {[dict exists $votes $class] && [dict get $votes $class] > $most} {
            set best $class
            set most [dict get $votes $class]
        }
    }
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
