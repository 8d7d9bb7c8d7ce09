# Layout flow stages

FLOW_DIR ?= build/flow
# The unit count is the RTL default of the top
NUM_UNITS ?= $(shell sed -n 's/^ *parameter int NUM_UNITS = \([0-9]*\).*/\1/p' rtl/itasca_seq.sv)
DESIGN_TOP := itasca_seq
# The open flow's install, where the machine's environment does not give it
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# libraries
LIB_VTS := RVT LVT SLVT
LIB_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
	SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
SLOW_LIBS := $(foreach vt,$(LIB_VTS),$(foreach group,$(LIB_GROUPS),$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(group))))
MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# DFFHQx4 has no scan twin, and the platform keeps the smallest drive strengths out to ease routing.
DONT_USE_CELLS := DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*

DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The stages read only the functional constraints. The shift mode is audited on the placed database.
CONSTRAINTS := constraints/itasca_seq.func.sdc constraints/itasca_seq.common.sdc
FLOW_LIBRARY := flow/setup.tcl flow/settings.tcl

export FLOW_HOME THREADS DESIGN_TOP NUM_UNITS PLATFORM_DIR SLOW_LIBS MACRO_LIBS DONT_USE_CELLS FLOW_DIR

.PHONY: synth floorplan place ci-place FORCE
FORCE:

# A stage reruns only when the content of its inputs changes. The stamp holds the digest of the
# files in $(1) and the words in $(2), and is touched only when that changes.
# Steps that run side by side check the same stamps, so each writes its own temporary file.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$; { echo '$(strip $(2))'; sha256sum $(1); } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(notdir $@) changed"; fi
endef

# synthesis
synth: $(FLOW_DIR)/synth.v

$(FLOW_DIR)/synth.stamp: FORCE
	$(call stamp,$(wildcard design.json) $(DESIGN_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT),$(NUM_UNITS) $(LIB_VTS) $(DONT_USE_CELLS) $(SYNTH_RUN))

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.stamp
	@mkdir -p $(FLOW_DIR)/synth
	DESIGN_FILES="$(DESIGN_FILES)" SYNTH_SDC=constraints/itasca_seq.func.sdc SYNTH_NETLIST=$@.tmp \
	SYNTH_STAGES=$(FLOW_DIR)/synth/stages SYNTH_REPORTS=$(FLOW_DIR)/synth \
	$(SYNTH_RUN) > $(FLOW_DIR)/synth/synth.log 2>&1 || { tail -20 $(FLOW_DIR)/synth/synth.log; exit 1; }
	mv $@.tmp $@

# floorplan, power grid and scan flops
floorplan: $(FLOW_DIR)/floorplan.odb

$(FLOW_DIR)/floorplan.stamp: $(FLOW_DIR)/synth.v FORCE
	$(call stamp,$< $(CONSTRAINTS) $(FLOW_LIBRARY) flow/floorplan.tcl flow/channels.tcl flow/pdn.tcl flow/scan.tcl,$(NUM_UNITS))

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	$(PNR_RUN) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 || { tail -20 $(FLOW_DIR)/floorplan.log; exit 1; }

# global placement, scan stitching, repair and legalization
place: $(FLOW_DIR)/place.odb

