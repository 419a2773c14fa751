# ----------------------------------------------------------------------------
# place.tcl : repair and legal placement after global placement
# ----------------------------------------------------------------------------
set input_db 4_1_global.odb
source $::env(TOP_FLOW)/setup.tcl

set_max_fanout 24 [current_design]

# ============================================================================
# Repair and legal placement
# ============================================================================

# The scan enable reaches all 12,600 scan flops and clock gates, and
# repair_design spent over 40 minutes re-estimating that one net after
# every buffer it added. Its tree is built here instead, by splitting the
# loads in halves along the longer side until each group has at most 24,
# with a buffer at the middle of each group, level by level.
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap entry $loads {lindex $entry 1}]
  set ys [lmap entry $loads {lindex $entry 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_loads [lrange $sorted $half end] $limit]]
}

proc buffer_wide_net {block net limit master} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      lappend loads [list $iterm $x $y]
    }
  }
  set count 0
  set level 0
  while {[llength $loads] > $limit} {
    incr level
    set next {}
    foreach group [split_loads $loads $limit] {
      set xs [lmap entry $group {lindex $entry 1}]
      set ys [lmap entry $group {lindex $entry 2}]
      set x  [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y  [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set buffer [odb::dbInst_create $block $master "[$net getName]_tree_$count"]
      set branch [odb::dbNet_create $block "[$net getName]_branch_$count"]
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm Y] connect $branch
      [$buffer findITerm A] connect $net
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr count
    }
    set loads $next
  }
  utl::info FLW 541 "[$net getName]: $count buffers in $level levels."
}

set scan_enable_net ""
foreach iterm [[[$block findBTerm scan_enable] getNet] getITerms] {
  set scan_enable_net [[[$iterm getInst] findITerm Y] getNet]
}
unset_dont_touch [get_nets [$scan_enable_net getName]]
buffer_wide_net $block $scan_enable_net 24 [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

# The core reset is a synchronous input to every register of the core and
# the stations, so it gets the same tree from its synchronizer on the
# spine's centre line.
source $::env(TOP_FLOW)/stations.tcl
foreach net [lindex [core_reset_tree $block] 0] {
  if {[llength [$net getITerms]] > 24} {
    buffer_wide_net $block $net 24 [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  }
}

estimate_parasitics -placement
repair_design_lifted -slew_margin 10 -cap_margin 10 -verbose

# With the padding, a few dense spots of the south band (the response
# registers, the APB corner) had no free site within the default 500 sites
# and 100 rows (47 cells, DPL-0036), so cells may move further.
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {2000 400}

# ============================================================================
# Timing repair
# ============================================================================

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement -max_displacement {2000 400}
# No optimize_mirroring: from one database it flipped a different set of
# cells from run to run (26,347 to 26,351 of them, 12 orientations apart,
# with one thread as with six), and every later stage took the difference
# on. It shortened the wires by 0.8% (runs/top_route.rst section 29.5).
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
set report $build/reports/4_place.rpt
file mkdir [file dirname $report]
report_worst_slack -max -digits 1                                     > $report
report_tns -digits 1                                                 >> $report
report_worst_slack -min -digits 1                                    >> $report
report_checks -path_delay max -group_path_count 40 -format end -corner slow >> $report
report_checks -path_delay max -group_path_count 5 -corner slow \
  -fields {slew cap fanout} -digits 1                                >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area                                                   >> $report

write_db $build/4_place.odb
