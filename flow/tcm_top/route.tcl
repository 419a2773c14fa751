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

detailed_route \
  -output_drc           $build/reports/6_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose              1
report_design_area
write_db $build/6_route.odb

# The stage fails while the router leaves any violation.
set drc [open $build/reports/6_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $drc]]
close $drc
if {$violations > 0} {
  utl::error FLW 541 "Detailed route left $violations violations."
}
