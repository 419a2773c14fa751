# ----------------------------------------------------------------------------
# hold_procs.tcl : procedures of the hold stage (hold_fix.tcl)
# ----------------------------------------------------------------------------
namespace eval hf {
  # Hold slack to reach at both corners, and setup slack at SS that a delay
  # cell may not go below, in ps, in sign-off's view (hf::slacks).
  variable hold_margin 4.0
  variable setup_margin 8.0
  # A pin takes a delay cell only with this much setup slack at SS.
  variable room 20.0
  # Delay cells from the least delay to the most, and the most in series.
  variable ladder {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  variable chain 3
  variable serial 0
  variable corrections {slow 0.0 fast 0.0}
}

# Port budgets count from the register whose clock arrives nearest the mean
# (at_mean_arrival in the SDC). Sign-off times one corner a session and so
# takes the nearest register at that corner; with both corners loaded, the
# SDC takes the register nearest at both, whose arrival at SS lay 16.5 ps
# and at FF 10.4 ps before the mean on the trim's route. Paths from ports
# are read here with the corner's own reference, in ps: sign-off's launch
# is later by the correction, so its hold slack is larger and its setup
# slack smaller by as much.
proc hf::measure_corrections {} {
  variable corrections
  lassign [::clock_arrival::measure clk] name pins means
  set chosen ""
  foreach key [array names ::clock_arrival::chosen clk,*] {
    set chosen $::clock_arrival::chosen($key)
  }
  if {$chosen eq ""} { utl::error FLW 620 "No reference register for clk in the SDC." }
  set corrections {}
  dict for {corner mean} $means {
    set best ""
    set off 1.0
    dict for {pin times} $pins {
      set o [expr {abs([dict get $times $corner] - $mean)}]
      if {$o < $off} { set off $o; set best $pin }
    }
    set correction [expr {([dict get $pins $best $corner] - [dict get $pins $chosen $corner]) * 1e12}]
    dict set corrections $corner $correction
    utl::info FLW 621 [format "Port paths at %s: sign-off's reference %s arrives %.1f ps after the flow's %s." \
      $corner [sta::get_full_name $best] $correction [sta::get_full_name $chosen]]
  }
}

# Sign-off's view of the worst hold (min) or setup (max) slack of the
# paths to a pin at a corner, in ps: paths from clk's ports corrected as
# above (apb_pclk's ports count from their own reference, uncorrected).
proc hf::pin_slack {pin side corner} {
  variable corrections
  set worst 1e6
  foreach end [sta::find_timing_paths -to $pin -path_delay $side -corner $corner \
                 -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$end slack] * 1e12}]
    set start [sta::get_property $end startpoint]
    set clock [sta::get_property $end startpoint_clock]
    if {[$start is_top_level_port] && $clock ne "NULL" && [sta::get_full_name $clock] eq "clk"} {
      set c [dict get $corrections $corner]
      set slack [expr {$side eq "min" ? $slack + $c : $slack - $c}]
    }
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

# {hold at SS, hold at FF, setup at SS} of a pin, in ps.
proc hf::slacks {pin} {
  list [pin_slack $pin min slow] [pin_slack $pin min fast] [pin_slack $pin max slow]
}

proc hf::fresh {net} {
  if {$net ne "NULL" && $net ne ""} { est::estimate_parasitic_net $net }
}

# Puts a delay cell in front of the pin, placed at its cell.
proc hf::insert {pin master} {
  variable serial
  set inst [sta::sta_to_db_inst [$pin instance]]
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  # insert_buffer appends a number to the names that it is given.
  set made [insert_buffer -buffer_cell $master -load_pins $pin -location [list $x $y] \
              -buffer_name hold_fix_$serial -net_name hold_fix_net_$serial]
  incr serial
  set name [get_full_name $made]
  fresh [get_nets -of_objects [get_pins $name/A]]
  fresh [get_nets -of_objects [get_pins $name/Y]]
  return $name
}

proc hf::resize {name master} {
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  fresh [get_nets -of_objects [get_pins $name/A]]
  fresh [get_nets -of_objects [get_pins $name/Y]]
}

