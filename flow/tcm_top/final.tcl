# ----------------------------------------------------------------------------
# final.tcl : top fill, final database, netlist and parasitics
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
set input_db $::env(TOP_FINAL_DB).odb
source $::env(TOP_FLOW)/setup.tcl
set_propagated_clock [all_clocks]

# The flow's own exceptions (flow_timing.tcl).
source $::env(TOP_FLOW)/flow_timing.tcl

# ============================================================================
# Fill
# ============================================================================

# Plain fill only: decap cells placed after routing can break spacing to
# the wires.
set fill_cells {}
foreach flavour {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
check_placement -verbose

# global_connect passes over dont-touch instances, and the tree stage keeps
# its clock buffers dont-touch through the repairs (cts.tcl): in r3's first
# final database 7,380 supply pins of 3,690 tree buffers were on no net,
# which sign-off's grid check found. Nothing is repaired from here on.
set kept 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr kept
  }
}
utl::info FLW 568 "$kept dont-touch instances released before the supply connection."
global_connect

# ============================================================================
# Database, DEF and netlist
# ============================================================================

# Both are written before extraction, which drops the router's patches.
write_db  $build/7_final.odb
write_def $build/7_final.def

# The netlist leaves out the cells that have no Liberty view (taps, fill).
# The tiles and lane buffers are blocks and stay.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "BLOCK" && [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/final.v

# ============================================================================
# Parasitics
# ============================================================================

extract_corners 7_final

# ============================================================================
# Reports
# ============================================================================

set report $build/reports/7_final.rpt
file mkdir [file dirname $report]
report_clock_skew                                                      >  $report
report_worst_slack -max -digits 1                                      >> $report
report_tns -digits 1                                                   >> $report
report_worst_slack -min -digits 1                                      >> $report
report_tns -min -digits 1                                              >> $report
report_checks -path_delay max -group_path_count 10 -corner slow \
  -fields {slew cap fanout} -digits 1                        >> $report
report_checks -path_delay min -group_path_count 5 -corner fast -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -corner slow -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators   >> $report
report_design_area
