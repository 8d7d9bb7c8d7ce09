# Clock gate copies behind crossing enables

# The tree leaves some gate copies with their registers well ahead of the domain, and each copy's
# clock pin sits a gate stage ahead of them, so an enable launched late in another domain meets
# the copy's clock early. Small buffers ahead of such a copy's clock pin bring its worst enable
# pair up to the aim, measured late at the slow corner, as long as its registers stay within half
# a buffer of the latest register of the three trees, so that insertion hardly grows. With the
# balancing turned off in the flow settings, the copies keep their clock pins and the step only
# reports their skew.

# Latest register below a net, through any buffers of the tree under it.
proc latest_below {net} {
    set latest 0
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set cell [$pin getInst]
        if {[string match BUF* [[$cell getMaster] getName]]} {
            set time [latest_below [[$cell findITerm Y] getNet]]
        } else {
            set time [late_arrival [$cell getName]/[[$pin getMTerm] getName]]
        }
        set latest [expr {max($latest, $time)}]
    }
    return $latest
}

proc gate_sinks_latest {gate} {
    latest_below [[[[ord::get_db_block] findInst $gate] findITerm GCLK] getNet]
}

# Worst late skew of a copy's clock pin against its enable's launch registers.
proc enable_skew {gate launchers} {
    set capture [late_arrival $gate/CLK]
    tcl::mathfunc::min {*}[lmap launcher $launchers {
        expr {$capture - [get_property [get_pins -of_objects [get_cells $launcher] -filter "is_clock == 1"] arrival_max_rise]}
    }]
}

# latest register of each domain
set latest {}
dict for {cell clock} $domain {
    set pin [get_pins -of_objects [get_cells $cell] -filter "is_clock == 1"]
    if {![llength $pin]} continue
    set time [get_property [lindex $pin 0] arrival_max_rise]
    if {![dict exists $latest $clock] || $time > [dict get $latest $clock]} { dict set latest $clock $time }
}
set tree_latest [tcl::mathfunc::max {*}[dict values $latest]]

# delay buffers
set enable_delays {}
set delay_count 0
set worst_before ""
for {set round 0} {$round < 4} {incr round} {
    set added 0
    dict for {gate entry} $crossing_gates {
        lassign $entry clock launchers
        set skew [enable_skew $gate $launchers]
        if {$round == 0 && ($worst_before eq "" || $skew < $worst_before)} { set worst_before $skew }
        if {!$balance_enable_gates || $skew >= -$enable_skew_aim} continue
        if {[gate_sinks_latest $gate] + $enable_delay_step / 2 > $tree_latest} continue
        set count [expr {[dict exists $enable_delays $gate] ? [dict get $enable_delays $gate] : 0}]
        set inst [$block findInst $gate]
        insert_buffer -load_pins [list $gate/CLK] -buffer_cell BUFx2_ASAP7_75t_SL \
            -location [microns [centre_of [$inst getBBox]]] \
            -buffer_name enable_delay_$delay_count -net_name enable_delay_net_$delay_count
        incr delay_count
        dict set enable_delays $gate [expr {$count + 1}]
        incr added
    }
    if {!$added} break
    detailed_placement
    estimate_parasitics -placement
}

# worst copies
set remaining [lsort -real -index 1 [lmap {gate entry} $crossing_gates { list $gate [enable_skew $gate [lindex $entry 1]] }]]
set worst_after [lindex $remaining 0 1]
foreach entry [lrange $remaining 0 4] {
    lassign $entry gate skew
    set clock [lindex [dict get $crossing_gates $gate] 0]
    puts [format "%s: enable skew %.1f ps, registers latest %.1f ps against %.1f ps in %s, %d delay buffers" $gate $skew \
        [gate_sinks_latest $gate] [dict get $latest $clock] $clock \
        [expr {[dict exists $enable_delays $gate] ? [dict get $enable_delays $gate] : 0}]]
}
puts [format "crossing enables: worst late skew at the slow corner %.1f ps before, %.1f ps after, %d delay buffers on %d gate copies" \
    $worst_before $worst_after [tcl::mathop::+ 0 {*}[dict values $enable_delays]] [dict size $enable_delays]]
