# Final files: layout, netlist, parasitics and constraints of the routed block

source flow/corners.tcl
load_stage eco

set final $flow_dir/final
file mkdir $final

# Layout and netlist are written before extraction, which drops the router's patches. The plain
# netlist leaves out fill and taps, which have no function.
write_def $final/$design_top.def
set physical_cells [concat $fill_cells [lmap flavour {R L SL} { list TAPCELL_ASAP7_75t_$flavour }]]
write_verilog -remove_cells $physical_cells $final/$design_top.v
write_verilog -include_pwr_gnd $final/${design_top}_power.v

# parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$design_top.spef
read_spef $final/$design_top.spef

report_corner_slack
report_clock_skew
report_design_area

# spare cells by kind
set spare_counts {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind]} { dict incr spare_counts $kind }
}
puts "spares: [join [lmap {kind count} $spare_counts { list $kind $count }] {, }]"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# constraints
write_sdc -map_hpins $final/$design_top.sdc
