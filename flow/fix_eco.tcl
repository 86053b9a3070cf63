# ------------------------------------------------------------------------------
# fix_eco.tcl : last setup and hold repair, routed incrementally
# ------------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/clock_procs.tcl
source $::env(PROJECT_ROOT)/flow/route_procs.tcl
source $::env(PROJECT_ROOT)/flow/route_retry.tcl
set ::clock_tree_built 1
load_extracted $::env(ECO_INPUT)
report_stage "routed, extracted"

# ==============================================================================
# Repair
# ==============================================================================

# Shift paths and the reset pins that are data in shift mode, as in the
# earlier stages
free_shift_paths $::env(SHIFT_DATA_RESETS)

set block  [ord::get_db_block]
set before [net_pins]
set locked [lock_placed]

# Setup repair alone crashed in the global router's callbacks (signal 11),
# which slew repair run first leaves in order, as in the ECO rounds. Buffer
# removal estimates the new net from a global route, which this session has
# not made, and is left out.
# Sign-off read a long-wire repeater's input at 470 ps against 320 after
# the second ECO round had routed the top again (run T8). This repair is the
# last, and keeps 20 % from the limits for the difference between the
# flow's extraction and sign-off's.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_buffer_removal
unset_dont_use [get_lib_cells */HB*]
set hold_before [instance_names]
repair_timing -hold -hold_margin $::env(FIX_HOLD_MARGIN)
report_hold_buffers "hold buffers by endpoint" $hold_before

# Hold repair buffers a driver, so it leaves an endpoint whose driver also
# feeds a path short of setup (RSZ-0064; the IQ valid input's registers in
# run T8). Such an endpoint gets a buffer at its own pin instead, where its
# own setup slack allows.
set pin_buffer [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
set serial 0
for {set pass 0} {$pass < 4} {incr pass} {
  set inserted 0
  # Endpoints first, since a path does not outlive a change to the netlist
  set pins [lmap path [find_timing_paths -scenes fast -path_delay min -group_path_count 200 \
                         -slack_max $::env(FIX_HOLD_MARGIN)] {get_property $path endpoint}]
  foreach pin $pins {
    set setup [find_timing_paths -scenes slow -path_delay max -to $pin]
    if {$setup eq "" || [get_property $setup slack] < 25.0} {
      continue
    }
    while {[$block findInst hold_pin_$serial] ne "NULL"} {
      incr serial
    }
    set load [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set dbu  [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $pin_buffer -load_pins $pin \
                  -location [lmap value [$load getLocation] {expr {$value / double($dbu)}}] \
                  -buffer_name hold_pin_$serial -net_name hold_pin_${serial}_net
    incr inserted
  }
  puts "Pass $pass: buffers at hold endpoints' pins $inserted"
  if {$inserted == 0} {
    break
  }
}

# New cells keep a site from their neighbours. Abutted, a buffer took the
# only access point of a lane register's scan input (DRT-1231 in run T8).
set_placement_padding -global -left 1 -right 1
detailed_placement
unlock_placed $locked
report_stage "repaired, before routing"

# ==============================================================================
# Incremental routing
# ==============================================================================

# Only the nets of new, resized or moved cells are routed again. Every other
# wire, the clock spine's and groups' too, stays as routed, so the clock
# arrivals that the earlier rounds balanced do not move.
set changed [changed_nets $before [net_pins]]
puts "Nets to route again: [llength $changed]"
route_stage $changed $::env(ECO_OUTPUT)

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
