# Tool commands and their own options

THREADS := 8

# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
# The balanced goal relaxes the clock for the whole design once one path misses it by over 15%
# (FLOW-042), which left clk_m 160 ps short after placement. The speed goal builds every path as
# fast as it can; on the same RTL it placed with 60 ps more clk_m slack for 2% more placed cells.
SYNTH_GOAL ?= speed
SYNTH_RUN = SYNTH_GOAL=$(SYNTH_GOAL) $(SYNTH) $(SYNTH_SCRIPT)

# place and route; stage scripts are plain OpenROAD Tcl
PNR := laypnr
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS)
FLOW_HOOKS := tools/hooks
export FLOW_HOOKS

# simulation
SIM := poppy

# equivalence
EQUIV := eqcheck
# The proof of the placed netlist took 17 s on 8 threads; the bound leaves room for a slower host.
EQUIV_WALL_S := 120

# Equivalence of the placed netlist with the RTL. The checker refuses inputs in its working
# folder and paths through links, so it runs in the real folder with its inputs one level down.
# Scan outputs are taken off both designs and scan_en is held low, because the chains exist only
# in the layout. With several clocks the glitch and crossing rule is off, so glitches and
# crossings are not checked here.
FLOW_DIR ?= build/flow
EQUIV_DIR = $(FLOW_DIR)/equiv
.PHONY: ci-equiv

ci-equiv: $(FLOW_DIR)/place.odb
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(DESIGN_TOP) -G NUM_UNITS=$(NUM_UNITS) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
		--remove-port scan_out --threads $(THREADS) -o $(EQUIV_DIR)/in/reference.v $(DESIGN_FILES) \
		> $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	EQUIV_NETLIST=$(EQUIV_DIR)/in/netlist.v $(PNR_RUN) tools/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
		|| { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }
	cp -r $(FLOW_DIR)/synth/stages $(EQUIV_DIR)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  printf "liberty_files: [%s]\n" "$$(printf "'%s', " $(SLOW_LIBS) $(MACRO_LIBS) | sed 's/, $$//')"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_w', 'hclk', 'scan_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; } > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV) --config job.yaml

# Four-state simulation of the RTL: no control output may be unknown after reset
.PHONY: four-state
four-state:
	bash tools/four_state_check.sh

# Power-up case of the reset handshake (design review R22): the bench built with the deposits that
# power the core's acknowledge up at 1 while rst_n is low. Poppy alone runs it, because the
# deposits reach inside the design and the sign-off bench runs without them.
.PHONY: power-up test-power-up
power-up:
	bash tools/power_up_check.sh

# Without the deposits the case is not reached, and the check must say so and fail.
test-power-up:
	@mkdir -p build
	@bash tools/power_up_check.sh --without > build/power_up_without.log 2>&1; test $$? -ne 0
	@grep -q "^power-up check FAILED: the case with the acknowledge at 1 was not reached" build/power_up_without.log
	@echo "power-up check rejects the run without the power-up deposits"

# Reset sequencers a clk_w cycle apart (specification, section "Resets"): the reset cases on copies
# of the RTL whose root sequencer synchronizes rst_n a stage later or earlier, with a monitor bound
# into the reset controller that counts the steps of each sequence.
.PHONY: reset-offset test-reset-offset
reset-offset:
	bash tools/reset_offset_check.sh

# A controller that releases the domain resets on different edges must fail the check.
test-reset-offset:
	@mkdir -p build
	@bash tools/reset_offset_check.sh --misaligned > build/reset_offset_misaligned.log 2>&1; test $$? -ne 0
	@grep -q "^reset offset FAIL at clk_w edge [0-9]*: domain resets released apart" build/reset_offset_misaligned.log
	@echo "reset offset check rejects a controller that releases the domain resets apart"

# hresetn split at a handshake start (specification, section "Resets"): the bus_reset_start case on a
# copy of the RTL in which the request and the command data see the fall of the synchronized hclk
# reset one edge after the rest of the slave.
.PHONY: hreset-split test-hreset-split
hreset-split:
	bash tools/hreset_split_check.sh

# With the command registers loading under the synchronized reset again, as in release 1.2, a split
# start edge raises the request with a torn command. The check must say so and fail.
test-hreset-split:
	@mkdir -p build
	@bash tools/hreset_split_check.sh --reset-term > build/hreset_split_reset_term.log 2>&1; test $$? -ne 0
	@grep -q "^hreset split check FAILED: the core took a configuration value that was never written" build/hreset_split_reset_term.log
	@echo "hreset split check rejects command registers that load under the synchronized reset"

# Power-up from random states that Poppy draws over the whole design, with rst_n low, clk_w stopped
# and the neighbours offering from power-up: no forwarded clock edge while rst_n is low, no transfer
# before the ports open, then the usual run. The draw reaches inside the design, so the sign-off
# bench runs without it.
POWER_UP_BAD_RTL := build/power_up_random_bad/rtl
.PHONY: power-up-random test-power-up-random
power-up-random:
	bash tools/power_up_random_check.sh

# With the divider run by the stop tap alone, as in release 1.2, the forwarded clocks run at
# power-up, and the check must say so and fail.
test-power-up-random:
	@rm -rf $(dir $(POWER_UP_BAD_RTL)); mkdir -p $(POWER_UP_BAD_RTL)
	@cp rtl/*.sv $(POWER_UP_BAD_RTL)/
	@patch -s -d $(dir $(POWER_UP_BAD_RTL)) -p1 < tests/power_up/divider_without_permit.patch
	@bash tools/power_up_random_check.sh $(POWER_UP_BAD_RTL) > build/power_up_random_bad.log 2>&1; test $$? -ne 0
	@grep -q "^power-up random check FAILED on $(POWER_UP_BAD_RTL)$$" build/power_up_random_bad.log
	@grep -q "power-up: forwarded clock edges with rst_n low" build/power_up_random_bad.log
	@echo "power-up random check rejects a divider that the stop tap alone runs"
