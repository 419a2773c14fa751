# ----------------------------------------------------------------------------
# trim.tcl : targeted repairs of the routed top after its ECO route
# ----------------------------------------------------------------------------
# The ECO (eco.tcl, eco_route.tcl) repairs on the route's parasitics and then
# routes every net again, so its outcome moves with the router. This stage
# starts from that routed database, times it on parasitics extracted with
# the via resistances of the kit's setRC.tcl (extract.tcl), and mends the
# structures that the misses of run r15e came from (runs/top_route.rst
# section 25). trim_repair.tcl then repairs and routes only the nets that
# changed; every other wire stays as it is.
set ::clock_tree_built 1
set input_db 6_eco.odb
source $::env(TOP_FLOW)/setup.tcl
set_propagated_clock [all_clocks]

# The flow's own exceptions (flow_timing.tcl).
source $::env(TOP_FLOW)/flow_timing.tcl
source $::env(TOP_FLOW)/clock_balance.tcl

set top_layer $::env(TOP_MAX_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-$top_layer 0.10

namespace eval trim {
  # Port registers may sit this far from the mean clock arrival at either
  # corner, in ps. The specification allows 5% of the period (55.6 ps); the
  # rest is left for the route of the changed nets.
  variable port_window 38.0
  # A clock cell is fed only from a net with a pin within this many um.
  variable radius 40.0
  # Each net takes at most this many new loads.
  variable limit 2
  variable moved {}
  variable serial 0
}

# ============================================================================
# Parasitics
# ============================================================================

source $::env(TOP_FLOW)/trim_parasitics.tcl
trim::read_parasitics 6_eco.odb 6_trim_in

proc trim::summary {label} {
  utl::info FLW 590 [format "%s: setup %.1f ps (TNS %.2f ns, %d endpoints), hold %.1f ps at SS and %.1f ps at FF (%d endpoints)." \
    $label [worst_slack -max -corner slow] [expr {[total_negative_slack -max -corner slow] / 1000.0}] \
    [sta::endpoint_violation_count max] [worst_slack -min -corner slow] [worst_slack -min -corner fast] \
    [sta::endpoint_violation_count min]]
  utl::info FLW 591 [format "%s: %d pins over their slew limit (worst slack %.1f ps), %d over their capacitance limit." \
    $label [sta::max_slew_violation_count] [sta::max_slew_check_slack] [sta::max_capacitance_violation_count]]
}
trim::summary "Routed, extracted"

# ============================================================================
# Snapshot
# ============================================================================

# Pins of each net, with their cell's master, place and orientation: a net
# that differs at the end loses its wires and is routed again.
proc trim::net_pins {} {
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
set before [trim::net_pins]
set before_masters [dict create]
foreach inst [$block getInsts] {
  dict set before_masters [$inst getName] [[$inst getMaster] getName]
}

# The fill of the final stage is not in this database, so every row site
# that the route left free is free here.
global_route -start_incremental

# ============================================================================
# Clock arrivals
# ============================================================================

# Mid arrival (between early and late) of the rising clk edge at an
# instance pin, in ps, at each corner: {slow S fast F}, or "".
proc trim::arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "" || $pin eq "NULL"} {
    return ""
  }
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk]} {
    return ""
  }
  set result {}
  foreach corner {slow fast} {
    if {![dict exists $found clk $corner]} {
      return ""
    }
    dict set result $corner [expr {[dict get $found clk $corner] * 1e12}]
  }
  return $result
}

# Mean arrival of the clk registers at each corner, as the SDC's port
# budgets count it (the macros left out).
proc trim::means {} {
  sta::worst_slack_cmd max
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set sums {slow 0.0 fast 0.0}
  set count 0
  dict for {pin corners} [dict get $all clk] {
    foreach corner {slow fast} {
      dict set sums $corner [expr {[dict get $sums $corner] + [dict get $corners $corner] * 1e12}]
    }
    incr count
  }
  return [dict map {corner sum} $sums { expr {$sum / $count} }]
}

