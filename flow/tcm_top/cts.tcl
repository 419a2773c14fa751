# ----------------------------------------------------------------------------
# cts.tcl : top clock tree, tile balance and timing repair
# ----------------------------------------------------------------------------
set input_db 4_place.odb
source $::env(TOP_FLOW)/setup.tcl

# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M4 and up, and M5 has 19.
set_wire_rc -clock -layer M5

# ============================================================================
# Lane buffers off the tree
# ============================================================================

# The tree builder would put the lane buffers on its macro tree, clocked
# well ahead of the registers that feed them. Both clock pins of each leave
# the net now and join the register tree once it is built.
set lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
    set pins [list [$inst findITerm wclk] [$inst findITerm rclk]]
    foreach pin $pins {
      $pin disconnect
    }
    lappend lane_pins $pins
  }
}

# ============================================================================
# Clock tree
# ============================================================================

# The tiles stay sinks of the tree. Left to itself the tree builder honours
# their Liberty insertion delay by holding back the register tree, which
# took 105 delay buffers and put the south band's registers 890 ps after
# the port at the slow corner. The tree is built without it, and the tiles
# are moved up the tree further below.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf               BUFx12_ASAP7_75t_R \
  -buf_list               {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -apply_ndr              none \
  -repair_clock_nets \
  -no_insertion_delay

# ============================================================================
# Lane buffers on the register tree
# ============================================================================

# Each lane buffer gets a buffer of its own beside the nearest leaf buffer,
# fed from the net that feeds the leaf buffer's driver, so it is clocked
# about one buffer ahead of that leaf's registers. Only the ungated part of
# the tree counts, found from the clock port through buffers alone.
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
utl::info FLW 531 "Ungated leaf buffers of the register tree: [llength $leaf_buffers]."

set index 0
foreach pins $lane_pins {
  lassign [[lindex $pins 0] getAvgXY] - pin_x pin_y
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
  set buffer [odb::dbInst_create $block [$leaf getMaster] lane_clock_buffer_$index]
  set net    [odb::dbNet_create $block lane_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$parent findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  $buffer setLocation {*}[$leaf getLocation]
  $buffer setPlacementStatus PLACED
  utl::info FLW 532 "[[[lindex $pins 0] getInst] getName] clocked beside [$leaf getName]\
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
read_sdc $::env(TOP_FLOW)/tcm_top.sdc
estimate_parasitics -placement

source $::env(TOP_FLOW)/flow_timing.tcl

# ============================================================================
# Register branches to one arrival
# ============================================================================

# Built alone, the tree clocked the gated registers about 130 ps after the
# free ones, and the top's registers spread from 670 to 1,081 ps at the slow
# corner (runs/top_route.rst). Each branch is brought to the gated
# registers' mean, which a lift of one or two buffer stages can reach.
source $::env(TOP_FLOW)/clock_balance.tcl
set estimate {estimate_parasitics -placement}

# Routed, the tree of run r5 clocked the registers up to y 250 um later
# than this stage's estimate, by 39 to 74 ps (means of 25 to 100 um bands),
# and those from y 275 um up earlier, by 11 to 30 ps, so that the north band
# came out about 70 ps ahead of the south band (runs/top_route.rst section
# 12). The balance counts each sink with the drift of its side of y 262 um.
# In run r6 the side of the root's child above each sink, tried first,
# counted the response registers of the south band, whose leaf hangs on the
# north half of the tree, with the north's drift, and they were clocked
# 273 ps after their neighbours at the fast corner.
set cb::drift {262.0 50.0 -20.0}
utl::info FLW 571 "Clock drift expected from routing: +50 ps below y 262 um, -20 ps above."

set split [cb::split]
utl::info FLW 572 "$split leaf buffers that also feed tree cells gave their registers a buffer of their own."
cb::spread built $estimate
set target [cb::gated_mean]
utl::info FLW 565 [format "Clock branches balanced to %.1f ps." $target]
set delay_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach pass {1 2 3} {
  cb::lift $target 25 1 $estimate
  cb::delay $target 25 30 $delay_buffer $estimate
  cb::spread "pass $pass" $estimate
}

# The port budgets count from the registers' mean arrival, which moved.
read_sdc $::env(TOP_FLOW)/tcm_top.sdc
source $::env(TOP_FLOW)/flow_timing.tcl
estimate_parasitics -placement

# ============================================================================
# Clock balance against the tiles
# ============================================================================

# Late arrival in ps of the rising clk edge at a pin, at one corner.
proc clock_arrival {pin corner} {
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner \\S+ clk \\^ \\(clock prop" [$path tag]]} {
      set arrival [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  return $arrival
}

# The top's clk registers in the south band, below the lowest tile row,
# which hold the tiles' request and return ports.
proc south_registers {} {
  set block  [ord::get_db_block]
  set bottom ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tcm_tile"} {
      set y [lindex [$inst getLocation] 1]
      if {$bottom eq "" || $y < $bottom} {
        set bottom $y
      }
    }
  }
  set registers {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isBlock] && [lindex [$inst getLocation] 1] < $bottom} {
      lappend registers $pin
    }
  }
  return $registers
}

# Arrival of the rising edge at the tile's registers after its clk pin, min
# and max, from min_clock_tree_path and max_clock_tree_path of its view.
proc tile_clock_path {corner} {
  set lib [open $::env(TOP_TILE_VIEWS)/tcm_tile_$corner.lib]
  set text [read $lib]
  close $lib
  set delays {}
  foreach side {min max} {
    set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $side]
    if {![regexp $pattern $text -> delay]} {
      utl::error FLW 533 "No $side clock tree path on clk in the tile's $corner view."
    }
    lappend delays $delay
  }
  return $delays
}

