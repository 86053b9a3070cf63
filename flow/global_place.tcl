# ------------------------------------------------------------------------------
# global_place.tcl : scan flops, port buffers and global placement
# ------------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/load.tcl
load_stage $::env(RESULTS_DIR)/2_floorplan.odb $::env(SDC_FILE)

source $::env(PROJECT_ROOT)/flow/scan_replace.tcl

# Synthesis buffers and ties
remove_buffers
repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# The test ports are constant under case analysis, so buffer_ports and the
# placer's repair would leave them alone, scan_en with some 6,000 loads. The
# case is lifted for this stage, which times nothing through them.
set test_ports [get_ports -quiet {scan_en scan_mode}]
unset_case_analysis $test_ports

buffer_ports -inputs -outputs

global_placement -timing_driven -routability_driven \
                 -density $::env(PLACE_DENSITY) \
                 -pad_left 1 -pad_right 1

# New buffers to the supplies
global_connect

estimate_parasitics -placement
report_stage "global placement"

write_db $::env(RESULTS_DIR)/3_1_global_place.odb
