# Placement stage

source flow/setup.tcl
source flow/scan.tcl
load_stage floorplan

global_placement -timing_driven -density $place_density

stitch_scan_chains $scan_chains

estimate_parasitics -placement
buffer_ports
repair_design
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
