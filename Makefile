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

.PHONY: all model cases check-cases check-cases-fault bench coverage mutants long-ensembles long-ensembles-fault \
        check-floorplan check-floorplan-fault \
        early-slice early-top ci ci-bench ci-flow signoff clean

all: bench

# ============================================================================= model and vectors

model:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py --outdir tests/cases

# The vectors written by the model must equal the committed ones, file for
# file, with none missing on either side.
CASES_REF ?= tests/cases

check-cases:
	rm -rf build/cases
	mkdir -p build/cases
	$(PYTHON) model/gen_cases.py --outdir build/cases
	diff <(cd build/cases && ls *.hex) <(cd $(CASES_REF) && ls *.hex)
	status=0; \
	for file in build/cases/*.hex; do cmp "$$file" "$(CASES_REF)/$${file##*/}" || status=1; done; \
	exit $$status

# One character changed in line 5 of random.res.hex, then one file removed,
# and each copy must fail the comparison
CASES_FAULT := build/cases_fault

check-cases-fault: check-cases
	rm -rf $(CASES_FAULT)
	mkdir -p $(CASES_FAULT)
	cp -r tests/cases $(CASES_FAULT)/changed
	sed -i '5{h;s/^\(.\).*/\1/;y/0123456789abcdef/123456789abcdef0/;G;s/\n.//}' $(CASES_FAULT)/changed/random.res.hex
	! cmp -s tests/cases/random.res.hex $(CASES_FAULT)/changed/random.res.hex
	if $(MAKE) --no-print-directory check-cases CASES_REF=$(CASES_FAULT)/changed; then \
	  echo "check-cases passed a changed vector"; exit 1; \
	fi
	cp -r tests/cases $(CASES_FAULT)/missing
	rm $(CASES_FAULT)/missing/edge.dly.hex
	if $(MAKE) --no-print-directory check-cases CASES_REF=$(CASES_FAULT)/missing; then \
	  echo "check-cases passed a missing vector"; exit 1; \
	fi

# ============================================================================= bench through sign-off

bench:
	signoff run signoff/swe_top.toml --only lock,design,bench -j 4 --out build/signoff/top_bench
	signoff run signoff/swe_slice.toml --only lock,design,bench -j 4 --out build/signoff/slice_bench

coverage:
	signoff run signoff/swe_top.toml --only coverage -j 4 --out build/signoff/top_coverage
	signoff run signoff/swe_slice.toml --only coverage -j 4 --out build/signoff/slice_coverage

mutants:
	signoff run signoff/swe_top.toml --only mutants -j $(JOBS) --out build/signoff/top_mutants
	signoff run signoff/swe_slice.toml --only mutants -j $(JOBS) --out build/signoff/slice_mutants

# ============================================================================= long bench run

# Bit 7 of the ENSEMBLES counters first rises after 128 correlations, about
# 5.5 million core cycles. That is beyond the time budget of the sign-off
# bench, so this run stands apart. The fault target holds bit 7 of every
# slice's ring copy at 0 and must fail.
LONG_BENCH := build/long_bench

long-ensembles:
	scripts/long_bench.sh rtl $(LONG_BENCH)/design 128

long-ensembles-fault:
	rm -rf $(LONG_BENCH)/fault_rtl
	mkdir -p $(LONG_BENCH)
	cp -r rtl $(LONG_BENCH)/fault_rtl
	sed -i -f tests/cases/ensembles_bit7_fault.sed $(LONG_BENCH)/fault_rtl/slice/slice_ring_node.sv
	! cmp -s rtl/slice/slice_ring_node.sv $(LONG_BENCH)/fault_rtl/slice/slice_ring_node.sv
	if scripts/long_bench.sh $(LONG_BENCH)/fault_rtl $(LONG_BENCH)/fault 128; then \
	  echo "the long run passed with bit 7 of ENSEMBLES held at 0"; exit 1; \
	fi
	grep -c 'returned 0000, expected 0080' $(LONG_BENCH)/fault/run.log

# ============================================================================= flow

include flow/flow.mk

# ============================================================================= change order

include eco/eco.mk

# ============================================================================= hand-off views

include flow/views.mk

# ============================================================================= own checks

FLOORPLAN_ODB ?= 3_place.odb

TOP_FLOORPLAN_ODB ?= $(FLOORPLAN_ODB)
TOP_FLOORPLAN_ONLY = $(if $(filter 2_floorplan.odb,$(TOP_FLOORPLAN_ODB)),1,0)

