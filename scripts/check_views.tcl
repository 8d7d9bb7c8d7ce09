# Read-back of the hand-off views in the open tools. CHECK_STEP picks the session: "abstract" in
# openroad (abstract and timing views against each other), a corner in sta (netlist, timing view and
# parasitics), or a corner and a mode (netlist and constraints). Each finding is a line
# "CHECK PASS|FAIL name detail" for check_views.py.

set final $::env(CHECK_FINAL)
set top $::env(CHECK_TOP)
set platform $::env(CHECK_PLATFORM)
set step $::env(CHECK_STEP)

proc finding {ok name detail} {
    puts "CHECK [expr {$ok ? "PASS" : "FAIL"}] $name $detail"
}

proc port_names {library} {
    lsort [lmap pin [get_lib_pins $library/$::top/*] {
        expr {[$pin is_bus] || [$pin is_bundle] ? [continue] : [get_name $pin]}
    }]
}

proc compare_names {name expected found} {
    set missing [lmap port $expected { expr {$port in $found ? [continue] : $port} }]
    set extra [lmap port $found { expr {$port in $expected ? [continue] : $port} }]
    finding [expr {![llength $missing] && ![llength $extra]}] $name \
        "[llength $found] pins, missing [join [lrange $missing 0 4]], extra [join [lrange $extra 0 4]]"
}

proc netlist_ports {top} {
    lsort [lmap port [get_ports *] { get_full_name $port }]
}

if {$step eq "abstract"} {
    # abstract with the kit's technology
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $final/$top.lef
    set master [[ord::get_db] findMaster $top]
    finding [expr {$master ne "NULL"}] lef_master "$top in $final/$top.lef"
    set lef_pins [lsort [lmap term [$master getMTerms] {
        expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]}
    }]]
    set supplies [lsort [lmap term [$master getMTerms] {
        expr {[$term getSigType] in {POWER GROUND} ? "[$term getName]:[$term getSigType]" : [continue]}
    }]]
    finding [expr {$supplies eq {VDD:POWER VSS:GROUND}}] lef_supplies $supplies

    # each corner's timing view against the abstract
    foreach corner $::env(CHECK_CORNERS) {
        read_liberty $final/${top}_$corner.lib
        if {![llength [get_lib_cells -quiet ${top}_$corner/$top]]} {
            finding 0 liberty_$corner "no cell ${top}_$corner/$top"
            continue
        }
        compare_names liberty_pins_$corner $lef_pins [port_names ${top}_$corner]
    }
    exit
}

# the block's netlist, linked against the kit's libraries at the corner
set corner [lindex $step 0]
set library_corner [dict get {slow _SS_ typical _TT_ fast _FF_} $corner]
foreach library $::env(SLOW_LIBS) {
    read_liberty [string map [list _SS_ $library_corner] $library]
}
foreach library $::env(MACRO_LIBS) {
    read_liberty $library
}
read_verilog $final/$top.v
set linked [expr {![catch {link_design $top} message]}]
finding $linked netlist_link_$corner [expr {$linked ? "[llength [get_cells *]] instances" : $message}]
if {!$linked} exit

# One mode's constraints, read from the view folder. The clock trees are taken as not built, so
# that the port budgets need no timing of the whole block; sign-off times the modes. The finding
# says that the mode is not timed, because with the kit's clock gates this timer reaches only part
# of the shift endpoints.
if {[llength $step] == 2} {
    set mode [lindex $step 1]
    set ::clock_tree_built 0
    cd $final
    set read [expr {![catch {read_sdc constraints/$top.$mode.sdc} message]}]
    finding [expr {$read && [llength [all_clocks]] > 0}] sdc_$mode \
        [expr {$read ? "[llength [all_clocks]] clocks, read and not timed" : $message}]
    exit
}

# the netlist against the timing view of the same corner
read_liberty $final/${top}_$corner.lib
compare_names netlist_ports_$corner [port_names ${top}_$corner] [netlist_ports $top]

# every loaded net annotated by the corner's parasitics; an output without a net or a net without
# a load has no wire to annotate and is only counted
read_spef $final/${top}_$corner.spef
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set counts {}
set missing {}
set open_outputs 0
set unloaded 0
foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) } $line -> count]} {
        lappend counts $count
    } elseif {[llength $counts] && [string trim $line] ne ""} {
        set pin [sta::find_pin [string trim $line]]
        if {$pin ne "NULL" && [$pin net] eq "NULL"} {
            incr open_outputs
        } elseif {$pin ne "NULL" && [llength [get_pins -of_objects [$pin net]]] == 1
                  && ![llength [get_ports -quiet -of_objects [$pin net]]]} {
            incr unloaded
        } else {
            lappend missing [string trim $line]
        }
    }
}
finding [expr {[llength $counts] == 2 && ![llength $missing]}] spef_$corner \
    "[llength $missing] drivers without parasitics [join [lrange $missing 0 4]], $open_outputs outputs without a net, $unloaded nets without a load"
