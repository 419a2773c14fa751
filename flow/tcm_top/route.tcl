# ----------------------------------------------------------------------------
# route.tcl : top detailed routing
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
set input_db 6_groute.odb
source $::env(TOP_FLOW)/setup.tcl

# TOP_ROUTE_END_ITER bounds the router's iterations (its own default is 64).
set end_iter [expr {$::env(TOP_ROUTE_END_ITER) ne "" ? $::env(TOP_ROUTE_END_ITER) : 64}]
route_detail 6_route $end_iter
