# -----------------------------------------------------------------------------
# Makefile : model, bench, flow and sign-off targets
# -----------------------------------------------------------------------------

SHELL   := /bin/bash
PYTHON  ?= python3
LEVELS  := swe_slice swe_top

.PHONY: all model cases check-cases bench ci early signoff clean

all: bench

# ----------------------------------------------------------------------------- model and vectors

model:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

check-cases:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r -q --exclude='*.md' build/cases tests/cases

# ----------------------------------------------------------------------------- bench through sign-off

bench:
	signoff run signoff/swe_top.toml --only lock,design,bench
	signoff run signoff/swe_slice.toml --only lock,design,bench

# ----------------------------------------------------------------------------- flow

-include flow/flow.mk

# ----------------------------------------------------------------------------- continuous integration

ci: model check-cases bench

clean:
	rm -rf build/signoff build/cases
