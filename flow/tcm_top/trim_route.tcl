# ----------------------------------------------------------------------------
# trim_route.tcl : detailed route of the nets that trim.tcl changed
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
set input_db 6_trim_groute.odb
source $::env(TOP_FLOW)/setup.tcl
set_propagated_clock [all_clocks]

# The flow's own exceptions (flow_timing.tcl).
source $::env(TOP_FLOW)/flow_timing.tcl

# ============================================================================
# Detailed route
# ============================================================================

# Only the nets without wires are routed; the router keeps every other
# net's wires and repairs what the new ones break.
route_detail 6_trim

# ============================================================================
# Check on the routed wires
# ============================================================================

# The via resistances that trim.tcl set are in the database's technology,
# so this extraction sees them too.
extract_corners 6_trim
set report $build/reports/6_trim.rpt
report_worst_slack -max -digits 1                                      >  $report
report_tns -digits 1                                                   >> $report
report_worst_slack -min -digits 1                                      >> $report
report_tns -min -digits 1                                              >> $report
report_checks -path_delay max -group_path_count 5 -corner slow -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -corner fast -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -corner slow -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators               >> $report

utl::info FLW 580 [format "Routed trim, extracted: setup %.1f ps (TNS %.2f ns, %d endpoints), hold %.1f ps at SS and %.1f ps at FF (%d endpoints)." \
  [worst_slack -max -corner slow] [expr {[total_negative_slack -max -corner slow] / 1000.0}] \
  [sta::endpoint_violation_count max] [worst_slack -min -corner slow] [worst_slack -min -corner fast] \
  [sta::endpoint_violation_count min]]
utl::info FLW 586 [format "Routed trim, extracted: %d pins over their slew limit (worst slack %.1f ps), %d over their capacitance limit (worst slack %.2f fF)." \
  [sta::max_slew_violation_count] [sta::max_slew_check_slack] \
  [sta::max_capacitance_violation_count] [sta::max_capacitance_check_slack]]
