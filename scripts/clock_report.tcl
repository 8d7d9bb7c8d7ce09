# Clock insertion, trunk, forwarded clocks and the skew of every timed register pair, at one corner

set corner $::env(CLOCK_REPORT_CORNER)
set platform $::env(PLATFORM_DIR)
set limits [dict create clk_w 350 clk_m 420 clk_i 420 skew 80 crossing 80]
if {[info exists ::env(CLOCK_REPORT_LIMITS)]} {
    set limits [dict merge $limits $::env(CLOCK_REPORT_LIMITS)]
}
set domains {clk_w clk_m clk_i}
set failures {}
set report [open $::env(CLOCK_REPORT_OUT) w]
set started [clock seconds]

proc note {text} {
    puts $::report $text
    puts $text
}

proc miss {text} {
    lappend ::failures $text
    note "FAIL $text"
}

# layout and views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
foreach library $::env(SLOW_LIBS) {
    read_liberty [expr {$corner eq "fast" ? [string map {_SS_ _FF_} $library] : $library}]
}
foreach library $::env(MACRO_LIBS) {
    read_liberty $library
}
read_def $::env(CLOCK_REPORT_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_REPORT_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
    read_spef $::env(CLOCK_REPORT_SPEF)
    set parasitics "extracted, [file tail $::env(CLOCK_REPORT_SPEF)]"
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

note "corner $corner ([expr {$corner eq "fast" ? "FF" : "SS"}] cell libraries), parasitics $parasitics"
note "layout [file tail $::env(CLOCK_REPORT_DEF)], constraints [file tail $::env(CLOCK_REPORT_SDC)]"
note "insertion: late arrival of the rising clock edge at the sink from the clk_w pin, with the late derate, in ps"
note "skew of a pair, launch register L to capture register or clock gate C, with the early and late derates as the timer's checks take them, in ps:"
note "  setup side = early arrival at C - late arrival at L + CRPR, judged not below -limit"
note "  hold side  = late arrival at C - early arrival at L - CRPR, judged not above +limit"
note "  CRPR = late - early arrival at the last pin that the two clock paths share"

# Arrival of the rising edge at a pin, empty when the timer finds none there
proc arrival {pin side {edge rise}} {
    set value [get_property $pin arrival_${side}_$edge]
    if {![string is double -strict $value] || abs($value) > 1e6} { return "" }
    return $value
}

# sinks
# The sinks are the clock pins of every register and SRAM of the three clocks, the clock root's own
# registers included. Clock gates count only as capture points of their enables.
set sink_domain {}
set sink_pins {}
foreach clock [lreverse $domains] {
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $sink_domain $cell]} continue
        dict set sink_domain $cell $clock
        dict lappend sink_pins $clock [list $cell $pin]
    }
}

# Each measured sink keeps its domain, late and early arrival and clock net. The midway arrival
# serves the forwarded clocks only.
set sink_info {}
set sink_midway {}
foreach clock $domains {
    set late_times {}
    set unmeasured 0
    foreach entry [expr {[dict exists $sink_pins $clock] ? [dict get $sink_pins $clock] : {}}] {
        lassign $entry cell pin
        set late [arrival $pin max]
        set early [arrival $pin min]
        if {$late eq "" || $early eq ""} {
            incr unmeasured
            continue
        }
        dict set sink_info $cell [list $clock $late $early [get_nets -of_objects $pin]]
        dict set sink_midway $cell [expr {($late + $early) / 2.0}]
        lappend late_times [list $late $cell]
    }
    if {$unmeasured} { miss "$clock: $unmeasured sinks without a clock arrival" }
    if {![llength $late_times]} {
        miss "$clock: no sinks found"
        continue
    }
    set late_times [lsort -real -index 0 $late_times]
    lassign [lindex $late_times end] latest last_sink
    set sum 0.0
    foreach entry $late_times {
        set sum [expr {$sum + [lindex $entry 0]}]
    }
    set mean [expr {$sum / [llength $late_times]}]
    note [format "insertion %-6s sinks %6d  late arrival mean %6.1f  latest %6.1f  limit %s  (latest at %s)" \
        $clock [llength $late_times] $mean $latest [dict get $limits $clock] $last_sink]
    if {$latest > [dict get $limits $clock]} { miss [format "$clock insertion %.1f ps over %s" $latest [dict get $limits $clock]] }
}

puts "sinks measured after [expr {[clock seconds] - $::started}] s"

