# Itasca-SEQ build: RTL checks, layout flow, hand-off views and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build
SIGNOFF_CONFIG := signoff/itasca_seq.toml
SIGNOFF_JOBS := 8

include tools/tools.mk
include flow/flow.mk
include flow/backend.mk
include model/model.mk

.PHONY: help ci ci-function ci-early signoff signoff-own check-slvt-final layout-picture

help:
	@echo "make ci        checks of every landing (function sign-off, flow through placement, equivalence, early sign-off, layout checks)"
	@echo "make place     synthesis, floorplan and placement"
	@echo "make signoff   everything from a clean checkout to GDS, then the sign-off command and the project's own checks"
	@echo "make model     protocol models (outside CI)"

# Function: lock, design, bench, mutants and coverage
CI_FUNCTION_CHECKS := lock,design,bench,mutants,coverage
ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff/ci_function

# Constraints and taps on the placed layout
ci-early: $(FLOW_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_DIR)/place.def --out $(BUILD)/signoff/ci_early

# Every step runs, and the summary line counts them; any failure fails the target
CI_STEPS := ci-function ci-place test-audit ci-equiv ci-early test-checks check-floorplan check-utilization check-slvt
ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	if [ $$failed -ne 0 ]; then echo "failed:$$failures"; exit 1; fi

# Whole sign-off from a clean checkout: the layout to GDS and the hand-off views, the sign-off
# command, then the project's own checks of what the command does not measure
SIGNOFF_OUT := $(BUILD)/signoff/itasca_seq
OWN_CHECKS := clock-report test-clock-report scan-shift test-scan-shift four-state check-slvt-final
signoff: finish handoff
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	exit $$status

signoff-own:
	@passed=0; failed=0; failures=""; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$check"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	if [ $$failed -ne 0 ]; then echo "failed:$$failures"; exit 1; fi

check-slvt-final: $(FINAL_DIR)/$(DESIGN_TOP).gds
	python3 scripts/check_slvt.py $(FINAL_DIR)/$(DESIGN_TOP).def --limit 0.35

# Picture of the routed GDS for the README (doc/img/itasca_seq.png is this target's output)
layout-picture: $(FINAL_DIR)/$(DESIGN_TOP).gds
	klayout -zz -r scripts/layout_picture.py -rd gds=$< \
		-rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd png=doc/img/$(DESIGN_TOP).png -rd size=640
