# Placed-database audit for the CI

source flow/setup.tcl
set audit_db [expr {[info exists ::env(AUDIT_DB)] ? $::env(AUDIT_DB) : "$flow_dir/place.odb"}]
set audit_mode [expr {[info exists ::env(AUDIT_MODE)] ? $::env(AUDIT_MODE) : "func"}]
set audit_sdc [expr {[info exists ::env(AUDIT_SDC)] ? $::env(AUDIT_SDC) : "constraints/itasca_seq.$audit_mode.sdc"}]
read_db $audit_db

set failures {}

# constraint objects
# Each query in the constraints must find something, so the queries are wrapped to fail.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query audit_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [audit_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::failures "constraint: QUERY $args matches nothing"
        }
        return $found
    }]
}
# Exceptions are recorded as they are read, each to be matched with paths below.
set exceptions {}
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
    rename $command audit_$command
    proc $command {args} [string map [list COMMAND $command] {
        lappend ::exceptions [list COMMAND $args]
        audit_COMMAND {*}$args
    }]
}

read_sdc $audit_sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# A cut path is no longer searched, so a false path is matched by the setup paths between its
# ends, which a hold-only exception leaves in place.
foreach exception $exceptions {
    lassign $exception command words
    set query {}
    for {set i 0} {$i < [llength $words]} {incr i} {
        if {[lindex $words $i] in {-from -to -through}} {
            lappend query [lindex $words $i] [lindex $words [incr i]]
        }
    }
    set delay [expr {$command eq "set_min_delay" ? "min" : "max"}]
    if {[catch {find_timing_paths {*}$query -path_delay $delay} paths] || ![llength $paths]} {
        set names [lmap word $words { expr {[string match _*_p_* $word] ? [lmap object $word { get_name $object }] : $word} }]
        lappend failures "constraint: no path for $command $names"
    }
}

# endpoints
# A forwarded clock's output port is the source of its generated clock and needs no delay.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
if {[regexp {unconstrained endpoints\.\n(.*)} $report -> listed]} {
    foreach endpoint [split [string trim $listed] \n] {
        set endpoint [string trim $endpoint]
        if {$endpoint ne "" && $endpoint ni $clock_ports} { lappend unconstrained $endpoint }
    }
} elseif {[string trim $report] ne ""} {
    lappend failures "timing: unread endpoint report: [string range $report 0 200]"
}
if {[llength $unconstrained]} {
    lappend failures "timing: [llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
}

# macros
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    lassign [$macro getOrigin] x y
    if {![$macro isFixed] && [$macro getPlacementStatus] ne "FIRM"} {
        lappend failures "macro: $name is not fixed"
    }
    if {$x % $grid || $y % $grid} {
        lappend failures "macro: $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro: $name lies outside the core"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set rect [$other getBBox]
        if {[$box xMin] < [$rect xMax] && [$rect xMin] < [$box xMax] && [$box yMin] < [$rect yMax] && [$rect yMin] < [$box yMax]} {
            lappend failures "macro: $name overlaps [$other getName]"
        }
    }
}

# supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply: $net grid check failed: $message"
    }
}

foreach failure $failures {
    puts "AUDIT FAIL $failure"
}
if {[llength $failures]} {
    error "audit: [llength $failures] failures"
}
puts "AUDIT PASS: $audit_mode constraints and endpoints, [llength $macros] macros and supplies"
