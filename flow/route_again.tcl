# ------------------------------------------------------------------------------
# route_again.tcl : a stage's routing again, with the stopped cells' nets
# ------------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/load.tcl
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

# Their signal nets, never a clock net
foreach name $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" &&
        [lsearch -exact $names [$net getName]] < 0} {
      lappend names [$net getName]
      puts "Added [$net getName] of $name"
    }
  }
}

route_nets $names $stage
write_db $::env(RESULTS_DIR)/$stage.odb
