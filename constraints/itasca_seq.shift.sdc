# Itasca-SEQ scan shift, in ps and fF

# scan_clk
# The clk_w pin also clocks the clock root's registers, the divider count and the root reset
# sequencer, which scan_mode holds, so it is given the scan clock too. The tester drives it at the
# scan period or leaves it still.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk clk_w}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# forwarded clocks
# The clock root muxes put scan_clk on the divided trees, so the forwarded clock pins carry it too.
# The master is named because the timer otherwise searches the fan-in of the mux for it before
# every timing update, which held a sign-off session for over 40 minutes.
create_generated_clock -name clk_i_out_west -combinational -master_clock scan_clk \
    -source [get_pins u_clock_root.u_mux_i.u_cell/Y] [get_ports clk_i_out_west]
create_generated_clock -name clk_i_out_east -combinational -master_clock scan_clk \
    -source [get_pins u_clock_root.u_mux_i.u_cell/Y] [get_ports clk_i_out_east]
create_generated_clock -name clk_m_out -combinational -master_clock scan_clk \
    -source [get_pins u_clock_root.u_mux_m.u_cell/Y] [get_ports clk_m_out]
set_clock_uncertainty -setup 300 [get_clocks {clk_i_out_west clk_i_out_east clk_m_out}]
set_clock_uncertainty -hold 8 [get_clocks {clk_i_out_west clk_i_out_east clk_m_out}]

# shift mode
# scan_mode is held high so that the clock root muxes put scan_clk on all four trees.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is held high so that every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# The cells check D and the clock gates' ENA only with SE low, so with scan_en high these pins
# keep just their unconditioned checks, which the timer drops when this variable is 0. Those checks
# stand in for a stuck-at capture on scan_clk, which no mode times, so the variable is set to 1,
# its default.
set ::sta_cond_default_arcs_enabled 1

source constraints/itasca_seq.common.sdc
source /opt/signoff/sdc.tcl

# every other port
# The specification gives every port a budget in shift too, so the functional ports keep theirs.
# Their paths end on D pins and clock gate enables, which keep only the unconditioned checks above.
# The forwarded clock pins have a driver and a load only, as in the functional mode.
set shift_clock [at_mean_arrival scan_clk]
set shift_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {rst_n hresetn}} { lappend shift_inputs $port }
}
set shift_outputs {}
foreach port [all_outputs] {
    if {![string match clk_* [get_full_name $port]]} { lappend shift_outputs $port }
}
set_input_delay {*}$shift_clock -max 3000 $shift_inputs
set_input_delay {*}$shift_clock -min 0 $shift_inputs
set_output_delay {*}$shift_clock -max 3000 $shift_outputs
set_output_delay {*}$shift_clock -min 0 $shift_outputs

# asynchronous resets
# rst_n enters a two-flop synchronizer on the clk_w pin and hresetn the asynchronous clears of the
# hclk reset synchronizer, in shift as in the functional mode, so both are only bounded by the
# same 1.6 ns. rst_n carries a zero input delay so that its path into the synchronizer has a
# start; its hold check is cut because the synchronizer absorbs any timing of the release.
set_input_delay 0 -clock scan_clk [get_ports rst_n]
set_max_delay 1600 -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports rst_n]
