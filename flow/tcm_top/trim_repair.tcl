# ----------------------------------------------------------------------------
# trim_repair.tcl : repair and route of the top after trim.tcl's edits
# ----------------------------------------------------------------------------
# Reads the edited database, times the routed nets on their extracted
# parasitics (extract.tcl, with the kit's via resistances) and the nets
# that trim.tcl changed on the placement
# estimate, repairs, and routes the changed nets, keeping every other wire.
set ::clock_tree_built 1
set input_db 6_trim_edit.odb
source $::env(TOP_FLOW)/setup.tcl
set_propagated_clock [all_clocks]

# The flow's own exceptions (flow_timing.tcl).
source $::env(TOP_FLOW)/flow_timing.tcl
source $::env(TOP_FLOW)/eco_common.tcl

set top_layer $::env(TOP_MAX_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-$top_layer 0.10

proc trim_summary {label} {
  utl::info FLW 590 [format "%s: setup %.1f ps (TNS %.2f ns, %d endpoints), hold %.1f ps at SS and %.1f ps at FF (%d endpoints)." \
    $label [worst_slack -max -corner slow] [expr {[total_negative_slack -max -corner slow] / 1000.0}] \
    [sta::endpoint_violation_count max] [worst_slack -min -corner slow] [worst_slack -min -corner fast] \
    [sta::endpoint_violation_count min]]
  utl::info FLW 591 [format "%s: %d pins over their slew limit (worst slack %.1f ps), %d over their capacitance limit." \
    $label [sta::max_slew_violation_count] [sta::max_slew_check_slack] [sta::max_capacitance_violation_count]]
}

# The placement estimate first, as the source for the nets without wires
# and for those that the repairs change; the routed nets then take their
# parasitics from extract.tcl, in a session of its own.
source $::env(TOP_FLOW)/trim_parasitics.tcl
trim::read_parasitics 6_trim_edit.odb 6_trim_edit
trim_summary "Edited, extracted"

proc net_pins {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                         [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list PIN [$bterm getName]]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}
set before [net_pins]
set before_masters [dict create]
foreach inst [$block getInsts] {
  dict set before_masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# ============================================================================
# Repairs
# ============================================================================

repair_design_lifted -slew_margin 15 -cap_margin 15
trim_summary "Slew and capacitance repaired"

# Setup first, with buffering, since the moved heads' new wires may need it.
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_iterations 500 \
  -skip_gate_cloning -skip_buffer_removal -verbose
trim_summary "Setup repaired"

# Hold at both corners to a margin of 10 ps, with the kit's delay cells
# freed for this repair only, as in eco.tcl.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -max_iterations 1000 -verbose
set_dont_use $delay_cells
trim_summary "Hold repaired"

repair_timing -setup -setup_margin 5 -repair_tns 100 -max_iterations 300 \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
trim_summary "Setup sized again"

# ============================================================================
# Placement of the changed cells
# ============================================================================

# Every cell that keeps its name and master is locked, so that only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $before_masters $name] && [dict get $before_masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set free [expr {[llength [$block getInsts]] - [llength $locked]}]
utl::info FLW 605 "[llength $locked] unchanged cells locked, $free new, resized or fixed."
detailed_placement -max_displacement {2000 400}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
trim_summary "Changed cells legalized"

# ============================================================================
# Wires of the changed nets
# ============================================================================

set after [net_pins]
set changed 0
set removed 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  incr changed
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
utl::info FLW 606 "$changed nets new or changed, wires removed from $removed of them."
global_route -end_incremental -congestion_report_file $build/reports/6_trim_repair_congestion.rpt
write_db $build/6_trim_groute.odb

# ============================================================================
# Detailed route
# ============================================================================

# In the same session as the incremental global route, since the guides
# read back from the database in a session of their own stopped the router
# with a segmentation fault (run r16, runs/top_route.rst). Every net is
# routed again along its guide, as after the ECO: given the old wires of
# the unchanged nets, this OpenROAD's router stopped with DRT-1231 (a pin
# without an access point) on a net that the repairs had not touched.
set cleared [eco::unwire_all]
utl::info FLW 633 "Wires of $cleared nets removed; every net is routed again along its guide."
route_detail 6_trim

# ============================================================================
# Check on the routed wires
# ============================================================================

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
