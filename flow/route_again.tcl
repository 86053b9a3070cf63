# ------------------------------------------------------------------------------
# route_again.tcl : a stage's routing again, with the stopped cells moved
# ------------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/clock_procs.tcl
source $::env(PROJECT_ROOT)/flow/route_procs.tcl
set stage $::env(ECO_OUTPUT)
load_stage $::env(RESULTS_DIR)/${stage}_placed.odb
set block [ord::get_db_block]

set handle [open $::env(RESULTS_DIR)/${stage}_nets.txt]
set names [split [string trim [read $handle]] \n]
close $handle
puts "Nets of the stage: [llength $names]"

# Cells named by DRT-1231 in the earlier sessions' logs
set cells {}
foreach stem $::env(ROUTE_LOGS) {
  set handle [open [file join $::env(LOG_DIR) $stem.log]]
  foreach {line name} [regexp -all -inline -line {^\[ERROR DRT-1231\] Pin (\S+)/\S+ does not have access point} [read $handle]] {
    lappend cells $name
  }
  close $handle
}
set cells [lsort -unique $cells]
if {$cells eq ""} {
  error "no DRT-1231 stop in the logs $::env(ROUTE_LOGS)"
}

# A stopped cell's pin found no access point even with the cell's nets
# routed again (run T18), so the cell is moved two sites along its row,
# which places its pins differently against the routing tracks, and every
# net of the cell is routed again, its clock leaf net among them.
set locked [lock_placed]
set site [[lindex [$block getRows] 0] getSite]
set step [expr {2 * [$site getWidth]}]
set moved {}
foreach name $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $step}] $y
  lappend moved $inst
}
detailed_placement
unlock_placed $locked

foreach inst $moved {
  puts "Moved [$inst getName] to [$inst getLocation]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $names [$net getName]] < 0} {
      lappend names [$net getName]
      puts "Added [$net getName]"
    }
  }
}

route_nets $names $stage
write_db $::env(RESULTS_DIR)/$stage.odb
