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
# from TRUNK_MIN_LAYER up (top_view.tcl), ahead of the hold stage, whose
# slice pin and group trims then measure the arrivals that these wires
# give. Every other net stays as routed. No cell changes here. A net left
# with more than 10 um under that layer (pin access takes a few um) stops
# the stage.
#
# route_stage (route_retry.tcl, route_procs.tcl) routes the nets without
# wires globally and then in detail. Here its global routing runs with the
# trunk layers alone, and its detailed routing with the flow's own, so
# that pin access and the repair passes, which may rip up any net at a
# marker, keep every layer.
set nets [slice_clock_nets]
puts "Slice clock nets: [llength $nets]"
report_trunk_layers "slice clock nets as routed"
rename global_route flow_global_route
proc global_route {args} {
  trunk_route_layers
  flow_global_route {*}$args
  flow_route_layers
}
route_stage $nets $::env(ECO_OUTPUT)
report_trunk_layers "slice clock nets routed again" 10

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