check-floorplan:
	LEVEL=swe_slice CONFIG=flow/swe_slice/config.mk ODB=$(SLICE_RES)/$(FLOORPLAN_ODB) \
	  $(OPENROAD) scripts/check_floorplan.tcl
	if [ -f $(TOP_RES)/$(TOP_FLOORPLAN_ODB) ]; then \
	  LEVEL=swe_top CONFIG=flow/swe_top/config.mk ODB=$(TOP_RES)/$(TOP_FLOORPLAN_ODB) \
	    FLOORPLAN_ONLY=$(TOP_FLOORPLAN_ONLY) $(OPENROAD) scripts/check_floorplan.tcl; \
	else \
	  echo "FAIL no top database $(TOP_RES)/$(TOP_FLOORPLAN_ODB) for the outline check"; exit 1; \
	fi

# The check must fail on a database with a turned macro and a moved pin, and
# on a block outline outside 3.6 to 4.4.
check-floorplan-fault:
	mkdir -p build/faults
	ODB=$(SLICE_RES)/$(FLOORPLAN_ODB) FAULT_ODB=build/faults/floorplan_fault.odb \
	  $(OPENROAD) tests/cases/floorplan_fault.tcl
	if LEVEL=swe_slice CONFIG=flow/swe_slice/config.mk ODB=build/faults/floorplan_fault.odb \
	     $(OPENROAD) scripts/check_floorplan.tcl > build/faults/floorplan_fault.log 2>&1; then \
	  echo "check_floorplan.tcl passed a faulty floorplan"; exit 1; \
	fi
	grep -c '^FAIL' build/faults/floorplan_fault.log
	ODB=$(TOP_RES)/$(TOP_FLOORPLAN_ODB) FAULT_ODB=build/faults/outline_fault.odb \
	  $(OPENROAD) tests/cases/outline_fault.tcl
	if LEVEL=swe_top CONFIG=flow/swe_top/config.mk ODB=build/faults/outline_fault.odb \
	     FLOORPLAN_ONLY=$(TOP_FLOORPLAN_ONLY) $(OPENROAD) scripts/check_floorplan.tcl \
	     > build/faults/outline_fault.log 2>&1; then \
	  echo "check_floorplan.tcl passed a block outline of over 5 to 1"; exit 1; \
	fi
	grep '^FAIL block outline' build/faults/outline_fault.log

early-slice:
	signoff run signoff/swe_slice.toml --early $(SLICE_RES)/$(FLOORPLAN_ODB) -j 4

early-top:
	signoff run signoff/swe_top.toml --early $(TOP_RES)/1_synth.v -j 4

# ============================================================================= gate-level simulation checks

# Both levels by default, or the one named by LEVEL. A level that fails does
# not stop the next. SLICE_CHAINS= or TOP_CHAINS= takes the chain lengths
# from the simulation.
SIMCHECK       := build/simcheck
SLICE_ODB      ?= $(FLOW_OUT)/swe_slice/final.odb
TOP_ODB        ?= $(FLOW_OUT)/swe_top/final.odb
SLICE_CHAINS   ?= $(SLICE_RES)/scan_chains.txt
TOP_CHAINS     ?= $(TOP_RES)/scan_chains.txt
UNSTITCHED_ODB ?= $(SLICE_RES)/3_1_global_place.odb
LEVEL          ?= swe_slice swe_top
SIMCHECK_ENV    = SLICE_ODB=$(SLICE_ODB) TOP_ODB=$(TOP_ODB) SLICE_CHAINS=$(SLICE_CHAINS) TOP_CHAINS=$(TOP_CHAINS)

.PHONY: scan-shift scan-shift-fault four-state four-state-fault

scan-shift:
	mkdir -p $(SIMCHECK)
	status=0; \
	for level in $(LEVEL); do \
	  LEVEL=$$level OUT=$(SIMCHECK)/scan_$$level $(SIMCHECK_ENV) \
	    tclsh scripts/scan_shift.tcl 2>&1 | tee $(SIMCHECK)/scan_$$level.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	exit $$status

