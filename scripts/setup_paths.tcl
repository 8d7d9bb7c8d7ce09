# Twenty worst functional setup paths at SS on the sign-off's own layout and parasitics, apart from
# the scan ports and the hclk paths, with the worst of them in full

set signoff_out $::env(SETUP_PATHS_SIGNOFF)
set report_file $::env(SETUP_PATHS_OUT)
set count 20

# layout, views and constraints
foreach library [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $library
}
read_db $signoff_out/layout/final.odb
set ::clock_tree_built 1
read_sdc constraints/itasca_seq.func.sdc
set_propagated_clock [all_clocks]
read_spef $signoff_out/parasitics/SS.spef

# The hclk paths are bounded crossings and the scan ports carry a budget of 30% of the chain's
# period, so both are listed apart from the functional paths.
proc kept {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    foreach pin [list $start $end] {
        if {[string match scan_* [get_full_name $pin]]} { return 0 }
    }
    foreach side {startpoint_clock endpoint_clock} {
        if {[clock_name $path $side] eq "hclk"} { return 0 }
    }
    return 1
}

# An input bounded by set_max_delay alone has no launch clock.
proc clock_name {path side} {
    set clock [get_property $path $side]
    if {$clock in {"" NULL}} { return "none" }
    get_name $clock
}

set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
set functional {}
set apart 0
foreach path $paths {
    if {[kept $path]} {
        lappend functional $path
    } else {
        incr apart
    }
}
if {[llength $functional] < $count} {
    puts "FAIL: only [llength $functional] functional setup paths among the [llength $paths] worst endpoints"
    exit 1
}

set report [open $report_file w]
puts $report "layout and SS parasitics of the sign-off run in $signoff_out, constraints itasca_seq.func.sdc"
puts $report "the $count worst functional setup endpoints at SS ($apart of the [llength $paths] worst set apart as scan ports or hclk paths)"
puts $report [format "%9s  %-8s %-8s %s" "slack ps" launch capture "startpoint -> endpoint"]
foreach path [lrange $functional 0 [expr {$count - 1}]] {
    puts $report [format "%+9.1f  %-8s %-8s %s -> %s" [get_property $path slack] \
        [clock_name $path startpoint_clock] [clock_name $path endpoint_clock] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

# worst path in full
set worst [lindex $functional 0]
set from [get_property $worst startpoint]
set to [get_property $worst endpoint]
set report [open $report_file a]
puts $report "\nworst functional path in full"
close $report
report_checks -path_delay max -through $from -to $to -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    >> $report_file
if {![string match "*slack*" [exec tail -5 $report_file]]} {
    puts "FAIL: the worst path was not reported"
    exit 1
}
puts "SETUP PATHS written to $report_file"
