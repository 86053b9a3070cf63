# ------------------------------------------------------------------------------
# last_hold.tcl : hold repair after the last routing, one round a session
# ------------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/clock_procs.tcl
source $::env(PROJECT_ROOT)/flow/route_procs.tcl
source $::env(PROJECT_ROOT)/flow/route_retry.tcl
source $::env(PROJECT_ROOT)/flow/top_view.tcl
set ::clock_tree_built 1
hold_view_sdc $::env(ECO_OUTPUT)
load_extracted $::env(ECO_INPUT)
report_trunk_layers "slice clock nets"
free_shift_paths $::env(SHIFT_DATA_RESETS)
report_stage "routed, extracted"
report_paths

# In run T21 the hold stage repaired the path from res_ready to +10.0 ps at
# FF before its routing, and the setup stage read -0.7 ps after it (-2.0 ps
# at sign-off), with no stage left to repair it. Each round here reads the
# routed, extracted result of the stage before, repairs hold on it in both
# modes' paths (the hold view above), and routes again only the nets of the
# cells that it adds or changes. A round that finds nothing under its
# margins changes nothing and routes nothing.

set block   [ord::get_db_block]
set before  [net_pins]
set locked  [lock_placed]
set masters [masters_of $locked]

# ==============================================================================
# Margins
# ==============================================================================

# An endpoint's hold target at FF is FIX_HOLD_MARGIN, with more for two
# kinds of path that sign-off or flat timing read worse than this session:
# - Flat timing reads the input reference of the SDC from every register
#   of the block, the slices' registers among them, where sign-off and this
#   session read it from the top's registers alone. In run T21 it read each
#   path from an input port 8.7 ps worse than sign-off (res_ready into
#   u_fit.u_res_out.port_head: -2.0 ps at sign-off, -10.7 ps flat; all 14
#   endpoints under zero in flat timing start at res_ready, iq_data or
#   scan_in[8]). An endpoint whose worst hold path starts at an input port
#   gets INPUT_HOLD_MARGIN more.
# - A register that captures a slice output gets CROSSING_HOLD_MARGIN more,
#   as in the closing and hold stages.
set crossing_set [crossing_registers]
set bound [expr {$::env(FIX_HOLD_MARGIN) + $::env(INPUT_HOLD_MARGIN) + $::env(CROSSING_HOLD_MARGIN)}]

# The cells keep setup slack at SS on the paths that they lengthen: the
# hold stage's setup margin, raised by the distance between this session's
# input reference and sign-off's at SS. The stock hold repair took setup
# slack under zero here: on T21's setup stage it put a third HB4 (107.7 ps
# at SS) on a path from iq_data into lane 6 that had 99.4 ps of setup.
set setup_shift [reference_shift]
set setup_floor [expr {$::env(HOLD_SETUP_MARGIN) + $setup_shift}]
puts [format "Setup slack kept at SS: %.1f ps" $setup_floor]

# Endpoints first, since a path does not outlive a change to the netlist
set candidates {}
set unrepairable {}
foreach path [find_timing_paths -scenes fast -path_delay min -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $bound] {
  set endpoint [get_property $path endpoint]
  set slack    [get_property $path slack]
  set origin   [get_property $path startpoint]
  set start    [get_full_name $origin]
  set cell     [get_cells -quiet -of_objects $endpoint]
  if {$cell eq ""} {
    lappend unrepairable [format "%s %+.1f ps (an output port)" [get_full_name $endpoint] $slack]
    continue
  }
  set inst   [sta::sta_to_db_inst $cell]
  set target $::env(FIX_HOLD_MARGIN)
  set kinds  {}
  if {[get_property $origin is_port]} {
    set target [expr {$target + $::env(INPUT_HOLD_MARGIN)}]
    lappend kinds "input"
  }
  if {[dict exists $crossing_set [$inst getName]]} {
    set target [expr {$target + $::env(CROSSING_HOLD_MARGIN)}]
    lappend kinds "crossing"
  }
  if {$slack < $target} {
    lappend candidates [list [$inst getName] [get_property $endpoint lib_pin_name] $slack $target $start $kinds]
  }
}
puts "Endpoints under their hold targets at FF: [llength $candidates]"

# ==============================================================================
# Repair
# ==============================================================================

# Each endpoint under its target gets a hold cell of its own before its pin
# (hold_cell), so that no other endpoint's path changes.
set added {}
foreach candidate $candidates {
  lassign $candidate name pin slack target start kinds
  set now [pin_hold_slack $name $pin]
  if {$now >= $target} {
    continue
  }
  set iterm  [[$block findInst $name] findITerm $pin]
  set result [hold_cell $iterm hold_last $target $setup_floor]
  if {$result eq ""} {
    lappend unrepairable [format "%s/%s %+.1f ps from %s (setup at SS under %.1f ps with the smallest cell)" \
                            $name $pin $now $start $setup_floor]
    continue
  }
  lassign $result cell master after
  set setup [pin_setup_slack $name $pin]
  puts [format "Hold at %s/%s from %s%s: %+.1f ps, target %.1f; %s %s before it, %+.1f ps, setup %s" \
          $name $pin $start [expr {[llength $kinds] ? " ([join $kinds ", "])" : ""}] $now $target \
          $cell $master $after [expr {$setup >= 1e9 ? "untimed" : [format "%+.1f ps" $setup]}]]
  lappend added $cell
}
puts "Hold cells added: [llength $added]"
puts "Endpoints left under their targets: [llength $unrepairable]"
foreach line $unrepairable {
  puts "  $line"
}
report_stage "repaired, before routing"
report_paths

# ==============================================================================
# Incremental routing
# ==============================================================================

set changed [changed_nets $before [net_pins]]
puts "Nets changed by the repair: [llength $changed]"
if {[llength $changed] == 0} {
  unlock_placed $locked
  puts "Nothing under the margins: the round routes nothing"
} else {
  legalize_resized $locked $masters
  set changed [changed_nets $before [net_pins]]
  puts "Nets to route again: [llength $changed]"
  route_stage $changed $::env(ECO_OUTPUT)
}

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