# The check must fail on every chain of the unstitched slice, and on chain 2
# alone of the stitched slice with that chain cut in the middle.
scan-shift-fault:
	mkdir -p $(SIMCHECK)
	if LEVEL=swe_slice OUT=$(SIMCHECK)/scan_unstitched SLICE_ODB=$(UNSTITCHED_ODB) SLICE_CHAINS=$(SLICE_CHAINS) \
	     tclsh scripts/scan_shift.tcl > $(SIMCHECK)/scan_unstitched.log 2>&1; then \
	  echo "scan_shift.tcl passed the unstitched slice"; exit 1; \
	fi
	cat $(SIMCHECK)/scan_unstitched.log
	test $$(grep -c '^chain .* FAIL' $(SIMCHECK)/scan_unstitched.log) -eq 5
	ODB=$(SLICE_ODB) FAULT_ODB=$(SIMCHECK)/broken.odb $(OPENROAD) tests/cases/scan_fault.tcl
	if LEVEL=swe_slice OUT=$(SIMCHECK)/scan_broken SLICE_ODB=$(SIMCHECK)/broken.odb SLICE_CHAINS=$(SLICE_CHAINS) \
	     tclsh scripts/scan_shift.tcl > $(SIMCHECK)/scan_broken.log 2>&1; then \
	  echo "scan_shift.tcl passed a slice with chain 2 cut"; exit 1; \
	fi
	cat $(SIMCHECK)/scan_broken.log
	grep -q '^chain 2 .* FAIL' $(SIMCHECK)/scan_broken.log
	test $$(grep -c '^chain .* PASS' $(SIMCHECK)/scan_broken.log) -eq 4

four-state:
	mkdir -p $(SIMCHECK)
	status=0; \
	for level in $(LEVEL); do \
	  LEVEL=$$level OUT=$(SIMCHECK)/four_state_$$level $(SIMCHECK_ENV) \
	    tclsh scripts/four_state.tcl 2>&1 | tee $(SIMCHECK)/four_state_$$level.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	exit $$status

# The check must fail on dly_valid alone of a slice whose dly_valid floats
four-state-fault:
	mkdir -p $(SIMCHECK)
	ODB=$(SLICE_ODB) FAULT_ODB=$(SIMCHECK)/floating.odb $(OPENROAD) tests/cases/four_state_fault.tcl
	if LEVEL=swe_slice OUT=$(SIMCHECK)/four_state_floating SLICE_ODB=$(SIMCHECK)/floating.odb \
	     tclsh scripts/four_state.tcl > $(SIMCHECK)/four_state_floating.log 2>&1; then \
	  echo "four_state.tcl passed a slice with dly_valid floating"; exit 1; \
	fi
	cat $(SIMCHECK)/four_state_floating.log
	grep -q '^dly_valid .* FAIL' $(SIMCHECK)/four_state_floating.log
	test $$(grep -c ' PASS$$' $(SIMCHECK)/four_state_floating.log) -eq 2

# ============================================================================= checks beyond sign-off

OWN_OUT       := build/owncheck
SLICE_SIGNOFF ?= build/signoff/swe_slice
TOP_SIGNOFF   ?= build/signoff/swe_top
PLACED_ODB    ?= 3_place.odb
STA           := sta -no_splash -exit
FLOW_ENV      := FLOW_HOME=$(FLOW_HOME)

.PHONY: flat-timing flat-timing-fault utilization utilization-fault vt-share vt-share-fault \
        port-skew port-skew-fault ir-split ir-split-fault

# Netlists of the placed levels, for the flat run before routing. They are
# written afresh each time, since a prerequisite on the database would let
# make rerun the flow.
PLACED_NETLISTS := $(OWN_OUT)/netlists/swe_slice_placed.v $(OWN_OUT)/netlists/swe_top_placed.v

.PHONY: $(PLACED_NETLISTS)

$(PLACED_NETLISTS): $(OWN_OUT)/netlists/%_placed.v:
	ODB=$(FLOW_OUT)/$*/results/$(PLACED_ODB) NETLIST=$@ $(OPENROAD) scripts/write_netlist.tcl

