# ----------------------------------------------------------------------------
# eco_route.tcl : detailed route of the ECO's database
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

route_detail 6_eco
