# ------------------------------------------------------------------------------
# setup_eco.tcl : repeaters on the long wires of the last short setup paths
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
report_stage "held, extracted"
report_paths

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set before  [net_pins]
set locked  [lock_placed]
set masters [masters_of $locked]

# The hold stage repairs setup by sizing alone. In run T19 sign-off read
# -5.7 ps at SS from iq_first into the IQ scheduler's beat counter: the pin
# lies at x = 40 um, the scheduler at 190 to 206 um, and the pin's input
# buffer drove 150 um of wire (31 fF), of which the first gate's input saw
# about 95 ps. Each net of a path with less than SETUP_REPEATER_BOUND of
# setup slack at SS on this stage's extraction, whose driver lies more than
# REPEATER_SPAN from the middle of its loads, gets a repeater half way
# between them that drives all its loads. Nets of ports and clock nets are
# left as they are. The new cell is legalized, and the changed nets alone
# are routed again.
proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $x $y
}

# Nets first, since a new search frees the paths of the last one
set candidates {}
foreach path [find_timing_paths -scenes slow -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $::env(SETUP_REPEATER_BOUND)] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack    [get_property $path slack]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_cells -quiet -of_objects $pin] eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [lsearch -exact -index 0 $candidates [get_full_name $net]] < 0} {
      lappend candidates [list [get_full_name $net] $endpoint $slack]
    }
  }
}
puts "Nets on paths under [format %.1f $::env(SETUP_REPEATER_BOUND)] ps: [llength $candidates]"

set repeaters {}
foreach candidate $candidates {
  lassign $candidate name endpoint slack
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads  {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![llength $loads]} {
    continue
  }
  lassign [iterm_xy $driver] driver_x driver_y
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign [iterm_xy $load] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set loads_x [expr {$sum_x / [llength $loads]}]
  set loads_y [expr {$sum_y / [llength $loads]}]
  set span [expr {(abs($loads_x - $driver_x) + abs($loads_y - $driver_y)) / double($dbu)}]
  if {$span <= $::env(REPEATER_SPAN)} {
    continue
  }
  set serial 0
  while {[$block findInst repeater_$serial] ne "NULL"} {
    incr serial
  }
  set cell   repeater_$serial
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(REPEATER_MASTER)] $cell]
  $buffer setLocation [expr {round(($driver_x + $loads_x) / 2)}] [expr {round(($driver_y + $loads_y) / 2)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${cell}_net]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  puts [format "Net %s (%s to %s, setup %+.1f ps): %.1f um from its driver to its loads, %s %s half way" \
          $name [[[$driver getInst] getMaster] getName] $endpoint $slack $span $cell $::env(REPEATER_MASTER)]
  lappend repeaters $cell
}
puts "Repeaters added: [llength $repeaters]"

legalize_resized $locked $masters
foreach cell $repeaters {
  puts "$cell placed at [[$block findInst $cell] getLocation]"
}

# ==============================================================================
# Incremental routing
# ==============================================================================

set changed [changed_nets $before [net_pins]]
puts "Nets to route again: [llength $changed]"
route_stage $changed $::env(ECO_OUTPUT)

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
