# Clock insertion, trunk, skew within each domain, forwarded clocks and skew at every crossing register pair, at one corner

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
note "skew and crossings: arrivals midway between the early and late derates, in ps"

# Latency of a clock pin from the clock's own edge, midway between early and late arrival;
# empty when the timer finds no arrival there.
proc latency {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
        return ""
    }
    expr {($late + $early) / 2.0}
}

# Late arrival of the rising edge, the insertion that the targets judge with on-chip variation
proc late_latency {pin} {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e6} { return "" }
    return $late
}

# sinks
# The tree's sinks are the clock pins of the registers and SRAMs below the root muxes. The dividers
# are clocked from the trunk ahead of the muxes and feed only the clock gates beside them, so
# they are left out, as are the clock gates. clk_w also reaches the registers of the divided
# clocks through the clock gates and muxes, so a register belongs to a divided clock that reaches it.
set sink_domain {}
set sink_latency {}
set sink_pins {}
foreach clock [lreverse $domains] {
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[string match u_clock_root.* $cell] || [dict exists $sink_domain $cell]} continue
        dict set sink_domain $cell $clock
        dict lappend sink_pins $clock [list $cell $pin]
    }
}

foreach clock $domains {
    set times {}
    set late_times {}
    set unmeasured 0
    foreach entry [expr {[dict exists $sink_pins $clock] ? [dict get $sink_pins $clock] : {}}] {
        lassign $entry cell pin
        set time [latency $pin]
        set late [late_latency $pin]
        if {$time eq "" || $late eq ""} {
            incr unmeasured
            dict unset sink_domain $cell
            continue
        }
        dict set sink_latency $cell $time
        lappend times [list $time $cell]
        lappend late_times [list $late $cell]
    }
    if {$unmeasured} { miss "$clock: $unmeasured sinks without a clock arrival" }
    if {![llength $times]} {
        miss "$clock: no sinks found"
        continue
    }
    set times [lsort -real -index 0 $times]
    lassign [lindex $times 0] earliest first_sink
    lassign [lindex $times end] latest_middle
    set skew [expr {$latest_middle - $earliest}]
    set late_times [lsort -real -index 0 $late_times]
    lassign [lindex $late_times end] latest last_sink
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $late_times { lindex $entry 0 }]] / [llength $late_times]}]
    note [format "insertion %-6s sinks %6d  late arrival mean %6.1f  latest %6.1f  limit %s  (latest at %s)" \
        $clock [llength $late_times] $mean $latest [dict get $limits $clock] $last_sink]
    note [format "skew      %-6s %6.1f  limit %s  (earliest at %s)" $clock $skew [dict get $limits skew] $first_sink]
    if {$latest > [dict get $limits $clock]} { miss [format "$clock insertion %.1f ps over %s" $latest [dict get $limits $clock]] }
    if {$skew > [dict get $limits skew]} { miss [format "$clock skew %.1f ps over %s" $skew [dict get $limits skew]] }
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
    set late [late_latency $root_input]
    set early [get_property $root_input arrival_min_rise]
    if {$late eq "" || ![string is double -strict $early] || abs($early) > 1e6} {
        miss "trunk: no clock arrival at [get_full_name $root_input]"
    } else {
        note [format "trunk     clk_w  pin to %s  late %6.1f  early %6.1f" [get_full_name $root_input] $late $early]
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
        if {[dict exists $::sink_latency $cell]} { lappend registers $cell }
    }
    return $registers
}

note "forwarded clocks: pin arrival against the mean arrival at its port registers, and the high pulse at the pin, midway and narrowest (early fall less late rise)"
foreach {port patterns} {clk_i_out_west {feed* gapfill*} clk_i_out_east gapreq* clk_m_out egress*} {
    set pin [sta::get_port_pin_error port [get_ports $port]]
    set rise [latency $pin]
    set values {}
    foreach property {arrival_max_rise arrival_min_rise arrival_max_fall arrival_min_fall} {
        set value [get_property $pin $property]
        lappend values [expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : ""}]
    }
    lassign $values late_rise early_rise late_fall early_fall
    set registers [port_registers $patterns]
    if {$rise eq "" || "" in $values || ![llength $registers]} {
        miss "$port: no clock arrival at the pin or no port registers"
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap cell $registers { dict get $sink_latency $cell }]] / [llength $registers]}]
    set high [expr {($late_fall + $early_fall - $late_rise - $early_rise) / 2.0}]
    set narrowest [expr {$early_fall - $late_rise}]
    note [format "forwarded %-14s pin %6.1f  port registers %4d mean %6.1f  pin less mean %+6.1f  high pulse %6.1f (narrowest %6.1f)" \
        $port $rise [llength $registers] $mean [expr {$rise - $mean}] $high $narrowest]
}

