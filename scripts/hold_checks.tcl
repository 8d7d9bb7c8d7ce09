# Hold checks of the scan flops' SI and D pins in one mode at the fast corner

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
set scan_checked [checked $scan_inputs]
set data_checked [checked $data_inputs]
set hops_checked [lsort [lmap pin $scan_checked { expr {$pin in $heads ? [continue] : $pin} }]]
set heads_checked [lsort [lmap pin $scan_checked { expr {$pin in $heads ? $pin : [continue]} }]]

puts [format "hold checks %s: %d scan flops, SI %d of %d (chain heads %d of %d, hops %d of %d), D %d of %d" $mode \
    [llength $flops] [llength $scan_checked] [llength $scan_inputs] [llength $heads_checked] [llength $heads] \
    [llength $hops_checked] [expr {[llength $scan_inputs] - [llength $heads]}] [llength $data_checked] [llength $data_inputs]]

# SI pins that the functional constraints name against the chain hops found by timing
if {[info exists scan_hops]} {
    set named [lsort [lmap pin $scan_hops { get_full_name $pin }]]
    set hops [lsort [lmap pin $scan_inputs { expr {[get_full_name $pin] in $heads ? [continue] : [get_full_name $pin]} }]]
    puts [format "hold checks %s: %d SI pins named by the constraints, %d chain hops, %s" $mode [llength $named] \
        [llength $hops] [expr {$named eq $hops ? "the same pins" : "NOT the same pins"}]]
}
