# ----------------------------------------------------------------------------
# groute.tcl : top global route and repair
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
set input_db 5_cts.odb
source $::env(TOP_FLOW)/setup.tcl
set_propagated_clock [all_clocks]

# The flow's own exceptions (flow_timing.tcl).
source $::env(TOP_FLOW)/flow_timing.tcl

# ============================================================================
# Global route
# ============================================================================

# Signals run on M2 to M7, over the tiles on M6 and M7, and M8 and M9 carry
# only the supply mesh. The keep-out's obstructions on M1 to M7 are in the
# database since the floorplan.
set top_layer $::env(TOP_MAX_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-M5 0.25
# M6 and M7 carry the traffic past the keep-out over the first row of
# tiles, where they have no pins to reach. In the trial route of s2l that
# cross-section was 81.6% used at 0.25.
set_global_routing_layer_adjustment M6-$top_layer 0.10

pin_access
global_route \
  -congestion_iterations     30 \
  -congestion_report_file    $build/reports/6_congestion.rpt \
  -verbose

# Without -allow_congestion, global_route stops the stage with GRT-0116
# while any overflow is left, so the detailed router never starts on it.

# ============================================================================
# Repair with global-route parasitics
# ============================================================================

# The tree leaves the top's registers spread over 412 ps (runs/top_route.rst),
# and an unbounded setup repair at this stage ran for 20 minutes with its
# worst path unchanged at -160 ps. Both repairs are bounded, and the last
# misses are left to an ECO on the routed database.
#
# The detailed route and its extraction then cost the worst paths about
# 70 ps: run r10 read -27.5 ps (TNS -0.92 ns) here and -95.9 ps (TNS
# -17.4 ns) on its final database with the flow's extraction, on the lane
# write registers, the DMA read buffer and the AXI slave's input paths
# (runs/top_route.rst section 19). The repair therefore works to a margin
# of 60 ps.
#
# Slew and capacitance are repaired to margins of 20% and 10%: after r10's
# route, sign-off read up to 380 ps of slew at SS on logic pins against the
# limit of 320 ps (19% over) that this repair had met on the global route's
# estimate, and one gate 1% over its capacitance limit (runs/top_route.rst
# section 19).
estimate_parasitics -global_routing
repair_design_lifted -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 60 -repair_tns 10 -max_iterations 200 -verbose

# As after the tree, hold keeps 10 ps for flat timing, and the kit's delay
# cells are freed for this repair only.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -max_iterations 200 -verbose
set_dont_use $delay_cells

# In run r8 one repair buffer found no free site within the legalizer's
# default reach of 500 sites and 100 rows (DPL-0036). A buffer on a wire that
# crosses a tile can stand over the macro, up to 39 um from the nearest row,
# so the reach is that of place.tcl.
global_route -start_incremental
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_report_file $build/reports/6_congestion_repair.rpt

# Detailed placement moves the repairs' cells to free sites, some of them far
# from their wires, and the incremental route reroutes their nets. In run r7
# that left slew violations which repair_design had cleared and a wire
# buffer 54 um off its wire (runs/top_route.rst section 14), so the
# electrical repair runs once more on the new routes, and its own cells are
# legalized and routed in the same way.
estimate_parasitics -global_routing
repair_design_lifted -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_report_file $build/reports/6_congestion_repair2.rpt
estimate_parasitics -global_routing

# Those routes can send a net of the repairs round the busiest part of the
# spine. In run r12 the net from wire17721 to wire6719 (scan_head[22] to
# u_tile_5's scan_in[2]) ran beside the keep-out with 55 fF for 113 um between
# its pins, 663 ps of slew and 221 ps of wire delay, and this stage ended at
# -260.6 ps where the setup repair had left -21.8 ps (runs/top_route.rst
# section 20). Slew and setup are repaired once more on the routes as they
# now stand, setup without a margin, and the new cells are legalized and
# routed in the same way.
repair_design_lifted -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 10 -max_iterations 100 -verbose
global_route -start_incremental
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_report_file $build/reports/6_congestion_repair3.rpt
check_placement -verbose
estimate_parasitics -global_routing

set report $build/reports/6_global_route.rpt
file mkdir [file dirname $report]
report_clock_skew                                                      >  $report
report_worst_slack -max -digits 1                                      >> $report
report_tns -digits 1                                                   >> $report
report_worst_slack -min -digits 1                                      >> $report
report_checks -path_delay max -group_path_count 5 -corner slow -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -corner fast -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators               >> $report

write_db $build/6_groute.odb
