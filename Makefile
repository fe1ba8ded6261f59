# Lathebed-FSE

SHELL := /bin/bash
.DEFAULT_GOAL := place
export TMPDIR := /tmp

include tools/make.mk
include flow/flow.mk
include tools/poppy.mk

SIGNOFF_OUT := build/signoff-runs

.PHONY: model-check cases bench early ci signoff

# Hold the reference model to its hand-computed values and the cases to the model
model-check:
	python3 model/test_model.py
	python3 model/make_cases.py --check

cases:
	python3 model/make_cases.py

# Run the sign-off groups that need only the sources
bench:
	signoff run signoff/fse.toml -j 8 --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# Hold the placed layout's constraints and taps to the limits
early: $(LAYOUT_DIR)/4_place.def
	signoff run signoff/fse.toml --early $(LAYOUT_DIR)/4_place.def --out $(SIGNOFF_OUT)/early

ci:
	bash scripts/ci.sh

signoff:
	signoff run signoff/fse.toml --out $(SIGNOFF_OUT)/full