proc register_spread {registers corner} {
  set arrivals [lmap pin $registers {clock_arrival $pin $corner}]
  return [list [tcl::mathfunc::min {*}$arrivals] \
               [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
               [tcl::mathfunc::max {*}$arrivals]]
}

proc report_clock_balance {channel} {
  set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == tcm_tile" *] {get_full_name $cell}]]
  set registers [south_registers]

  # Arrivals are searched only along with the slacks.
  worst_slack -max
  foreach corner {slow fast} {
    lassign [register_spread $registers $corner] low mean high
    lassign [tile_clock_path $corner] inside_min inside_max
    puts $channel [format "Clock balance at the %s corner, late arrival of clk in ps" $corner]
    puts $channel [format "  %-12s %5s %8s %8s %8s" "" count min mean max]
    puts $channel [format "  %-12s %5d %8.1f %8.1f %8.1f" "south band" [llength $registers] $low $mean $high]
    puts $channel [format "  %-12s %5s %8.1f %8s %8.1f" "inside tile" "" $inside_min "" $inside_max]
    puts $channel [format "  %-12s %8s %10s %10s %10s" tile "clk pin" "first reg" "last reg" "mid - mean"]
    foreach tile $tiles {
      set pin   [clock_arrival [get_pins $tile/clk] $corner]
      set first [expr {$pin + $inside_min}]
      set last  [expr {$pin + $inside_max}]
      puts $channel [format "  %-12s %8.1f %10.1f %10.1f %+10.1f" $tile $pin $first $last \
        [expr {($first + $last) / 2 - $mean}]]
    }
  }
}

report_clock_balance stdout

# Built without the insertion delay, the tree clocks the tiles' registers
# about 100 ps after the south band's. Each tile's clk pin is therefore fed
# by a buffer of its own from the tree net whose arrival, plus one stage,
# comes nearest to the south band's mean less the tile's mid clock path at
# the slow corner. The walk goes up the tile's branch through buffers only.
set south_mean [lindex [register_spread [south_registers] slow] 1]
lassign [tile_clock_path slow] inside_min inside_max
set target [expr {$south_mean + [lindex $cb::drift 1] - ($inside_min + $inside_max) / 2}]

set moves {}
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "tcm_tile"} continue
  set pin     [$tile findITerm clk]
  set driver  [[$pin getNet] getFirstOutput]
  set arrival [clock_arrival [get_pins [[$driver getInst] getName]/A] slow]
  # the drift expected at the tile's clk pin once routed
  set stage   [expr {[clock_arrival [get_pins [$tile getName]/clk] slow] - $arrival + [cb::route_drift $pin]}]
  set feed    [[[$driver getInst] findITerm A] getNet]
  set best    [list [expr {abs($arrival + $stage - $target)}] ""]
  while {1} {
    set upper [$feed getFirstOutput]
    if {$upper eq "NULL" || ![string match BUF* [[[$upper getInst] getMaster] getName]]} break
    set input   [[$upper getInst] findITerm A]
    set arrival [clock_arrival [get_pins [[$upper getInst] getName]/A] slow]
    set miss    [expr {abs($arrival + $stage - $target)}]
    if {$miss >= [lindex $best 0]} break
    set best [list $miss [$input getNet]]
    set feed [$input getNet]
  }
  if {[lindex $best 1] eq ""} {
    utl::info FLW 534 "[$tile getName] stays on its leaf net."
  } else {
    lappend moves [list $pin [lindex $best 1]]
  }
}

