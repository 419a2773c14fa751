# ----------------------------------------------------------------------------
# eco_common.tcl : procedures of the top's ECO stages on a routed database
# ----------------------------------------------------------------------------
# Sourced by hold_fix.tcl and trim_repair.tcl. eco.tcl, eco_route.tcl,
# trim.tcl and trim_repair.tcl hold their own copies of the timing and net
# procedures, and eco_route.tcl its own loop of eco::unwire_all, written
# before this file.
namespace eval eco {}

# Worst setup at SS and hold at SS and FF with the endpoint count, and the
# slew and capacitance misses, under the message numbers given.
proc eco::summary {timing electrical label} {
  utl::info FLW $timing [format "%s: setup %.1f ps (TNS %.2f ns, %d endpoints), hold %.1f ps at SS and %.1f ps at FF (%d endpoints), in the flow's view." \
    $label [worst_slack -max -corner slow] [expr {[total_negative_slack -max -corner slow] / 1000.0}] \
    [sta::endpoint_violation_count max] [worst_slack -min -corner slow] [worst_slack -min -corner fast] \
    [sta::endpoint_violation_count min]]
  utl::info FLW $electrical [format "%s: %d pins over their slew limit (worst slack %.1f ps), %d over their capacitance limit." \
    $label [sta::max_slew_violation_count] [sta::max_slew_check_slack] [sta::max_capacitance_violation_count]]
}

# Pins of each net with their cell's master, place and orientation: a net
# that differs at the end loses its wires and is routed again.
proc eco::net_pins {} {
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

# Each cell's master, by name.
proc eco::masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalizes the new and resized cells: every cell that keeps its name and
# master is locked around the detailed placement.
proc eco::legalize {before_masters id} {
  set block [ord::get_db_block]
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
  utl::info FLW $id "[llength $locked] unchanged cells locked, $free new, resized or fixed."
  detailed_placement -max_displacement {2000 400}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Removes the wires of every net whose pins differ from the snapshot.
proc eco::unwire {before id} {
  set block [ord::get_db_block]
  set changed 0
  set removed 0
  dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    incr changed
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  utl::info FLW $id "$changed nets new or changed, wires removed from $removed of them."
}

# Worst slacks, five paths a group and the slew and capacitance misses of
# the routed database into reports/NAME.rpt.
proc eco::report_routed {name} {
  global build
  set report $build/reports/$name.rpt
  report_worst_slack -max -digits 1                                        >  $report
  report_tns -digits 1                                                     >> $report
  report_worst_slack -min -digits 1                                        >> $report
  report_tns -min -digits 1                                                >> $report
  report_checks -path_delay max -group_path_count 5 -corner slow -digits 1 >> $report
  report_checks -path_delay min -group_path_count 5 -corner fast -digits 1 >> $report
  report_checks -path_delay min -group_path_count 5 -corner slow -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -violators                 >> $report
}

# Wires of every signal net removed, so that the router takes each net
# again along its guide.
proc eco::unwire_all {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}

# Routes the nets without wires and keeps every other wire. The router can
# stop with DRT-1231 (a pin without an access point) on a net that the edit
# did not touch, once it rips that net up; every wire is then removed and
# the whole design routed again along the guides, as eco_route.tcl does.
proc eco::route_changed {name} {
  if {![catch {route_detail $name} message options]} return
  if {$message ne "DRT-1231"} {
    return -options $options $message
  }
  set cleared [eco::unwire_all]
  utl::warn FLW 632 "Detailed route to $name stopped with DRT-1231; wires of $cleared nets removed, every net routed again along its guide."
  route_detail $name
}
