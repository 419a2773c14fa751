# ----------------------------------------------------------------------------
# port_buffers.tcl : a buffer on each output that logic drives
# ----------------------------------------------------------------------------

# Synthesis ends most outputs on an inverter or a buffer, but leaves some on
# the gate that computes them (in run r4 the APB read data, apb_pready, the
# AXI write response and the vector core's readies, 41 ports), and sign-off
# wants a buffer at every port that switches. Each such output gets one
# beside its pin, and the gate keeps its other loads. Tied outputs are
# constant and stay as they are, and the tiles' scan outputs are joined to
# the chains later (scan_stitch.tcl).
proc buffer_logic_outputs {master} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_master [[$driver getInst] getMaster]
    if {[$driver_master isBlock]} continue
    if {[regexp {^(BUF|INV|TIE)} [$driver_master getName]]} continue

    while {[$block findInst port_buffer_$count] ne "NULL"} {
      incr count
    }
    set name   port_buffer_$count
    set buffer [odb::dbInst_create $block $master $name]
    set inner  [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net

    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    utl::info FLW 590 "[$bterm getName] driven by [[$driver getInst] getName] ([$driver_master getName]) through $name."
    incr count
  }
  return $count
}

# An output that is constant leaves synthesis as a tie cell, often behind a
# buffer, with no path to any flip-flop. fence_bands (stations.tcl) found no
# unit for those cells and fenced them into the south band, so in run r10
# the buffers of axi_bresp[0] and axi_rresp[0] stood about 575 um from their
# north pins and sign-off read 0.739 ns and 0.528 ns of slew on them
# (runs/top_route.rst section 19). Each such cell is placed at its port
# here and named in port_constant_cells, which fence_bands fences by where
# it stands.
set port_constant_cells {}
proc place_constant_outputs {} {
  global port_constant_cells
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst   [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set chain {}
    if {[regexp {^TIE} [$master getName]]} {
      set chain [list $inst]
    } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
      set input [[$inst findITerm A] getNet]
      if {$input eq "NULL"} continue
      set source [$input getFirstOutput]
      if {$source eq "NULL" || ![regexp {^TIE} [[[$source getInst] getMaster] getName]]} continue
      set chain [list $inst]
      # A tie cell with further loads stays where placement puts it.
      if {[llength [$input getITerms]] == 2} {
        lappend chain [$source getInst]
      }
    } else {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach cell $chain {
      set cell_master [$cell getMaster]
      set cx [expr {min(max($x, [$core xMin]), [$core xMax] - [$cell_master getWidth])}]
      set cy [expr {min(max($y, [$core yMin]), [$core yMax] - [$cell_master getHeight])}]
      $cell setLocation $cx $cy
      $cell setPlacementStatus PLACED
      lappend port_constant_cells [$cell getName]
      set x [expr {$cx + [$cell_master getWidth]}]
    }
    utl::info FLW 591 "[$bterm getName] is constant: [join [lmap cell $chain {$cell getName}] {, }] placed at its pin."
    incr count
  }
  return $count
}