# The registers on port paths: endpoints of paths from the inputs and
# startpoints of paths to the outputs, clocked by clk, as instances.
proc trim::port_registers {} {
  set found {}
  # scan_enable and test_mode are held in sign-off's functional mode.
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {scan_enable test_mode}} {
      lappend inputs $port
    }
  }
  foreach end [sta::find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {![[$end pin] is_top_level_port]} {
      lappend found [[$end pin] instance]
    }
  }
  foreach end [sta::find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                 -endpoint_path_count 1] {
    set start [sta::get_property $end startpoint]
    if {![$start is_top_level_port]} {
      lappend found [$start instance]
    }
  }
  set registers {}
  # In name order, not the handles' address order, which changes between runs.
  foreach name [lsort -unique [lmap inst $found {[sta::sta_to_db_inst $inst] getName}]] {
    set db [[ord::get_db_block] findInst $name]
    # Clock gates are no sinks of the tree and count in no mean.
    if {[[$db getMaster] isSequential] && ![[$db getMaster] isBlock] && ![cb::is_gate $db] &&
        [$db findITerm CLK] ne "NULL"} {
      lappend registers $db
    }
  }
  return $registers
}

# Deviation from the mean of a register's clock pin: {slow S fast F}.
proc trim::deviation {inst means} {
  set at [arrival [$inst findITerm CLK]]
  if {$at eq ""} {
    return ""
  }
  return [dict map {corner time} $at { expr {$time - [dict get $means $corner]} }]
}

# Worst absolute deviation of a list of {slow S fast F} after a shift.
proc trim::cost {deviations shift} {
  set worst 0.0
  foreach deviation $deviations {
    foreach corner {slow fast} {
      set value [expr {abs([dict get $deviation $corner] + [dict get $shift $corner])}]
      if {$value > $worst} {
        set worst $value
      }
    }
  }
  return $worst
}

# ============================================================================
# Clock branches of the port registers and the long clock nets
# ============================================================================

# The unit that a register's clock is moved by: the clock gate above it if
# it is gated, else the buffer that drives its clock pin.
proc trim::unit_of {register} {
  set net [[$register findITerm CLK] getNet]
  set unit ""
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[cb::is_gate $inst]} {
      return $inst
    }
    if {![cb::is_buffer $inst]} break
    if {$unit eq ""} {
      set unit $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return $unit
}

# The clock cells that feed a net, up to the port: a unit may not be fed
# from a net below itself.
proc trim::feeds_below {unit} {
  set below {}
  foreach net [cb::below $unit] {
    dict set below [$net getName] 1
  }
  return $below
}

# The clock pins of the ungated tree's nets with their places: {net x y iterm}.
proc trim::tree_pins {ungated} {
  set pins {}
  foreach net $ungated {
    foreach load [cb::loads $net] {
      lassign [cb::xy $load] x y
      lappend pins [list $net $x $y $load]
    }
  }
  return $pins
}

# The ungated net, near a unit's clock input, that brings the given
# deviations nearest to zero at both corners: {cost net shift distance}, net
# "" if none is better than the unit's own feed.
proc trim::best_feed {unit deviations pins} {
  variable radius
  variable limit
  variable taken
  set input [cb::clock_input $unit]
  set here  [arrival $input]
  set none  [list [cost $deviations {slow 0.0 fast 0.0}] "" "" ""]
  if {$here eq ""} {
    return $none
  }
  lassign [cb::xy $input] x y
  set below [feeds_below $unit]
  set current [$input getNet]
  # The pin of each net nearest to the unit marks the arrival there.
  set near [dict create]
  foreach pin $pins {
    lassign $pin net px py load
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance > $radius || $net eq $current} continue
    set name [$net getName]
    if {[dict exists $below $name]} continue
    if {[info exists taken($name)] && $taken($name) >= $limit} continue
    if {![dict exists $near $name] || $distance < [lindex [dict get $near $name] 0]} {
      dict set near $name [list $distance $load $net]
    }
  }
  set best $none
  dict for {name found} $near {
    lassign $found distance load net
    set there [arrival $load]
    if {$there eq ""} continue
    set shift [dict map {corner time} $there { expr {$time - [dict get $here $corner]} }]
    set value [cost $deviations $shift]
    if {$value < [lindex $best 0]} {
      set best [list $value $net $shift $distance]
    }
  }
  return $best
}

