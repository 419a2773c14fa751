# ----------------------------------------------------------------------------
# eco_route.tcl : detailed route of the nets that the ECO changed
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
set input_db 6_eco_groute.odb
source $::env(TOP_FLOW)/setup.tcl

# Given the unchanged nets' wires, the router still routed every net along
# its guide over the old wires (1.9 million violations at 40% of its first
# iteration on r4's ECO) and ended in a segmentation fault. So every signal
# wire is removed, and the whole design is routed again along the guides of
# the incremental global route.
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
utl::info FLW 589 "Wires of $removed nets removed."

set top_layer $::env(TOP_MAX_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_route \
  -output_drc           $build/reports/6_eco_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose              1
report_design_area
write_db $build/6_eco.odb

set violations [route_violations $build/reports/6_eco_drc.rpt]
if {$violations > 0} {
  if {$::env(TOP_ROUTE_KEEP_DRC) eq "1"} {
    utl::warn FLW 586 "ECO route left $violations violations; kept (TOP_ROUTE_KEEP_DRC=1)."
  } else {
    utl::error FLW 587 "ECO route left $violations violations."
  }
}
