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