# The netlist changes only once every branch has been measured.
set index 0
foreach move $moves {
  lassign $move pin feed
  set old    [$pin getNet]
  set driver [[$old getFirstOutput] getInst]
  set buffer [odb::dbInst_create $block [$driver getMaster] tile_clock_buffer_$index]
  set net    [odb::dbNet_create $block tile_clock_$index]
  $net setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [$pin getAvgXY] - pin_x pin_y
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 535 "[[$pin getInst] getName] clk fed from [$feed getName] by [$buffer getName]."
  if {[llength [$old getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
  }
  incr index
}

estimate_parasitics -placement
report_clock_balance stdout

# ============================================================================
# Timing repair
# ============================================================================

# In run r3 the setup repair swapped the tree's root buffer and one branch
# of its trunk to SLVT, which clocked part of the die up to 70 ps earlier
# after the branches had been balanced. The tree's buffers are kept as built
# from here on, in the later stages too. The clock gates stay free: with
# them untouchable too, the hold repair stopped with RSZ-3009 on a path into
# a gate's enable, and no gate had been swapped.
set tree_buffers {}
foreach inst [cb::tree_cells] {
  if {[cb::is_buffer $inst]} {
    $inst setDoNotTouch 1
    lappend tree_buffers $inst
  }
}
utl::info FLW 566 "[llength $tree_buffers] clock tree buffers kept as built."

# Bounded as at global route, to the worst tenth of the failing endpoints
# and 1,500 iterations.
repair_timing -setup -setup_margin 0 -repair_tns 10 -max_iterations 1500 -verbose

# As in the tile, hold is repaired with 10 ps to spare for flat timing, and
# the kit's delay cells, which the platform bars with the other xp cells,
# are freed for this repair only. In run r3 the hold repair found about
# 5,200 endpoints below the margin (mostly chain paths into SI pins and
# input ports into the load and store, AXI and gather fronts; placement
# estimates counted 3,316 below zero) and ran over 5,000 iterations with its
# worst endpoint, a chain path into an SI pin of u_retire.vc_resp_data,
# unchanged. The limit below did not stop it in the third attempt, which ran
# 5,190 iterations by the repair's own count and ended with RSZ-0064.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells

# A chain hop shares its net with the flip-flop's functional loads, and in
# r3 the hold repair buffered such nets at their driver: the landing FIFO
# bit u_return.g_landing[14].data_q[30] reached the lane buffers through
# two HB4 cells put there for the SI pin of the next flip-flop, and missed
# setup by 299 ps at global route. Each SI pin that misses the hold margin
# on a shared net first gets a delay cell of its own beside it, so that the
# repair finds the hop alone on its net.
set hop_master HB1xp67_ASAP7_75t_R
set hop_pins {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [$si getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] <= 2} {
    continue
  }
  set pin [get_pins [$inst getName]/SI]
  if {[get_property $pin slack_min] < 10} {
    lassign [$si getAvgXY] - x y
    lappend hop_pins [list $pin [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
set hops 0
foreach entry $hop_pins {
  lassign $entry pin x y
  insert_buffer -buffer_cell $hop_master -load_pins $pin -location [list $x $y] \
    -buffer_name scan_hop_$hops -net_name scan_hop_net_$hops
  incr hops
}
utl::info FLW 567 "$hops chain hops below the hold margin moved to nets of their own."
estimate_parasitics -placement

repair_timing -hold -hold_margin 10 -max_iterations 2000 -verbose
set_dont_use $delay_cells

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# The database is written ahead of the reports, so a report that stops the
# session still leaves it for inspection.
write_db $build/5_cts.odb

# ============================================================================
# Reports
# ============================================================================

set report $build/reports/5_cts.rpt
file mkdir [file dirname $report]
set channel [open $report w]
report_clock_balance $channel
close $channel
report_clock_skew                                                      >> $report
report_worst_slack -max -digits 1                                      >> $report
report_tns -digits 1                                                   >> $report
report_worst_slack -min -digits 1                                      >> $report
report_checks -path_delay max -group_path_count 10 -corner slow \
  -fields {slew cap fanout} -digits 1                        >> $report
report_checks -path_delay min -group_path_count 3 -corner fast -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators               >> $report
report_design_area
