# -----------------------------------------------------------------------------
# Makefile : model, bench, flow, checks and sign-off targets
# -----------------------------------------------------------------------------

SHELL     := /bin/bash
PYTHON    ?= python3
JOBS      ?= 8
FLOW_OUT  ?= $(CURDIR)/build/flow
SLICE_RES := $(FLOW_OUT)/swe_slice/results
TOP_RES   := $(FLOW_OUT)/swe_top/results
OPENROAD  := openroad -no_splash -exit

.PHONY: all model cases check-cases bench mutants check-floorplan check-floorplan-fault \
        early-slice early-top ci ci-bench ci-flow signoff clean

all: bench

# ============================================================================= model and vectors

model:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py --outdir tests/cases

check-cases:
	rm -rf build/cases
	mkdir -p build/cases
	$(PYTHON) model/gen_cases.py --outdir build/cases
	for file in build/cases/*.hex; do cmp "$$file" "tests/cases/$$(basename $$file)"; done

# ============================================================================= bench through sign-off

bench:
	signoff run signoff/swe_top.toml --only lock,design,bench -j 4 --out build/signoff/top_bench
	signoff run signoff/swe_slice.toml --only lock,design,bench -j 4 --out build/signoff/slice_bench

mutants:
	signoff run signoff/swe_top.toml --only mutants -j $(JOBS) --out build/signoff/top_mutants

# ============================================================================= flow

include flow/flow.mk

# ============================================================================= own checks

FLOORPLAN_ODB ?= 3_place.odb

check-floorplan:
	LEVEL=swe_slice CONFIG=flow/swe_slice/config.mk ODB=$(SLICE_RES)/$(FLOORPLAN_ODB) \
	  $(OPENROAD) scripts/check_floorplan.tcl
	if [ -f $(TOP_RES)/$(FLOORPLAN_ODB) ]; then \
	  LEVEL=swe_top CONFIG=flow/swe_top/config.mk ODB=$(TOP_RES)/$(FLOORPLAN_ODB) \
	    $(OPENROAD) scripts/check_floorplan.tcl; \
	fi

# The check must fail on a database with a turned macro and a moved pin.
check-floorplan-fault:
	mkdir -p build/faults
	ODB=$(SLICE_RES)/$(FLOORPLAN_ODB) FAULT_ODB=build/faults/floorplan_fault.odb \
	  $(OPENROAD) tests/cases/floorplan_fault.tcl
	if LEVEL=swe_slice CONFIG=flow/swe_slice/config.mk ODB=build/faults/floorplan_fault.odb \
	     $(OPENROAD) scripts/check_floorplan.tcl > build/faults/floorplan_fault.log 2>&1; then \
	  echo "check_floorplan.tcl passed a faulty floorplan"; exit 1; \
	fi
	grep -c '^FAIL' build/faults/floorplan_fault.log

early-slice:
	signoff run signoff/swe_slice.toml --early $(SLICE_RES)/$(FLOORPLAN_ODB) -j 4

early-top:
	signoff run signoff/swe_top.toml --early $(TOP_RES)/1_synth.v -j 4

# ============================================================================= continuous integration

# Bench and mutants run beside the flow, which takes the slice through global
# placement and the top through synthesis on views of that placement.
ci: model check-cases
	$(MAKE) -j 2 ci-bench ci-flow

ci-bench: bench mutants

ci-flow:
	$(MAKE) slice-ci
	$(MAKE) check-floorplan check-floorplan-fault early-slice FLOORPLAN_ODB=3_1_global_place.odb
	$(MAKE) slice-abstract SLICE_VIEW_ODB=3_1_global_place.odb
	$(MAKE) top-synth
	$(MAKE) early-top

clean:
	rm -rf build/signoff build/cases build/faults
