# Layout flow from the clock tree to the hand-off views; each stage restarts from the database of
# the stage before and reruns only when the content of its inputs changes

FINAL_DIR := $(FLOW_DIR)/final
REPORT_DIR := $(FLOW_DIR)/reports
BACKEND_LIBRARY := flow/corners.tcl flow/settings.tcl flow/channels.tcl
PYTHON_EXE ?= python3

.PHONY: cts route eco finish handoff clock-report test-clock-report

# clock trees and timing repair, then hold repair in scan shift
cts: $(FLOW_DIR)/cts.odb

$(FLOW_DIR)/cts_tree.stamp: $(FLOW_DIR)/place.odb FORCE
	$(call stamp,$< $(CONSTRAINTS) $(BACKEND_LIBRARY) flow/cts.tcl $(wildcard $(FLOW_HOOKS)/*.tcl),)

$(FLOW_DIR)/cts_tree.odb: $(FLOW_DIR)/cts_tree.stamp
	$(PNR_RUN) flow/cts.tcl > $(FLOW_DIR)/cts.log 2>&1 || { tail -20 $(FLOW_DIR)/cts.log; exit 1; }

$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/cts_tree.odb FORCE
	$(call stamp,$< $(CONSTRAINTS) $(BACKEND_LIBRARY) flow/shift_hold.tcl,)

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
	$(call stamp,$< $(CONSTRAINTS) $(BACKEND_LIBRARY) flow/shift_hold.tcl,)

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

# timing views, one session a corner
VIEW_CORNERS := slow typical fast

handoff: $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/$(DESIGN_TOP)_$(corner).lib)

$(FINAL_DIR)/$(DESIGN_TOP)_%.lib: $(FINAL_DIR)/$(DESIGN_TOP).gds flow/views.tcl
	VIEW_CORNER=$* $(PNR_RUN) flow/views.tcl > $(FLOW_DIR)/views_$*.log 2>&1 || { tail -20 $(FLOW_DIR)/views_$*.log; exit 1; }

# insertion, skew and crossing skew of the routed trees
clock-report: $(FINAL_DIR)/$(DESIGN_TOP).gds
	@mkdir -p $(REPORT_DIR)
	scripts/clock_report.sh --def $(FINAL_DIR)/$(DESIGN_TOP).def --spef $(FINAL_DIR)/$(DESIGN_TOP).spef \
		--out $(REPORT_DIR)/clock_report.txt

# The report must reject the same layout under a crossing limit of 5 ps.
test-clock-report: $(FINAL_DIR)/$(DESIGN_TOP).gds
	@mkdir -p $(REPORT_DIR)/tight
	scripts/clock_report.sh --def $(FINAL_DIR)/$(DESIGN_TOP).def --spef $(FINAL_DIR)/$(DESIGN_TOP).spef \
		--out $(REPORT_DIR)/tight/clock_report.txt --limit crossing=5 > /dev/null; test $$? -ne 0
	@grep -q "^FAIL .* crossing skew .* over 5$$" $(REPORT_DIR)/tight/clock_report.txt
	@grep -q "^CLOCK REPORT FAIL" $(REPORT_DIR)/tight/clock_report.txt
	@echo "clock report rejects the 5 ps crossing limit"

-include tools/backend_tools.mk
