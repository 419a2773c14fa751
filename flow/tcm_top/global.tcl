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

buffer_ports -inputs
source $::env(TOP_FLOW)/port_buffers.tcl
buffer_logic_outputs [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
place_constant_outputs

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

# The core reset's trees of synthesis buffers go, and placement builds
# them again from where their loads are (place.tcl). Each removal lays bare
# the gates behind it, so it runs until no buffer is left within two gates.
set removed 0
for {set round 0} {$round < 3} {incr round} {
  lassign [core_reset_tree $block] reset_nets reset_buffers
  if {[llength $reset_buffers] == 0} {
    break
  }
  # One buffer at a time, in name order. Given the whole list, the buffers
  # were freed in an order that changed from run to run (the list followed
  # core_reset_tree's sort of net handles, which are addresses, and
  # remove_buffers may also take its own order; the two causes were not
  # separated). The database gives freed places in its instance table to
  # the instances created later (the scan_out buffers below, the repairs of
  # later stages), so the instance order, which later stages walk, changed.
  foreach name [lsort [lmap inst $reset_buffers {$inst getName}]] {
    remove_buffers $name
  }
  incr removed [llength $reset_buffers]
}
utl::info FLW 527 "Core reset: $removed synthesis buffers removed, [llength $reset_nets] nets."
hold_reset_drivers $block $reset_nets

# The placer inflates cells by their pin density by about 9%, and at a
# target only 5 points above the bands' fill (0.62) its overflow stayed at
# 0.34 for 3,000 iterations. At 13 points above the fill of the fullest
# region (the landing FIFOs, 0.49) it converged and spread the south band's
# cells over more of the band than at 20 points (0.69). At 0.70 the cells
# of s2l stood in clusters of that density with empty rows between them.
set density [expr {max(0.60, [tcl::mathfunc::max {*}[dict values $band_fill]] + 0.13)}]
utl::info FLW 523 [format "Placement density %.2f." $density]

# Timing-driven placement spent over 40 minutes in its virtual repair of
# the long spine nets and had not converged. With the stations held and the
# bands fenced, placement is driven by wire length, and timing is repaired
# once the fences are gone.
#
# Every lane buffer is written through a 16-to-1 selection from the landing
# FIFOs' heads, and the placer put all eight selections where the landing
# region meets the south band at the spine's west edge, towards the lane
# buffers. With the repair and hold buffers of the later stages that spot
# reached 70% and the detailed route of r2 left 2,897 of its 2,939
# violations in 8 x 24 um of it (runs/top_route.rst section 4). A screen
# over that corner, 20 um of the spine's width from its west edge and from
# 12 um below the south band's top to 28 um above it, lets the placer fill
# it to 35% only; in a trial placement its 8 um bins held 10 to 28% after
# global placement, against 37 to 53% without it. The screen is a partial
# blockage, which the detailed placer would take as a hard one, so it goes
# with the fences.
lassign [spine_geometry $block] screen_x0 - screen_y -
set screen_x0 [ord::dbu_to_microns $screen_x0]
set screen_y  [ord::dbu_to_microns $screen_y]
create_blockage -region [list $screen_x0 [expr {$screen_y - 12}] \
                                [expr {$screen_x0 + 20}] [expr {$screen_y + 28}]] \
                -max_density 35
# The legalizers pad every cell by a site on each side (place.tcl), and the
# global placer has to spread the cells by the same padding. Without it,
# r8's bins stood at the target density before padding, so the legalizer
# spilled the cells of full bins into the nearest free rows: the box at
# x 20 to 50 um, y 30 to 40 um held 386 cells (fill 0.18) after global
# placement and 1,592 (0.54) after legal placement, 966 more of them
# synthesis gates, and that box left 621 of the bounded route's 1,008
# violations (runs/top_route.rst, sections 15 and 18).
#
# The lane buffers stand inside the south band's fence, but the global
# placer counts as fixed, in each fenced region, only that region's own
# instances, so it took the buffers' area for free sites: in the first
# placement of run r9 the bins over the buffers held 25 to 44% cells after
# global placement, and the legalizer moved them to the rows just above,
# which then stood at 60 to 78% fill (x 5 to 60 um, y 25 to 35 um), r8's
# densest spot. The buffers join the south band's group, where the placer
# counts them. Blockages over them did not serve: the placer counts a
# blockage in every region, and the north band's free area ran out
# (GPL-0301, 110.7%).
set south_group [$block findGroup south_band]
set lane_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
    $south_group addInst $inst
    incr lane_count
  }
}
utl::info FLW 529 "Lane buffers: $lane_count counted in the south band's region."
global_placement -density $density -pad_left 1 -pad_right 1
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
release_stations $block

# ============================================================================
# Chains
# ============================================================================

source $::env(TOP_FLOW)/scan_stitch.tcl

write_db $build/4_1_global.odb
