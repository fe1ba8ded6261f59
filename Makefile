# Lathebed-FSE

SHELL := /bin/bash
.DEFAULT_GOAL := place
export TMPDIR := /tmp

include flow/flow.mk
include eco/eco.mk
include tools/make.mk
include flow/fast/fast.mk

SIGNOFF_OUT := build/signoff-runs

.PHONY: model-check cases bench early ci signoff release check-flow check-flow-bad bench-mutants release-defs release-defs-bad gating-sdc-bad \
  power-breakdown fast-power power-breakdown-bad

# Hold the reference model to its hand-computed values and the cases to the model
model-check:
	python3 model/test_model.py
	python3 model/make_cases.py --check

cases:
	python3 model/make_cases.py

# Run the sign-off groups that need only the sources
bench:
	signoff run signoff/fse.toml -j 8 --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# Run them with coverage and mutants as well
bench-mutants:
	signoff run signoff/fse.toml -j 8 --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench

# Hold the placed layout's constraints and taps to the limits
early: $(LAYOUT_DIR)/4_place.def
	signoff run signoff/fse.toml --early $(LAYOUT_DIR)/4_place.def --out $(SIGNOFF_OUT)/early

ci:
	bash scripts/ci.sh

# Rebuild every stage, the ECO and the 120 MHz grade, run the whole sign-off of each, then the project's own checks.
# Give SIGNOFF_ARGS=--record to renew runs/signoff.csv after a change that moves the main figures,
# and use make release for a release.
SIGNOFF_ARGS ?=
signoff: final
	signoff run signoff/fse.toml -j 8 $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/full; \
	status=$$?; \
	$(MAKE) eco eco-synth && signoff run signoff/fse_eco.toml -j 8 $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/eco || status=1; \
	$(MAKE) fast && signoff run signoff/fse_fast.toml -j 8 $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/fast || status=1; \
	$(MAKE) -k model-check reset-x reset-x-synth reset-x-placed scan-sim check-floorplan check-flow equiv equiv-layout \
	  clock-report handoff eco-cells eco-clock-report eco-handoff fast-floorplan fast-utilization fast-cells fast-clock-report fast-clock-split fast-handoff \
	  fast-equiv fast-equiv-layout fast-clock-gates fast-scan-sim fast-scan-capture fast-scan-final || status=1; \
	FREEZE=1 $(MAKE) cells || status=1; \
	exit $$status

# Record the main figures of each level in a run of its own, since the sign-off command records in
# no release run, hold the rebuilt release 1.0 layouts to their final DEFs, then rebuild nothing and
# judge every level with the release bars and run the own checks
RECORD_GROUPS := bench,placement,slack,constrained,exceptions,sdc,power,size,routing,frozen,goals
release: final
	signoff run signoff/fse.toml -j 8 --record --only $(RECORD_GROUPS) --out $(SIGNOFF_OUT)/record-full
	$(MAKE) eco eco-synth
	signoff run signoff/fse_eco.toml -j 8 --record --only $(RECORD_GROUPS) --out $(SIGNOFF_OUT)/record-eco
	$(MAKE) fast
	signoff run signoff/fse_fast.toml -j 8 --record --only $(RECORD_GROUPS) --out $(SIGNOFF_OUT)/record-fast
	$(MAKE) release-defs
	$(MAKE) signoff SIGNOFF_ARGS=--release

# Break each build's workload power at tt down by part, from a sign-off power run of its own on each
POWER_OUT := $(SIGNOFF_OUT)/power
POWER_ALLOWANCE_MW := 5.0
power_levels := fse fse_eco fse_fast
power-breakdown: final eco eco-synth fast
	@mkdir -p build/power
	for level in $(power_levels); do \
	  signoff run signoff/$$level.toml -j 4 --only power --out $(POWER_OUT)/$$level > build/power/$$level.log 2>&1 & \
	done; status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	tail -n 3 $(addprefix build/power/,$(addsuffix .log,$(power_levels))); exit $$status
	python3 scripts/power_breakdown.py $(foreach level,$(power_levels),$(level)=$(POWER_OUT)/$(level)) \
	  --macro-allowance-mw $(POWER_ALLOWANCE_MW) --out build/power/breakdown.txt --rst build/power/breakdown.rst

