# ----------------------------------------------------------------------------
# stations.tcl : stations at their tiles, the other units in the bands
# ----------------------------------------------------------------------------
# The plan puts stations and buffers in the spine and every other unit in
# the bands (doc/plan.rst, sections 2.3 and 7). Left to itself, the global
# placer draws the landing FIFOs and the sorter up the spine towards the
# tile pins, and their own wiring then crowds the spine beside the keep-out.
# So before global placement each station flip-flop is set next to the tile
# pins that it drives or is driven by, and held there, and every movable
# cell is fenced by the unit it serves: into the south band, the north
# band, the spine below the keep-out (the landing FIFOs) or the spine
# above it (the stations' own gates). A hard blockage over the spine did not serve: the initial
# placement put a third of the cells inside it, where they stayed. After
# global placement the fences go and the stations are released, so that
# repair puts its buffers where the wires run and legal placement moves the
# stations onto free sites.
#
# hold_stations   : place and hold the station flops, fence every cell
# release_stations: remove the fences, let the stations move again

# ============================================================================
# Geometry from the floorplan
# ============================================================================

proc spine_geometry {block} {
  set west_x1  ""
  set east_x0  ""
  set rows_y0  ""
  set rows_y1  ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tcm_tile"} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      if {$west_x1 eq "" || [$box xMax] > $west_x1} { set west_x1 [$box xMax] }
    } else {
      if {$east_x0 eq "" || [$box xMin] < $east_x0} { set east_x0 [$box xMin] }
    }
    if {$rows_y0 eq "" || [$box yMin] < $rows_y0} { set rows_y0 [$box yMin] }
    if {$rows_y1 eq "" || [$box yMax] > $rows_y1} { set rows_y1 [$box yMax] }
  }
  return [list $west_x1 $east_x0 $rows_y0 $rows_y1]
}

# The keep-out's placement blockage, the one that lies inside the spine.
proc spine_keepout {block} {
  lassign [spine_geometry $block] west_x1 east_x0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] >= $west_x1 && [$box xMax] <= $east_x0} {
      return $box
    }
  }
  return ""
}

# The core's reset synchronizer. Its output resets the south band, every
# station and the tiles, so it is held on the spine's centre line half way
# up, as a station serving both ends. Fenced north with the AXI slave in run
# s2n, it sent the core reset down the die and back up to the stations
# (-521 ps). Synthesis keeps it apart from the AXI slave's own (keep_registers.tcl).
proc core_reset_flop {name} {
  return [regexp {^u_core_reset_sync\.stage\\?\[[01]\\?\]} $name]
}

# Flip-flops held in the spine: the stations, the core reset synchronizer
# and the tile chain heads. A head stands at its tile's scan_in pin, since
# from the south band, in run r12, the net from scan_head[22] to u_tile_5
# ran 450 um beside the keep-out and missed setup by 233 ps in func.
proc spine_flop {name} {
  return [expr {[string match *station* $name] || [core_reset_flop $name] ||
                [string match scan_head* $name]}]
}

# The core reset's fan-out: the nets from the synchronizer's last stage
# through at most two gates (the output inverter, the test bypass), and the
# synthesis buffers that each of them feeds. Synthesis built those trees
# without placement, so in run s2p the reset ran to the south band and back
# up to the stations. Returns the nets and the buffers.
proc core_reset_tree {block} {
  set source ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [core_reset_flop [$inst getName]] &&
        [regexp {stage\\?\[1} [$inst getName]]} {
      set source $inst
    }
  }
  if {$source eq ""} {
    utl::error FLW 526 "No core reset synchronizer found."
  }
  set nets [list [[$source getFirstOutput] getNet]]
  foreach depth {1 2} {
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![[$inst getMaster] isSequential] &&
            ![[$inst getMaster] isBlock] && ![string match BUFx* [[$inst getMaster] getName]]} {
          lappend nets [[$inst getFirstOutput] getNet]
        }
      }
    }
  }
  # In name order, not the handles' address order, which changes between runs.
  set nets [lmap name [lsort -unique [lmap net $nets {$net getName}]] {$block findNet $name}]
  set buffers {}
  set queue $nets
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUFx* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend queue [[$inst getFirstOutput] getNet]
      }
    }
  }
  return [list $nets $buffers]
}

