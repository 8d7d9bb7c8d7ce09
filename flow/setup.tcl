# Libraries, layers and parasitics shared by every stage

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

# timing views, slow corner
foreach library [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $library
}

# Stage databases are written as odb for the next stage and as DEF for pictures and checks.
proc save_stage {name} {
    write_db $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
}

proc load_stage {name} {
    read_db $::flow_dir/$name.odb
    read_sdc constraints/itasca_seq.func.sdc
    source $::platform/setRC.tcl
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
        -clock $::min_clock_routing_layer-$::max_routing_layer
    set_dont_use $::env(DONT_USE_CELLS)
}

# Runs the placer's own hook for this point of the flow, where the make include names a folder of them.
proc hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
    }
}

# Reports the worst setup slack of each clock, the total negative slack and the worst hold slack.
proc report_clock_slack {} {
    foreach clock {clk_w clk_m clk_i hclk} {
        set path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
        set slack [expr {[llength $path] ? [format %.1f [get_property [lindex $path 0] slack]] : "none"}]
        puts "slack $clock setup $slack"
    }
    puts "tns [format %.1f [total_negative_slack -max]]"
    puts "hold [format %.1f [worst_slack -min]]"
}
