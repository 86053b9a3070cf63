# -----------------------------------------------------------------------------
# eco.mk : low-signal change order on a patched copy
# -----------------------------------------------------------------------------

ECO_TREE  := build/eco/tree
ECO_FAULT := build/eco/fault
ECO_PATCH := eco/change_order.patch
ECO_JOBS  ?= 2

.PHONY: eco eco-tree eco-bench eco-bench-fault

eco: eco-tree
	$(MAKE) --no-print-directory eco-bench

# ============================================================================= patched copy

# The patch must apply without fuzz. The vectors that it carries must match
# what its generator writes, and the base vectors must come out unchanged.
eco-tree:
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	git ls-files | grep -v '^build/' | rsync -a --ignore-missing-args --files-from=- ./ $(ECO_TREE)/
	patch -d $(ECO_TREE) -p1 -F0 --batch --no-backup-if-mismatch < $(ECO_PATCH)
	cd $(ECO_TREE) && sha1sum tests/cases/*.hex > ../patched_cases.sha1
	cd $(ECO_TREE) && $(PYTHON) model/gen_cases.py --outdir tests/cases
	cd $(ECO_TREE) && sha1sum --quiet -c ../patched_cases.sha1

# ============================================================================= checks of the copy

# Lock reads as not applicable in the copy, which has no lock to compare with.
eco-bench:
	test -f $(ECO_TREE)/tests/cases/level.iq.hex || { echo "FAIL no patched copy in $(ECO_TREE)"; exit 1; }
	cd $(ECO_TREE) && $(PYTHON) model/test_model.py
	cd $(ECO_TREE) && signoff run signoff/swe_top.toml --only lock,design,bench -j $(ECO_JOBS) \
	  --out build/signoff/top_bench
	cd $(ECO_TREE) && signoff run signoff/swe_slice.toml --only lock,design,bench -j $(ECO_JOBS) \
	  --out build/signoff/slice_bench

# The changed bench must fail on the base revision's slice, in the faint run
# alone, since only that run carries displacements below the level.
eco-bench-fault:
	test -f $(ECO_TREE)/tests/cases/level.iq.hex || { echo "FAIL no patched copy in $(ECO_TREE)"; exit 1; }
	rm -rf $(ECO_FAULT)
	rsync -a --exclude build $(ECO_TREE)/ $(ECO_FAULT)/
	cp rtl/slice/slice_ens_wr.sv rtl/slice/slice_lag_mac.sv $(ECO_FAULT)/rtl/slice/
	if cd $(ECO_FAULT) && signoff run signoff/swe_slice.toml --only design,bench -j $(ECO_JOBS) \
	     --out build/signoff/slice_bench > ../bench_fault.log 2>&1; then \
	  echo "the changed bench passed the base slice"; exit 1; \
	fi
	$(PYTHON) -c 'import json, sys; \
	  items = json.load(open(sys.argv[1]))["checks"]["bench"]["items"]; \
	  failed = [i["name"] for i in items if i["status"] != "pass"]; \
	  print("failed:", " ".join(failed)); \
	  sys.exit(failed != ["run/test=faint"])' $(ECO_FAULT)/build/signoff/slice_bench/report.json

# ============================================================================= changed slice

# The changed RTL is synthesized from the patched copy with the base slice's
# own configuration. Every later stage runs on the routed base slice, with
# this repository's scripts and the copy's netlist and RTL only as reference.
ECO_ROOT      := $(abspath $(ECO_TREE))
ECO_OUT       := $(CURDIR)/build/eco
ECO_THREADS   := 4
ECO_SYNTH     := $(ECO_OUT)/synth
ECO_FLOW      := $(ECO_OUT)/flow
ECO_RESULTS   := $(ECO_FLOW)/results
ECO_VIEWS     := $(ECO_FLOW)/views
ECO_BASE      ?= $(SLICE_RESULTS)/6_final.odb
ECO_CHANGED   := $(ECO_SYNTH)/results/1_synth.v

ECO_SYNTH_ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   PROJECT_ROOT=$(ECO_ROOT) NUM_CORES=$(ECO_THREADS) \
                   'DONT_USE_CELLS=$(FLOW_DONT_USE)' \
                   DESIGN_CONFIG=$(ECO_ROOT)/flow/swe_slice/config.mk \
                   WORK_HOME=$(ECO_SYNTH) RESULTS_DIR=$(ECO_SYNTH)/results \
                   LOG_DIR=$(ECO_SYNTH)/logs REPORTS_DIR=$(ECO_SYNTH)/reports \
                   OBJECTS_DIR=$(ECO_SYNTH)/objects

ECO_ORFS = $(ORFS) NUM_CORES=$(ECO_THREADS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/swe_slice/config.mk \
             WORK_HOME=$(ECO_FLOW) RESULTS_DIR=$(ECO_RESULTS) \
             LOG_DIR=$(ECO_FLOW)/logs REPORTS_DIR=$(ECO_FLOW)/reports \
             OBJECTS_DIR=$(ECO_FLOW)/objects
ECO_RUN  = $(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/$(1) RUN_LOG_NAME_STEM=$(2)

.PHONY: eco-synth eco-apply eco-final eco-abstract eco-slice eco-cells eco-cells-fault eco-top \
        eco-signoff-slice eco-signoff-top

# Named registers of both netlists must be the same set, since the ECO
# finds the changed logic by them. The cell type that Yosys appends to a
# name is left out: the operand tests make the clears of the first product
# registers active high ($_SDFF_PP0_ for $_SDFF_PN0_).
eco-synth:
	test -f $(ECO_TREE)/tests/cases/level.iq.hex || { echo "FAIL no patched copy in $(ECO_TREE)"; exit 1; }
	$(ECO_SYNTH_ORFS) clean_synth
	$(ECO_SYNTH_ORFS) -j 1 synth
	cp $(ECO_SYNTH)/results/1_2_yosys.v $(ECO_CHANGED)
	for level in base changed; do \
	  netlist=$$( [ $$level = base ] && echo $(SLICE_RESULTS)/1_synth.v || echo $(ECO_CHANGED) ); \
	  grep -oE '^ +DFF[A-Za-z0-9_]+ +\\\S+' $$netlist | awk '{print $$2}' | sed 's/\$$_[A-Z0-9_]*$$//' | sort > $(ECO_SYNTH)/$$level.registers; \
	done
	wc -l $(ECO_SYNTH)/base.registers $(ECO_SYNTH)/changed.registers
	cmp $(ECO_SYNTH)/base.registers $(ECO_SYNTH)/changed.registers

# The change on the routed base slice, its nets routed again, then the
# extracted timing, fill and the hand-off files of the changed slice
eco-apply: $(ECO_RESULTS)/5_change.odb
eco-final: $(ECO_FLOW)/final.odb
eco-slice: eco-final eco-abstract eco-cells

$(ECO_RESULTS)/5_change.odb: $(ECO_BASE) $(PROJECT_ROOT)/flow/eco/apply.tcl $(PROJECT_ROOT)/flow/route_procs.tcl \
                              $(PROJECT_ROOT)/flow/clock_procs.tcl $(PROJECT_ROOT)/flow/load.tcl
	$(call ECO_RUN,eco/apply.tcl,5_change) ECO_BASE=$(ECO_BASE) ECO_OUTPUT=5_change
	test -f $@

$(ECO_RESULTS)/5_change.spef: $(ECO_RESULTS)/5_change.odb
	$(call ECO_RUN,extract.tcl,5_change_extract) ECO_INPUT=5_change
	test -f $@

$(ECO_FLOW)/final.odb: $(ECO_RESULTS)/5_change.spef $(PROJECT_ROOT)/flow/eco/timing.tcl
	$(call ECO_RUN,eco/timing.tcl,5_change_timing) ECO_INPUT=5_change
	$(call ECO_RUN,final.tcl,6_final) FINAL_SOURCE=5_change
	$(ECO_ORFS) do-gds
	klayout -zz -r $(PROJECT_ROOT)/flow/gds_stable.py -rd gds=$(ECO_RESULTS)/6_final.gds
	cp $(ECO_RESULTS)/6_final.odb $(ECO_FLOW)/final.odb
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FLOW)/final.gds

# Views for the top, one corner a session
eco-abstract: $(ECO_VIEWS)/swe_slice_slow.lib $(ECO_VIEWS)/swe_slice_typical.lib \
              $(ECO_VIEWS)/swe_slice_fast.lib

$(ECO_VIEWS)/swe_slice_%.lib: $(ECO_FLOW)/final.odb
	$(call ECO_RUN,abstract.tcl,4_abstract_$*) \
	  FLOW_CORNERS=$* SLICE_VIEWS=$(ECO_VIEWS) ABSTRACT_ODB=6_final.odb
	test -f $@

# ============================================================================= change order checks

# At most 300 cells added, removed, resized or moved, no cell on a clock
# net and every clock net as routed in the base slice
ECO_CELLS_ODB ?= $(ECO_FLOW)/final.odb

eco-cells:
	set -o pipefail; BASE=$(ECO_BASE) ODB=$(ECO_CELLS_ODB) \
	  $(OPENROAD) scripts/eco_cells.tcl 2>&1 | tee $(ECO_OUT)/eco_cells.log

# The check must fail on a slice with 301 cells moved and a buffer at a
# register's clock pin.
eco-cells-fault:
	mkdir -p $(ECO_OUT)/faults
	ODB=$(ECO_BASE) FAULT_ODB=$(ECO_OUT)/faults/eco_cells_fault.odb $(OPENROAD) tests/cases/eco_cells_fault.tcl
	if BASE=$(ECO_BASE) ODB=$(ECO_OUT)/faults/eco_cells_fault.odb \
	     $(OPENROAD) scripts/eco_cells.tcl > $(ECO_OUT)/faults/eco_cells.log 2>&1; then \
	  echo "eco_cells.tcl passed a faulty ECO"; exit 1; \
	fi
	cat $(ECO_OUT)/faults/eco_cells.log
	grep -q 'moved 301;' $(ECO_OUT)/faults/eco_cells.log
	grep -q '^FAIL cells changed' $(ECO_OUT)/faults/eco_cells.log
	grep -q '^FAIL new cells on clock nets' $(ECO_OUT)/faults/eco_cells.log
	grep -q '^FAIL clock nets changed' $(ECO_OUT)/faults/eco_cells.log

# ============================================================================= top with the changed slice

# The top keeps its routed database, since the change lies inside the
# slices, and its GDS is merged again with the changed slice's. Its
# placement holds the base slice's view, so the changed view must have the
# same shapes.
ECO_TOP := $(ECO_OUT)/top

eco-top: $(ECO_TOP)/final.odb

$(ECO_TOP)/final.odb: $(ECO_FLOW)/final.odb $(ECO_VIEWS)/swe_slice_slow.lib $(TOP_OUT)/final.odb
	cmp $(SLICE_VIEWS)/swe_slice.lef $(ECO_VIEWS)/swe_slice.lef
	mkdir -p $(ECO_TOP)/results $(ECO_TOP)/logs $(ECO_TOP)/reports $(ECO_TOP)/objects
	cp $(TOP_RESULTS)/6_final.def $(ECO_TOP)/results/6_final.def
	$(TOP_ORFS) WORK_HOME=$(ECO_TOP) RESULTS_DIR=$(ECO_TOP)/results LOG_DIR=$(ECO_TOP)/logs \
	  REPORTS_DIR=$(ECO_TOP)/reports OBJECTS_DIR=$(ECO_TOP)/objects \
	  do-gds ADDITIONAL_GDS=$(ECO_FLOW)/final.gds
	klayout -zz -r $(PROJECT_ROOT)/flow/gds_stable.py -rd gds=$(ECO_TOP)/results/6_final.gds
	cp $(TOP_OUT)/final.odb $(ECO_TOP)/final.odb
	cp $(ECO_TOP)/results/6_final.gds $(ECO_TOP)/final.gds

# ============================================================================= sign-off of the changed revision

# Both configurations run in the patched copy, which is made from the
# commit, so this checkout's configurations are copied in first.
ECO_SIGNOFF_ONLY ?=

eco-signoff-slice:
	test -f $(ECO_TREE)/tests/cases/level.iq.hex || { echo "FAIL no patched copy in $(ECO_TREE)"; exit 1; }
	cp signoff/swe_slice_eco.toml signoff/swe_top_eco.toml $(ECO_TREE)/signoff/
	cd $(ECO_TREE) && signoff run signoff/swe_slice_eco.toml $(if $(ECO_SIGNOFF_ONLY),--only $(ECO_SIGNOFF_ONLY)) -j $(ECO_JOBS) $(ECO_RECORD)

eco-signoff-top:
	test -f $(ECO_TREE)/tests/cases/level.iq.hex || { echo "FAIL no patched copy in $(ECO_TREE)"; exit 1; }
	cp signoff/swe_slice_eco.toml signoff/swe_top_eco.toml $(ECO_TREE)/signoff/
	cd $(ECO_TREE) && signoff run signoff/swe_top_eco.toml $(if $(ECO_SIGNOFF_ONLY),--only $(ECO_SIGNOFF_ONLY)) -j $(ECO_JOBS) $(ECO_RECORD)
