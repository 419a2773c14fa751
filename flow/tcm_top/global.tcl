# ----------------------------------------------------------------------------
# global.tcl : scan flops, global placement and chains
# ----------------------------------------------------------------------------
set input_db 3_pdn.odb
source $::env(TOP_FLOW)/setup.tcl

# ============================================================================
# Scan flops and port buffers
# ============================================================================

source $::env(TOP_FLOW)/scan_swap.tcl

# Synthesis leaves one tie cell of each kind for the whole design, so every
# constant input gets its own next to it.
repair_tie_fanout [lindex [get_lib_pins */TIELOx1_ASAP7_75t_R/L] 0]
repair_tie_fanout [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_R/H] 0]

# Outputs already have the buffers that synthesis put on them.
buffer_ports -inputs

# The timing-driven placer's rebuffering stops on the scan enable net, whose
# port buffer drives every scan flop (RSZ-2008, wire step options empty).
# That net is left to repair_design after placement.
set scan_enable_net ""
foreach iterm [[[$block findBTerm scan_enable] getNet] getITerms] {
  set scan_enable_net [[[$iterm getInst] findITerm Y] getNet]
}
set_dont_touch [get_nets [$scan_enable_net getName]]

# ============================================================================
# Global placement
# ============================================================================

# A fanout limit makes repair build trees on the wide nets (scan enable,
# core reset, selects) instead of chains of load buffers. It is a flow
# setting and not part of the constraints.
set_max_fanout 24 [current_design]

# Stations are held next to their tiles and the units are fenced into the
# bands (flow/tcm_top/stations.tcl).
source $::env(TOP_FLOW)/stations.tcl
hold_stations $block

# The placer inflates cells by their pin density by about 9%, and at a
# target only 5 points above the bands' fill (0.62) its overflow stayed at
# 0.34 for 3,000 iterations. The target is set 20 points above the share of
# the band rows that the cells fill, and not under 0.70.
lassign [spine_geometry $block] west_x1 east_x0 rows_y0 rows_y1
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $rows_y0 && [$box yMax] <= $rows_y1} {
    continue
  }
  set free_area [expr {$free_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box    [$inst getBBox]
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
    if {[$master getName] eq "fakeregfile_32x46"} {
      set free_area [expr {$free_area - double([$box getDX]) * [$box getDY]}]
    }
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set density [expr {max(0.70, $cell_area / $free_area + 0.20)}]
utl::info FLW 523 [format "Bands: %.0f um2 of movable cells in %.0f um2 of rows, density %.2f." \
  [expr {$cell_area / 1e6}] [expr {$free_area / 1e6}] $density]

# Timing-driven placement spent over 40 minutes in its virtual repair of
# the long spine nets and had not converged. With the stations held and the
# bands fenced, placement is driven by wire length, and timing is repaired
# once the fences are gone.
global_placement -density $density
release_stations $block

# ============================================================================
# Chains
# ============================================================================

source $::env(TOP_FLOW)/scan_stitch.tcl

write_db $build/4_1_global.odb
