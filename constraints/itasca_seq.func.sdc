# Itasca-SEQ functional mode, in ps and fF

# clk_w
create_clock -name clk_w -period 800 [get_ports clk_w]
set_clock_uncertainty -setup 24 [get_clocks clk_w]
set_clock_uncertainty -hold 8 [get_clocks clk_w]

# clk_m and clk_i
# Each is a clk_w pulse let through a clock gate every second or fourth cycle, so its edges are
# clk_w edges: it rises with clk_w edge 1 and falls with edge 2, every 2 or 4 clk_w periods.
# Both are defined at the scan clock muxes, which are the roots of their trees.
create_generated_clock -name clk_m -source [get_ports clk_w] -edges {1 2 5} \
    [get_pins u_clock_root.u_mux_m.u_cell/Y]
set_clock_uncertainty -setup 48 [get_clocks clk_m]
set_clock_uncertainty -hold 8 [get_clocks clk_m]

create_generated_clock -name clk_i -source [get_ports clk_w] -edges {1 2 9} \
    [get_pins u_clock_root.u_mux_i.u_cell/Y]
set_clock_uncertainty -setup 96 [get_clocks clk_i]
set_clock_uncertainty -hold 8 [get_clocks clk_i]

# forwarded clocks
create_generated_clock -name clk_i_out_west -combinational \
    -source [get_pins u_clock_root.u_mux_i.u_cell/Y] [get_ports clk_i_out_west]
create_generated_clock -name clk_i_out_east -combinational \
    -source [get_pins u_clock_root.u_mux_i.u_cell/Y] [get_ports clk_i_out_east]
create_generated_clock -name clk_m_out -combinational \
    -source [get_pins u_clock_root.u_mux_m.u_cell/Y] [get_ports clk_m_out]
set_clock_uncertainty -setup 96 [get_clocks {clk_i_out_west clk_i_out_east}]
set_clock_uncertainty -setup 48 [get_clocks clk_m_out]
set_clock_uncertainty -hold 8 [get_clocks {clk_i_out_west clk_i_out_east clk_m_out}]

# hclk
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 150 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# functional mode
# scan_mode is held low so that the clock root muxes pass the functional clocks.
set_case_analysis 0 [get_ports scan_mode]
# scan_en is held low so that every scan flop takes its functional data input. The SI pins keep
# a hold check all the same, the cells' unconditioned one. It stays because the chain hops need that
# hold in shift anyway, and no path among clk_w, clk_m and clk_i is declared false.
set_case_analysis 0 [get_ports scan_en]

source constraints/itasca_seq.common.sdc
source /opt/signoff/sdc.tcl

# feed and gap-fill ports
set feed_clock [at_mean_arrival clk_i]
set feed_inputs [get_ports -filter "direction == input" {feed* gapfill*}]
set feed_outputs [get_ports -filter "direction == output" {feed* gapfill*}]
set_input_delay {*}$feed_clock -max 1440 $feed_inputs
set_input_delay {*}$feed_clock -min 0 $feed_inputs
set_output_delay {*}$feed_clock -max 1440 $feed_outputs
set_output_delay {*}$feed_clock -min 0 $feed_outputs

# gap request port
set gapreq_clock [at_mean_arrival clk_i]
set gapreq_inputs [get_ports -filter "direction == input" gapreq*]
set gapreq_outputs [get_ports -filter "direction == output" gapreq*]
set_input_delay {*}$gapreq_clock -max 1600 $gapreq_inputs
set_input_delay {*}$gapreq_clock -min 0 $gapreq_inputs
set_output_delay {*}$gapreq_clock -max 1600 $gapreq_outputs
set_output_delay {*}$gapreq_clock -min 0 $gapreq_outputs

# egress port
set egress_clock [at_mean_arrival clk_m]
set egress_inputs [get_ports -filter "direction == input" egress*]
set egress_outputs [get_ports -filter "direction == output" egress*]
set_input_delay {*}$egress_clock -max 640 $egress_inputs
set_input_delay {*}$egress_clock -min 0 $egress_inputs
set_output_delay {*}$egress_clock -max 640 $egress_outputs
set_output_delay {*}$egress_clock -min 0 $egress_outputs

# port gate
# Ready and valid leave through an AND with the reset controller's ports_open register on clk_w.
# It falls at least two clk_w cycles after the root's run permit has stopped the divided clocks,
# which then stay stopped for at least 40 cycles, and it rises eight cycles after the domain resets
# release, while every ready and valid register behind the AND is still low. So no forwarded edge
# samples a change that it starts, and the nearest clk_w edge before a port clock edge is not a
# real launch. The setup check moves one port clock cycle later, to keep a bound on the path, and
# the hold check stays at the nearest edge. The testbench asserts both conditions at every change.
set port_gate [get_cells {u_reset_ctrl.ports_open*}]
set gated_outputs [get_ports {feed*_ready gapfill_ready gapreq_valid egress_valid}]
set_multicycle_path -setup -end 2 -from $port_gate -to $gated_outputs
set_multicycle_path -hold -end 1 -from $port_gate -to $gated_outputs

# AHB port
set ahb_clock [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay {*}$ahb_clock -max 2750 $ahb_inputs
set_input_delay {*}$ahb_clock -min 0 $ahb_inputs
set_output_delay {*}$ahb_clock -max 2750 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0 $ahb_outputs

# scan ports
# Chains 0 to 14 start and end on clk_w, clk_m and clk_i flops and chain 15 holds the hclk flops,
# so each scan port is timed against its chain's clock at 30% of that period.
set scan_clock [at_mean_arrival clk_w]
set lower_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set scan_inputs [get_ports [lmap chain $lower_chains {format {scan_in[%d]} $chain}]]
set scan_outputs [get_ports [lmap chain $lower_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$scan_clock -max 240 $scan_inputs
set_input_delay {*}$scan_clock -min 0 $scan_inputs
set_output_delay {*}$scan_clock -max 240 $scan_outputs
set_output_delay {*}$scan_clock -min 0 $scan_outputs

set scan_ahb_clock [at_mean_arrival hclk]
set_input_delay {*}$scan_ahb_clock -max 1500 [get_ports {scan_in[15]}]
set_input_delay {*}$scan_ahb_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$scan_ahb_clock -max 1500 [get_ports {scan_out[15]}]
set_output_delay {*}$scan_ahb_clock -min 0 [get_ports {scan_out[15]}]

# asynchronous resets
# rst_n enters a two-flop synchronizer on clk_w and hresetn the asynchronous clears of the hclk
# reset synchronizer, so both are only bounded by one clk_m period. rst_n also clears the root's
# run permit, whose fall stops the clock gates and the divider count at once. That path is
# asynchronous by design, and the bound only keeps it timed. rst_n carries a zero input delay so
# that its path into the synchronizer has a start; its hold check is cut because the synchronizer
# absorbs any timing of the release.
set_input_delay 0 -clock clk_w [get_ports rst_n]
set_max_delay 1600 -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports rst_n]

# hclk crossings
# Request and acknowledge between the AHB side and the clk_m register copies, and the core
# reset status from clk_w, cross through two-flop synchronizers, and the data that request and
# acknowledge qualify is held stable meanwhile. These paths are therefore only bounded by one
# clk_m period, and their hold checks are cut. No path joins hclk with clk_i.
set_max_delay 1600 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_m]
set_max_delay 1600 -ignore_clock_latency -from [get_clocks {clk_w clk_m}] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_m]
set_false_path -hold -from [get_clocks {clk_w clk_m}] -to [get_clocks hclk]
