# Latest arrival of scan_en at the SE pins of the scan flops and clock gates, at SS with the
# extracted parasitics and the constraints' late derate, from its edge at the port.
#
# Neither timed mode times this network, since both hold scan_en constant. A stuck-at capture
# changes scan_en while scan_clk is stopped, and the tester must wait at least this long before the
# next scan_clk edge (integration notes, section "Scan"). The mode constraints hold scan_en
# constant, so only the constraints shared by every mode are read (the port's driving cell and the
# derates), scan_mode is held high as in shift, and the port gets an ideal edge of a clock of its
# own. Every SE pin that no tie cell drives must be driven from the port through buffers and
# inverters alone and have an arrival; a pin that is not, or no such SE pin at all, fails the
# measurement.

set platform $::env(PLATFORM_DIR)
set port_name [expr {[info exists ::env(SCAN_ENABLE_PORT)] ? $::env(SCAN_ENABLE_PORT) : "scan_en"}]
set out [open $::env(SCAN_ENABLE_OUT) w]

proc note {text} {
    puts $::out $text
    puts $text
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
foreach library [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $library
}
read_def $::env(SCAN_ENABLE_DEF)
set ::clock_tree_built 1
read_sdc $::env(SCAN_ENABLE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SCAN_ENABLE_SPEF)

set port [get_ports -quiet $port_name]
if {[llength $port] != 1} {
    note "FAIL no port $port_name"
    note "SCAN ENABLE FAIL"
    exit 1
}
set_case_analysis 1 [get_ports scan_mode]
create_clock -name scan_enable_edge -period 100000
set_input_delay 0 -clock scan_enable_edge $port
# builds the timing graph and finds the arrivals before any property is read
report_checks -path_delay max -group_path_count 1 -format end

# latest of the rising and falling arrivals at a pin, empty where the timer has none
proc latest {pin} {
    set best ""
    foreach edge {rise fall} {
        set value [get_property $pin arrival_max_$edge]
        if {![string is double -strict $value] || abs($value) > 1e6} { return "" }
        if {$best eq "" || $value > $best} { set best $value }
    }
    return $best
}

# The source of a net through buffers and inverters: "port NAME", "tie", or the first other cell
set net_sources [dict create]
proc net_source {net} {
    set name [get_full_name $net]
    if {[dict exists $::net_sources $name]} { return [dict get $::net_sources $name] }
    set ports [get_ports -quiet -of_objects $net]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $ports] == 1 && [get_property $ports direction] eq "input"} {
        set source "port [get_full_name $ports]"
    } elseif {[llength $drivers] != 1} {
        set source "no single driver"
    } else {
        set cell [get_cells -of_objects $drivers]
        set master [get_property $cell ref_name]
        set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
        if {[string match TIE* $master]} {
            set source tie
        } elseif {[llength $inputs] == 1 && [regexp {^(BUF|INV|HB)} $master]} {
            set source [net_source [get_nets -of_objects $inputs]]
        } else {
            set source "cell $master"
        }
    }
    dict set ::net_sources $name $source
    return $source
}

set failures 0
foreach kind {flop gate} pattern {SDF* ICG*} {
    set count 0
    set tied 0
    set worst ""
    set worst_pin ""
    foreach cell [get_cells *] {
        if {![string match $pattern [get_property $cell ref_name]]} continue
        set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SE"]
        if {[llength $pin] != 1} continue
        # a pin tied to a constant, such as the clock root's own gates, is counted but not measured
        set source [net_source [get_nets -of_objects $pin]]
        if {$source eq "tie"} {
            incr tied
            continue
        }
        if {$source ne "port $port_name"} {
            # the first ten misses are named, the rest counted in the verdict
            if {[incr failures] <= 10} {
                note "FAIL [get_full_name $pin] is driven from $source, not from the port $port_name"
            }
            continue
        }
        incr count
        set arrival [latest $pin]
        if {$arrival eq ""} {
            if {[incr failures] <= 10} {
                note "FAIL no arrival of $port_name at [get_full_name $pin]"
            }
            continue
        }
        if {$worst eq "" || $arrival > $worst} {
            set worst $arrival
            set worst_pin [get_full_name $pin]
        }
    }
    if {$count == 0} {
        note "FAIL no $kind SE pin found"
        incr failures
        continue
    }
    if {$worst ne ""} {
        note [format "%s SE pins %6d  latest arrival after the port %7.1f ps  at %s" \
            $kind $count $worst $worst_pin]
        note [format "%s SE pins tied to a constant %d" $kind $tied]
    }
}
if {$failures} {
    note "SCAN ENABLE FAIL ($failures misses)"
    close $out
    exit 1
}
note "SCAN ENABLE PASS"
close $out
exit 0
