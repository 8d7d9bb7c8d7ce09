# Itasca-SEQ build: RTL checks, layout flow, hand-off views and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build
SIGNOFF_CONFIG := signoff/itasca_seq.toml
# Eight jobs keep the command's own load below the core count, above which the constraint audit's
# port searches slow down. Fewer jobs start the timing sessions that the audit waits for later.
SIGNOFF_JOBS := 8

include tools/tools.mk
include flow/flow.mk
include flow/backend.mk
include model/model.mk

.PHONY: help ci ci-function ci-early signoff release signoff-own test-own-checks check-slvt-final check-utilization-final \
	layout-picture run-reports test-signoff-items

help:
	@echo "make ci        checks of every landing (function sign-off, flow through placement, equivalence, early sign-off, layout checks)"
	@echo "make place     synthesis, floorplan and placement"
	@echo "make signoff   everything from a clean checkout to GDS, then the sign-off command and the project's own checks"
	@echo "make model     protocol models (outside CI)"
	@echo "make test-own-checks   each of the project's own checks against its broken input"
	@echo "make run-reports RUN=r4 COMMIT=1234abc   excerpts of that sign-off run's reports into runs/reports"

# Function: lock, design, bench, mutants and coverage
CI_FUNCTION_CHECKS := lock,design,bench,mutants,coverage
# The mutant runs set the length of CI, so the function checks take most of the cores; the checks
# of the placed database beside them are light.
CI_FUNCTION_JOBS := 12
ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_FUNCTION_JOBS) --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff/ci_function

# Constraints and taps on the placed layout
ci-early: $(FLOW_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) -j 4 --early $(FLOW_DIR)/place.def --out $(BUILD)/signoff/ci_early

# CI steps. The function checks, the protocol models, the power-up cases, the reset offsets and the
# hresetn split run beside synthesis and placement, and the checks of the placed database run side
# by side once it exists. Every step runs, each log is printed as its step ends, and the summary
# line counts them; any failure fails the target.
CI_DIR := $(BUILD)/ci
CI_BESIDE := ci-function ci-place model power-up power-up-random reset-offset hreset-split
CI_AFTER_PLACE := ci-equiv ci-early check-floorplan check-utilization check-slvt
CI_STEPS := $(CI_BESIDE) $(CI_AFTER_PLACE)

ci:
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory -j $(words $(CI_STEPS)) --output-sync=target $(addprefix $(CI_DIR)/,$(addsuffix .status,$(CI_STEPS)))
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat $(CI_DIR)/$$step.status)" = 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	if [ $$failed -ne 0 ]; then echo "failed:$$failures"; exit 1; fi

# A step's status file holds its exit code; the recipe itself never fails, so every step runs.
$(CI_DIR)/%.status:
	@start=$$(date +%s); \
	if [ -n "$(CI_NEEDS)" ] && [ "$$(cat $(CI_NEEDS))" != 0 ]; then \
	  echo "not run: the placed database failed" > $(CI_DIR)/$*.log; status=1; \
	else $(MAKE) --no-print-directory $* > $(CI_DIR)/$*.log 2>&1; status=$$?; fi; \
	echo "=== $* (exit $$status, $$(( $$(date +%s) - start )) s)"; cat $(CI_DIR)/$*.log; echo $$status > $@

# The checks of the placed database wait for it, and do not run when it failed.
$(addprefix $(CI_DIR)/,$(addsuffix .status,$(CI_AFTER_PLACE))): CI_NEEDS = $(CI_DIR)/ci-place.status
$(addprefix $(CI_DIR)/,$(addsuffix .status,$(CI_AFTER_PLACE))): $(CI_DIR)/ci-place.status

# Unbounded proof that the surviving mutant 17 changes no output, with its bad-input run
# (about 10 minutes on one core a task, outside CI).
.PHONY: mutant-17-proof
mutant-17-proof:
	bash scripts/mutant_17_proof.sh

# Each check of the project's own is seen to fail on a broken input. These cases run here, outside
# CI, and their last run is recorded in the runs.
OWN_CHECK_TESTS := test-checks test-audit test-clock-report test-scan-shift test-check-views model-faults \
	test-power-up test-power-up-random test-reset-offset test-clock-gate-liberty test-spares test-signoff-items \
	test-scan-enable-arrival test-hreset-split
test-own-checks:
	@passed=0; failed=0; failures=""; \
	for test in $(OWN_CHECK_TESTS); do \
	  echo "=== $$test"; \
	  if $(MAKE) --no-print-directory $$test; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$test"; fi; \
	done; \
	echo "own check tests: $$passed passed, $$failed failed"; \
	if [ $$failed -ne 0 ]; then echo "failed:$$failures"; exit 1; fi

# Whole sign-off from a clean checkout: the layout to GDS and the hand-off views, the sign-off
# command, then the project's own checks of what the command does not measure
SIGNOFF_OUT := $(BUILD)/signoff/itasca_seq
OWN_CHECKS := clock-report scan-shift four-state check-slvt-final check-utilization check-utilization-final check-views \
	check-spares
