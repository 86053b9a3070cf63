# ------------------------------------------------------------------------------
# trunk_route.tcl : the slices' clock nets routed again on the upper layers
# ------------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/clock_procs.tcl
source $::env(PROJECT_ROOT)/flow/route_procs.tcl
source $::env(PROJECT_ROOT)/flow/route_retry.tcl
source $::env(PROJECT_ROOT)/flow/top_view.tcl
set ::clock_tree_built 1
load_stage $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb

# The nets on the slices' clock pins lose their wires and are routed again
# from TRUNK_MIN_LAYER up, ahead of the hold stage, whose slice pin and
# group trims then measure the arrivals that these wires give. Every other
# net stays as routed. No cell changes here.
trunk_layers
set nets [slice_clock_nets]
puts "Slice clock nets: [llength $nets]"
proc report_layers {title nets} {
  puts "\n==== $title"
  foreach name $nets {
    set lengths [wire_by_layer $name]
    puts [format "%-32s %s" $name [join [lmap layer [lsort [dict keys $lengths]] {
      format "%s %.1f um" $layer [dict get $lengths $layer]
    }] ", "]]
  }
}
report_layers "slice clock nets as routed" $nets

route_stage $nets $::env(ECO_OUTPUT)
report_layers "slice clock nets routed again" $nets

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