# Flat timing of the block, setup at SS and hold at FF in both modes. It
# reads sign-off's final netlists and parasitics; FLAT_FROM=placed takes
# netlists of the placed levels instead, which have no parasitics and run
# only with ESTIMATE=1. Each run is a make target of its own, for make -j,
# and all four run even when one fails.
FLAT_FROM ?= signoff
ESTIMATE  ?= 0
ifeq ($(FLAT_FROM),placed)
FLAT_SLICE_NETLIST ?= $(OWN_OUT)/netlists/swe_slice_placed.v
FLAT_TOP_NETLIST   ?= $(OWN_OUT)/netlists/swe_top_placed.v
else
FLAT_SLICE_NETLIST ?= $(SLICE_SIGNOFF)/layout/final.v
FLAT_TOP_NETLIST   ?= $(TOP_SIGNOFF)/layout/final.v
endif
FLAT_SLICE_SPEF ?= $(SLICE_SIGNOFF)/parasitics
FLAT_TOP_SPEF   ?= $(TOP_SIGNOFF)/parasitics
FLAT_RUNS       := flat-timing-func-SS flat-timing-func-FF flat-timing-shift-SS flat-timing-shift-FF
FLAT            = SLICE_NETLIST=$(1) TOP_NETLIST=$(2) \
                  SLICE_PARASITICS=$(FLAT_SLICE_SPEF) TOP_PARASITICS=$(FLAT_TOP_SPEF) \
                  $(FLOW_ENV) $(STA) scripts/flat_timing.tcl

.PHONY: $(FLAT_RUNS)

flat-timing:
	$(MAKE) --no-print-directory -k $(FLAT_RUNS)

$(FLAT_RUNS): flat-timing-%: $(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST)
	mkdir -p $(OWN_OUT)/flat_timing
	set -o pipefail; MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	  OUT=$(OWN_OUT)/flat_timing ESTIMATE=$(ESTIMATE) $(call FLAT,$(FLAT_SLICE_NETLIST),$(FLAT_TOP_NETLIST)) \
	  2>&1 | tee $(OWN_OUT)/flat_timing/$*.log

# The check must fail on a slice whose dly_valid output reaches the top some
# 28 ns late, with the delay on the worst path across the boundary. The
# fault runs on the placed levels.
flat-timing-fault: $(OWN_OUT)/netlists/swe_top_placed.v
	mkdir -p $(OWN_OUT)/faults/flat_timing
	ODB=$(SLICE_RES)/$(PLACED_ODB) FAULT_ODB=$(OWN_OUT)/faults/flat_timing_fault.odb \
	  $(OPENROAD) tests/cases/flat_timing_fault.tcl
	ODB=$(OWN_OUT)/faults/flat_timing_fault.odb NETLIST=$(OWN_OUT)/faults/swe_slice_fault.v \
	  $(OPENROAD) scripts/write_netlist.tcl
	if MODE=func CORNER=SS OUT=$(OWN_OUT)/faults/flat_timing ESTIMATE=1 \
	     $(call FLAT,$(OWN_OUT)/faults/swe_slice_fault.v,$(OWN_OUT)/netlists/swe_top_placed.v) \
	     > $(OWN_OUT)/faults/flat_timing.log 2>&1; then \
	  echo "flat_timing.tcl passed a faulty netlist"; exit 1; \
	fi
	sed -n '/^Worst path across a slice boundary/,$$p' $(OWN_OUT)/faults/flat_timing/func_SS.rpt | grep -q fault_delay_
	grep '^FAIL' $(OWN_OUT)/faults/flat_timing.log

# Slice utilization over the core less its macros, target 52 %
UTILIZATION_ODB       ?= $(FLOW_OUT)/swe_slice/final.odb
UTILIZATION_TOLERANCE ?= 5

utilization:
	mkdir -p $(OWN_OUT)
	set -o pipefail; ODB=$(UTILIZATION_ODB) TOLERANCE=$(UTILIZATION_TOLERANCE) \
	  $(OPENROAD) scripts/utilization.tcl 2>&1 | tee $(OWN_OUT)/utilization.log

# The check must fail on a slice whose outline is 60 % wider.
utilization-fault:
	mkdir -p $(OWN_OUT)/faults
	ODB=$(SLICE_RES)/$(PLACED_ODB) FAULT_ODB=$(OWN_OUT)/faults/utilization_fault.odb \
	  $(OPENROAD) tests/cases/utilization_fault.tcl
	if ODB=$(OWN_OUT)/faults/utilization_fault.odb TOLERANCE=$(UTILIZATION_TOLERANCE) \
	     $(OPENROAD) scripts/utilization.tcl > $(OWN_OUT)/faults/utilization.log 2>&1; then \
	  echo "utilization.tcl passed a faulty outline"; exit 1; \
	fi
	grep '^FAIL' $(OWN_OUT)/faults/utilization.log