# Delay cells in front of one endpoint pin until sign-off's view of its hold
# meets the margin at both corners, while its setup at SS keeps its margin.
# Returns {cells added, hold at SS, hold at FF, setup} after the repair.
# Only the repaired endpoint's setup is read: a cell's input also loads the
# net that it is put on, and the other loads' setup is not checked (r17b:
# the read_wrap path 2.0 ps later through a shared input buffer).
proc hf::repair_pin {pin} {
  variable hold_margin
  variable setup_margin
  variable room
  variable ladder
  variable chain
  lassign [slacks $pin] hs hf su
  if {min($hs, $hf) >= $hold_margin || $su < $room} {
    return [list 0 $hs $hf $su]
  }
  set cells {}
  set level 0
  set name [insert $pin [lindex $ladder 0]]
  lappend cells $name
  while 1 {
    lassign [slacks $pin] hs hf su
    if {$su < $setup_margin} {
      if {$level > 0} {
        incr level -1
        resize $name [lindex $ladder $level]
        lassign [slacks $pin] hs hf su
      } else {
        remove_buffers [get_cells $name]
        set cells [lrange $cells 0 end-1]
        lassign [slacks $pin] hs hf su
      }
      break
    }
    if {min($hs, $hf) >= $hold_margin} {
      set level [settle $name $pin $level]
      lassign [slacks $pin] hs hf su
      break
    }
    if {$level < [llength $ladder] - 1} {
      incr level
      resize $name [lindex $ladder $level]
      continue
    }
    if {[llength $cells] >= $chain} break
    set level 0
    set name [insert $pin [lindex $ladder 0]]
    lappend cells $name
  }
  return [list [llength $cells] $hs $hf $su]
}

# Of the cell inputs on the endpoint's worst hold path at the corner, ahead
# of the endpoint, the one with the most setup slack at SS through it
# (sign-off's view taken as a port path's: the flow's slack less the SS
# correction). Returns {pin slack}, or {} when none has the room.
proc hf::branch_pin {pin corner} {
  variable corrections
  variable room
  set best {}
  set most $room
  foreach end [sta::find_timing_paths -to $pin -path_delay min -corner $corner \
                 -group_path_count 1 -endpoint_path_count 1] {
    foreach step [[$end path] pins] {
      if {$step eq $pin || [$step is_top_level_port]} continue
      if {[sta::pin_direction $step] ne "input"} continue
      set setup [expr {[get_property $step slack_max] - [dict get $corrections slow]}]
      if {$setup > $most} {
        set most $setup
        set best [list $step $setup]
      }
    }
  }
  return $best
}

# Delay cells at a branch pin ahead of an endpoint whose own pin has no
# room: sign-off's view of the endpoint's hold is read, and of the branch
# pin's setup, taken as a port path's.
proc hf::repair_branch {pin} {
  variable hold_margin
  variable setup_margin
  variable ladder
  variable corrections
  lassign [slacks $pin] hs hf su
  set su0 $su
  set corner [expr {$hs < $hf ? "slow" : "fast"}]
  set found [branch_pin $pin $corner]
  if {![llength $found]} {
    return [list 0 $hs $hf $su]
  }
  set branch [lindex $found 0]
  set cells 0
  set level 0
  set name [insert $branch [lindex $ladder 0]]
  incr cells
  while 1 {
    set setup [expr {[get_property $branch slack_max] - [dict get $corrections slow]}]
    lassign [slacks $pin] hs hf su
    # The branch's own setup keeps the margin, and the endpoint's does not
    # fall (it may stand below the margin from paths through other pins).
    if {$setup < $setup_margin || $su < min($su0, $setup_margin) - 0.5} {
      if {$level > 0} {
        incr level -1
        resize $name [lindex $ladder $level]
      } else {
        remove_buffers [get_cells $name]
        set cells 0
      }
      lassign [slacks $pin] hs hf su
      break
    }
    if {min($hs, $hf) >= $hold_margin || $level == [llength $ladder] - 1} break
    incr level
    resize $name [lindex $ladder $level]
  }
  return [list $cells $hs $hf $su]
}

# After a repair that meets hold, one step down the ladder where hold still
# meets, to leave setup its slack.
proc hf::settle {name pin level} {
  variable hold_margin
  variable ladder
  if {$level == 0} { return $level }
  resize $name [lindex $ladder [expr {$level - 1}]]
  lassign [slacks $pin] hs hf su
  if {min($hs, $hf) >= $hold_margin} { return [expr {$level - 1}] }
  resize $name [lindex $ladder $level]
  return $level
}

