# Clock insertion, skew within each domain and skew at every crossing register pair, at one corner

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
note "latency: arrival of the rising clock edge at the sink from the clk_w pin, midway between the early and late derates, in ps"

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
    set unmeasured 0
    foreach entry [expr {[dict exists $sink_pins $clock] ? [dict get $sink_pins $clock] : {}}] {
        lassign $entry cell pin
        set time [latency $pin]
        if {$time eq ""} {
            incr unmeasured
            dict unset sink_domain $cell
            continue
        }
        dict set sink_latency $cell $time
        lappend times [list $time $cell]
    }
    if {$unmeasured} { miss "$clock: $unmeasured sinks without a clock arrival" }
    if {![llength $times]} {
        miss "$clock: no sinks found"
        continue
    }
    set times [lsort -real -index 0 $times]
    lassign [lindex $times 0] earliest first_sink
    lassign [lindex $times end] latest last_sink
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $times { lindex $entry 0 }]] / [llength $times]}]
    set skew [expr {$latest - $earliest}]
    note [format "insertion %-6s sinks %6d  earliest %6.1f  mean %6.1f  latest %6.1f  limit %s  (latest at %s)" \
        $clock [llength $times] $earliest $mean $latest [dict get $limits $clock] $last_sink]
    note [format "skew      %-6s %6.1f  limit %s  (earliest at %s)" $clock $skew [dict get $limits skew] $first_sink]
    if {$latest > [dict get $limits $clock]} { miss [format "$clock insertion %.1f ps over %s" $latest [dict get $limits $clock]] }
    if {$skew > [dict get $limits skew]} { miss [format "$clock skew %.1f ps over %s" $skew [dict get $limits skew]] }
}

puts "sinks measured after [expr {[clock seconds] - $::started}] s"

# crossing pairs
# Every timed path from one of the three clocks to another ends at a capture register; each
# register of the launching clock in that endpoint's fan-in forms a pair with it. The skew of a
# pair is the capture latency less the launch latency, so a positive skew helps setup. Paths that
# end at an output port have no capture register. A clock gate takes its enable at its own clock
# pin, which stands above its registers in the tree by design, so those pairs are listed and
# summed up apart and are not held to the register limit.
proc clock_gate_latency {pin} {
    foreach gate_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $gate_pin lib_pin_name] eq "CLK"} { return [latency $gate_pin] }
    }
    return ""
}

set pairs_file [open $::env(CLOCK_REPORT_PAIRS) w]
puts $pairs_file "# corner $corner: launch clock, capture clock, skew in ps, launch register, capture register or clock gate"
set pair_count 0
set worst_pair ""
set worst_skew 0.0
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
            dict set low $kind ""
            dict set high $kind ""
        }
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
                set skew [expr {[dict get $sink_latency $cell] - [dict get $sink_latency $start]}]
                puts $pairs_file [format "%s %s %+7.1f %s %s%s" $launch $capture $skew $start $cell \
                    [expr {$kind eq "gate" ? " (clock gate)" : ""}]]
                dict incr count $kind
                if {[dict get $low $kind] eq "" || $skew < [dict get $low $kind]} { dict set low $kind $skew }
                if {[dict get $high $kind] eq "" || $skew > [dict get $high $kind]} { dict set high $kind $skew }
                if {$kind eq "register" && (abs($skew) > abs($worst_skew) || $worst_pair eq "")} {
                    set worst_skew $skew
                    set worst_pair "$launch $start -> $capture $cell"
                }
            }
        }
        incr pair_count [dict get $count register]
        puts "$launch -> $capture: [dict size $endpoints] endpoints, [dict get $count register] pairs, [expr {[clock seconds] - $started}] s"
        if {[dict get $count register]} {
            lassign [list [dict get $low register] [dict get $high register]] lowest highest
            note [format "crossing  %-6s -> %-6s pairs %7d  skew from %+6.1f to %+6.1f  limit %s" \
                $launch $capture [dict get $count register] $lowest $highest [dict get $limits crossing]]
            set largest [expr {max(abs($lowest), abs($highest))}]
            if {$largest > [dict get $limits crossing]} {
                miss [format "$launch -> $capture crossing skew %.1f ps over %s" $largest [dict get $limits crossing]]
            }
        } else {
            note [format "crossing  %-6s -> %-6s pairs %7d" $launch $capture 0]
        }
        if {[dict get $count gate]} {
            note [format "  to clock gate enables: %d pairs, skew from %+6.1f to %+6.1f (not judged)" \
                [dict get $count gate] [dict get $low gate] [dict get $high gate]]
        }
    }
}
close $pairs_file
if {!$pair_count} {
    miss "no crossing register pair found"
} else {
    note [format "crossing pairs %d, largest skew %+.1f ps: %s" $pair_count $worst_skew $worst_pair]
    note "each pair is listed in [file tail $::env(CLOCK_REPORT_PAIRS)]"
}

if {[llength $failures]} {
    note "VERDICT FAIL $corner ([llength $failures] misses)"
    close $report
    exit 1
}
note "VERDICT PASS $corner"
close $report
