# Layout flow from the clock tree to the hand-off views; each stage restarts from the database of
# the stage before and reruns only when the content of its inputs changes

FINAL_DIR := $(FLOW_DIR)/final
REPORT_DIR := $(FLOW_DIR)/reports
BACKEND_LIBRARY := flow/corners.tcl flow/settings.tcl flow/channels.tcl
# The hold repairs in scan shift read the shift constraints too.
SHIFT_CONSTRAINTS := constraints/itasca_seq.shift.sdc
PYTHON_EXE ?= python3

.PHONY: cts route eco finish handoff clock-report test-clock-report scan-enable-arrival test-scan-enable-arrival

# clock trees and timing repair, then hold repair in scan shift
CTS_SCRIPTS := flow/cts.tcl flow/cts_queries.tcl flow/cts_trunk.tcl flow/cts_gates.tcl flow/spares.tcl \
	flow/cts_srams.tcl flow/cts_enables.tcl flow/cts_forward.tcl
cts: $(FLOW_DIR)/cts.odb

$(FLOW_DIR)/cts_tree.stamp: $(FLOW_DIR)/place.odb FORCE
	$(call stamp,$< $(CONSTRAINTS) $(BACKEND_LIBRARY) $(CTS_SCRIPTS) $(wildcard $(FLOW_HOOKS)/*.tcl),)

$(FLOW_DIR)/cts_tree.odb: $(FLOW_DIR)/cts_tree.stamp
	$(PNR_RUN) flow/cts.tcl > $(FLOW_DIR)/cts.log 2>&1 || { tail -20 $(FLOW_DIR)/cts.log; exit 1; }

$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/cts_tree.odb FORCE
	$(call stamp,$< $(CONSTRAINTS) $(SHIFT_CONSTRAINTS) $(BACKEND_LIBRARY) flow/shift_hold.tcl,)

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.stamp
	HOLD_FROM=cts_tree HOLD_TO=cts $(PNR_RUN) flow/shift_hold.tcl > $(FLOW_DIR)/cts_shift.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/cts_shift.log; exit 1; }

# global and detailed routing, fill
route: $(FLOW_DIR)/route.odb

$(FLOW_DIR)/route.stamp: $(FLOW_DIR)/cts.odb FORCE
	$(call stamp,$< $(CONSTRAINTS) $(BACKEND_LIBRARY) flow/route.tcl,)

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.stamp
	$(PNR_RUN) flow/route.tcl > $(FLOW_DIR)/route.log 2>&1 || { tail -20 $(FLOW_DIR)/route.log; exit 1; }

# repair of the last violations on extracted wires, then hold repair in scan shift
eco: $(FLOW_DIR)/eco.odb

$(FLOW_DIR)/eco_func.stamp: $(FLOW_DIR)/route.odb FORCE
	$(call stamp,$< $(CONSTRAINTS) $(BACKEND_LIBRARY) flow/eco.tcl,)

$(FLOW_DIR)/eco_func.odb: $(FLOW_DIR)/eco_func.stamp
	$(PNR_RUN) flow/eco.tcl > $(FLOW_DIR)/eco.log 2>&1 || { tail -20 $(FLOW_DIR)/eco.log; exit 1; }

$(FLOW_DIR)/eco.stamp: $(FLOW_DIR)/eco_func.odb FORCE
	$(call stamp,$< $(CONSTRAINTS) $(SHIFT_CONSTRAINTS) $(BACKEND_LIBRARY) flow/shift_hold.tcl,)

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.stamp
	HOLD_FROM=eco_func HOLD_TO=eco $(PNR_RUN) flow/shift_hold.tcl > $(FLOW_DIR)/eco_shift.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/eco_shift.log; exit 1; }

# final layout, netlist, parasitics and GDS
FINAL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
FINAL_GDS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

finish: $(FINAL_DIR)/$(DESIGN_TOP).gds

$(FLOW_DIR)/finish.stamp: $(FLOW_DIR)/eco.odb FORCE
	$(call stamp,$< $(CONSTRAINTS) $(BACKEND_LIBRARY) flow/finish.tcl scripts/gds_merge.py,)

$(FINAL_DIR)/$(DESIGN_TOP).gds: $(FLOW_DIR)/finish.stamp
	@mkdir -p $(FINAL_DIR)
	$(PNR_RUN) flow/finish.tcl > $(FLOW_DIR)/finish.log 2>&1 || { tail -20 $(FLOW_DIR)/finish.log; exit 1; }
	$(PYTHON_EXE) scripts/gds_merge.py --def $(FINAL_DIR)/$(DESIGN_TOP).def --top $(DESIGN_TOP) \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(FINAL_LEFS)) $(addprefix --gds ,$(FINAL_GDS)) \
		--out $@.tmp > $(FLOW_DIR)/gds.log 2>&1 || { cat $(FLOW_DIR)/gds.log; exit 1; }
	mv $@.tmp $@

# hand-off views of the block: the merged GDS, the abstract, a timing view and parasitics at each
# corner, the gate netlist and the constraints of both modes
VIEW_CORNERS := slow typical fast
VIEW_SDC_DIR := $(FLOW_DIR)/view_constraints
VIEW_SDC := $(VIEW_SDC_DIR)/$(DESIGN_TOP).func.sdc
MODE_SDCS := $(addprefix constraints/$(DESIGN_TOP).,func.sdc shift.sdc common.sdc)
HANDOFF_VIEWS := $(FINAL_DIR)/$(DESIGN_TOP).gds $(FINAL_DIR)/$(DESIGN_TOP).lef $(FINAL_DIR)/$(DESIGN_TOP).v \
	$(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/$(DESIGN_TOP)_$(corner).lib $(FINAL_DIR)/$(DESIGN_TOP)_$(corner).spef) \
	$(addprefix $(FINAL_DIR)/,$(MODE_SDCS))
# The kit ships no layout for the SRAM macros, so the GDS holds them as empty cells.
CHECK_VIEWS = $(PYTHON_EXE) scripts/check_views.py --final $(FINAL_DIR) --top $(DESIGN_TOP) \
	--platform $(PLATFORM_DIR) --corners "$(VIEW_CORNERS)" --no-layout fakeram_256x128 --no-layout fakeram_256x64

.PHONY: check-views test-check-views

handoff: check-views

check-views: $(HANDOFF_VIEWS)
	$(CHECK_VIEWS) --out $(FLOW_DIR)/check_views > $(FLOW_DIR)/check_views.log 2>&1 \
		|| { cat $(FLOW_DIR)/check_views.log; exit 1; }
	@grep "^VIEWS" $(FLOW_DIR)/check_views.log

$(FINAL_DIR)/$(DESIGN_TOP).v: $(FINAL_DIR)/$(DESIGN_TOP).gds ;

$(FINAL_DIR)/$(DESIGN_TOP).lef: $(FINAL_DIR)/$(DESIGN_TOP).gds flow/abstract.tcl
	$(PNR_RUN) flow/abstract.tcl > $(FLOW_DIR)/abstract.log 2>&1 || { tail -20 $(FLOW_DIR)/abstract.log; exit 1; }

# The kit has one set of extraction rules, so every corner takes the same extracted parasitics.
$(FINAL_DIR)/$(DESIGN_TOP)_%.spef: $(FINAL_DIR)/$(DESIGN_TOP).gds
	cp $(FINAL_DIR)/$(DESIGN_TOP).spef $@

# The views are written without driving cells on the ports, so the view copy of the constraints
# drops them; the build stops if a driving cell is left or the source line is not found.
$(VIEW_SDC): $(MODE_SDCS)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' constraints/$(DESIGN_TOP).common.sdc > $(@D)/$(DESIGN_TOP).common.sdc
	sed 's|^source constraints/$(DESIGN_TOP).common.sdc$$|source $(@D)/$(DESIGN_TOP).common.sdc|' \
		constraints/$(DESIGN_TOP).func.sdc > $@.tmp
	grep -q '^source $(@D)/$(DESIGN_TOP).common.sdc$$' $@.tmp
	! grep -q set_driving_cell $@.tmp $(@D)/$(DESIGN_TOP).common.sdc
	mv $@.tmp $@

$(FINAL_DIR)/$(DESIGN_TOP)_%.lib: $(FINAL_DIR)/$(DESIGN_TOP)_%.spef $(VIEW_SDC) flow/views.tcl
	VIEW_CORNER=$* VIEW_SDC=$(VIEW_SDC) $(PNR_RUN) flow/views.tcl > $(FLOW_DIR)/views_$*.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/views_$*.log; exit 1; }

# The mode constraints keep their relative source lines, which hold when read from the view folder.
$(FINAL_DIR)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The check must reject a copy of the views with one net taken out of the slow parasitics and one
# pin out of the abstract, each by its own finding.
BROKEN_VIEWS := $(FLOW_DIR)/broken_views
test-check-views: $(HANDOFF_VIEWS)
	rm -rf $(BROKEN_VIEWS)
	@mkdir -p $(BROKEN_VIEWS)/constraints
	@for view in $(filter-out %.lef %_slow.spef,$(HANDOFF_VIEWS)); do \
		ln -s "$$(realpath $$view)" $(BROKEN_VIEWS)/$${view#$(FINAL_DIR)/}; done
	awk '/^\*D_NET \*1 /{skip=1} !skip{print} skip && /^\*END/{skip=0}' \
		$(FINAL_DIR)/$(DESIGN_TOP)_slow.spef > $(BROKEN_VIEWS)/$(DESIGN_TOP)_slow.spef
	awk '/^  PIN scan_out\[9\]$$/{skip=1} !skip{print} skip && /^  END scan_out\[9\]$$/{skip=0}' \
		$(FINAL_DIR)/$(DESIGN_TOP).lef > $(BROKEN_VIEWS)/$(DESIGN_TOP).lef
	$(subst --final $(FINAL_DIR),--final $(BROKEN_VIEWS),$(CHECK_VIEWS)) --out $(BROKEN_VIEWS)/check \
		> $(BROKEN_VIEWS)/check_views.log 2>&1; test $$? -eq 1
	@grep -q "^FAIL: spef_slow: 1 drivers without parasitics" $(BROKEN_VIEWS)/check_views.log \
		|| { echo "missed: the net taken out of the slow parasitics"; exit 1; }
	@grep -q "^FAIL: liberty_pins_slow: .*extra scan_out\[9\]" $(BROKEN_VIEWS)/check_views.log \
		|| { echo "missed: the pin taken out of the abstract"; exit 1; }
	@grep -q "^VIEWS FAIL" $(BROKEN_VIEWS)/check_views.log
	@echo "the view check rejects the broken parasitics and abstract"

# spare cells
.PHONY: check-spares test-spares
CHECK_SPARES = $(PYTHON_EXE) scripts/check_spares.py $(CHECK_LEFS) --settings flow/settings.tcl

check-spares: $(FINAL_DIR)/$(DESIGN_TOP).gds
	$(CHECK_SPARES) $(FINAL_DIR)/$(DESIGN_TOP).def

# The check must name the spare flop taken out of a copy of the final layout.
BROKEN_SPARES := $(FLOW_DIR)/test_checks/spares
test-spares: $(FINAL_DIR)/$(DESIGN_TOP).gds
	@mkdir -p $(BROKEN_SPARES)
	awk '/^ *- spare_flop_17 /{skip=1} !skip{print} skip && /;$$/{skip=0}' \
		$(FINAL_DIR)/$(DESIGN_TOP).def > $(BROKEN_SPARES)/spare_removed.def
	$(CHECK_SPARES) $(BROKEN_SPARES)/spare_removed.def > $(BROKEN_SPARES)/check.log 2>&1; test $$? -eq 1
	@grep -q "^FAIL: spare_flop_17 is missing" $(BROKEN_SPARES)/check.log \
		|| { cat $(BROKEN_SPARES)/check.log; echo "missed: the spare flop taken out"; exit 1; }
	@echo "the spare check rejects the layout without spare_flop_17"

# The view as a black box against flat timing of the routed block, port by port, at SS and FF
INTERFACE_DIR = $(FLOW_DIR)/interface_timing
.PHONY: interface-timing
interface-timing: $(foreach corner,slow fast,$(FINAL_DIR)/$(DESIGN_TOP)_$(corner).lib)
	@for corner in slow fast; do \
		TIMING_CORNER=$$corner sta -no_splash -exit flow/interface_timing.tcl > $(FLOW_DIR)/interface_$$corner.log 2>&1 \
			|| { tail -20 $(FLOW_DIR)/interface_$$corner.log; exit 1; }; done
	python3 scripts/interface_diff.py $(INTERFACE_DIR)/slow.csv $(INTERFACE_DIR)/fast.csv

# The open timer passes no rising edge through the kit's clock gates once scan_en is held at 1, so
# flat timing of the shift mode there reads the sequential libraries from these copies, whose
# clock gate arcs have no conditions.
CLOCK_GATE_LIBERTY_DIR = $(FLOW_DIR)/clock_gate_liberty
SEQUENTIAL_LIBS := $(foreach corner,SS TT FF,$(subst _SS_,_$(corner)_,$(foreach library,$(SLOW_LIBS),$(if $(findstring _SEQ_,$(library)),$(library)))))
.PHONY: clock-gate-liberty test-clock-gate-liberty
clock-gate-liberty:
	python3 scripts/clock_gate_liberty.py --out $(CLOCK_GATE_LIBERTY_DIR) $(SEQUENTIAL_LIBS)

# The copy must refuse a library in which it finds no clock gate.
test-clock-gate-liberty:
	@mkdir -p $(FLOW_DIR)/test_checks/clock_gate_liberty
	sed '/clock_gating_integrated_cell/d' $(firstword $(SEQUENTIAL_LIBS)) \
		> $(FLOW_DIR)/test_checks/clock_gate_liberty/no_gates.lib
	python3 scripts/clock_gate_liberty.py --out $(FLOW_DIR)/test_checks/clock_gate_liberty/copy \
		$(FLOW_DIR)/test_checks/clock_gate_liberty/no_gates.lib > $(FLOW_DIR)/test_checks/clock_gate_liberty/copy.log 2>&1; \
		test $$? -eq 1
	@grep -q "FAIL, 0 clock gates" $(FLOW_DIR)/test_checks/clock_gate_liberty/copy.log
	@echo "the clock gate copy refuses a library without clock gates"

# insertion, trunk, skew and crossing skew of the routed trees, with OCV
clock-report: $(FINAL_DIR)/$(DESIGN_TOP).gds
	@mkdir -p $(REPORT_DIR)
	scripts/clock_report.sh --def $(FINAL_DIR)/$(DESIGN_TOP).def --spef $(FINAL_DIR)/$(DESIGN_TOP).spef \
		--out $(REPORT_DIR)/clock_report.txt

# The report must reject the same layout under skew and crossing limits of 5 ps, on the setup
# and hold sides of the pairs within a clock and between clocks, at both corners.
TIGHT_CLOCK_REPORT = $(REPORT_DIR)/tight/clock_report.txt
test-clock-report: $(FINAL_DIR)/$(DESIGN_TOP).gds
	@mkdir -p $(REPORT_DIR)/tight
	scripts/clock_report.sh --def $(FINAL_DIR)/$(DESIGN_TOP).def --spef $(FINAL_DIR)/$(DESIGN_TOP).spef \
		--out $(TIGHT_CLOCK_REPORT) --limit crossing=5 --limit skew=5 > /dev/null; test $$? -ne 0
	@for pattern in "crossing setup side .* below -5" "crossing hold side .* over +5" \
		"clk_m skew setup side .* below -5" "clk_m skew hold side .* over +5"; do \
		grep -q "^FAIL .*$$pattern$$" $(TIGHT_CLOCK_REPORT) || { echo "missed: $$pattern"; exit 1; }; done
	@for corner in slow fast; do \
		grep -q "^VERDICT FAIL $$corner" $(TIGHT_CLOCK_REPORT) || { echo "missed: verdict at $$corner"; exit 1; }; done
	@grep -q "^CLOCK REPORT FAIL" $(TIGHT_CLOCK_REPORT)
	@echo "clock report rejects the 5 ps skew and crossing limits on both sides at both corners"

# Latest arrival of scan_en at the SE pins from its port at SS, which neither timed mode times; the
# integration notes give it to the tester as the settling time of a capture (no limit applies)
SCAN_ENABLE_ENV = SCAN_ENABLE_DEF=$(FINAL_DIR)/$(DESIGN_TOP).def SCAN_ENABLE_SPEF=$(FINAL_DIR)/$(DESIGN_TOP).spef \
	SCAN_ENABLE_SDC=constraints/$(DESIGN_TOP).common.sdc
SCAN_ENABLE_TOOL = openroad -exit -no_splash -threads 2 scripts/scan_enable_arrival.tcl
scan-enable-arrival: $(FINAL_DIR)/$(DESIGN_TOP).gds
	@mkdir -p $(REPORT_DIR)
	$(SCAN_ENABLE_ENV) SCAN_ENABLE_OUT=$(REPORT_DIR)/scan_enable.txt $(SCAN_ENABLE_TOOL) > $(REPORT_DIR)/scan_enable.log 2>&1 \
		|| { tail -5 $(REPORT_DIR)/scan_enable.log; exit 1; }
	@grep -E "SE pins|SCAN ENABLE" $(REPORT_DIR)/scan_enable.txt

# The measurement must fail when the SE pins are not driven from the port it is given: rst_n
# drives none of them.
test-scan-enable-arrival: $(FINAL_DIR)/$(DESIGN_TOP).gds
	@mkdir -p $(FLOW_DIR)/test_checks
	@$(SCAN_ENABLE_ENV) SCAN_ENABLE_PORT=rst_n SCAN_ENABLE_OUT=$(FLOW_DIR)/test_checks/scan_enable.txt \
		$(SCAN_ENABLE_TOOL) > $(FLOW_DIR)/test_checks/scan_enable.log 2>&1; test $$? -eq 1
	@grep -q "^FAIL .* is driven from port scan_en, not from the port rst_n$$" $(FLOW_DIR)/test_checks/scan_enable.txt
	@grep -q "^SCAN ENABLE FAIL" $(FLOW_DIR)/test_checks/scan_enable.txt
	@echo "the scan enable measurement fails on SE pins that the given port does not drive"

-include tools/backend_tools.mk

# The twenty worst functional setup paths at SS, from the layout and parasitics of a sign-off run
SETUP_PATHS_SIGNOFF ?= $(BUILD)/signoff/itasca_seq
.PHONY: setup-paths
setup-paths:
	@mkdir -p $(REPORT_DIR)
	SETUP_PATHS_SIGNOFF=$(SETUP_PATHS_SIGNOFF) SETUP_PATHS_OUT=$(REPORT_DIR)/setup_paths.txt \
		openroad -no_splash -exit -threads $(THREADS) scripts/setup_paths.tcl > $(REPORT_DIR)/setup_paths.log 2>&1 \
		|| { tail -20 $(REPORT_DIR)/setup_paths.log; exit 1; }
	@grep -q "^SETUP PATHS written" $(REPORT_DIR)/setup_paths.log
	@cat $(REPORT_DIR)/setup_paths.txt

# Hold checks and hold buffers of a final layout, in $(HOLD_REPORT_DIR); both read the layout as
# it stands and rebuild nothing, so an older layout can be judged with the constraints it was built with.
HOLD_REPORT_DIR ?= $(REPORT_DIR)
HOLD_SDC ?= constraints/itasca_seq.func.sdc
HOLD_STAGES := cts_tree cts route eco_func eco
HOLD_LAYOUT = LAYOUT=$(FINAL_DIR)/$(DESIGN_TOP)
.PHONY: hold-checks hold-breakdown

# Scan flop and clock gate inputs with a hold check, in both modes at FF
hold-checks:
	@mkdir -p $(HOLD_REPORT_DIR)
	@for mode in func shift; do \
		sdc=$$([ $$mode = func ] && echo $(HOLD_SDC) || echo constraints/itasca_seq.shift.sdc); \
		$(HOLD_LAYOUT) MODE=$$mode SDC=$$sdc $(PNR_RUN) scripts/hold_checks.tcl \
			> $(HOLD_REPORT_DIR)/hold_checks_$$mode.log 2>&1 || { tail -20 $(HOLD_REPORT_DIR)/hold_checks_$$mode.log; exit 1; }; \
		grep "^hold checks" $(HOLD_REPORT_DIR)/hold_checks_$$mode.log || exit 1; done

# Each buffer belongs to the repair session of the first stage database that holds it. The
# balanced gate copies are found in the layout, or taken from BALANCED_GATES, a list that this
# target wrote for another layout.
BALANCED_GATES ?=
hold-breakdown:
	@mkdir -p $(HOLD_REPORT_DIR)
	@for stage in $(HOLD_STAGES); do test -s $(FLOW_DIR)/$$stage.def || { echo "missing $(FLOW_DIR)/$$stage.def"; exit 1; }; \
		awk -v stage=$$stage '/^COMPONENTS/ {on = 1} /^END COMPONENTS/ {on = 0} on && $$1 == "-" && $$2 ~ /^hold[0-9]+$$/ {print $$2, stage}' \
			$(FLOW_DIR)/$$stage.def; done | awk '!seen[$$1]++' > $(HOLD_REPORT_DIR)/hold_sessions.txt
	@$(HOLD_LAYOUT) SDC=$(HOLD_SDC) HOLD_SESSIONS=$(HOLD_REPORT_DIR)/hold_sessions.txt BALANCED_GATES=$(BALANCED_GATES) \
		BALANCED_GATES_OUT=$(HOLD_REPORT_DIR)/balanced_gates.txt sta -no_splash -exit scripts/hold_breakdown.tcl \
		> $(HOLD_REPORT_DIR)/hold_breakdown.log 2>&1 || { tail -20 $(HOLD_REPORT_DIR)/hold_breakdown.log; exit 1; }
	@grep "^hold " $(HOLD_REPORT_DIR)/hold_breakdown.log