$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/floorplan.odb FORCE
	$(call stamp,$< $(CONSTRAINTS) $(FLOW_LIBRARY) flow/scan.tcl flow/place.tcl $(wildcard $(FLOW_HOOKS)/*.tcl),)

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.stamp
	$(PNR_RUN) flow/place.tcl > $(FLOW_DIR)/place.log 2>&1 || { tail -20 $(FLOW_DIR)/place.log; exit 1; }

# The CI runs the flow through global placement, then audits the placed database: every endpoint
# constrained, every constraint object found, macros legal and every supply pin connected.
ci-place: $(FLOW_DIR)/place.odb
	for mode in func shift; do \
		AUDIT_MODE=$$mode $(PNR_RUN) flow/audit.tcl > $(FLOW_DIR)/audit_$$mode.log 2>&1 \
			|| { grep "AUDIT\|Error" $(FLOW_DIR)/audit_$$mode.log; exit 1; }; \
		grep "AUDIT PASS" $(FLOW_DIR)/audit_$$mode.log; done

# layout checks
CHECK_LEFS := $(addprefix --lef $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef)
START_UTILIZATION = $(shell sed -n 's/^set core_utilization //p' flow/settings.tcl)
.PHONY: check-utilization check-slvt check-floorplan test-checks test-audit picture

check-utilization: $(FLOW_DIR)/place.odb
	python3 scripts/check_utilization.py $(FLOW_DIR)/place.def $(CHECK_LEFS) --target $(START_UTILIZATION) --tolerance 0.05

check-slvt: $(FLOW_DIR)/place.odb
	python3 scripts/check_slvt.py $(FLOW_DIR)/place.def --limit 0.35

check-floorplan: $(FLOW_DIR)/place.odb
	python3 scripts/check_floorplan.py $(FLOW_DIR)/place.def $(CHECK_LEFS) --settings flow/settings.tcl

# Each check must reject the broken layout with its own finding, not merely stop.
BAD_LAYOUT := tests/cases/flow_checks/bad_layout.def
test-checks:
	@mkdir -p $(FLOW_DIR)/test_checks
	@python3 scripts/check_utilization.py $(BAD_LAYOUT) $(CHECK_LEFS) --target 0.53 --tolerance 0.05 \
		> $(FLOW_DIR)/test_checks/utilization.log; test $$? -eq 1 && grep -q "FAIL: utilization outside" $(FLOW_DIR)/test_checks/utilization.log
	@python3 scripts/check_slvt.py $(BAD_LAYOUT) --limit 0.35 \
		> $(FLOW_DIR)/test_checks/slvt.log; test $$? -eq 1 && grep -q "FAIL: SLVT share above" $(FLOW_DIR)/test_checks/slvt.log
	@python3 scripts/check_floorplan.py $(BAD_LAYOUT) $(CHECK_LEFS) --settings tests/cases/flow_checks/bad_settings.tcl \
		> $(FLOW_DIR)/test_checks/floorplan.log; test $$? -eq 1
	@for finding in "not square" "an egress macro is not unrotated" "egress macros u_buffer and u_buffer_1 stand 0.000 um apart" \
		"pin feed0_valid is on the south edge" "pin scan_in.0. lies under a macro" \
		"chain 0 does not reach" "routes up to M8" "has no pins on M7"; do \
		grep -q "^FAIL: .*$$finding" $(FLOW_DIR)/test_checks/floorplan.log || { echo "missed: $$finding"; exit 1; }; done
	@echo "layout checks reject the broken layout"

picture: $(FLOW_DIR)/placed.png

$(FLOW_DIR)/placed.png: $(FLOW_DIR)/place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/place.def PICTURE_PNG=$@ \
	openroad -no_splash -gui -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

# The audit must report a broken database read with faulty constraints, each fault by name.
test-audit: $(FLOW_DIR)/place.odb
	@mkdir -p $(FLOW_DIR)/test_checks
	@$(PNR_RUN) tests/cases/flow_checks/break_layout.tcl > $(FLOW_DIR)/test_checks/break.log 2>&1 \
		|| { tail -5 $(FLOW_DIR)/test_checks/break.log; exit 1; }
	@AUDIT_DB=$(FLOW_DIR)/test_checks/broken.odb AUDIT_SDC=tests/cases/flow_checks/bad_constraints.sdc \
		$(PNR_RUN) flow/audit.tcl > $(FLOW_DIR)/test_checks/audit.log 2>&1; test $$? -ne 0
	@for finding in "get_pins u_core.no_such_register/D matches nothing" "no path for set_max_delay 1000" \
		"unconstrained endpoints: egress_valid" "is not fixed" "overlaps" "supply: .*/VDD is not connected"; do \
		grep -q "AUDIT FAIL.*$$finding" $(FLOW_DIR)/test_checks/audit.log || { echo "missed: $$finding"; exit 1; }; done
	@echo "the audit rejects the broken database and constraints"
