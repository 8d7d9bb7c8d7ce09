# Interface timing of the block at one corner, flat (netlist and parasitics) and from its timing
# view as a black box under a small top, port by port. Every port is timed with a zero external
# delay against the clock that the view relates it to, without uncertainty, so that the figures
# are the setup and hold requirements of the inputs and the clock-to-output of the outputs.

set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set design_top $::env(DESIGN_TOP)
set corner $::env(TIMING_CORNER)
set final $flow_dir/final
set work $flow_dir/interface_timing
file mkdir $work

set library_corner [dict get {slow _SS_ typical _TT_ fast _FF_} $corner]
foreach library $::env(SLOW_LIBS) {
    read_liberty [string map [list _SS_ $library_corner] $library]
}
foreach library $::env(MACRO_LIBS) {
    read_liberty $library
}
read_liberty $final/${design_top}_$corner.lib
set view ${design_top}_$corner

# related clock of each port, from the view
set related {}
set text [read [open $final/$view.lib]]
foreach {match pin clock} [regexp -all -inline {pin\("([^"]+)"\) \{[^\}]*?timing\(\) \{\s+related_pin : "(\w+)"} $text] {
    dict set related $pin $clock
}

# top of the black-box run: the block with every port brought out, buses whole
set declarations {}
set connections {}
foreach pin [get_lib_pins $view/$design_top/*] {
    if {[$pin is_bus_bit] || [$pin is_bundle_member]} continue
    set name [get_name $pin]
    set range ""
    if {[$pin is_bus]} {
        set members [$pin member_iterator]
        set indices {}
        while {[$members has_next]} {
            regexp {\[(\d+)\]$} [get_name [$members next]] -> index
            lappend indices $index
        }
        $members finish
        set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend declarations "  [get_property $pin direction] $range$name"
    lappend connections "    .$name\($name\)"
}
set top [open $work/interface_top.v w]
puts $top "module interface_top ([join [lmap line $declarations { lindex $line end }] {, }]);"
puts $top "[join $declarations ";\n"];"
puts $top "  $design_top u_block (\n[join $connections ",\n"]\n  );\nendmodule"
close $top

# clocks, drivers and loads as in the functional mode, then zero external delays
proc constrain {flat} {
    create_clock -name clk_w -period 800 [get_ports clk_w]
    create_clock -name hclk -period 5000 [get_ports hclk]
    if {$flat} {
        create_generated_clock -name clk_m -source [get_ports clk_w] -edges {1 2 5} \
            [get_pins u_clock_root.u_mux_m.u_cell/Y]
        create_generated_clock -name clk_i -source [get_ports clk_w] -edges {1 2 9} \
            [get_pins u_clock_root.u_mux_i.u_cell/Y]
        set_case_analysis 0 [get_ports {scan_mode scan_en}]
        set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
        set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
    }
    # The view holds underated arcs, and the chip applies its own variation to them as to a cell.
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    set_propagated_clock [all_clocks]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
    set_load 10 [all_outputs]
    dict for {port clock} $::related {
        if {$port eq $clock} continue
        if {[get_property [get_ports $port] direction] eq "input"} {
            set_input_delay 0 -clock $clock [get_ports $port]
        } else {
            set_output_delay 0 -clock $clock [get_ports $port]
        }
    }
}

# worst slack at a port, or "-" without a path
proc port_slack {port side} {
    set slack [get_property [get_ports $port] slack_$side]
    expr {$slack eq "" || abs($slack) > 1e20 ? "-" : $slack}
}

# setup and hold requirements of an input, latest and earliest clock-to-output of an output
proc measure {} {
    set figures {}
    dict for {port clock} $::related {
        if {$port eq $clock} continue
        set period [get_property [get_clocks $clock] period]
        set late [port_slack $port max]
        set early [port_slack $port min]
        set first [expr {$late eq "-" ? "-" : $period - $late}]
        set second [expr {$early eq "-" ? "-" : ([get_property [get_ports $port] direction] eq "input" ? -$early : $early)}]
        dict set figures $port [list $first $second]
    }
    return $figures
}

read_verilog $final/$design_top.v
link_design $design_top
read_spef $final/${design_top}_$corner.spef
constrain 1
set flat [measure]

read_verilog $work/interface_top.v
link_design interface_top
constrain 0
set model [measure]

set table [open $work/$corner.csv w]
puts $table "port,direction,clock,flat_first,view_first,flat_second,view_second"
dict for {port clock} $related {
    if {$port eq $clock} continue
    lassign [dict get $flat $port] flat_first flat_second
    lassign [dict get $model $port] view_first view_second
    puts $table [join [list $port [get_property [get_ports $port] direction] $clock \
        $flat_first $view_first $flat_second $view_second] ,]
}
close $table