# crossing pairs
# Every timed path from one of the three clocks to another ends at a capture register or at the
# enable of a clock gate, whose latch captures it on the gate's clock pin; each register of the
# launching clock in that endpoint's fan-in forms a pair with it, and both kinds are held to the
# limit. The skew of a pair is the capture arrival less the launch arrival, so a positive skew
# helps setup. Paths that end at an output port have no capture register.
proc clock_gate_latency {pin} {
    foreach gate_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $gate_pin lib_pin_name] eq "CLK"} { return [latency $gate_pin] }
    }
    return ""
}

set pairs_file [open $::env(CLOCK_REPORT_PAIRS) w]
puts $pairs_file "# corner $corner: launch clock, capture clock, skew, launch arrival, capture arrival in ps, launch register, capture register or clock gate"
set pairs {}
set gate_pairs {}
foreach launch $domains {
    foreach capture $domains {
        if {$launch eq $capture} continue
        set started [clock seconds]
        set endpoints {}
        foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                          -group_path_count 10000000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            if {[string first / [get_full_name $pin]] < 0} continue
            dict set endpoints $pin [get_full_name [get_cells -of_objects $pin]]
        }
        foreach kind {register gate} {
            dict set count $kind 0
        }
        set low ""
        set high ""
        set gate_low ""
        set gate_high ""
        dict for {pin cell} $endpoints {
            set kind register
            if {![dict exists $sink_domain $cell]} {
                set gate_clock [clock_gate_latency $pin]
                if {$gate_clock eq ""} {
                    miss "$launch -> $capture: endpoint [get_full_name $pin] has no measured clock"
                    continue
                }
                set kind gate
                dict set sink_latency $cell $gate_clock
            }
            foreach start [get_fanin -to $pin -startpoints_only -only_cells -trace_arcs enabled] {
                set start [get_full_name $start]
                if {![dict exists $sink_domain $start] || [dict get $sink_domain $start] ne $launch} continue
                set launch_time [dict get $sink_latency $start]
                set capture_time [dict get $sink_latency $cell]
                set skew [expr {$capture_time - $launch_time}]
                set line [format "%s %s %+7.1f %6.1f %6.1f %s %s%s" $launch $capture $skew $launch_time $capture_time \
                    $start $cell [expr {$kind eq "gate" ? " (clock gate)" : ""}]]
                puts $pairs_file $line
                lappend pairs [list [expr {abs($skew)}] $line]
                if {$kind eq "gate"} { lappend gate_pairs [list [expr {abs($skew)}] $line] }
                dict incr count $kind
                if {$low eq "" || $skew < $low} { set low $skew }
                if {$high eq "" || $skew > $high} { set high $skew }
                if {$kind eq "gate"} {
                    if {$gate_low eq "" || $skew < $gate_low} { set gate_low $skew }
                    if {$gate_high eq "" || $skew > $gate_high} { set gate_high $skew }
                }
            }
        }
        set total [expr {[dict get $count register] + [dict get $count gate]}]
        puts "$launch -> $capture: [dict size $endpoints] endpoints, $total pairs, [expr {[clock seconds] - $started}] s"
        if {$total} {
            note [format "crossing  %-6s -> %-6s pairs %7d  skew from %+6.1f to %+6.1f  limit %s" \
                $launch $capture $total $low $high [dict get $limits crossing]]
            if {[dict get $count gate]} {
                note [format "  of which to clock gate enables: %d pairs, skew from %+6.1f to %+6.1f" \
                    [dict get $count gate] $gate_low $gate_high]
            }
            set largest [expr {max(abs($low), abs($high))}]
            if {$largest > [dict get $limits crossing]} {
                miss [format "$launch -> $capture crossing skew %.1f ps over %s" $largest [dict get $limits crossing]]
            }
        } else {
            note [format "crossing  %-6s -> %-6s pairs %7d" $launch $capture 0]
        }
    }
}
close $pairs_file
if {![llength $pairs]} {
    miss "no crossing register pair found"
} else {
    set pairs [lsort -real -decreasing -index 0 $pairs]
    set over 0
    foreach pair $pairs {
        if {[lindex $pair 0] > [dict get $limits crossing]} { incr over }
    }
    set gates_over 0
    foreach pair $gate_pairs {
        if {[lindex $pair 0] > [dict get $limits crossing]} { incr gates_over }
    }
    note [format "crossing pairs %d, of which %d to clock gate enables; %d over the limit, %d of them to clock gate enables" \
        [llength $pairs] [llength $gate_pairs] $over $gates_over]
    note "worst twenty pairs: launch clock, capture clock, skew, launch arrival, capture arrival, launch register, capture register or clock gate"
    foreach pair [lrange $pairs 0 19] {
        note "  [lindex $pair 1]"
    }
    note "each pair is listed in [file tail $::env(CLOCK_REPORT_PAIRS)]"
}

if {[llength $failures]} {
    note "VERDICT FAIL $corner ([llength $failures] misses)"
    close $report
    exit 1
}
note "VERDICT PASS $corner"
close $report
