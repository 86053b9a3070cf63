# ------------------------------------------------------------------------------
# hold_eco.tcl : last repair on the extracted closing stage
# ------------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/clock_procs.tcl
source $::env(PROJECT_ROOT)/flow/route_procs.tcl
set ::clock_tree_built 1
load_extracted $::env(ECO_INPUT)
free_shift_paths $::env(SHIFT_DATA_RESETS)
report_stage "closed, extracted"
report_check_types -max_slew -max_capacitance -violators -max_count 20

set block   [ord::get_db_block]
set before  [net_pins]
set locked  [lock_placed]
set masters [masters_of $locked]

# ==============================================================================
# Wide nets
# ==============================================================================

# The closing stage routed its wide nets with their own rule on their own
# BUFx16f drivers. Both stay as they are.
set wide_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend wide_nets [$net getName]
  }
}
set wide_drivers {}
foreach net $wide_nets {
  foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"] {
    lappend wide_drivers [get_cells -of_objects $pin]
  }
}
puts "Wide nets kept: [llength $wide_nets]"
if {[llength $wide_nets] > 0} {
  set_dont_touch [get_nets $wide_nets]
  set_dont_touch $wide_drivers
}

# ==============================================================================
# Repair on routed parasitics
# ==============================================================================

# The closing stage repaired hold before its wide clock net was routed. In
# run T11 the wide chain_6_north_cross_net brought its group's clock about
# 20 ps earlier at FF, and a scan link from that group into group 5's
# mailbox read -12.7 ps of hold at sign-off against +8 ps in the stage.
# Design repair runs first, as in the earlier stages, since setup repair
# alone stopped in the global router's callbacks. Setup is repaired by
# sizing only.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(CLOSE_SETUP_MARGIN) -repair_tns 100 \
              -skip_buffering -skip_gate_cloning -skip_buffer_removal
unset_dont_use [get_lib_cells */HB*]
set hold_before [instance_names]
repair_timing -hold -hold_margin $::env(FIX_HOLD_MARGIN)
report_hold_buffers "hold buffers by endpoint" $hold_before
if {[llength $wide_nets] > 0} {
  unset_dont_touch [get_nets $wide_nets]
  unset_dont_touch $wide_drivers
}
report_stage "repaired, before routing"
report_paths

legalize_resized $locked $masters

# ==============================================================================
# Incremental routing
# ==============================================================================

set changed [changed_nets $before [net_pins]]
puts "Nets to route again: [llength $changed]"
route_nets $changed $::env(ECO_OUTPUT)

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