# Clears dont-touch on a cell and on the nets of its pins, so that it can be
# disconnected or removed; returns the nets that were dont-touch.
proc trim::release {inst} {
  set held {}
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  return $held
}

# Removes the buffers that a move left without a load, up the chain, as
# cb::prune does; the tree's buffers are dont-touch (cts.tcl).
proc trim::prune {net} {
  while {$net ne "NULL" && [llength [cb::loads $net]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![cb::is_buffer [$driver getInst]]} return
    set inst  [$driver getInst]
    set upper [[$inst findITerm A] getNet]
    set held [release $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {[lsearch -exact $held $upper] >= 0} {
      $upper setDoNotTouch 1
    }
    set net $upper
  }
}

proc trim::feed {unit net} {
  variable taken
  variable moved
  set input [cb::clock_input $unit]
  set old [$input getNet]
  release $unit
  $net setDoNotTouch 0
  $input disconnect
  $input connect $net
  $unit setDoNotTouch 1
  $net setDoNotTouch 1
  incr taken([$net getName])
  lappend moved [$unit getName]
  return $old
}

# The units to move: those of the port registers outside the window at
# either corner, and every clock cell on a clock net with a pin over the
# slew limit, which the tree's own net repair left as long wires (r15e:
# 10 of the 11 slew misses). Each unit is judged on the port registers
# below it, or on all its registers where it has no port register.
proc trim::mend_clock {} {
  variable port_window
  variable taken
  array unset taken
  set means [means]
  utl::info FLW 592 [format "Mean clk arrival %.1f ps at SS, %.1f ps at FF." \
    [dict get $means slow] [dict get $means fast]]

  set units [dict create]
  set ports {}
  set over 0
  foreach register [port_registers] {
    set deviation [deviation $register $means]
    if {$deviation eq ""} continue
    dict set ports [$register getName] $deviation
    if {[cost [list $deviation] {slow 0.0 fast 0.0}] > $port_window} {
      incr over
      set unit [unit_of $register]
      if {$unit ne ""} {
        dict set units [$unit getName] {}
      }
    }
  }
  # Each such unit is judged on all the port registers below it.
  dict for {name -} $units {
    set deviations {}
    foreach sink [cb::sinks [[ord::get_db_block] findInst $name]] {
      set sink_name [[$sink getInst] getName]
      if {[dict exists $ports $sink_name]} {
        lappend deviations [dict get $ports $sink_name]
      }
    }
    dict set units $name $deviations
  }
  utl::info FLW 593 "[dict size $ports] port registers, $over outside +-$port_window ps of the mean; [dict size $units] clock cells above them."

  # Clock nets of the ungated tree with a pin over the slew limit.
  set ungated [cb::ungated_nets]
  set report [file join $::build reports 6_trim_slew.rpt]
  report_check_types -max_slew -violators > $report
  set channel [open $report]
  set long {}
  foreach line [split [read $channel] \n] {
    if {![regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [lindex [split $name /] end]]
    if {$iterm eq "NULL" || [cb::clock_input $inst] ne $iterm || [lsearch -exact $ungated [$iterm getNet]] < 0} continue
    lappend long [$iterm getNet]
  }
  close $channel
  # In name order, not the handles' address order, which changes between runs.
  set long [lmap name [lsort -unique [lmap net $long {$net getName}]] {[ord::get_db_block] findNet $name}]
  foreach net $long {
    utl::info FLW 594 "Clock net [$net getName] has a pin over the slew limit; its cells are fed anew."
    foreach load [cb::loads $net] {
      set inst [$load getInst]
      # A repair buffer on the long net passes its own loads on.
      set cells [list $inst]
      if {[string match wire* [$inst getName]]} {
        set cells [lmap l [cb::loads [[$inst getFirstOutput] getNet]] { $l getInst }]
      }
      foreach cell $cells {
        if {[dict exists $units [$cell getName]]} continue
        set deviations {}
        foreach sink [cb::sinks $cell] {
          set name [[$sink getInst] getName]
          if {[dict exists $ports $name]} {
            lappend deviations [dict get $ports $name]
          }
        }
        if {![llength $deviations]} {
          foreach sink [cb::sinks $cell] {
            if {[[[$sink getInst] getMaster] isSequential] && ![[[$sink getInst] getMaster] isBlock]} {
              set deviation [deviation [$sink getInst] $means]
              if {$deviation ne ""} {
                lappend deviations $deviation
              }
            }
          }
        }
        # A lane buffer's clock buffer has no register: it moves with the
        # leaf buffer beside it (cts.tcl), by the same shift.
        dict set units [$cell getName] $deviations
      }
    }
  }

  set pins [tree_pins $ungated]
  set olds {}
  set followers {}
  set left [dict create]
  # A unit below or above one already moved keeps its feed: the move
  # carried it along, or it carried the moved one.
  set shifted [dict create]
  set fed {}
  dict for {name deviations} $units {
    set unit [[ord::get_db_block] findInst $name]
    if {$unit eq "NULL"} continue
    if {![llength $deviations]} {
      lappend followers $unit
      continue
    }
    set input_net [[cb::clock_input $unit] getNet]
    set nested [dict exists $shifted [$input_net getName]]
    foreach net [cb::below $unit] {
      foreach other $fed {
        if {[[cb::clock_input $other] getNet] eq $net} {
          set nested 1
        }
      }
    }
    if {$nested} {
      utl::info FLW 607 "Clock cell $name moved with a cell above or below it."
      continue
    }
    lassign [best_feed $unit $deviations $pins] value net shift distance
    set now [cost $deviations {slow 0.0 fast 0.0}]
    if {$net eq "" || $value > $now - 5.0} {
      utl::info FLW 595 [format "Clock cell %s (%d registers, %.1f ps off the mean) keeps its feed." $name [llength $deviations] $now]
      continue
    }
    set old [feed $unit $net]
    lappend olds [$old getName]
    lappend fed $unit
    foreach below [cb::below $unit] {
      dict set shifted [$below getName] 1
    }
    if {![dict exists $left [$old getName]]} {
      dict set left [$old getName] $unit
    }
    utl::info FLW 596 [format "Clock cell %s (%d registers, %.1f ps off the mean) fed from %s (%.1f um away): %+.1f ps at SS, %+.1f at FF, %.1f ps off." \
      $name [llength $deviations] $now [$net getName] $distance [dict get $shift slow] [dict get $shift fast] $value]
  }
  # Cells without registers (the lane buffers' clock buffers) take the new
  # feed of a cell that left their net, so that they keep their place
  # beside it in the tree (cts.tcl).
  foreach unit $followers {
    set current [[cb::clock_input $unit] getNet]
    if {![dict exists $left [$current getName]]} {
      utl::info FLW 597 "Clock cell [$unit getName] has no moved partner and keeps its feed."
      continue
    }
    set partner [dict get $left [$current getName]]
    set net [[cb::clock_input $partner] getNet]
    lappend olds [[feed $unit $net] getName]
    utl::info FLW 598 "Clock cell [$unit getName] fed from [$net getName] with [$partner getName]."
  }
  # A net that an earlier prune removed is no longer found.
  foreach name [lsort -unique $olds] {
    set old [[ord::get_db_block] findNet $name]
    if {$old ne "NULL"} {
      prune $old
    }
  }
}

trim::mend_clock
trim::summary "Clock branches fed anew"

# ============================================================================
# Tile chain heads part of the way up
# ============================================================================

# Each scan_head register stood at its tile's scan_in pin (stations.tcl),
# so that the port wire from the south edge to the two upper tile rows ran
# the whole way within the port's budget: scan_in[24], 616 um, missed setup
# by 96.9 ps in r15e's sign-off, while the head's own wire to the tile had
# over 600 ps to spare. Those heads move to a point part of the way along
# the wire, with their input buffer and the port wire's buffers; the design
# repair below buffers the head's new wire to its tile.
namespace eval trim {
  # Heads whose tile pin is further than this from their port, in um.
  variable head_reach 300.0
  # The share of the way from the port to the tile pin at which a head stands.
  variable head_share 0.45
}

proc trim::move_heads {} {
  variable head_reach
  variable head_share
  variable moved
  set block [ord::get_db_block]
  set count 0
  # The heads are listed first, since the loop removes other cells.
  set heads {}
  foreach inst [$block getInsts] {
    if {[regexp {^scan_head\\?\[([0-9]+)\\?\]} [$inst getName] -> chain]} {
      lappend heads [list $inst $chain]
    }
  }
  foreach head $heads {
    lassign $head inst chain
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
      utl::error FLW 599 "No port scan_in\[$chain\] for [$inst getName]."
    }
    lassign [$bterm getFirstPinLocation] - port_x port_y
    # The head's tile end: the load of its QN output.
    set loads [cb::loads [[$inst findITerm QN] getNet]]
    if {[llength $loads] != 1} continue
    lassign [[lindex $loads 0] getAvgXY] - tile_x tile_y
    set reach [ord::dbu_to_microns [expr {abs($tile_y - $port_y) + abs($tile_x - $port_x)}]]
    if {$reach <= $head_reach} continue
    # The buffers from the head's D pin back to the port, the input buffer
    # (nearest the head) first.
    set chain_buffers {}
    set net [[$inst findITerm D] getNet]
    while {[llength [$net getBTerms]] == 0} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 600 "The D input of [$inst getName] is not buffered from its port."
      }
      lappend chain_buffers [$driver getInst]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    set port_net $net
    set input [lindex $chain_buffers 0]
    # The head and its input buffer stand at the new point, and the wire
    # buffers are spread evenly along the way from the port to it, the one
    # nearest the port first. No cell is removed.
    set x [lindex [$inst getLocation] 0]
    set y [expr {int($port_y + $head_share * ($tile_y - $port_y))}]
    foreach cell [list $inst $input] {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      lappend moved [$cell getName]
    }
    set wires [lreverse [lrange $chain_buffers 1 end]]
    set steps [expr {[llength $wires] + 1}]
    set index 0
    foreach buffer $wires {
      incr index
      set bx [expr {int($port_x + ($x - $port_x) * $index / double($steps))}]
      set by [expr {int($port_y + ($y - $port_y) * $index / double($steps))}]
      $buffer setLocation $bx $by
      $buffer setPlacementStatus PLACED
      lappend moved [$buffer getName]
    }
    utl::info FLW 601 [format "%s (%.0f um from its port) moved to y %.1f um with %s; its %d wire buffers spread along the way." \
      [$inst getName] $reach [ord::dbu_to_microns $y] [$input getName] [llength $wires]]
    incr count
  }
  return $count
}
utl::info FLW 602 "[trim::move_heads] tile chain heads moved."