# The gates that drive the reset's wide nets (the test bypass, the output
# inverter) are held with the synchronizer, and the trees grow from there.
# Left free in run s2q, the bypass went to the north band and the inverter
# to the south band, and the reset crossed the die twice (-321 ps).
proc hold_reset_drivers {block nets} {
  global held_stations
  set source ""
  foreach inst $held_stations {
    if {[core_reset_flop [$inst getName]] && [regexp {stage\\?\[1} [$inst getName]]} {
      set source $inst
    }
  }
  lassign [$source getLocation] x y
  set row_height [[[lindex [$block getRows] 0] getBBox] dy]
  set count 0
  foreach net $nets {
    if {[llength [$net getITerms]] <= 24} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {[$driver getPlacementStatus] in {FIRM FIXED} || [[$driver getMaster] isSequential]} {
      continue
    }
    incr count
    $driver setLocation $x [expr {$y + $count * $row_height}]
    $driver setPlacementStatus FIRM
    lappend held_stations $driver
  }
  utl::info FLW 528 "Core reset: $count drivers of its wide nets held with its synchronizer."
}

# ============================================================================
# Tile pins next to a flop
# ============================================================================

# Tile pins reached from a net through at most three small gates, forwards
# (towards loads) or backwards (towards the driver). Buffers, inverters and
# the AND of a synchronous reset stand between a station and its tile.
proc small_gate {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  return [expr {$inputs <= 2}]
}

proc tile_pins {net direction depth} {
  set found {}
  if {$net eq "NULL" || $depth < 0} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq "tcm_tile"} {
      if {($direction eq "forward" && [$iterm isInputSignal]) ||
          ($direction eq "backward" && [$iterm isOutputSignal])} {
        lappend found $iterm
      }
      continue
    }
    if {![small_gate $inst]} {
      continue
    }
    if {$direction eq "forward" && [$iterm isInputSignal]} {
      foreach next [$inst getITerms] {
        if {[$next isOutputSignal]} {
          lappend found {*}[tile_pins [$next getNet] $direction [expr {$depth - 1}]]
        }
      }
    } elseif {$direction eq "backward" && [$iterm isOutputSignal]} {
      foreach next [$inst getITerms] {
        if {[$next isInputSignal] && [$next getSigType] eq "SIGNAL"} {
          lappend found {*}[tile_pins [$next getNet] $direction [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# ============================================================================
# Hold and release
# ============================================================================

# The gate at a station flop's D pin when it drives nothing else, such as
# the AND of a valid bit's synchronous reset. Left free, the placer drew
# those gates towards the reset synchronizer: in r8 the core reset ran
# through a tree buffer and six wire buffers to the reset gate of
# u_control_station_7 and from it through seven more wire buffers to the
# register (-204.5 ps at SS), and the placement of the tile chain heads
# showed the same into u_idle_station (runs/top_route.rst, sections 15 and
# 16). Each such gate is held beside its flop.
proc d_gate {flop} {
  set d [$flop findITerm D]
  if {$d eq "NULL" || [$d getNet] eq "NULL"} {
    return ""
  }
  set driver ""
  set loads 0
  foreach iterm [[$d getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$driver eq "" || $loads != 1 || [llength [[$d getNet] getBTerms]] > 0 ||
      [$driver getPlacementStatus] in {FIRM FIXED} || ![small_gate $driver]} {
    return ""
  }
  return $driver
}

proc hold_d_gate {flop x y} {
  global held_stations
  set gate [d_gate $flop]
  if {$gate eq ""} {
    return 0
  }
  $gate setLocation [expr {int($x)}] [expr {int($y)}]
  $gate setPlacementStatus FIRM
  lappend held_stations $gate
  return [[$gate getMaster] getWidth]
}

proc hold_stations {block} {
  global held_stations
  lassign [spine_geometry $block] west_x1 east_x0 rows_y0 rows_y1
  set margin [ord::microns_to_dbu 1.0]

  # Sites that the floorplan left free in the spine: the keep-out and its
  # 9 um sides have no rows, so a station is moved out of that span.
  set keepout [spine_keepout $block]
  set halo [ord::microns_to_dbu 2.0]

  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [$row_height dy]
  set taken [dict create]
  set held_stations {}
  set loose 0
  set gates 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} {
      continue
    }
    if {![spine_flop [$inst getName]]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [core_reset_flop [$inst getName]]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend pins {*}[tile_pins [$iterm getNet] forward 3]
      } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
        lappend pins {*}[tile_pins [$iterm getNet] backward 3]
      }
    }
    # A station between the bands, with no tile on either side, halves
    # the distance: it stands on the spine's centre line half way up.
    if {[llength $pins] == 0} {
      set x [expr {($west_x1 + $east_x0) / 2 + ($loose % 8 - 4) * 2 * [$master getWidth]}]
      set y [expr {($rows_y0 + $rows_y1) / 2 + ($loose / 8) * $row_height}]
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus FIRM
      lappend held_stations $inst
      if {![core_reset_flop [$inst getName]] &&
          [hold_d_gate $inst [expr {$x + [$master getWidth]}] $y] > 0} {
        incr gates
      }
      incr loose
      continue
    }
    set sum_x 0
    set sum_y 0
    set west 0
    set east 0
    foreach iterm $pins {
      set box [$iterm getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
      if {[[$iterm getInst] getOrient] eq "R0"} { incr west } else { incr east }
    }
    set y [expr {$sum_y / [llength $pins]}]
    # Next to the tile when all its pins are on one side, on the spine's
    # centre line when it serves both sides.
    if {$east == 0} {
      set x [expr {$west_x1 + $margin}]
    } elseif {$west == 0} {
      set x [expr {$east_x0 - $margin - [$master getWidth]}]
    } else {
      set x [expr {$sum_x / [llength $pins]}]
    }
    if {$keepout ne "" && $y > [$keepout yMin] - $halo && $y < [$keepout yMax] + $halo} {
      set y [expr {[$keepout yMax] + $halo}]
    }
    set y [expr {max($rows_y0, min($y, $rows_y1 - [$master getHeight]))}]

    # Flops that land on one row at one side are set side by side, away
    # from the tile, so that no two are held on the same spot.
    set row  [expr {int($y / $row_height)}]
    set side [expr {$east == 0 ? "west" : ($west == 0 ? "east" : "centre")}]
    set key  "$side,$row"
    set step [expr {[dict exists $taken $key] ? [dict get $taken $key] : 0}]
    set gate [d_gate $inst]
    set gate_width [expr {$gate eq "" ? 0 : [[$gate getMaster] getWidth]}]
    dict set taken $key [expr {$step + [$master getWidth] + $gate_width}]
    switch $side {
      west    { set x [expr {$x + $step}] }
      east    { set x [expr {$x - $step}] }
      default { set x [expr {$x + ($step % 2 ? 1 : -1) * $step / 2}] }
    }
    set y [expr {$row * $row_height}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus FIRM
    lappend held_stations $inst
    # The gate on the side away from the tile, in the width kept for it.
    if {$gate_width > 0} {
      set gate_x [expr {$side eq "east" ? $x - $gate_width : $x + [$master getWidth]}]
      if {[hold_d_gate $inst $gate_x $y] > 0} {
        incr gates
      }
    }
  }
  set flops [expr {[llength $held_stations] - $gates}]
  utl::info FLW 521 "Stations: $flops flops held, [expr {$flops - $loose}] next to their tile pins, $loose half way up the spine; $gates D-pin gates held beside their flops."

  fence_bands $block $rows_y0 $rows_y1
}

# ============================================================================
# Band fences
# ============================================================================

# Flip-flops carry their unit's name: the AXI slave and its synchronizer
# belong to the north band, stations to the spine, every other unit to the
# south band. Other cells take the label of the nearest flip-flop through
# the netlist, with nets of more than 40 pins left out so that the clock,
# reset and scan enable carry no label. A flip-flop that synthesis left
# without its RTL name is labelled like other cells: in run s2l such a
# register of the B response went south by default, and the path to axi_bid
# crossed the die three times. A cell as near to the south band's flops as
# to others goes south: with ties broken in any order, shared hash
# logic went north and a gather path crossed the die twice (-1.3 ns). Only
# a station's own gates, next to its flip-flops, go to the spine.
#
# The landing FIFOs are fenced apart, into the spine below the keep-out,
# where only the first tile row's stations stood. In run s2l the south band
# held every unit at a density of 0.70 and overflowed global routing by
# 33,159 while that part of the spine was empty. One region of two boxes
# did not serve, since the global placer spreads a region over its bounding
# box, which covers the first row of tiles. The gates of the stations that
# stand there join the landing region (label lowspine), and like the
# spine's they keep their label to themselves.
proc fence_bands {block rows_y0 rows_y1} {
  global band_groups band_fill
  set keepout  [spine_keepout $block]
  set split_y  [expr {$keepout eq "" ? $rows_y0 : [$keepout yMin]}]
  set label    [dict create]
  set frontier {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {![$master isSequential] && ![string match ICG* [$master getName]]} {
      continue
    }
    set name [$inst getName]
    if {[string match _* $name]} {
      continue
    } elseif {[spine_flop $name]} {
      set tag [expr {[lindex [$inst getLocation] 1] < $split_y ? "lowspine" : "spine"}]
    } elseif {[string match u_axi_slave* $name] || [string match u_north_reset_sync* $name]} {
      set tag north
    } elseif {[string match u_return.g_landing* $name]} {
      set tag landing
    } else {
      set tag south
    }
    dict set label [$inst getId] $tag
    lappend frontier $inst
  }
  set rank  [dict create south 0 landing 1 north 2 spine 3 lowspine 3]
  set order [list apply {{rank label a b} {
    expr {[dict get $rank [dict get $label [$a getId]]] - [dict get $rank [dict get $label [$b getId]]]}
  }} $rank]

  # Cells first take the label of the nearest flip-flop that drives them,
  # through output nets only, and a station passes its label to its own
  # buffers and inverters alone. Spread both ways, the AXI slave's copy of
  # the hash claimed, through the gate at its D pin, the gates that share
  # that gate's input, and in run r6's first placement a gather front path
  # ran to the north band and back (-533 ps).
  set level 0
  while {[llength $frontier]} {
    set next {}
    foreach inst [lsort -command [list {*}$order $label] $frontier] {
      set tag [dict get $label [$inst getId]]
      if {$tag in {spine lowspine} && $level > 0} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
            [llength [$net getITerms]] > 40} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          set master [$neighbour getMaster]
          if {[dict exists $label [$neighbour getId]] || [$master isBlock] || [$master isSequential] ||
              [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
            continue
          }
          if {$tag in {spine lowspine} && ![regexp {^(BUF|INV)} [$master getName]]} {
            continue
          }
          dict set label [$neighbour getId] $tag
          lappend next $neighbour
        }
      }
    }
    set frontier $next
    incr level
  }

  # The rest (cells behind the ports and the tiles' pins) take the label of
  # the nearest labelled cell, through nets in both directions. Of the
  # spine's cells only the flip-flops pass their label on.
  set frontier {}
  foreach inst [$block getInsts] {
    if {[dict exists $label [$inst getId]]} {
      lappend frontier $inst
    }
  }
  while {[llength $frontier]} {
    set next {}
    foreach inst [lsort -command [list {*}$order $label] $frontier] {
      set tag [dict get $label [$inst getId]]
      if {$tag in {spine lowspine} && ![[$inst getMaster] isSequential]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {[dict exists $label [$neighbour getId]]} {
            continue
          }
          set master [$neighbour getMaster]
          if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
            continue
          }
          dict set label [$neighbour getId] $tag
          lappend next $neighbour
        }
      }
    }
    set frontier $next
  }

  # Every movable cell is fenced. Cells left to the rest of the die were
  # drawn into the fenced bands by their wires and stayed there, so the
  # cells of the stations get a fence of their own over the spine.
  lassign [spine_geometry $block] west_x1 east_x0
  set core [$block getCoreArea]
  set boxes [dict create \
    south   [list [$core xMin] [$core yMin] [$core xMax] $rows_y0] \
    landing [list $west_x1 $rows_y0 $east_x0 $split_y] \
    north   [list [$core xMin] $rows_y1 [$core xMax] [$core yMax]] \
    spine   [list $west_x1 $split_y $east_x0 $rows_y1]]
  set band_groups {}
  set counts [dict create]
  set areas  [dict create]
  foreach band [dict keys $boxes] {
    set region [odb::dbRegion_create $block ${band}_band]
    odb::dbBox_create $region {*}[dict get $boxes $band]
    $region setRegionType EXCLUSIVE
    dict set groups $band [odb::dbGroup_create $region ${band}_band]
    lappend band_groups [list $region [dict get $groups $band]]
    dict set counts $band 0
    dict set areas  $band 0.0
  }
  set unlabelled 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] in {FIRM FIXED} ||
        [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    set tag [expr {[dict exists $label [$inst getId]] ? [dict get $label [$inst getId]] : "south"}]
    if {![dict exists $label [$inst getId]]} {
      # The cells of a constant output stand at its pin (port_buffers.tcl)
      # and take the band that holds them.
      if {[info exists ::port_constant_cells] && [$inst getName] in $::port_constant_cells} {
        lassign [$inst getLocation] x y
        foreach band [dict keys $boxes] {
          lassign [dict get $boxes $band] x0 y0 x1 y1
          if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set tag $band
            break
          }
        }
      } else {
        incr unlabelled
      }
    }
    if {$tag eq "lowspine"} {
      set tag landing
    }
    dict incr counts $tag
    dict set areas $tag [expr {[dict get $areas $tag] + double([$master getWidth]) * [$master getHeight]}]
    [dict get $groups $tag] addInst $inst
  }

  # Share of each region's rows that its cells fill, for the placer's
  # target density
  set band_fill [dict create]
  foreach band [dict keys $boxes] {
    lassign [dict get $boxes $band] x0 y0 x1 y1
    set rows 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
      set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
      if {$dx > 0 && $dy > 0} {
        set rows [expr {$rows + double($dx) * $dy}]
      }
    }
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ni {FIRM FIXED} || [[$inst getMaster] getName] eq "tcm_tile"} {
        continue
      }
      set box [$inst getBBox]
      set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
      set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
      if {$dx > 0 && $dy > 0} {
        set rows [expr {$rows - double($dx) * $dy}]
      }
    }
    dict set band_fill $band [expr {$rows > 0 ? [dict get $areas $band] / $rows : 0.0}]
    utl::info FLW 524 [format "Fence %-7s %6d cells, %6.0f um2 in %6.0f um2 of rows (%.2f)." $band \
      [dict get $counts $band] [expr {[dict get $areas $band] / 1e6}] [expr {$rows / 1e6}] \
      [dict get $band_fill $band]]
  }
  utl::info FLW 525 "Fences: $unlabelled cells unlabelled (south)."
}

proc release_stations {block} {
  global band_groups held_stations
  foreach entry $band_groups {
    lassign $entry region group
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  foreach inst $held_stations {
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 522 "Stations released, band fences removed."
}
