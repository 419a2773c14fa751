# ----------------------------------------------------------------------------
# hold_fix.tcl : hold delay cells and chain-head clock feeds on the trim's route
# ----------------------------------------------------------------------------
# Reads the trim's routed database (6_trim.odb) on parasitics extracted in a
# session of their own (extract.tcl), gives the moved chain heads a clock
# driver at their place, puts delay cells in front of each endpoint whose
# hold misses in sign-off's view, legalizes the new cells, and routes only
# the changed nets, keeping every other wire. On r16 the trim's own hold
# repair read -27.3 ps at FF before its route, on the placement estimate of
# the nets it changed and on the flow's two-corner port budgets (see
# hf::measure_corrections), and placed one delay cell (RSZ-0064); sign-off
# then found 322 endpoints short at FF, worst -52.5 ps (runs/top_route.rst
# section 27).
set ::clock_tree_built 1
set input_db 6_trim.odb
source $::env(TOP_FLOW)/setup.tcl
set_propagated_clock [all_clocks]

# The flow's own exceptions (flow_timing.tcl).
source $::env(TOP_FLOW)/flow_timing.tcl
source $::env(TOP_FLOW)/trim_parasitics.tcl
source $::env(TOP_FLOW)/hold_procs.tcl
source $::env(TOP_FLOW)/eco_common.tcl

set top_layer $::env(TOP_MAX_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-$top_layer 0.10

# ============================================================================
# Chain heads' clock
# ============================================================================

# An odb edit ahead of the resizer's: the parasitics are read afresh after
# it, and the changed clock nets take the placement estimate.
set before [eco::net_pins]
set before_masters [eco::masters]
global_route -start_incremental
set head_nets [hf::feed_heads 15.0]

trim::read_parasitics 6_trim.odb 6_hold_in
foreach net $head_nets {
  est::estimate_parasitic_net [get_nets [$net getName]]
}
eco::summary 623 624 "Heads fed, extracted"

# ============================================================================
# Hold
# ============================================================================

set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
hf::measure_corrections

# The endpoints short of the margin in the flow's view, the worst first. The
# flow reads port paths' hold worse than sign-off does and register paths'
# alike, so the list takes in every endpoint that sign-off finds short;
# hf::repair_pin reads each in sign-off's view and leaves those that meet.
set ends {}
foreach end [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
               -slack_max $hf::hold_margin] {
  set pin [$end pin]
  if {[$pin is_top_level_port]} continue
  lappend ends [list [$end slack] $pin]
}
set ends [lsort -real -index 0 $ends]
utl::info FLW 625 "[llength $ends] endpoints below $hf::hold_margin ps of hold in the flow's view."

set cells 0
set met 0
set short {}
foreach entry $ends {
  set pin [lindex $entry 1]
  lassign [hf::repair_pin $pin] added hs hf su
  incr cells $added
  if {min($hs, $hf) < $hf::hold_margin} {
    lassign [hf::repair_branch $pin] added hs hf su
    incr cells $added
  }
  if {min($hs, $hf) >= $hf::hold_margin} {
    incr met
  } else {
    lappend short [list [get_full_name $pin] $hs $hf $su]
  }
}
set_dont_use $delay_cells
utl::info FLW 626 "$cells delay cells; $met of [llength $ends] endpoints meet $hf::hold_margin ps of hold at SS and FF in sign-off's view."
foreach entry [lsort -real -index 2 $short] {
  lassign $entry name hs hf su
  utl::info FLW 627 [format "Short: %s, hold %.1f ps at SS and %.1f ps at FF, setup %.1f ps at SS." $name $hs $hf $su]
}
eco::summary 623 624 "Hold repaired"

# ============================================================================
# Placement of the new cells
# ============================================================================

eco::legalize $before_masters 628
eco::summary 623 624 "New cells legalized"

# ============================================================================
# Wires of the changed nets
# ============================================================================

eco::unwire $before 629
global_route -end_incremental -congestion_report_file $build/reports/6_hold_congestion.rpt
if {[info exists ::env(TOP_HOLD_STOP)] && $::env(TOP_HOLD_STOP) eq "groute"} {
  write_db $build/6_hold_groute.odb
  utl::info FLW 630 "Stopped after the global route (TOP_HOLD_STOP=groute)."
  exit
}

# ============================================================================
# Detailed route
# ============================================================================

# In the same session as the incremental global route: only the nets
# without wires are routed, and the whole design again on DRT-1231.
eco::route_changed 6_hold

# ============================================================================
# Check on the routed wires
# ============================================================================

# Parasitics from a session of their own (extract.tcl), as the final stage
# reads them.
trim::read_parasitics 6_hold.odb 6_hold
eco::report_routed 6_hold
eco::summary 623 624 "Routed hold stage, extracted"