# trunk
# The trunk ends at the functional input of the clk_w root mux, the one input that carries clk_w.
set root_inputs {}
foreach pin [get_pins -quiet u_clock_root.u_mux_w.u_cell/*] {
    if {[get_property $pin direction] ne "input"} continue
    foreach clock [get_property $pin clocks] {
        if {[get_full_name $clock] eq "clk_w"} { lappend root_inputs $pin }
    }
}
if {[llength $root_inputs] != 1} {
    miss "trunk: [llength $root_inputs] inputs of u_clock_root.u_mux_w.u_cell carry clk_w, one expected"
} else {
    set root_input [lindex $root_inputs 0]
    set late [arrival $root_input max]
    set early [arrival $root_input min]
    if {$late eq "" || $early eq ""} {
        miss "trunk: no clock arrival at [get_full_name $root_input]"
    } else {
        note [format "trunk     clk_w  pin to %s  late %6.1f  early %6.1f" [get_full_name $root_input] $late $early]
    }
}

# clock root nets
# The trunk's last net and the nets of the buffers on it clock the root's own cells ahead of the
# root mux: the divider's gates and the registers of the divider and the root reset sequencer.
set root_nets {}
if {[llength $root_inputs] == 1} {
    set root_net [get_nets -of_objects [lindex $root_inputs 0]]
    lappend root_nets [get_full_name $root_net]
    foreach pin [get_pins -of_objects $root_net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {![string match BUF* [get_property $cell ref_name]]} continue
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            lappend root_nets [get_full_name [get_nets -of_objects $output]]
        }
    }
}

# forwarded clocks
# Each forwarded clock is held against the mean arrival at the registers of the ports it times,
# which is what the port budgets count from. Its high pulse is the clk_w high phase by design.
proc port_registers {patterns} {
    set cells {}
    foreach cell [get_fanout -from [get_ports -filter "direction == input" $patterns] -endpoints_only -only_cells] {
        lappend cells [get_full_name $cell]
    }
    foreach cell [get_fanin -to [get_ports -filter "direction == output" $patterns] -startpoints_only -only_cells] {
        lappend cells [get_full_name $cell]
    }
    set registers {}
    foreach cell [lsort -unique $cells] {
        if {[dict exists $::sink_midway $cell]} { lappend registers $cell }
    }
    return $registers
}

note "forwarded clocks: pin arrival against the mean arrival at its port registers, midway between the early and late derates,"
note "  and the high pulse at the pin, midway and narrowest (early fall less late rise)"
foreach {port patterns} {clk_i_out_west {feed* gapfill*} clk_i_out_east gapreq* clk_m_out egress*} {
    set pin [sta::get_port_pin_error port [get_ports $port]]
    set values {}
    foreach {side edge} {max rise min rise max fall min fall} {
        lappend values [arrival $pin $side $edge]
    }
    lassign $values late_rise early_rise late_fall early_fall
    set registers [port_registers $patterns]
    if {"" in $values || ![llength $registers]} {
        miss "$port: no clock arrival at the pin or no port registers"
        continue
    }
    set rise [expr {($late_rise + $early_rise) / 2.0}]
    set sum 0.0
    foreach cell $registers {
        set sum [expr {$sum + [dict get $sink_midway $cell]}]
    }
    set mean [expr {$sum / [llength $registers]}]
    set high [expr {($late_fall + $early_fall - $late_rise - $early_rise) / 2.0}]
    set narrowest [expr {$early_fall - $late_rise}]
    note [format "forwarded %-14s pin %6.1f  port registers %4d mean %6.1f  pin less mean %+6.1f  high pulse %6.1f (narrowest %6.1f)" \
        $port $rise [llength $registers] $mean [expr {$rise - $mean}] $high $narrowest]
}

# clock network
# The clock path of a net runs from the clk_w pin through every driving buffer, inverter, gate
# and mux, as a list of driver pins with the edge that each sees for a rising edge on the net.
# A cell whose clock input is not unique, or whose arc does not keep or invert the edge, stops
# the walk, because no CRPR can be given for it.
set net_paths {}

proc flip {path} {
    set flipped {}
    foreach element $path {
        lassign $element pin edge
        lappend flipped [list $pin [expr {$edge eq "rise" ? "fall" : "rise"}]]
    }
    return $flipped
}

proc clock_path {net} {
    if {[dict exists $::net_paths $net]} { return [dict get $::net_paths $net] }
    dict set ::net_paths $net ""
    set net_name [get_full_name $net]
    set ports [get_ports -quiet -of_objects $net]
    set drivers {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} { lappend drivers $pin }
    }
    if {[llength $ports] == 1 && ![llength $drivers]} {
        set path [list [list [sta::get_port_pin_error port $ports] rise]]
        dict set ::net_paths $net $path
        return $path
    }
    if {[llength $ports] || [llength $drivers] != 1} {
        miss "clock net $net_name: [llength $drivers] drivers and [llength $ports] ports, one expected"
        return ""
    }
    set driver [lindex $drivers 0]
    set inputs {}
    foreach edge [get_timing_edges -to $driver] {
        set from [$edge from_pin]
        if {![llength [get_property $from clocks]]} continue
        dict lappend inputs $from [$edge sense]
    }
    if {[dict size $inputs] != 1} {
        miss "clock net $net_name: [dict size $inputs] clock inputs at its driver [get_full_name $driver], one expected"
        return ""
    }
    lassign [dict keys $inputs] input
    set senses [lsort -unique [dict get $inputs $input]]
    if {$senses ni {positive_unate negative_unate}} {
        miss "clock net $net_name: arc from [get_full_name $input] to [get_full_name $driver] is $senses"
        return ""
    }
    set upstream [clock_path [get_nets -of_objects $input]]
    if {$upstream eq ""} { return "" }
    if {$senses eq "negative_unate"} { set upstream [flip $upstream] }
    set path [concat $upstream [list [list $driver rise]]]
    dict set ::net_paths $net $path
    return $path
}

# CRPR of two clock nets
# The last shared element of the two paths is the branch point, where both see the same edge.
# Paths that share no pin with the same edge get no CRPR, as in the timer.
set untraced {}

proc crpr {launch_net capture_net} {
    set launch_path [clock_path $launch_net]
    set capture_path [clock_path $capture_net]
    foreach net [list $launch_net $capture_net] path [list $launch_path $capture_path] {
        if {$path eq "" && ![dict exists $::untraced $net]} {
            dict set ::untraced $net 1
            miss "clock net [get_full_name $net]: no clock path traced from the clk_w pin"
        }
    }
    set branch ""
    foreach launch_element $launch_path capture_element $capture_path {
        if {$launch_element ne $capture_element} break
        set branch $launch_element
    }
    set value 0.0
    if {$branch ne ""} {
        lassign $branch pin edge
        set late [arrival $pin max $edge]
        set early [arrival $pin min $edge]
        if {$late ne "" && $early ne ""} { set value [expr {$late - $early}] }
    }
    return $value
}

foreach cell [dict keys $sink_info] {
    clock_path [lindex [dict get $sink_info $cell] 3]
}
puts "clock network: [dict size $net_paths] nets traced after [expr {[clock seconds] - $::started}] s"

# pairs
# Every timed path among the three clocks ends at a register, an SRAM or the enable of a clock
# gate, whose latch captures it on the gate's clock pin. Each register or SRAM of the three
# clocks in that endpoint's fan-in forms one pair with it, however many of its pins the fan-in
# reaches. Pairs within one clock are judged against the skew limit and pairs between clocks
# against the crossing limit. Paths that end at an output port have no capture register.
proc clock_gate_pin {cell} {
    foreach pin [get_pins -of_objects [get_cells $cell]] {
        if {[get_property $pin lib_pin_name] eq "CLK"} { return $pin }
    }
    return ""
}

proc pair_line {pair} {
    lassign $pair launch capture setup hold pessimism launch_late launch_early capture_early capture_late start cell kind
    format "%s %s %+7.1f %+7.1f %5.1f %6.1f %6.1f %6.1f %6.1f %s %s%s" $launch $capture $setup $hold $pessimism \
        $launch_late $launch_early $capture_early $capture_late $start $cell [dict get {register "" gate " (clock gate)" root " (clock root)"} $kind]
}

proc at_root {net} {
    expr {[get_full_name $net] in $::root_nets}
}

# Judges every pair that ends at one capture clock. For each class of pairs (launch clock,
# capture clock, kind of capture) it keeps the count and both ends of each side with their pairs.
proc collect_pairs {capture} {
    global sink_info domains pair_count side_low side_high low_pair high_pair crossing_setup crossing_hold pairs_file
    set endpoints {}
    foreach path [find_timing_paths -from [get_clocks $domains] -to [get_clocks $capture] -path_delay max \
                      -group_path_count 10000000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[string first / [get_full_name $pin]] < 0} continue
        dict lappend endpoints [get_full_name [get_cells -of_objects $pin]] $pin
    }
    set crpr_of [dict create]
    dict for {cell pins} $endpoints {
        set kind register
        if {[dict exists $sink_info $cell]} {
            lassign [dict get $sink_info $cell] - capture_late capture_early capture_net
        } else {
            set clock_pin [clock_gate_pin $cell]
            set capture_late ""
            set capture_early ""
            if {$clock_pin ne ""} {
                set capture_late [arrival $clock_pin max]
                set capture_early [arrival $clock_pin min]
            }
            if {$capture_late eq "" || $capture_early eq ""} {
                miss "-> $capture: endpoint $cell has no measured clock"
                continue
            }
            set capture_net [get_nets -of_objects $clock_pin]
            set kind gate
        }
        if {[at_root $capture_net]} { set kind root }
        foreach start [get_fanin -to $pins -startpoints_only -only_cells -trace_arcs enabled] {
            set start [get_full_name $start]
            if {![dict exists $sink_info $start]} continue
            lassign [dict get $sink_info $start] launch launch_late launch_early launch_net
            if {$start eq $cell} {
                set pessimism [expr {$capture_late - $capture_early}]
            } elseif {[dict exists $crpr_of $launch_net $capture_net]} {
                set pessimism [dict get $crpr_of $launch_net $capture_net]
            } else {
                set pessimism [crpr $launch_net $capture_net]
                dict set crpr_of $launch_net $capture_net $pessimism
            }
            set setup [expr {$capture_early - $launch_late + $pessimism}]
            set hold [expr {$capture_late - $launch_early - $pessimism}]
            set class "$launch,$capture,$kind"
            set pair [list $launch $capture $setup $hold $pessimism $launch_late $launch_early \
                $capture_early $capture_late $start $cell $kind]
            if {![info exists pair_count($class)]} {
                set pair_count($class) 0
                foreach side {setup hold} value [list $setup $hold] {
                    set side_low($class,$side) $value
                    set side_high($class,$side) $value
                    set low_pair($class,$side) $pair
                    set high_pair($class,$side) $pair
                }
            }
            incr pair_count($class)
            if {$setup < $side_low($class,setup)} {
                set side_low($class,setup) $setup
                set low_pair($class,setup) $pair
            } elseif {$setup > $side_high($class,setup)} {
                set side_high($class,setup) $setup
                set high_pair($class,setup) $pair
            }
            if {$hold < $side_low($class,hold)} {
                set side_low($class,hold) $hold
                set low_pair($class,hold) $pair
            } elseif {$hold > $side_high($class,hold)} {
                set side_high($class,hold) $hold
                set high_pair($class,hold) $pair
            }
            if {$launch ne $capture} {
                puts $pairs_file [pair_line $pair]
                lappend crossing_setup [list $setup $pair]
                lappend crossing_hold [list $hold $pair]
            }
        }
    }
    return [dict size $endpoints]
}

set pairs_file [open $::env(CLOCK_REPORT_PAIRS) w]
puts $pairs_file "# corner $corner: launch clock, capture clock, setup side, hold side, CRPR, launch late and early arrival, capture early and late arrival in ps, launch register, capture register or clock gate"
set crossing_setup {}
set crossing_hold {}
foreach capture $domains {
    set class_started [clock seconds]
    set endpoint_cells [collect_pairs $capture]
    puts "-> $capture: $endpoint_cells endpoint cells, [expr {[clock seconds] - $class_started}] s"
}
close $pairs_file
puts "pairs judged after [expr {[clock seconds] - $::started}] s"

# Joins the classes of the given kinds of capture for one launch and capture clock: the count,
# and both ends of each side with their pairs
proc joined {launch capture kinds} {
    global pair_count side_low side_high low_pair high_pair
    set total 0
    set result {}
    foreach kind $kinds {
        set class "$launch,$capture,$kind"
        if {![info exists pair_count($class)]} continue
        incr total $pair_count($class)
        foreach side {setup hold} {
            if {![dict exists $result $side,low] || $side_low($class,$side) < [dict get $result $side,low]} {
                dict set result $side,low $side_low($class,$side)
                dict set result $side,low_pair $low_pair($class,$side)
            }
            if {![dict exists $result $side,high] || $side_high($class,$side) > [dict get $result $side,high]} {
                dict set result $side,high $side_high($class,$side)
                dict set result $side,high_pair $high_pair($class,$side)
            }
        }
    }
    dict set result count $total
    return $result
}

proc ranges {figures} {
    format "setup side %+6.1f to %+6.1f  hold side %+6.1f to %+6.1f" \
        [dict get $figures setup,low] [dict get $figures setup,high] [dict get $figures hold,low] [dict get $figures hold,high]
}

proc judge {label figures limit} {
    set setup [dict get $figures setup,low]
    set hold [dict get $figures hold,high]
    if {$setup < -$limit} { miss [format "$label setup side %+.1f ps below -%s" $setup $limit] }
    if {$hold > $limit} { miss [format "$label hold side %+.1f ps over +%s" $hold $limit] }
}

# skew within each clock
note "skew within each clock: timed pairs between its registers and SRAMs and into its clock gate enables"
foreach clock $domains {
    set figures [joined $clock $clock {register gate root}]
    set limit [dict get $limits skew]
    if {![dict get $figures count]} {
        miss "$clock: no timed register pair within the clock"
        continue
    }
    note [format "skew      %-6s pairs %7d  %s  limit %s" $clock [dict get $figures count] [ranges $figures] $limit]
    set gates [joined $clock $clock gate]
    if {[dict get $gates count]} {
        note [format "  of which to clock gate enables: %d pairs, %s" [dict get $gates count] [ranges $gates]]
    }
    set root [joined $clock $clock root]
    if {[dict get $root count]} {
        note [format "  of which into the clock root, ahead of the root mux: %d pairs, %s" [dict get $root count] [ranges $root]]
        note "    worst setup side: [pair_line [dict get $root setup,low_pair]]"
        note "    worst hold side:  [pair_line [dict get $root hold,high_pair]]"
    }
    note "  worst setup side: [pair_line [dict get $figures setup,low_pair]]"
    note "  worst hold side:  [pair_line [dict get $figures hold,high_pair]]"
    judge "$clock skew" $figures $limit
}

# crossings
set limit [dict get $limits crossing]
foreach launch $domains {
    foreach capture $domains {
        if {$launch eq $capture} continue
        set figures [joined $launch $capture {register gate root}]
        if {![dict get $figures count]} {
            note [format "crossing  %-6s -> %-6s pairs %7d" $launch $capture 0]
            continue
        }
        note [format "crossing  %-6s -> %-6s pairs %7d  %s  limit %s" $launch $capture [dict get $figures count] \
            [ranges $figures] $limit]
        set gates [joined $launch $capture gate]
        if {[dict get $gates count]} {
            note [format "  of which to clock gate enables: %d pairs, %s" [dict get $gates count] [ranges $gates]]
        }
        judge "$launch -> $capture crossing" $figures $limit
    }
}

# worst crossing pairs
# The worst pairs of either side are also timed by the timer itself, whose CRPR on that check
# must match the one found from the clock network.
proc timer_crpr {pair min_max} {
    lassign $pair - - - - - - - - - start cell
    set command [list report_checks -from [get_cells $start] -to [get_cells $cell] -path_delay $min_max \
        -format full_clock_expanded -digits 3]
    with_output_to_variable text $command
    if {![regexp {Startpoint} $text]} { return "" }
    if {[regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text - value]} {
        return [expr {abs($value)}]
    }
    return 0.0
}

if {![llength $crossing_setup]} {
    miss "no crossing register pair found"
} else {
    set setup_over 0
    foreach entry $crossing_setup {
        if {[lindex $entry 0] < -$limit} { incr setup_over }
    }
    set hold_over 0
    foreach entry $crossing_hold {
        if {[lindex $entry 0] > $limit} { incr hold_over }
    }
    note [format "crossing pairs %d; %d below -%s on the setup side, %d over +%s on the hold side" \
        [llength $crossing_setup] $setup_over $limit $hold_over $limit]
    set legend "launch clock, capture clock, setup side, hold side, CRPR, launch late and early, capture early and late, launch register, capture register or clock gate"
    foreach side {setup hold} order {-increasing -decreasing} min_max {max min} {
        note "worst twenty pairs on the $side side: $legend"
        set worst [lrange [lsort -real $order -index 0 [set crossing_$side]] 0 19]
        foreach entry $worst {
            note "  [pair_line [lindex $entry 1]]"
        }
        set agreed 0
        foreach entry $worst {
            set pair [lindex $entry 1]
            set timer [timer_crpr $pair $min_max]
            if {$timer eq ""} {
                miss "the timer finds no $side path for the pair [pair_line $pair]"
                continue
            }
            if {abs($timer - [lindex $pair 4]) > 0.5} {
                miss [format "CRPR %.1f ps from the clock network against %.1f ps in the timer's $side check: %s" \
                    [lindex $pair 4] $timer [pair_line $pair]]
                continue
            }
            incr agreed
        }
        note "  CRPR of $agreed of these pairs agrees with the timer's $side check within 0.5 ps"
    }
    note "each crossing pair is listed in [file tail $::env(CLOCK_REPORT_PAIRS)]"
}

puts "report done after [expr {[clock seconds] - $::started}] s"
if {[llength $failures]} {
    note "VERDICT FAIL $corner ([llength $failures] misses)"
    close $report
    exit 1
}
note "VERDICT PASS $corner"
close $report
