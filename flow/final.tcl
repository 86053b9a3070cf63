# ------------------------------------------------------------------------------
# final.tcl : fill, final checks and hand-off files
# ------------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/load.tcl
set ::clock_tree_built 1
# A level with a timing ECO on its routed database starts from that stage.
set source [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "5_route"}]
load_stage $::env(RESULTS_DIR)/$source.odb $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ==============================================================================
# Fill
# ==============================================================================

# Fill cells only. The grid stays as built, so no decap is added after
# routing, where it could break spacing to the wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ==============================================================================
# Checks and reports
# ==============================================================================

check_antennas -report_file $::env(REPORTS_DIR)/6_antenna.rpt
set drc_count [llength [split [string trim [exec cat $::env(REPORTS_DIR)/5_route_drc.rpt]] "\n"]]
puts "Router report lines: $drc_count"

estimate_parasitics -placement
report_stage "final, placement parasitics"
report_clock_skew

# ==============================================================================
# Hand-off
# ==============================================================================

write_db      $::env(RESULTS_DIR)/6_final.odb
write_def     $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(RESULTS_DIR)/6_final.v
write_sdc     $::env(RESULTS_DIR)/6_final.sdc
