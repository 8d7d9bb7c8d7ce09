# Synthesis of itasca_seq for the slow corner

set_thread_count $::env(THREADS)

# libraries
# The first file sets the units, so the kit's cells come before the SRAM views.
foreach library [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $library
}
set_dont_use $::env(DONT_USE_CELLS)

# registers
# Registers keep their names and polarity and are neither merged nor dropped, so that the
# netlist can be proved against the RTL register by register and scan sees every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
read_rtl -top $::env(DESIGN_TOP) -parameter NUM_UNITS=$::env(NUM_UNITS) {*}$::env(DESIGN_FILES)
link_design $::env(DESIGN_TOP)
read_sdc -read_dir /opt/signoff -read_dir constraints $::env(SYNTH_SDC)

synthesize -goal $::env(SYNTH_GOAL) -stages $::env(SYNTH_STAGES)

write_netlist $::env(SYNTH_NETLIST)
report_cell_usage -flat > $::env(SYNTH_REPORTS)/cells.txt
report_checks -group_path_count 20 > $::env(SYNTH_REPORTS)/timing.txt
