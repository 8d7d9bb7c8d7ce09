# Hold checks of the scan flops and clock gates in one mode at the fast corner

set layout $::env(LAYOUT)
set mode $::env(MODE)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/itasca_seq.$mode.sdc"}]

# final layout at the fast corner
# The layout is read as DEF into the router's timer, which passes the shift clock through clock
# gates whose test enable is held at 1, where the open timer stops it.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
foreach library [concat [lmap library $::env(SLOW_LIBS) { string map {_SS_ _FF_} $library }] $::env(MACRO_LIBS)] {
    read_liberty $library
}
read_def $layout.def
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef ${layout}_fast.spef

# chain heads
# A head is an SI pin at which a path from a scan_in port ends.
set heads [lsort -unique [lmap path [find_timing_paths -from [get_ports scan_in*] -path_delay max -group_path_count 100 -endpoint_path_count 1] {
    get_full_name [get_property $path endpoint]
}]]

# pins with a hold check
# A pin keeps a hold check when some hold path ends on it.
proc checked {pins} {
    set paths [find_timing_paths -to $pins -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    lsort -unique [lmap path $paths { get_full_name [get_property $path endpoint] }]
}

set flops [get_cells -filter "ref_name =~ SDF*" *]
set scan_inputs [get_pins -of_objects $flops -filter "lib_pin_name == SI"]
set data_inputs [get_pins -of_objects $flops -filter "lib_pin_name == D"]
set enable_inputs [get_pins -of_objects $flops -filter "lib_pin_name == SE"]
set gate_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"]
set scan_checked [checked $scan_inputs]
set data_checked [checked $data_inputs]
set enable_checked [checked $enable_inputs]
set gate_checked [checked $gate_inputs]
set hops_checked {}
set heads_checked {}
foreach pin $scan_checked {
    if {$pin in $heads} { lappend heads_checked $pin } else { lappend hops_checked $pin }
}

puts [format "hold checks %s: %d scan flops, SI %d of %d (chain heads %d of %d, hops %d of %d), D %d of %d, SE %d of %d, clock gate ENA %d of %d" $mode \
    [llength $flops] [llength $scan_checked] [llength $scan_inputs] [llength $heads_checked] [llength $heads] \
    [llength $hops_checked] [expr {[llength $scan_inputs] - [llength $heads]}] [llength $data_checked] [llength $data_inputs] \
    [llength $enable_checked] [llength $enable_inputs] [llength $gate_checked] [llength $gate_inputs]]

