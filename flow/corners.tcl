# Libraries, layers and parasitics at the slow and fast corners, for the stages from the clock tree on

source flow/settings.tcl

set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set design_top $::env(DESIGN_TOP)

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef

# timing views
# The SRAMs have a typical view only, which serves both corners; the constraints derate it.
set slow_libraries [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
set fast_libraries [concat [lmap library $::env(SLOW_LIBS) { string map {_SS_ _FF_} $library }] $::env(MACRO_LIBS)]
if {[info exists timing_scenes]} {
    foreach library [concat $::env(SLOW_LIBS) $fast_libraries] {
        read_liberty $library
    }
} else {
    define_corners slow fast
    foreach library $::env(SLOW_LIBS) {
        read_liberty -corner slow $library
        read_liberty -corner fast [string map {_SS_ _FF_} $library]
    }
    foreach library $::env(MACRO_LIBS) {
        read_liberty -corner slow $library
        read_liberty -corner fast $library
    }
}

# fill cells
set fill_cells [concat {*}[lmap flavour {R L SL} { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]

# The router's own additions at named points of the flow, from the folder that the make include names.
proc hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
    }
}

# Extracted parasitics for the timer, through a SPEF file of the stage.
proc extract_for_timing {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::flow_dir/$name.spef
    read_spef $::flow_dir/$name.spef
}

proc save_stage {name} {
    write_db $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
}

# Clocks stay propagated once the trees exist, and the port budgets then count from the mean
# arrival at the registers, which the constraints find when clock_tree_built is set.
proc load_stage {name {tree_built 1} {mode func}} {
    read_db $::flow_dir/$name.odb
    set ::clock_tree_built $tree_built
    read_sdc constraints/itasca_seq.$mode.sdc
    if {$tree_built} { set_propagated_clock [all_clocks] }
    source $::platform/setRC.tcl
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
        -clock $::min_clock_routing_layer-$::max_routing_layer
    set_dont_use $::env(DONT_USE_CELLS)
}

# Worst setup slack of each clock at the slow corner, hold at the fast corner, and the totals.
proc report_corner_slack {} {
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        set path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1 -corner slow]
        set slack [expr {[llength $path] ? [format %.1f [get_property [lindex $path 0] slack]] : "none"}]
        set path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1 -corner fast -path_delay min]
        set hold [expr {[llength $path] ? [format %.1f [get_property [lindex $path 0] slack]] : "none"}]
        if {$slack ne "none" || $hold ne "none"} { puts "slack $clock setup $slack hold $hold" }
    }
    puts "tns [format %.1f [total_negative_slack -max]]"
    puts "hold [format %.1f [worst_slack -min]]"
}

# A session that times several modes at once, each scene a mode at one corner, so that a repair
# keeps every scene's slack. Each mode's port budgets count from the arrivals of its first scene.
proc load_stage_scenes {name scenes} {
    read_db $::flow_dir/$name.odb
    set ::clock_tree_built 1
    foreach scene $scenes {
        lassign [split $scene _] mode corner
        set_mode $mode
        define_scene $scene -mode $mode -liberty [set ::${corner}_libraries]
    }
    foreach mode [lsort -unique [lmap scene $scenes { lindex [split $scene _] 0 }]] {
        read_sdc -mode $mode constraints/itasca_seq.$mode.sdc
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    source $::platform/setRC.tcl
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
        -clock $::min_clock_routing_layer-$::max_routing_layer
    set_dont_use $::env(DONT_USE_CELLS)
}

# Worst setup and hold slack of each scene, leaving out the recovery and removal checks of the
# asynchronous resets.
proc report_scene_slack {} {
    foreach scene [lsort [lmap scene [get_scenes *] { get_name $scene }]] {
        foreach delay {max min} {
            set worst($delay) none
            foreach path [find_timing_paths -scenes $scene -path_delay $delay -sort_by_slack -group_path_count 1] {
                set endpoint [get_full_name [get_property $path endpoint]]
                if {[string match */RESETN $endpoint] || [string match */SETN $endpoint]} { continue }
                set slack [get_property $path slack]
                if {$worst($delay) eq "none" || $slack < $worst($delay)} { set worst($delay) $slack }
            }
            if {$worst($delay) ne "none"} { set worst($delay) [format %.1f $worst($delay)] }
        }
        puts "slack $scene setup $worst(max) hold $worst(min)"
    }
}