# SLVT share of standard cells at each level, at most 25 %
VT_SLICE_ODB ?= $(FLOW_OUT)/swe_slice/final.odb
VT_TOP_ODB   ?= $(FLOW_OUT)/swe_top/final.odb

vt-share:
	mkdir -p $(OWN_OUT)
	set -o pipefail; ( status=0; \
	  for odb in $(VT_SLICE_ODB) $(VT_TOP_ODB); do \
	    ODB=$$odb $(OPENROAD) scripts/vt_share.tcl || status=1; \
	  done; exit $$status ) 2>&1 | tee $(OWN_OUT)/vt_share.log

# The check must fail on a slice with half of its RVT cells made SLVT.
vt-share-fault:
	mkdir -p $(OWN_OUT)/faults
	ODB=$(SLICE_RES)/$(PLACED_ODB) FAULT_ODB=$(OWN_OUT)/faults/vt_share_fault.odb \
	  $(FLOW_ENV) $(OPENROAD) tests/cases/vt_share_fault.tcl
	if ODB=$(OWN_OUT)/faults/vt_share_fault.odb \
	     $(OPENROAD) scripts/vt_share.tcl > $(OWN_OUT)/faults/vt_share.log 2>&1; then \
	  echo "vt_share.tcl passed a faulty cell mix"; exit 1; \
	fi
	grep '^FAIL' $(OWN_OUT)/faults/vt_share.log

# Clock arrival at the port registers of each level, and at the top's
# registers beside the slices against the slices' own, at both corners. The
# slice runs first, since the top reads its insertion delays. It reads the
# routed levels with sign-off's extraction; without a folder of CORNER.spef
# parasitics are estimated from placement, and a level without a clock tree
# is measured only as a trial, with ESTIMATE=1.
SKEW_SLICE_ODB        ?= $(FLOW_OUT)/swe_slice/final.odb
SKEW_TOP_ODB          ?= $(FLOW_OUT)/swe_top/final.odb
SKEW_SLICE_PARASITICS ?= $(SLICE_SIGNOFF)/parasitics
SKEW_TOP_PARASITICS   ?= $(TOP_SIGNOFF)/parasitics
SKEW_SLICE_VIEWS      ?= $(SLICE_VIEWS)
SKEW_CORNERS          ?= SS FF

port-skew:
	mkdir -p $(OWN_OUT)/port_skew
	set -o pipefail; ( status=0; \
	  for corner in $(SKEW_CORNERS); do \
	    view=$(SKEW_SLICE_VIEWS)/swe_slice_$$( [ $$corner = SS ] && echo slow || echo fast ).lib; \
	    rm -f $(OWN_OUT)/port_skew/swe_slice_$$corner.tsv; \
	    LEVEL=swe_slice CORNER=$$corner ODB=$(SKEW_SLICE_ODB) OUT=$(OWN_OUT)/port_skew \
	      PARASITICS=$(SKEW_SLICE_PARASITICS) ESTIMATE=$(ESTIMATE) \
	      $(FLOW_ENV) $(OPENROAD) scripts/port_skew.tcl || status=1; \
	    LEVEL=swe_top CORNER=$$corner ODB=$(SKEW_TOP_ODB) OUT=$(OWN_OUT)/port_skew \
	      PARASITICS=$(SKEW_TOP_PARASITICS) ESTIMATE=$(ESTIMATE) SLICE_LIB=$$view \
	      SLICE_FIGURES=$(OWN_OUT)/port_skew/swe_slice_$$corner.tsv \
	      $(FLOW_ENV) $(OPENROAD) scripts/port_skew.tcl || status=1; \
	  done; exit $$status ) 2>&1 | tee $(OWN_OUT)/port_skew.log

# The check must fail on a slice whose register behind iq_nbr_data[0] is
# clocked through eight more buffers.
port-skew-fault:
	mkdir -p $(OWN_OUT)/faults/port_skew
	ODB=$(SKEW_SLICE_ODB) FAULT_ODB=$(OWN_OUT)/faults/port_skew_fault.odb \
	  $(OPENROAD) tests/cases/port_skew_fault.tcl
	if LEVEL=swe_slice CORNER=SS ODB=$(OWN_OUT)/faults/port_skew_fault.odb OUT=$(OWN_OUT)/faults/port_skew \
	     $(FLOW_ENV) $(OPENROAD) scripts/port_skew.tcl > $(OWN_OUT)/faults/port_skew.log 2>&1; then \
	  echo "port_skew.tcl passed a faulty clock tree"; exit 1; \
	fi
	grep '^FAIL.*port_nbr_data' $(OWN_OUT)/faults/port_skew.log

