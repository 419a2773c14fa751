# ----------------------------------------------------------------------------
# route.tcl : top detailed routing
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
set input_db 6_groute.odb
source $::env(TOP_FLOW)/setup.tcl

# The router takes its layers, M2 to the top layer, from set_routing_layers,
# and the guides of the global route from the database.
set top_layer $::env(TOP_MAX_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# TOP_ROUTE_END_ITER bounds the router's iterations (its own default is 64).
set end_iter [expr {$::env(TOP_ROUTE_END_ITER) ne "" ? $::env(TOP_ROUTE_END_ITER) : 64}]
detailed_route \
  -droute_end_iter      $end_iter \
  -output_drc           $build/reports/6_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose              1
report_design_area
write_db $build/6_route.odb

# The stage fails while the router leaves any violation, unless
# TOP_ROUTE_KEEP_DRC is 1: then the routed database goes on to the final
# stage and to sign-off, whose drc check fails on the same spots.
set violations [route_violations $build/reports/6_route_drc.rpt]
if {$violations > 0} {
  if {$::env(TOP_ROUTE_KEEP_DRC) eq "1"} {
    utl::warn FLW 542 "Detailed route left $violations violations; kept (TOP_ROUTE_KEEP_DRC=1)."
  } else {
    utl::error FLW 541 "Detailed route left $violations violations."
  }
}
