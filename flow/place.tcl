# Placement stage

source flow/setup.tcl
source flow/scan.tcl
load_stage floorplan

global_placement -timing_driven -density $place_density

stitch_scan_chains $scan_chains

# port buffers and design rules
# Case analysis hides scan_mode and scan_en from port buffering and repair, which left their
# nets to every SRAM enable and scan flop unbuffered (1.1 ns of slew at sign-off). It is lifted
# for these two steps so that both nets get a buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_mode scan_en}]
buffer_ports
repair_design
set_case_analysis 0 [get_ports {scan_mode scan_en}]
hook place_repair
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_slack
report_design_area
report_checks -path_delay max -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage place