# Static IR drop of both levels from sign-off's reports: 1.0 % slice, 2.0 %
# top and 3.0 % together on each rail
ir-split:
	mkdir -p $(OWN_OUT)
	set -o pipefail; $(PYTHON) scripts/ir_split.py --slice $(SLICE_SIGNOFF)/report.json \
	  --top $(TOP_SIGNOFF)/report.json | tee $(OWN_OUT)/ir_split.log

# The check must fail on reports whose top drop is over its share, on a
# missing report, and on a top whose power leaves out its slices.
ir-split-fault:
	mkdir -p $(OWN_OUT)/faults
	if $(PYTHON) scripts/ir_split.py --slice tests/cases/ir_split_fault_slice.json \
	     --top tests/cases/ir_split_fault_top.json > $(OWN_OUT)/faults/ir_split.log; then \
	  echo "ir_split.py passed a drop over its share"; exit 1; \
	fi
	if $(PYTHON) scripts/ir_split.py --slice tests/cases/ir_split_fault_slice.json \
	     --top $(OWN_OUT)/faults/no_such_report.json > $(OWN_OUT)/faults/ir_split_missing.log; then \
	  echo "ir_split.py passed a missing report"; exit 1; \
	fi
	if $(PYTHON) scripts/ir_split.py --slice tests/cases/ir_split_fault_slice.json \
	     --top tests/cases/ir_split_fault_top_power.json > $(OWN_OUT)/faults/ir_split_power.log; then \
	  echo "ir_split.py passed a top without its slices' power"; exit 1; \
	fi
	grep '^FAIL' $(OWN_OUT)/faults/ir_split.log $(OWN_OUT)/faults/ir_split_missing.log
	grep "^FAIL the top's power" $(OWN_OUT)/faults/ir_split_power.log

# ============================================================================= own checks of the changed revision

# The same checks on the changed slice and the top merged with it, each into
# a folder of its own. They read the changed revision's sign-off folders and
# build nothing, so they can also follow a make signoff in the same folder.
ECO_OWN_CHECKS := scan-shift four-state utilization vt-share flat-timing port-skew ir-split
ECO_SIGNOFF    := $(ECO_TREE)/build/signoff
ECO_OWN_VARS    = OWN_OUT=build/owncheck_eco SIMCHECK=build/simcheck_eco \
                  SLICE_ODB=$(ECO_FLOW)/final.odb TOP_ODB=$(ECO_TOP)/final.odb \
                  UTILIZATION_ODB=$(ECO_FLOW)/final.odb \
                  VT_SLICE_ODB=$(ECO_FLOW)/final.odb VT_TOP_ODB=$(ECO_TOP)/final.odb \
                  SKEW_SLICE_ODB=$(ECO_FLOW)/final.odb SKEW_TOP_ODB=$(ECO_TOP)/final.odb \
                  SKEW_SLICE_VIEWS=$(ECO_VIEWS) \
                  SLICE_SIGNOFF=$(ECO_SIGNOFF)/swe_slice_eco TOP_SIGNOFF=$(ECO_SIGNOFF)/swe_top_eco

.PHONY: $(addprefix eco-,$(ECO_OWN_CHECKS))

$(addprefix eco-,$(ECO_OWN_CHECKS)): eco-%:
	$(MAKE) --no-print-directory $* $(ECO_OWN_VARS)

# ============================================================================= continuous integration

# Bench, coverage and mutants run beside the flow, which takes the slice
# through global placement and the top through synthesis on views of that
# placement.
ci: model check-cases check-cases-fault
	$(MAKE) -j 2 ci-bench ci-flow

ci-bench: bench coverage mutants long-ensembles long-ensembles-fault

ci-flow:
	$(MAKE) slice-ci
	$(MAKE) slice-abstract SLICE_VIEW_ODB=3_1_global_place.odb
	$(MAKE) top-floorplan
	$(MAKE) check-floorplan check-floorplan-fault early-slice FLOORPLAN_ODB=3_2_scan.odb \
	  TOP_FLOORPLAN_ODB=2_floorplan.odb
	$(MAKE) early-top

# ============================================================================= sign-off

