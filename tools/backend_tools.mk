# Simulator runs of the layout flow: scan shift through every chain of the routed netlist

SCAN_DIR = $(FLOW_DIR)/scan_shift
SCAN_NETLIST = $(FINAL_DIR)/$(DESIGN_TOP).v
CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v)
SCAN_SOURCES = $(CELL_MODELS) sim/fakeram_256x128.v sim/fakeram_256x64.v tests/scan_shift/itasca_seq_scan_tb.sv

.PHONY: scan-shift test-scan-shift

# Runs the shift bench on the netlist $(1) in folder $(2). The kit ships its cell models in one
# flavour, so a run-time copy of the netlist maps every flavour onto it; the function is the same.
define scan_shift_run
	@mkdir -p $(2)
	python3 scripts/scan_chains.py $(1) --out $(2)/scan_chains.svh > $(2)/chains.log 2>&1 || { cat $(2)/chains.log; exit 1; }
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(1) > $(2)/netlist.v
	$(SIM) sim -nospecify +incdir+$(2) $(SCAN_SOURCES) $(2)/netlist.v --top itasca_seq_scan_tb > $(2)/sim.log 2>&1
endef

scan-shift: $(FINAL_DIR)/$(DESIGN_TOP).gds
	$(call scan_shift_run,$(SCAN_NETLIST),$(SCAN_DIR)) || { tail -30 $(SCAN_DIR)/sim.log; exit 1; }
	@grep -q "SCAN SHIFT PASS" $(SCAN_DIR)/sim.log || { tail -30 $(SCAN_DIR)/sim.log; exit 1; }
	@grep "SCAN SHIFT" $(SCAN_DIR)/sim.log

# The first scan flop of the netlist gets its scan enable tied low, which breaks its chain in
# shift; the bench must then fail on that chain.
test-scan-shift: $(FINAL_DIR)/$(DESIGN_TOP).gds
	@mkdir -p $(SCAN_DIR)_broken
	awk '/^ SDFH/ && !done {armed=1} armed && /\.SE\(/ {sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)"); armed=0; done=1} {print}' \
		$(SCAN_NETLIST) > $(SCAN_DIR)_broken/broken.v
	$(call scan_shift_run,$(SCAN_DIR)_broken/broken.v,$(SCAN_DIR)_broken); test $$? -ne 0
	@grep -q "SCAN SHIFT FAIL: 1 of 16 chains" $(SCAN_DIR)_broken/sim.log || { tail -30 $(SCAN_DIR)_broken/sim.log; exit 1; }
	@echo "scan shift bench rejects the broken chain"