# Break the grade's workload power down alone, for a trial of the grade
fast-power: fast
	@mkdir -p build/power
	signoff run signoff/fse_fast.toml -j 8 --only power --out $(POWER_OUT)/fse_fast
	python3 scripts/power_breakdown.py fse_fast=$(POWER_OUT)/fse_fast \
	  --macro-allowance-mw $(POWER_ALLOWANCE_MW) --out build/power/fast.txt --rst build/power/fast.rst

# Show that the breakdown fails on a power table with an unreadable line
power-breakdown-bad:
	@output=$$(python3 scripts/power_breakdown.py bad=tests/cases/power_breakdown_bad --macro-allowance-mw $(POWER_ALLOWANCE_MW) --out /dev/null); status=$$?; \
	echo "$$output"; \
	if [ $$status -eq 0 ]; then echo "power-breakdown-bad: the breakdown passed a bad table"; exit 1; fi; \
	if ! grep -q '^power_breakdown: FAIL .*instances.tsv:4: a power that is not a number' <<< "$$output"; then \
	  echo "power-breakdown-bad: no failure names the unreadable line"; exit 1; fi; \
	echo "power-breakdown-bad: the breakdown failed on the bad table as it must"

# Show that the grade's synthesis constraints fail on a copy that lacks one of the bounds they leave out
gating-sdc-bad:
	@mkdir -p build/gating-sdc-bad
	@output=$$(python3 scripts/gating_sdc.py tests/cases/gating_sdc_bad/fse_func.sdc build/gating-sdc-bad/synth.sdc 2>&1); status=$$?; \
	echo "$$output"; \
	if [ $$status -eq 0 ]; then echo "gating-sdc-bad: the constraints passed a copy without a crossing bound"; exit 1; fi; \
	if ! grep -q "^gating-sdc: FAIL, 0 lines match .*all_registers -clock ring_clk" <<< "$$output"; then \
	  echo "gating-sdc-bad: the copy failed for another reason"; exit 1; fi; \
	echo "gating-sdc-bad: the constraints failed on the copy as they must"

# Hold the last layout stage to the flow's checks, less what the pending list names
LAYOUT_CHECK_STAGE ?= 6_route
check-flow: $(LAYOUT_DIR)/$(LAYOUT_CHECK_STAGE).odb
	LAYOUT_CHECK_STAGE=$(LAYOUT_CHECK_STAGE) $(call layout_run,$(LAYOUT_DIR)/logs/checks.log,flow/checks.tcl)
	python3 scripts/check_flow.py --summary $(LAYOUT_DIR)/reports/checks_$(LAYOUT_CHECK_STAGE).txt --log $(LAYOUT_DIR)/logs/checks.log --drc $(LAYOUT_DIR)/reports/route_drc.rpt

# Show that the flow checks fail on a bad layout's figures
check-flow-bad:
	@if python3 scripts/check_flow.py --summary tests/cases/flow_checks_bad/checks.txt --log tests/cases/flow_checks_bad/checks.log --drc tests/cases/flow_checks_bad/drc.rpt --pending tests/cases/flow_checks_bad/pending; \
	then echo "check-flow-bad: the check passed a bad layout"; exit 1; \
	else echo "check-flow-bad: the check failed as it must"; fi

# Hold a rebuild of release 1.0's layouts to the final DEFs that a clean build of its commit gave
release-defs: final eco
	md5sum --check runs/release-1.0.md5

# Show that the comparison fails on a layout that differs from the release
release-defs-bad:
	@if md5sum --check tests/cases/release_defs_bad/release.md5; \
	then echo "release-defs-bad: a changed layout passed"; exit 1; \
	else echo "release-defs-bad: the comparison failed as it must"; fi
