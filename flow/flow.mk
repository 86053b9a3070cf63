# ------------------------------------------------------------------------------
# flow.mk : make targets for each stage of both levels
# ------------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME    ?= /opt/orfs/flow
FLOW_OUT     ?= $(PROJECT_ROOT)/build/flow
KIT_LEF      := $(FLOW_HOME)/platforms/asap7/lef

# Four threads up to placement and eight from the clock tree on, fixed so
# that runs repeat exactly
FLOW_THREADS  := 4
ROUTE_THREADS := 8

# The platform sets its own list, so ours goes on the command line. DFFHQx4
# has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         PROJECT_ROOT=$(PROJECT_ROOT) NUM_CORES=$(FLOW_THREADS) \
         'DONT_USE_CELLS=$(FLOW_DONT_USE)'

# ==============================================================================
# Stage inputs by content
# ==============================================================================

# A fresh checkout gives every file a new date, so each stage depends on a
# stamp that changes only when the content of its inputs does: its files,
# and the settings that it reads from the level's stages.mk.
STAMPS := $(FLOW_OUT)/stamps

# $(call stamp_rule,NAME,FILES,STAGES_FILE,SETTINGS)
define stamp_rule
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $(STAMPS)
	@{ sha1sum $(2) | cut -d' ' -f1; grep -E '^export +($(4)) ' $(3) || true; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

.PHONY: slice-synth slice-floorplan slice-global-place slice-scan slice-place slice-cts slice-grt
.PHONY: slice-route slice-eco slice-final slice-abstract slice-ci
.PHONY: top-synth top-floorplan top-global-place top-scan top-place top-cts top-grt top-route top-eco top-fix top-close top-trunk top-hold top-setup top-last top-final
.PHONY: flow-pictures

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

FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/load.tcl

SLICE_SOURCES := $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv $(PROJECT_ROOT)/rtl/slice/*.sv) \
                 $(PROJECT_ROOT)/constraints/swe_slice_func.sdc \
                 $(PROJECT_ROOT)/flow/swe_slice/config.mk
SLICE_STAGES  := $(PROJECT_ROOT)/flow/swe_slice/stages.mk

$(eval $(call stamp_rule,slice_synth,$(SLICE_SOURCES)))
$(eval $(call stamp_rule,slice_floorplan,$(FLOW_SCRIPTS) $(PROJECT_ROOT)/flow/swe_slice/floorplan.tcl $(PROJECT_ROOT)/flow/grid.tcl $(PROJECT_ROOT)/flow/pins.tcl,$(SLICE_STAGES),NONE))
$(eval $(call stamp_rule,slice_global_place,$(FLOW_SCRIPTS) $(PROJECT_ROOT)/flow/global_place.tcl $(PROJECT_ROOT)/flow/scan_replace.tcl,$(SLICE_STAGES),PLACE_DENSITY))
$(eval $(call stamp_rule,slice_scan,$(FLOW_SCRIPTS) $(PROJECT_ROOT)/flow/scan_stitch.tcl,$(SLICE_STAGES),SCAN_CORE_CHAINS|SCAN_RING_CHAINS))
$(eval $(call stamp_rule,slice_place,$(FLOW_SCRIPTS) $(PROJECT_ROOT)/flow/detail_place.tcl,$(SLICE_STAGES),SETUP_SLACK_MARGIN))
$(eval $(call stamp_rule,slice_cts,$(FLOW_SCRIPTS) $(PROJECT_ROOT)/flow/clock_procs.tcl $(PROJECT_ROOT)/flow/swe_slice/clock_tree.tcl,$(SLICE_STAGES),CTS_SETUP_MARGIN|HOLD_SLACK_MARGIN|MACRO_CLOCK_LEAD))
$(eval $(call stamp_rule,slice_grt,$(FLOW_SCRIPTS) $(PROJECT_ROOT)/flow/clock_procs.tcl $(PROJECT_ROOT)/flow/global_route.tcl,$(SLICE_STAGES),SETUP_SLACK_MARGIN|HOLD_SLACK_MARGIN))
$(eval $(call stamp_rule,slice_route,$(FLOW_SCRIPTS) $(PROJECT_ROOT)/flow/detail_route.tcl,$(SLICE_STAGES),NONE))
$(eval $(call stamp_rule,slice_eco,$(FLOW_SCRIPTS) $(PROJECT_ROOT)/flow/extract.tcl $(PROJECT_ROOT)/flow/clock_procs.tcl $(PROJECT_ROOT)/flow/timing_eco.tcl,$(SLICE_STAGES),SETUP_SLACK_MARGIN|ECO_HOLD_MARGIN))
$(eval $(call stamp_rule,slice_final,$(FLOW_SCRIPTS) $(PROJECT_ROOT)/flow/final.tcl $(PROJECT_ROOT)/flow/gds_stable.py,$(SLICE_STAGES),NONE))

slice-synth:        $(SLICE_RESULTS)/1_synth.odb
slice-floorplan:    $(SLICE_RESULTS)/2_floorplan.odb
slice-global-place: $(SLICE_RESULTS)/3_1_global_place.odb
slice-scan:         $(SLICE_RESULTS)/3_2_scan.odb
slice-place:        $(SLICE_RESULTS)/3_place.odb
slice-cts:          $(SLICE_RESULTS)/4_cts.odb
slice-grt:          $(SLICE_RESULTS)/5_1_grt.odb
slice-route:        $(SLICE_RESULTS)/5_route.odb
slice-eco:          $(SLICE_RESULTS)/5_2_eco.odb
slice-final:        $(SLICE_OUT)/final.odb

# Synthesis. The platform's own rules do not see every source here, so its
# results are cleared first. Its rule for the netlist names the SDC as a
# second target, so under a job server it starts Yosys twice on the same
# files and the netlist can differ from run to run. Synthesis therefore runs
# as one job.
$(SLICE_RESULTS)/1_synth.odb: $(STAMPS)/slice_synth.sha
	$(SLICE_ORFS) clean_synth
	$(SLICE_ORFS) -j 1 synth
	cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_synth.v

# Outline, macros, keep-outs, taps, grid and pins
$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb $(STAMPS)/slice_floorplan.sha
	$(call SLICE_RUN,swe_slice/floorplan.tcl,2_floorplan)
	test -f $@

# Scan flops, port buffers and global placement
$(SLICE_RESULTS)/3_1_global_place.odb: $(SLICE_RESULTS)/2_floorplan.odb $(STAMPS)/slice_global_place.sha
	$(call SLICE_RUN,global_place.tcl,3_1_global_place)
	test -f $@

# Scan chains by location
$(SLICE_RESULTS)/3_2_scan.odb: $(SLICE_RESULTS)/3_1_global_place.odb $(STAMPS)/slice_scan.sha
	$(call SLICE_RUN,scan_stitch.tcl,3_2_scan)
	test -f $@

# Repair and detailed placement
$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/3_2_scan.odb $(STAMPS)/slice_place.sha
	$(call SLICE_RUN,detail_place.tcl,3_place)
	test -f $@

# Clock trees and repair, global and detailed routing, fill and GDS
$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(STAMPS)/slice_cts.sha
	$(call SLICE_RUN,swe_slice/clock_tree.tcl,4_cts) NUM_CORES=$(ROUTE_THREADS)
	test -f $@

$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb $(STAMPS)/slice_grt.sha
	$(call SLICE_RUN,global_route.tcl,5_1_grt) NUM_CORES=$(ROUTE_THREADS)
	test -f $@

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_1_grt.odb $(STAMPS)/slice_route.sha
	$(call SLICE_RUN,detail_route.tcl,5_route) NUM_CORES=$(ROUTE_THREADS)
	test -f $@

# Timing repair on the extracted routed slice, routed again where it changed
$(SLICE_RESULTS)/5_2_eco.odb: $(SLICE_RESULTS)/5_route.odb $(STAMPS)/slice_eco.sha
	$(call SLICE_RUN,extract.tcl,5_2_extract) NUM_CORES=$(ROUTE_THREADS) ECO_INPUT=5_route
	$(call SLICE_RUN,timing_eco.tcl,5_2_eco) NUM_CORES=$(ROUTE_THREADS) ECO_INPUT=5_route ECO_OUTPUT=5_2_eco
	test -f $@

$(SLICE_OUT)/final.odb: $(SLICE_RESULTS)/5_2_eco.odb $(STAMPS)/slice_final.sha
	$(call SLICE_RUN,final.tcl,6_final) NUM_CORES=$(ROUTE_THREADS) FINAL_SOURCE=5_2_eco
	$(SLICE_ORFS) do-gds
	klayout -zz -r $(PROJECT_ROOT)/flow/gds_stable.py -rd gds=$(SLICE_RESULTS)/6_final.gds
	cp $(SLICE_RESULTS)/6_final.odb $(SLICE_OUT)/final.odb
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_OUT)/final.gds

# CI: through global placement, failing on an unconstrained endpoint, an SDC
# name that matches nothing, an illegal macro or an unconnected supply
slice-ci: $(SLICE_RESULTS)/3_2_scan.odb
	$(call SLICE_RUN,check_placed.tcl,3_2_check) CHECK_ODB=3_2_scan.odb

# Views for the top, one corner a session, from the routed slice. CI takes
# them from the placement.
SLICE_VIEW_ODB ?= 6_final.odb

slice-abstract: $(SLICE_VIEWS)/swe_slice_slow.lib $(SLICE_VIEWS)/swe_slice_typical.lib \
                $(SLICE_VIEWS)/swe_slice_fast.lib

$(eval $(call stamp_rule,slice_abstract,$(FLOW_SCRIPTS) $(PROJECT_ROOT)/flow/abstract.tcl,$(SLICE_STAGES),NONE))

$(SLICE_VIEWS)/swe_slice_%.lib: $(SLICE_RESULTS)/$(SLICE_VIEW_ODB) $(STAMPS)/slice_abstract.sha
	$(call SLICE_RUN,abstract.tcl,4_abstract_$*) \
	  FLOW_CORNERS=$* SLICE_VIEWS=$(SLICE_VIEWS) ABSTRACT_ODB=$(SLICE_VIEW_ODB)
	test -f $@

$(SLICE_VIEWS)/swe_slice.lef: $(SLICE_VIEWS)/swe_slice_slow.lib

# The slice's port registers and their mean clock arrival at SS and FF, as
# the project's port skew check finds them, on the view step's extraction.
# The top's hold stage trims its north groups against these figures.
SLICE_PORTS := $(SLICE_VIEWS)/ports

$(SLICE_PORTS)/swe_slice_%.tsv: $(SLICE_VIEWS)/swe_slice_slow.lib $(SLICE_VIEWS)/swe_slice_fast.lib \
                                $(PROJECT_ROOT)/scripts/port_skew.tcl
	mkdir -p $(SLICE_PORTS)/parasitics
	ln -sfn ../../swe_slice_$(if $(filter SS,$*),slow,fast).spef $(SLICE_PORTS)/parasitics/$*.spef
	cd $(PROJECT_ROOT) && LEVEL=swe_slice CORNER=$* ODB=$(SLICE_RESULTS)/$(SLICE_VIEW_ODB) OUT=$(SLICE_PORTS) \
	  PARASITICS=$(SLICE_PORTS)/parasitics ESTIMATE=0 FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -exit scripts/port_skew.tcl
	test -f $@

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
TOP_STAGES  := $(PROJECT_ROOT)/flow/swe_top/stages.mk

$(eval $(call stamp_rule,top_synth,$(TOP_SOURCES)))
$(eval $(call stamp_rule,top_floorplan,$(FLOW_SCRIPTS) $(PROJECT_ROOT)/flow/swe_top/floorplan.tcl $(PROJECT_ROOT)/flow/grid.tcl $(PROJECT_ROOT)/flow/pins.tcl,$(TOP_STAGES),NONE))
$(eval $(call stamp_rule,top_global_place,$(FLOW_SCRIPTS) $(PROJECT_ROOT)/flow/global_place.tcl $(PROJECT_ROOT)/flow/scan_replace.tcl,$(TOP_STAGES),PLACE_DENSITY))
$(eval $(call stamp_rule,top_scan,$(FLOW_SCRIPTS) $(PROJECT_ROOT)/flow/scan_stitch.tcl,$(TOP_STAGES),SCAN_CORE_CHAINS|SCAN_RING_CHAINS))
$(eval $(call stamp_rule,top_place,$(FLOW_SCRIPTS) $(PROJECT_ROOT)/flow/detail_place.tcl,$(TOP_STAGES),SETUP_SLACK_MARGIN))
$(eval $(call stamp_rule,top_cts,$(FLOW_SCRIPTS) $(PROJECT_ROOT)/flow/clock_procs.tcl $(PROJECT_ROOT)/flow/swe_top/clock_tree.tcl $(SLICE_VIEWS)/swe_slice_insertion_slow.txt $(SLICE_VIEWS)/swe_slice_insertion_fast.txt,$(TOP_STAGES),SETUP_SLACK_MARGIN|HOLD_SLACK_MARGIN|SHIFT_DATA_RESETS))
$(eval $(call stamp_rule,top_grt,$(FLOW_SCRIPTS) $(PROJECT_ROOT)/flow/clock_procs.tcl $(PROJECT_ROOT)/flow/global_route.tcl,$(TOP_STAGES),SETUP_SLACK_MARGIN|HOLD_SLACK_MARGIN|HOLD_PROTECTS_SETUP|SHIFT_DATA_RESETS))
$(eval $(call stamp_rule,top_route,$(FLOW_SCRIPTS) $(PROJECT_ROOT)/flow/detail_route.tcl,$(TOP_STAGES),NONE))
$(eval $(call stamp_rule,top_eco,$(FLOW_SCRIPTS) $(PROJECT_ROOT)/flow/extract.tcl $(PROJECT_ROOT)/flow/clock_procs.tcl $(PROJECT_ROOT)/flow/timing_eco.tcl,$(TOP_STAGES),SETUP_SLACK_MARGIN|ECO_HOLD_MARGIN|CLOCK_GROUP_ECO|SHIFT_DATA_RESETS))
$(eval $(call stamp_rule,top_fix,$(FLOW_SCRIPTS) $(PROJECT_ROOT)/flow/extract.tcl $(PROJECT_ROOT)/flow/clock_procs.tcl $(PROJECT_ROOT)/flow/route_procs.tcl $(PROJECT_ROOT)/flow/route_retry.tcl $(PROJECT_ROOT)/flow/route_again.tcl $(PROJECT_ROOT)/flow/fix_eco.tcl,$(TOP_STAGES),SETUP_SLACK_MARGIN|FIX_HOLD_MARGIN|SHIFT_DATA_RESETS))
$(eval $(call stamp_rule,top_close,$(FLOW_SCRIPTS) $(PROJECT_ROOT)/flow/extract.tcl $(PROJECT_ROOT)/flow/clock_procs.tcl $(PROJECT_ROOT)/flow/route_procs.tcl $(PROJECT_ROOT)/flow/route_retry.tcl $(PROJECT_ROOT)/flow/route_again.tcl $(PROJECT_ROOT)/flow/close_eco.tcl,$(TOP_STAGES),SETUP_SLACK_MARGIN|FIX_HOLD_MARGIN|LANE_CLOCK_TRIM|CLOSE_SETUP_MARGIN|CROSSING_HOLD_MARGIN|SHIFT_DATA_RESETS))
$(eval $(call stamp_rule,top_trunk,$(FLOW_SCRIPTS) $(PROJECT_ROOT)/flow/clock_procs.tcl $(PROJECT_ROOT)/flow/route_procs.tcl $(PROJECT_ROOT)/flow/route_retry.tcl $(PROJECT_ROOT)/flow/route_again.tcl $(PROJECT_ROOT)/flow/top_view.tcl $(PROJECT_ROOT)/flow/trunk_route.tcl,$(TOP_STAGES),TRUNK_MIN_LAYER))
$(eval $(call stamp_rule,top_hold,$(FLOW_SCRIPTS) $(PROJECT_ROOT)/flow/extract.tcl $(PROJECT_ROOT)/flow/clock_procs.tcl $(PROJECT_ROOT)/flow/route_procs.tcl $(PROJECT_ROOT)/flow/route_retry.tcl $(PROJECT_ROOT)/flow/route_again.tcl $(PROJECT_ROOT)/flow/top_view.tcl $(PROJECT_ROOT)/flow/hold_eco.tcl $(SLICE_PORTS)/swe_slice_SS.tsv $(SLICE_PORTS)/swe_slice_FF.tsv,$(TOP_STAGES),FIX_HOLD_MARGIN|SLICE_PIN_TRIM|BOUNDARY_CLOCK_TRIM|PORT_CLOCK_TRIM|HOLD_RECOVERY_SETUP|HOLD_RECOVERY_MARGIN|CROSSING_HOLD_MARGIN|HOLD_SETUP_MARGIN|SHIFT_DATA_RESETS|TRUNK_MIN_LAYER))
# The slice's port figures are made here on first use, ahead of their hash.
$(STAMPS)/top_hold.sha: | $(SLICE_PORTS)/swe_slice_SS.tsv $(SLICE_PORTS)/swe_slice_FF.tsv

$(eval $(call stamp_rule,top_setup,$(FLOW_SCRIPTS) $(PROJECT_ROOT)/flow/extract.tcl $(PROJECT_ROOT)/flow/clock_procs.tcl $(PROJECT_ROOT)/flow/route_procs.tcl $(PROJECT_ROOT)/flow/route_retry.tcl $(PROJECT_ROOT)/flow/route_again.tcl $(PROJECT_ROOT)/flow/top_view.tcl $(PROJECT_ROOT)/flow/setup_eco.tcl,$(TOP_STAGES),SETUP_REPEATER_BOUND|REPEATER_SPAN|REPEATER_MASTER|SHIFT_DATA_RESETS|TRUNK_MIN_LAYER))
$(eval $(call stamp_rule,top_last,$(FLOW_SCRIPTS) $(PROJECT_ROOT)/flow/extract.tcl $(PROJECT_ROOT)/flow/clock_procs.tcl $(PROJECT_ROOT)/flow/route_procs.tcl $(PROJECT_ROOT)/flow/route_retry.tcl $(PROJECT_ROOT)/flow/route_again.tcl $(PROJECT_ROOT)/flow/top_view.tcl $(PROJECT_ROOT)/flow/last_hold.tcl,$(TOP_STAGES),FIX_HOLD_MARGIN|INPUT_HOLD_MARGIN|CROSSING_HOLD_MARGIN|HOLD_SETUP_MARGIN|SHIFT_DATA_RESETS|TRUNK_MIN_LAYER))
$(eval $(call stamp_rule,top_final,$(FLOW_SCRIPTS) $(PROJECT_ROOT)/flow/final.tcl $(PROJECT_ROOT)/flow/gds_stable.py $(SLICE_OUT)/final.gds,$(TOP_STAGES),NONE))

top-synth:        $(TOP_RESULTS)/1_synth.odb
top-floorplan:    $(TOP_RESULTS)/2_floorplan.odb
top-global-place: $(TOP_RESULTS)/3_1_global_place.odb
top-scan:         $(TOP_RESULTS)/3_2_scan.odb
top-place:        $(TOP_RESULTS)/3_place.odb
top-cts:          $(TOP_RESULTS)/4_cts.odb
top-grt:          $(TOP_RESULTS)/5_1_grt.odb
top-route:        $(TOP_RESULTS)/5_route.odb
top-eco:          $(TOP_RESULTS)/5_2_eco.odb
top-fix:          $(TOP_RESULTS)/5_3_fix.odb
top-close:        $(TOP_RESULTS)/5_4_close.odb
top-trunk:        $(TOP_RESULTS)/5_4_trunk.odb
top-hold:         $(TOP_RESULTS)/5_5_hold.odb
top-setup:        $(TOP_RESULTS)/5_6_setup.odb
top-last:         $(TOP_RESULTS)/5_8_hold.odb
top-final:        $(TOP_OUT)/final.odb

# Synthesis, the slices by their views
$(TOP_RESULTS)/1_synth.odb: $(STAMPS)/top_synth.sha
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) -j 1 synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v

# Outline, slice row, taps, grid and pins
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(STAMPS)/top_floorplan.sha
	$(call TOP_RUN,swe_top/floorplan.tcl,2_floorplan)
	test -f $@

# Scan flops, port buffers and global placement
$(TOP_RESULTS)/3_1_global_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(STAMPS)/top_global_place.sha
	$(call TOP_RUN,global_place.tcl,3_1_global_place)
	test -f $@

# Scan chains by location
$(TOP_RESULTS)/3_2_scan.odb: $(TOP_RESULTS)/3_1_global_place.odb $(STAMPS)/top_scan.sha
	$(call TOP_RUN,scan_stitch.tcl,3_2_scan)
	test -f $@

# Repair and detailed placement
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_2_scan.odb $(STAMPS)/top_place.sha
	$(call TOP_RUN,detail_place.tcl,3_place)
	test -f $@

# Clock tree and repair, global and detailed routing, fill and GDS
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(STAMPS)/top_cts.sha
	$(call TOP_RUN,swe_top/clock_tree.tcl,4_cts) NUM_CORES=$(ROUTE_THREADS)
	test -f $@

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(STAMPS)/top_grt.sha
	$(call TOP_RUN,global_route.tcl,5_1_grt) NUM_CORES=$(ROUTE_THREADS)
	test -f $@

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(STAMPS)/top_route.sha
	$(call TOP_RUN,detail_route.tcl,5_route) NUM_CORES=$(ROUTE_THREADS)
	test -f $@

# Clock groups and timing repaired on the extracted routed top, which is
# routed again in full. Each full routing moves setup and hold by up to
# 50 ps (run T8), so the last repair routes again only the nets of the cells
# that it changed.
$(TOP_RESULTS)/5_2_eco.odb: $(TOP_RESULTS)/5_route.odb $(STAMPS)/top_eco.sha
	$(call TOP_RUN,extract.tcl,5_2_extract) NUM_CORES=$(ROUTE_THREADS) ECO_INPUT=5_route
	$(call TOP_RUN,timing_eco.tcl,5_2_eco) NUM_CORES=$(ROUTE_THREADS) ECO_INPUT=5_route ECO_OUTPUT=5_2_eco
	test -f $@

# A stage stopped by a pin without access point (DRT-1231) is routed again
# from its kept database in new sessions, twice at most, each with the nets
# of every cell that the logs so far name (flow/route_retry.tcl).
ROUTE_AGAIN = { $(call TOP_RUN,route_again.tcl,$(1)_again) NUM_CORES=$(ROUTE_THREADS) ECO_OUTPUT=$(1) \
                  'ROUTE_LOGS=$(1)' || \
                $(call TOP_RUN,route_again.tcl,$(1)_again2) NUM_CORES=$(ROUTE_THREADS) ECO_OUTPUT=$(1) \
                  'ROUTE_LOGS=$(1) $(1)_again'; }

$(TOP_RESULTS)/5_3_fix.odb: $(TOP_RESULTS)/5_2_eco.odb $(STAMPS)/top_fix.sha
	$(call TOP_RUN,extract.tcl,5_3_extract) NUM_CORES=$(ROUTE_THREADS) ECO_INPUT=5_2_eco
	$(call TOP_RUN,fix_eco.tcl,5_3_fix) NUM_CORES=$(ROUTE_THREADS) ECO_INPUT=5_2_eco ECO_OUTPUT=5_3_fix || \
	  $(call ROUTE_AGAIN,5_3_fix)
	test -f $@

$(TOP_RESULTS)/5_4_close.odb: $(TOP_RESULTS)/5_3_fix.odb $(STAMPS)/top_close.sha
	$(call TOP_RUN,extract.tcl,5_4_extract) NUM_CORES=$(ROUTE_THREADS) ECO_INPUT=5_3_fix
	$(call TOP_RUN,close_eco.tcl,5_4_close) NUM_CORES=$(ROUTE_THREADS) ECO_INPUT=5_3_fix ECO_OUTPUT=5_4_close || \
	  $(call ROUTE_AGAIN,5_4_close)
	test -f $@

# The nets on the slices' clock pins routed again on the upper layers, ahead
# of the hold stage's trims (run T21)
$(TOP_RESULTS)/5_4_trunk.odb: $(TOP_RESULTS)/5_4_close.odb $(STAMPS)/top_trunk.sha
	$(call TOP_RUN,trunk_route.tcl,5_4_trunk) NUM_CORES=$(ROUTE_THREADS) ECO_INPUT=5_4_close ECO_OUTPUT=5_4_trunk || \
	  $(call ROUTE_AGAIN,5_4_trunk)
	test -f $@

# The closing stage's wide clock net moves its group's arrival once routed,
# so hold is repaired once more on the extracted result (run T11).
$(TOP_RESULTS)/5_5_hold.odb: $(TOP_RESULTS)/5_4_trunk.odb $(STAMPS)/top_hold.sha
	$(call TOP_RUN,extract.tcl,5_5_extract) NUM_CORES=$(ROUTE_THREADS) ECO_INPUT=5_4_trunk
	$(call TOP_RUN,hold_eco.tcl,5_5_hold) NUM_CORES=$(ROUTE_THREADS) ECO_INPUT=5_4_trunk ECO_OUTPUT=5_5_hold \
	  SLICE_PORTS=$(SLICE_PORTS) || \
	  $(call ROUTE_AGAIN,5_5_hold)
	test -f $@

# Repeaters on the long wires of the paths still short of setup (run T19)
$(TOP_RESULTS)/5_6_setup.odb: $(TOP_RESULTS)/5_5_hold.odb $(STAMPS)/top_setup.sha
	$(call TOP_RUN,extract.tcl,5_6_extract) NUM_CORES=$(ROUTE_THREADS) ECO_INPUT=5_5_hold
	$(call TOP_RUN,setup_eco.tcl,5_6_setup) NUM_CORES=$(ROUTE_THREADS) ECO_INPUT=5_5_hold ECO_OUTPUT=5_6_setup || \
	  $(call ROUTE_AGAIN,5_6_setup)
	test -f $@

# Hold repaired after the last routing, in two rounds, each on the routed
# and extracted result of the one before (run T21)
$(TOP_RESULTS)/5_7_hold.odb: $(TOP_RESULTS)/5_6_setup.odb $(STAMPS)/top_last.sha
	$(call TOP_RUN,extract.tcl,5_7_extract) NUM_CORES=$(ROUTE_THREADS) ECO_INPUT=5_6_setup
	$(call TOP_RUN,last_hold.tcl,5_7_hold) NUM_CORES=$(ROUTE_THREADS) ECO_INPUT=5_6_setup ECO_OUTPUT=5_7_hold || \
	  $(call ROUTE_AGAIN,5_7_hold)
	test -f $@

$(TOP_RESULTS)/5_8_hold.odb: $(TOP_RESULTS)/5_7_hold.odb $(STAMPS)/top_last.sha
	$(call TOP_RUN,extract.tcl,5_8_extract) NUM_CORES=$(ROUTE_THREADS) ECO_INPUT=5_7_hold
	$(call TOP_RUN,last_hold.tcl,5_8_hold) NUM_CORES=$(ROUTE_THREADS) ECO_INPUT=5_7_hold ECO_OUTPUT=5_8_hold || \
	  $(call ROUTE_AGAIN,5_8_hold)
	test -f $@

$(TOP_OUT)/final.odb: $(TOP_RESULTS)/5_8_hold.odb $(STAMPS)/top_final.sha
	$(call TOP_RUN,final.tcl,6_final) NUM_CORES=$(ROUTE_THREADS) FINAL_SOURCE=5_8_hold
	$(TOP_ORFS) do-gds ADDITIONAL_GDS=$(SLICE_OUT)/final.gds
	klayout -zz -r $(PROJECT_ROOT)/flow/gds_stable.py -rd gds=$(TOP_RESULTS)/6_final.gds
	cp $(TOP_RESULTS)/6_final.odb $(TOP_OUT)/final.odb
	cp $(TOP_RESULTS)/6_final.gds $(TOP_OUT)/final.gds

# ==============================================================================
# Pictures
# ==============================================================================

PICTURES := $(FLOW_OUT)/pictures
KIT_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
            $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef

flow-pictures: $(PICTURES)/swe_slice_placed.png $(PICTURES)/swe_top_placed.png \
               $(PICTURES)/swe_slice_routed.png $(PICTURES)/swe_top_routed.png \
               $(PICTURES)/swe_top_layout.png

# Routed levels from their GDS, routing layers only
KIT_LYP := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp

$(PICTURES)/swe_slice_routed.png: $(SLICE_OUT)/final.odb $(PROJECT_ROOT)/flow/picture_routed.py
	mkdir -p $(PICTURES)
	klayout -zz -r $(PROJECT_ROOT)/flow/picture_routed.py -rd gds=$(SLICE_OUT)/final.gds \
	  -rd lyp=$(KIT_LYP) -rd out=$@ -rd width=690 -rd height=1000

$(PICTURES)/swe_top_routed.png: $(TOP_OUT)/final.odb $(PROJECT_ROOT)/flow/picture_routed.py
	mkdir -p $(PICTURES)
	klayout -zz -r $(PROJECT_ROOT)/flow/picture_routed.py -rd gds=$(TOP_OUT)/final.gds \
	  -rd lyp=$(KIT_LYP) -rd out=$@ -rd width=2200 -rd height=400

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

# Final top with the slices' outlines and their macros, the top's own cells
# without fill, the channels and the regions
$(PICTURES)/swe_top_layout.png: $(TOP_OUT)/final.odb $(SLICE_OUT)/final.odb $(PROJECT_ROOT)/flow/picture.py
	mkdir -p $(PICTURES)
	$(TOP_ORFS) 6_final.odb.def
	$(SLICE_ORFS) 6_final.odb.def
	klayout -zz -r $(PROJECT_ROOT)/flow/picture.py -rd def=$(TOP_RESULTS)/6_final.odb.def \
	  -rd 'lefs=$(KIT_LEFS) $(SLICE_VIEWS)/swe_slice.lef' \
	  -rd inner=$(SLICE_RESULTS)/6_final.odb.def \
	  -rd 'inner_lefs=$(KIT_LEFS) $(KIT_LEF)/fakeram_256x64.lef $(KIT_LEF)/fakeram_256x128.lef' \
	  -rd out=$@ -rd width=1400