# Each cluster of chain heads whose centroid lies further than reach um from
# its clock net's driver takes a copy of that driver of its own, placed at
# the centroid and fed from the driver's input net: the heads that trim.tcl moved joined
# a leaf net up to 46 um away, whose wire left their clock pins at 106.6 ps
# of slew at TT and the last ones 57.6 ps after the mean at SS (r16).
# Returns the nets whose pins changed.
proc hf::feed_heads {reach} {
  set block [ord::get_db_block]
  set um [$block getDbUnitsPerMicron]
  # The heads on each driver's net, in clusters of heads within 15 um of
  # the cluster's first.
  set clusters [dict create]
  foreach inst [$block getInsts] {
    if {![string match "scan_head*" [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    set name [[[[$clock getNet] getFirstOutput] getInst] getName]
    lassign [$inst getLocation] x y
    set found -1
    if {[dict exists $clusters $name]} {
      set index 0
      foreach cluster [dict get $clusters $name] {
        lassign [[[lindex $cluster 0] getInst] getLocation] cx cy
        if {abs($x - $cx) + abs($y - $cy) <= 15 * $um} { set found $index; break }
        incr index
      }
    }
    if {$found < 0} {
      dict lappend clusters $name [list $clock]
    } else {
      set list [dict get $clusters $name]
      lset list $found [concat [lindex $list $found] [list $clock]]
      dict set clusters $name $list
    }
  }
  # A cluster whose centroid lies further than reach from the driver.
  set groups {}
  dict for {name list} $clusters {
    lassign [[$block findInst $name] getLocation] dx dy
    foreach clocks $list {
      set sx 0
      set sy 0
      foreach clock $clocks {
        lassign [[$clock getInst] getLocation] x y
        incr sx $x
        incr sy $y
      }
      set cx [expr {$sx / [llength $clocks]}]
      set cy [expr {$sy / [llength $clocks]}]
      if {abs($cx - $dx) + abs($cy - $dy) > $reach * $um} {
        lappend groups [list $name $clocks $cx $cy]
      }
    }
  }
  set changed {}
  set copies [dict create]
  foreach group $groups {
    lassign $group name clocks cx cy
    set driver [$block findInst $name]
    set suffix [expr {[dict exists $copies $name] ? "_heads_[dict get $copies $name]" : "_heads"}]
    dict incr copies $name
    set input [[$driver findITerm A] getNet]
    set output [[$driver findITerm Y] getNet]
    set copy [odb::dbInst_create $block [$driver getMaster] ${name}$suffix]
    set net [odb::dbNet_create $block ${name}${suffix}_net]
    $net setSigType CLOCK
    set held [dict create]
    foreach each [list $input $output] {
      dict set held [$each getName] [$each isDoNotTouch]
      $each setDoNotTouch 0
    }
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $net
    # The copy's wire loads the input net's driver, mostly a BUFx4 of the
    # tree's delay chains: on r17 its delay at SS rose from 33 to 47-58 ps
    # and the heads arrived up to 66 ps after the mean. A driver weaker
    # than BUFx8 becomes a BUFx8 of its flavour.
    set feeder [[$input getFirstOutput] getInst]
    set kind [[$feeder getMaster] getName]
    if {[regexp {^BUFx(2|3|4|4f|5)_ASAP7_75t_(R|L|SL)$} $kind -> drive flavour]} {
      set stronger [[ord::get_db] findMaster BUFx8_ASAP7_75t_$flavour]
      set touched [$feeder isDoNotTouch]
      $feeder setDoNotTouch 0
      $feeder swapMaster $stronger
      $feeder setDoNotTouch $touched
      utl::info FLW 631 "[$feeder getName] ($kind) made a [$stronger getName] for the copy's wire."
    }
    foreach clock $clocks {
      $clock disconnect
      $clock connect $net
    }
    $copy setLocation $cx $cy
    $copy setPlacementStatus PLACED
    foreach each [list $input $output] {
      $each setDoNotTouch [dict get $held [$each getName]]
    }
    $copy setDoNotTouch [$driver isDoNotTouch]
    utl::info FLW 622 "[llength $clocks] chain heads of $name fed by a copy of it at their place."
    lappend changed $input $output $net
  }
  return $changed
}
