# ----------------------------------------------------------------------------
# cts.tcl : tile clock tree and timing repair
# ----------------------------------------------------------------------------
set input_db 4_place.odb
source $::env(TILE_FLOW)/setup.tcl

# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M4 and M5, and M5 has 19.
set_wire_rc -clock -layer M5

# ============================================================================
# Bank macros off the tree
# ============================================================================

# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers that feed them. Their clock pins leave the net now
# and join the register tree once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_pins $pin
    $pin disconnect
  }
}

# ============================================================================
# Clock tree
# ============================================================================

# The tree builder stops with CTS-0118 on its balancing loads, whose Liberty
# cell it maps to no master with two corners loaded, so it adds none. It
# would also give the root net of each of the 121 trees (one for every
# clock gate) double spacing, which global routing then dropped net by net
# where the gather queues are dense, for 17 minutes. The clock nets keep the
# default rule.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf               BUFx12_ASAP7_75t_R \
  -buf_list               {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -apply_ndr              none \
  -repair_clock_nets

# ============================================================================
# Bank macros on the register tree
# ============================================================================

# Each macro gets a buffer of its own beside the nearest leaf buffer, fed
# from the net that feeds the leaf buffer's driver. The macro is then
# clocked about one buffer ahead of that leaf's registers, which covers
# most of the 50 ps hold of its inputs, while paths into it keep well over
# 100 ps of setup slack. A macro clock pin carries 25 fF, which on a shared
# leaf made the leaf's registers slow and late. Only the ungated part of the
# tree counts, found from the clock port through buffers alone.
set leaf_buffers {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend nets [[$inst getFirstOutput] getNet]
      foreach load [[[$inst getFirstOutput] getNet] getITerms] {
        if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
          lappend leaf_buffers $inst
          break
        }
      }
    }
  }
}
utl::info FLW 231 "Ungated leaf buffers of the register tree: [llength $leaf_buffers]."

set index 0
foreach pin $macro_pins {
  lassign [$pin getAvgXY] - pin_x pin_y
  set best ""
  foreach leaf $leaf_buffers {
    lassign [[$leaf findITerm A] getAvgXY] - x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  set leaf   [lindex $best 1]
  set parent [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
  set buffer [odb::dbInst_create $block [$leaf getMaster] macro_clock_buffer_$index]
  set net    [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$parent findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation {*}[$leaf getLocation]
  $buffer setPlacementStatus PLACED
  utl::info FLW 230 "[[$pin getInst] getName] clocked beside [$leaf getName]\
    ([format %.1f [ord::dbu_to_microns [lindex $best 0]]] um away), fed ahead of [$parent getName]."
  incr index
}

# ============================================================================
# Port budgets against the built tree
# ============================================================================

# The SDC measures the registers' mean clock arrival once the tree exists,
# so it is read again before any repair.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(TILE_FLOW)/tcm_tile.sdc
estimate_parasitics -placement

# Sign-off holds scan_enable low in the functional mode and times it into
# every SE pin and clock gate test enable at the 10 ns shift clock
# (tcm_tile_shift.sdc), while the flow leaves it free for hold repair of the
# shift paths. Its setup paths at the functional clock are therefore not
# repaired here.
set_false_path -setup -from [get_ports scan_enable]

# ============================================================================
# Timing repair
# ============================================================================

repair_timing -setup -setup_margin 0 -verbose

# Hold inside the tile reads 4 to 6 ps worse in flat timing at the top than
# alone, so hold is repaired with 10 ps to spare. Most of it is needed on
# the inputs, whose port budget counts from the registers' mean clock
# arrival with no common path credited. The platform bars the kit's delay
# cells with the other xp cells, so they are freed for this repair only,
# which then needs about half as many cells as with plain buffers.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -verbose
set_dont_use $delay_cells

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

set report $build/reports/5_cts.rpt
file mkdir [file dirname $report]
report_clock_skew                                                      >  $report
report_worst_slack -max -digits 1                                      >> $report
report_tns -digits 1                                                   >> $report
report_worst_slack -min -digits 1                                      >> $report
report_checks -path_delay max -group_path_count 10 -corner slow \
  -fields {slew cap input_pins fanout} -digits 1                        >> $report
report_checks -path_delay min -group_path_count 3 -corner fast -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators               >> $report
report_design_area

write_db $build/5_cts.odb
