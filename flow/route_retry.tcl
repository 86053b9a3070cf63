# ------------------------------------------------------------------------------
# route_retry.tcl : routing of a stage's nets, with its input kept
# ------------------------------------------------------------------------------

# The fix stage of run T18 stopped in its first incremental pass on the scan
# enable pin of a queue register without access point (DRT-1231), although
# neither that register, its neighbours nor its nets had changed. Started
# again in the same session, the router lost its connectivity (DRT-0206),
# so the stage keeps its repaired database and net list, and a new session
# (route_again.tcl) moves each register that the log names two sites along
# its row and routes the kept nets with that register's nets added.
proc route_stage {names stage} {
  write_db $::env(RESULTS_DIR)/${stage}_placed.odb
  set handle [open $::env(RESULTS_DIR)/${stage}_nets.txt w]
  puts $handle [join $names \n]
  close $handle
  route_nets $names $stage
}
