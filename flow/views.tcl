# Timing view of the routed block at one corner. Each corner is written in a session of its own,
# because with several loaded the fast view takes the slow corner's clock-to-output times. The
# constraints are the view copy without driving cells: the timing model would otherwise count
# the clock port's driver into every arc, and the chip times that driver itself.

source flow/settings.tcl

set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set design_top $::env(DESIGN_TOP)
set corner $::env(VIEW_CORNER)
set final $flow_dir/final

# views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
set library_corner [dict get {slow _SS_ typical _TT_ fast _FF_} $corner]
foreach library $::env(SLOW_LIBS) {
    read_liberty [string map [list _SS_ $library_corner] $library]
}
foreach library $::env(MACRO_LIBS) {
    read_liberty $library
}

# routed block
read_def $final/$design_top.def
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $final/${design_top}_$corner.spef

write_timing_model -library_name ${design_top}_$corner $final/${design_top}_$corner.lib.tmp
file rename -force $final/${design_top}_$corner.lib.tmp $final/${design_top}_$corner.lib