# A moved head takes its clock from the ungated leaf net near its new place
# whose own registers sit nearest the mean arrival at both corners; its old
# leaf net, at the tile row, would otherwise reach it over hundreds of um.
proc trim::feed_heads {} {
  variable radius
  set block [ord::get_db_block]
  set means [means]
  set leaves {}
  foreach net [cb::ungated_nets] {
    set registers {}
    foreach load [cb::loads $net] {
      set inst [$load getInst]
      if {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "CLK" &&
          [[$inst getMaster] isSequential] && ![cb::is_gate $inst] &&
          ![string match scan_head* [$inst getName]]} {
        lappend registers $load
      }
    }
    if {[llength $registers]} {
      lappend leaves [list $net $registers]
    }
  }
  set count 0
  foreach name $::trim::moved {
    if {![string match scan_head* $name]} continue
    set head [$block findInst $name]
    set clock [$head findITerm CLK]
    lassign [cb::xy $clock] x y
    # Registers of the leaf within the radius, at the head's new place.
    set best ""
    foreach leaf $leaves {
      lassign $leaf net registers
      set near 0
      set deviations {}
      foreach load $registers {
        lassign [cb::xy $load] px py
        if {abs($px - $x) + abs($py - $y) <= $radius} {
          set near 1
        }
      }
      if {!$near} continue
      foreach load [lrange $registers 0 7] {
        set deviation [deviation [$load getInst] $means]
        if {$deviation ne ""} {
          lappend deviations $deviation
        }
      }
      if {![llength $deviations]} continue
      set value [cost $deviations {slow 0.0 fast 0.0}]
      if {$best eq "" || $value < [lindex $best 0]} {
        set best [list $value $net]
      }
    }
    if {$best eq ""} {
      utl::error FLW 611 "No ungated leaf net within $radius um of $name."
    }
    lassign $best value net
    set old [$clock getNet]
    release $head
    $old setDoNotTouch 0
    $net setDoNotTouch 0
    $clock disconnect
    $clock connect $net
    utl::info FLW 612 [format "%s clocked from %s, whose registers sit within %.1f ps of the mean." $name [$net getName] $value]
    incr count
  }
  return $count
}
utl::info FLW 613 "[trim::feed_heads] moved heads take a clock net at their new place."
trim::summary "Heads moved"

