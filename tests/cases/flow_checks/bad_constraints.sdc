# Functional constraints with three deliberate faults, which the placed-design audit must report

source constraints/itasca_seq.func.sdc

# names a register that does not exist
set_false_path -hold -to [get_pins u_core.no_such_register/D]

# bounds a crossing that no path takes
set_max_delay 1000 -from [get_clocks clk_i] -to [get_clocks hclk]

# leaves the egress valid output without its delay
unset_output_delay -clock clk_m [get_ports egress_valid]
