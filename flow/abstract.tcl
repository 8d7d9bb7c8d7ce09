# Abstract of the routed block for the chip: pins on the edges, supply straps as pins, and every
# layer that the block uses blocked over its whole area, so that the chip routes over it above M7

source flow/settings.tcl

set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set design_top $::env(DESIGN_TOP)
set final $flow_dir/final

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $final/$design_top.def

write_abstract_lef -bloat_occupied_layers $final/$design_top.lef.tmp
file rename -force $final/$design_top.lef.tmp $final/$design_top.lef