signoff: finish handoff
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	exit $$status

# The release run compares its figures with the record that make signoff wrote.
release:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release --out $(BUILD)/signoff/release

# Each own check's output is kept as its log, from which make run-reports takes excerpts.
OWN_OUT := $(BUILD)/signoff/own
signoff-own:
	@rm -rf $(OWN_OUT); mkdir -p $(OWN_OUT); \
	passed=0; failed=0; failures=""; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check 2>&1 | tee $(OWN_OUT)/$$check.log; \
	  if [ $${PIPESTATUS[0]} -eq 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$check"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	if [ $$failed -ne 0 ]; then echo "failed:$$failures"; exit 1; fi

# Excerpts of one sign-off run's reports for its record, as runs/reports/KIND_RUN.txt, for example
# make run-reports RUN=r4 COMMIT=1234abc after make signoff at that commit. A missing report or an
# unread line fails the target and leaves runs/reports as it was.
RUN_REPORT_KINDS := slack ir mutants coverage utilization
RUN_REPORT_slack = --signoff $(SIGNOFF_OUT) --check slack --check clocks
RUN_REPORT_ir = --signoff $(SIGNOFF_OUT) --check ir
RUN_REPORT_mutants = --signoff $(SIGNOFF_OUT) --check mutants
RUN_REPORT_coverage = --signoff $(SIGNOFF_OUT) --check coverage
RUN_REPORT_utilization = --utilization $(OWN_OUT)/check-utilization.log --utilization $(OWN_OUT)/check-utilization-final.log
RUN_REPORT_DIR := $(BUILD)/run_reports
SIGNOFF_ITEMS = python3 scripts/signoff_items.py --source "run $(RUN) (make signoff at commit $(COMMIT))"

run-reports:
	@test -n "$(RUN)" && test -n "$(COMMIT)" || { echo "FAIL: make run-reports needs RUN and COMMIT"; exit 1; }
	@rm -rf $(RUN_REPORT_DIR); mkdir -p $(RUN_REPORT_DIR)
	@$(foreach kind,$(RUN_REPORT_KINDS),$(SIGNOFF_ITEMS) $(RUN_REPORT_$(kind)) > $(RUN_REPORT_DIR)/$(kind)_$(RUN).txt \
		|| { tail -1 $(RUN_REPORT_DIR)/$(kind)_$(RUN).txt; exit 1; };)
	mv $(addprefix $(RUN_REPORT_DIR)/,$(addsuffix _$(RUN).txt,$(RUN_REPORT_KINDS))) runs/reports/

# The excerpts must fail on a hand-made sign-off folder with a cut IR log, a cut mutant row and no
# coverage list, on a cut utilization log, and on a check that the report lacks.
BROKEN_SIGNOFF := tests/cases/signoff_items
BROKEN_ITEMS := $(FLOW_DIR)/test_checks/signoff_items
test-signoff-items:
	@mkdir -p $(BROKEN_ITEMS)
	@for case in "ir:--check ir:ir/VSS.log has no Percentage drop" \
		"mutants:--check mutants:mutants.csv line 3 is not a mutant row" \
		"coverage:--check coverage:coverage/uncovered.txt is missing" \
		"slack:--check slack:has no check slack" \
		"utilization:--utilization $(BROKEN_SIGNOFF)/utilization_cut.log:has no utilization, verdict line"; do \
	  name=$${case%%:*}; rest=$${case#*:}; options=$${rest%%:*}; finding=$${rest#*:}; \
	  python3 scripts/signoff_items.py --source "a broken input" --signoff $(BROKEN_SIGNOFF) $$options \
		> $(BROKEN_ITEMS)/$$name.log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL: .*$$finding" $(BROKEN_ITEMS)/$$name.log; then \
	    cat $(BROKEN_ITEMS)/$$name.log; echo "missed: $$finding"; exit 1; fi; \
	done
	@echo "run-report excerpts reject the broken sign-off folder and utilization log"

check-slvt-final: $(FINAL_DIR)/$(DESIGN_TOP).gds
	python3 scripts/check_slvt.py $(FINAL_DIR)/$(DESIGN_TOP).def --limit 0.35

# The same area and utilization on the routed layout, fill cells apart
check-utilization-final: $(FINAL_DIR)/$(DESIGN_TOP).gds
	python3 scripts/check_utilization.py $(FINAL_DIR)/$(DESIGN_TOP).def $(CHECK_LEFS) --target $(START_UTILIZATION) --tolerance 0.05

# Picture of the routed GDS for the README, with names from the DEF (doc/img/itasca_seq.png is this target's output)
layout-picture: $(FINAL_DIR)/$(DESIGN_TOP).gds
	klayout -zz -r scripts/layout_picture.py -rd gds=$< -rd def=$(FINAL_DIR)/$(DESIGN_TOP).def \
		-rd lef="$(addprefix $(PLATFORM_DIR)/lef/,fakeram_256x128.lef fakeram_256x64.lef)" \
		-rd png=doc/img/$(DESIGN_TOP).png -rd width=800