# Every level from a clean checkout to GDS, the views between them, the
# sign-off command at both levels and the project's own checks, then the
# changed revision: the patched copy and its synthesis (the equivalence,
# size and netlist simulation checks read that netlist), the change order
# on the routed slice, its cell count check, the top merged with it, the
# sign-off command on both and the same own checks on both. With make -j 3
# the slice's sign-off and the change order run beside the top's flow.
#
# A build step that fails stops only the steps that need it. A check keeps
# its exit status in build/steps and lets the others run, and the target
# fails at the end if any check failed. The top's sign-off waits for the
# slice's, since its levels check reads that run. SIGNOFF_RECORD=--record
# renews runs/signoff.csv.
SIGNOFF_RECORD ?=
SIGNOFF_JOBS   ?= 4
STEPS          := build/steps
SIGNOFF_STEPS  := swe_slice swe_top scan-shift four-state utilization vt-share flat-timing port-skew \
                  ir-split long-ensembles eco-cells eco-signoff-slice eco-signoff-top \
                  $(addprefix eco-,$(ECO_OWN_CHECKS))

# $(call check_step,NAME,COMMAND)
define check_step
	mkdir -p $(STEPS)
	rm -f $(STEPS)/$(1)
	$(2); echo $$? > $(STEPS)/$(1)
endef

.PHONY: signoff signoff-flow-slice signoff-flow-top signoff-flow-eco signoff-flow-eco-top signoff-pictures \
        $(addprefix step-,$(SIGNOFF_STEPS))

signoff: signoff-pictures $(addprefix step-,$(SIGNOFF_STEPS))
	@status=0; \
	for name in $(SIGNOFF_STEPS); do \
	  code=$$(cat $(STEPS)/$$name 2>/dev/null || echo missing); \
	  printf '%-20s %s\n' $$name "$$( [ "$$code" = 0 ] && echo pass || echo "FAIL ($$code)" )"; \
	  [ "$$code" = 0 ] || status=1; \
	done; \
	exit $$status

# Build steps
signoff-flow-slice:
	$(MAKE) --no-print-directory slice-final
	$(MAKE) --no-print-directory slice-abstract

signoff-flow-top: signoff-flow-slice
	$(MAKE) --no-print-directory top-final

signoff-pictures: signoff-flow-top
	$(MAKE) --no-print-directory flow-pictures

signoff-flow-eco: signoff-flow-slice
	$(MAKE) --no-print-directory eco-tree
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-final
	$(MAKE) --no-print-directory eco-abstract

signoff-flow-eco-top: signoff-flow-eco signoff-flow-top
	$(MAKE) --no-print-directory eco-top

# Checks
step-swe_slice: signoff-flow-slice
	$(call check_step,swe_slice,signoff run signoff/swe_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD))

step-swe_top: signoff-flow-top step-swe_slice
	$(call check_step,swe_top,signoff run signoff/swe_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD))

step-scan-shift step-four-state step-utilization step-vt-share: step-%: signoff-flow-top
	$(call check_step,$*,$(MAKE) --no-print-directory $*)

step-flat-timing step-port-skew step-ir-split: step-%: step-swe_slice step-swe_top
	$(call check_step,$*,$(MAKE) --no-print-directory $*)

step-long-ensembles:
	$(call check_step,long-ensembles,$(MAKE) --no-print-directory long-ensembles)

step-eco-cells step-eco-signoff-slice: step-%: signoff-flow-eco
	$(call check_step,$*,$(MAKE) --no-print-directory $* ECO_JOBS=$(SIGNOFF_JOBS) ECO_RECORD=$(SIGNOFF_RECORD))

step-eco-signoff-top: signoff-flow-eco-top step-eco-signoff-slice
	$(call check_step,eco-signoff-top,$(MAKE) --no-print-directory eco-signoff-top ECO_JOBS=$(SIGNOFF_JOBS) \
	  ECO_RECORD=$(SIGNOFF_RECORD))

step-eco-scan-shift step-eco-four-state step-eco-utilization step-eco-vt-share: step-%: signoff-flow-eco-top
	$(call check_step,$*,$(MAKE) --no-print-directory $*)

step-eco-flat-timing step-eco-port-skew step-eco-ir-split: step-%: step-eco-signoff-slice step-eco-signoff-top
	$(call check_step,$*,$(MAKE) --no-print-directory $*)

clean:
	rm -rf build/signoff build/cases build/faults
