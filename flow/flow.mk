# ------------------------------------------------------------------------------
# flow.mk : make targets for each stage of both levels
# ------------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME    ?= /opt/orfs/flow
FLOW_OUT     ?= $(PROJECT_ROOT)/build/flow
KIT_LEF      := $(FLOW_HOME)/platforms/asap7/lef

# Four threads everywhere, so that runs repeat exactly
FLOW_THREADS := 4

# The platform sets its own list, so ours goes on the command line. DFFHQx4
# has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         PROJECT_ROOT=$(PROJECT_ROOT) NUM_CORES=$(FLOW_THREADS) \
         'DONT_USE_CELLS=$(FLOW_DONT_USE)'

.PHONY: slice-synth slice-floorplan slice-global-place slice-place slice-abstract slice-ci
.PHONY: top-synth top-floorplan top-global-place top-place flow-pictures

# ==============================================================================
# swe_slice
# ==============================================================================

SLICE_OUT     := $(FLOW_OUT)/swe_slice
SLICE_RESULTS := $(SLICE_OUT)/results
SLICE_VIEWS   := $(SLICE_OUT)/views
SLICE_ORFS     = $(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/swe_slice/config.mk \
                   WORK_HOME=$(SLICE_OUT) RESULTS_DIR=$(SLICE_RESULTS) \
                   LOG_DIR=$(SLICE_OUT)/logs REPORTS_DIR=$(SLICE_OUT)/reports \
                   OBJECTS_DIR=$(SLICE_OUT)/objects
SLICE_RUN      = $(SLICE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/$(1) RUN_LOG_NAME_STEM=$(2)

SLICE_SOURCES := $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv $(PROJECT_ROOT)/rtl/slice/*.sv) \
                 $(PROJECT_ROOT)/constraints/swe_slice_func.sdc \
                 $(PROJECT_ROOT)/flow/swe_slice/config.mk

slice-synth:        $(SLICE_RESULTS)/1_synth.odb
slice-floorplan:    $(SLICE_RESULTS)/2_floorplan.odb
slice-global-place: $(SLICE_RESULTS)/3_1_global_place.odb
slice-place:        $(SLICE_RESULTS)/3_place.odb

# Synthesis. The platform's own rules do not see every source here, so its
# results are cleared first.
$(SLICE_RESULTS)/1_synth.odb: $(SLICE_SOURCES)
	$(SLICE_ORFS) clean_synth
	$(SLICE_ORFS) synth
	cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_synth.v

# Outline, macros, keep-outs, taps, grid and pins
$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb $(PROJECT_ROOT)/flow/swe_slice/floorplan.tcl \
                                  $(PROJECT_ROOT)/flow/load.tcl $(PROJECT_ROOT)/flow/pins.tcl
	$(call SLICE_RUN,swe_slice/floorplan.tcl,2_floorplan)
	test -f $@

# Scan flops, port buffers and global placement
$(SLICE_RESULTS)/3_1_global_place.odb: $(SLICE_RESULTS)/2_floorplan.odb $(PROJECT_ROOT)/flow/global_place.tcl \
                                       $(PROJECT_ROOT)/flow/scan_replace.tcl
	$(call SLICE_RUN,global_place.tcl,3_1_global_place)
	test -f $@

# Repair and detailed placement
$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/3_1_global_place.odb $(PROJECT_ROOT)/flow/detail_place.tcl
	$(call SLICE_RUN,detail_place.tcl,3_place)
	test -f $@

# CI: through global placement, failing on an unconstrained endpoint, an SDC
# name that matches nothing, an illegal macro or an unconnected supply
slice-ci: $(SLICE_RESULTS)/3_1_global_place.odb $(PROJECT_ROOT)/flow/check_placed.tcl
	$(call SLICE_RUN,check_placed.tcl,3_1_check) CHECK_ODB=3_1_global_place.odb

# Views for the top, one corner a session. They come from the placed slice
# until a routed one exists.
SLICE_VIEW_ODB ?= 3_place.odb

slice-abstract: $(SLICE_VIEWS)/swe_slice_slow.lib $(SLICE_VIEWS)/swe_slice_typical.lib \
                $(SLICE_VIEWS)/swe_slice_fast.lib

$(SLICE_VIEWS)/swe_slice_%.lib: $(SLICE_RESULTS)/$(SLICE_VIEW_ODB) $(PROJECT_ROOT)/flow/abstract.tcl
	$(call SLICE_RUN,abstract.tcl,4_abstract_$*) \
	  FLOW_CORNERS=$* SLICE_VIEWS=$(SLICE_VIEWS) ABSTRACT_ODB=$(SLICE_VIEW_ODB)
	test -f $@

$(SLICE_VIEWS)/swe_slice.lef: $(SLICE_VIEWS)/swe_slice_slow.lib

# ==============================================================================
# swe_top
# ==============================================================================

TOP_OUT     := $(FLOW_OUT)/swe_top
TOP_RESULTS := $(TOP_OUT)/results
TOP_ORFS     = $(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/swe_top/config.mk \
                 WORK_HOME=$(TOP_OUT) RESULTS_DIR=$(TOP_RESULTS) \
                 LOG_DIR=$(TOP_OUT)/logs REPORTS_DIR=$(TOP_OUT)/reports \
                 OBJECTS_DIR=$(TOP_OUT)/objects SLICE_VIEWS=$(SLICE_VIEWS)
TOP_RUN      = $(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/$(1) RUN_LOG_NAME_STEM=$(2)

TOP_SOURCES := $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv $(PROJECT_ROOT)/rtl/top/*.sv) \
               $(PROJECT_ROOT)/constraints/swe_top_func.sdc \
               $(PROJECT_ROOT)/flow/swe_top/config.mk \
               $(SLICE_VIEWS)/swe_slice_slow.lib $(SLICE_VIEWS)/swe_slice_typical.lib \
               $(SLICE_VIEWS)/swe_slice_fast.lib \
               $(SLICE_VIEWS)/swe_slice.lef

top-synth:        $(TOP_RESULTS)/1_synth.odb
top-floorplan:    $(TOP_RESULTS)/2_floorplan.odb
top-global-place: $(TOP_RESULTS)/3_1_global_place.odb
top-place:        $(TOP_RESULTS)/3_place.odb

# Synthesis, the slices by their views
$(TOP_RESULTS)/1_synth.odb: $(TOP_SOURCES)
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v

# Outline, slice row, taps, grid and pins
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(PROJECT_ROOT)/flow/swe_top/floorplan.tcl \
                                $(PROJECT_ROOT)/flow/load.tcl $(PROJECT_ROOT)/flow/pins.tcl
	$(call TOP_RUN,swe_top/floorplan.tcl,2_floorplan)
	test -f $@

# Scan flops, port buffers and global placement
$(TOP_RESULTS)/3_1_global_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(PROJECT_ROOT)/flow/global_place.tcl \
                                     $(PROJECT_ROOT)/flow/scan_replace.tcl
	$(call TOP_RUN,global_place.tcl,3_1_global_place)
	test -f $@

# Repair and detailed placement
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_1_global_place.odb $(PROJECT_ROOT)/flow/detail_place.tcl
	$(call TOP_RUN,detail_place.tcl,3_place)
	test -f $@

# ==============================================================================
# Pictures
# ==============================================================================

PICTURES := $(FLOW_OUT)/pictures
KIT_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
            $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef

flow-pictures: $(PICTURES)/swe_slice_placed.png $(PICTURES)/swe_top_placed.png

$(PICTURES)/swe_slice_placed.png: $(SLICE_RESULTS)/3_place.odb $(PROJECT_ROOT)/flow/picture.py
	mkdir -p $(PICTURES)
	$(SLICE_ORFS) 3_place.odb.def
	klayout -zz -r $(PROJECT_ROOT)/flow/picture.py -rd def=$(SLICE_RESULTS)/3_place.odb.def \
	  -rd 'lefs=$(KIT_LEFS) $(KIT_LEF)/fakeram_256x64.lef $(KIT_LEF)/fakeram_256x128.lef' \
	  -rd out=$@ -rd width=700

$(PICTURES)/swe_top_placed.png: $(TOP_RESULTS)/3_place.odb $(PROJECT_ROOT)/flow/picture.py
	mkdir -p $(PICTURES)
	$(TOP_ORFS) 3_place.odb.def
	klayout -zz -r $(PROJECT_ROOT)/flow/picture.py -rd def=$(TOP_RESULTS)/3_place.odb.def \
	  -rd 'lefs=$(KIT_LEFS) $(SLICE_VIEWS)/swe_slice.lef' \
	  -rd out=$@ -rd width=2000
