SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/pfe.toml
SIGNOFF_THREADS ?= 8

.DEFAULT_GOAL := ci

include flow/flow.mk
include flow/backend.mk
include model/model.mk

.PHONY: ci cases bench

# REFERENCE CASES
cases:
	$(PYTHON) model/gen_cases.py

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out build/signoff/bench

# POWER BREAKDOWN
# Sign-off's power report of the final layout, by group, clock gate and ungated module. The groups
# come from the layout's own clock nets, so the database and the report must be of one run.
.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(PFE_LOGS) $(PFE_BUILD)/reports
	PFE_GROUPS_DB=$(PFE_BUILD)/6_vt.odb PFE_GROUPS_OUT=$(PFE_BUILD)/reports/clock_groups.tsv \
	  $(OPENROAD) -log $(PFE_LOGS)/clock_groups.log scripts/clock_groups.tcl > /dev/null \
	  || { tail -20 $(PFE_LOGS)/clock_groups.log; exit 1; }
	$(PYTHON) scripts/power_breakdown.py --power $(PFE_SIGNOFF_OUT)/power/instances.tsv \
	  --activity $(PFE_SIGNOFF_OUT)/activity/activity.tcl --groups $(PFE_BUILD)/reports/clock_groups.tsv \
	  --rst $(PFE_BUILD)/reports/power_breakdown.rst > $(PFE_BUILD)/reports/power_breakdown.txt.new
	@mv $(PFE_BUILD)/reports/power_breakdown.txt.new $(PFE_BUILD)/reports/power_breakdown.txt
	@head -16 $(PFE_BUILD)/reports/power_breakdown.txt

# CI
# Sign-off's function checks with coverage, the flow through global placement and the scan stitch, the early
# checks on that database, and the floorplan and scan check. The function checks run beside the
# flow, and either failing fails the target.
ci:
	@mkdir -p build/signoff
	@{ $(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_THREADS) --out build/signoff/ci \
	    > build/signoff/ci.log 2>&1; echo $$? > build/signoff/ci.rc; } & \
	  $(MAKE) flow-ci; rc=$$?; wait; cat build/signoff/ci.log; \
	  test "$$(cat build/signoff/ci.rc)" = 0 && test $$rc = 0
	$(SIGNOFF) run $(CONFIG) --early $(PFE_BUILD)/3_scan.odb -j $(SIGNOFF_THREADS) --out build/signoff/early
	$(MAKE) flow-check-ci
	bash tests/power_breakdown_bad_input.sh
	bash tests/spare_cells_bad_input.sh