# ============================================================================
# Delay cells that setup cannot afford
# ============================================================================

# The hold repairs put delay cells on shared paths. Where a path misses
# setup through a delay cell whose output has more hold slack at both
# corners than the cell's largest delay, the cell becomes a plain buffer. On r15e five HB4
# cells stood between u_apb_regs.transfer_select and core_read_data, with
# 106 to 244 ps of hold slack, on a path that missed setup by 2.4 ps.
namespace eval trim {
  variable hold_spare 130.0
}

# A delay cell becomes the kit's smallest plain buffer in place: no net
# changes, so no cell or net is removed in this session.
proc trim::shrink_cell {inst} {
  release $inst
  replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
  return [string match BUFx2_* [[$inst getMaster] getName]]
}

proc trim::spare_delay_cells {} {
  variable hold_spare
  set removed 0
  # Paths are read afresh in each round, since a removal frees their pins;
  # each round takes the delay cell with the most hold slack on each path.
  for {set round 0} {$round < 6} {incr round} {
    # The paths' delay cells are read out first: a later timing query can
    # free the path objects.
    set paths {}
    foreach end [sta::find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max 0] {
      set cells {}
      foreach pin [[$end path] pins] {
        if {[$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ne "NULL" && [string match HB* [[$inst getMaster] getName]]} {
          lappend cells [$inst getName]
        }
      }
      lappend paths [list [expr {[$end slack] * 1e12}] [lsort -unique $cells]]
    }
    set picks [dict create]
    foreach path $paths {
      lassign $path setup cells
      set best ""
      foreach name $cells {
        set slack [get_property [sta::find_pin "$name/Y"] slack_min]
        if {$slack > $hold_spare && ($best eq "" || $slack > [lindex $best 1])} {
          set best [list $name $slack $setup]
        }
      }
      if {$best ne "" && ![dict exists $picks [lindex $best 0]]} {
        dict set picks [lindex $best 0] [lrange $best 1 2]
      }
    }
    if {![dict size $picks]} break
    dict for {name found} $picks {
      lassign $found slack setup
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL"} continue
      set master [[$inst getMaster] getName]
      if {[shrink_cell $inst]} {
        utl::info FLW 603 [format "Delay cell %s (%s) made a BUFx2: %.1f ps of hold slack, on a path %.1f ps short of setup." \
          $name $master $slack [expr {-$setup}]]
        incr removed
      }
    }
  }
  return $removed
}
utl::info FLW 604 "[trim::spare_delay_cells] delay cells on setup paths made plain buffers."
trim::summary "Heads moved, delay cells removed"

# ============================================================================
# Placement of the moved cells
# ============================================================================

# Every cell but the moved heads and their buffers is locked.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[lsearch -exact $trim::moved [$inst getName]] >= 0} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
utl::info FLW 605 "[llength $locked] cells locked, [expr {[llength [$block getInsts]] - [llength $locked]}] moved or fixed."
detailed_placement -max_displacement {2000 400}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ============================================================================
# Wires of the changed nets
# ============================================================================

# A net whose pins, masters or places changed loses its wires and takes a
# new global route. The repairs run in a session of their own
# (trim_repair.tcl): after this session's netlist edits the resizer stops
# on its parasitics state (EST-0104).
set after [trim::net_pins]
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
global_route -end_incremental -congestion_report_file $build/reports/6_trim_congestion.rpt
write_db $build/6_trim_edit.odb
