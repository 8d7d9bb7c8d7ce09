# Itasca-SEQ scan shift, in ps and fF

# scan_clk
# The clk_w pin also clocks the two divider flops, which scan_mode holds, so it is given the scan
# clock too; the tester drives it at the scan period or leaves it still.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk clk_w}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode
# scan_mode is held high so that the clock root muxes put scan_clk on all four trees.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is held high so that every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source constraints/itasca_seq.common.sdc
source /opt/signoff/sdc.tcl

# every other port
set shift_clock [at_mean_arrival scan_clk]
set shift_inputs [all_inputs -no_clocks]
set shift_outputs [all_outputs]
set_input_delay {*}$shift_clock -max 3000 $shift_inputs
set_input_delay {*}$shift_clock -min 0 $shift_inputs
set_output_delay {*}$shift_clock -max 3000 $shift_outputs
set_output_delay {*}$shift_clock -min 0 $shift_outputs
