# ----------------------------------------------------------------------------
# ir_probe.tcl : static drop of the top's supply grid with the macros drawing
# ----------------------------------------------------------------------------
# A measurement for comparing grids before a whole build, not a check:
# sign-off's ir check judges the final database. OpenROAD's static solver
# runs on one stage's database (the pdn stage by default) with only the tiles
# and the lane buffers drawing current, at the powers below (r9's sign-off
# power per instance), and the supply pins of the database as sources.
#   IR_PROBE_DB    database to read
#   IR_PROBE_OUT   prefix of the voltage files written
#   IR_TILE_W      power per tile in W (default 0.0287)
#   IR_LANE_W      power per lane buffer in W (default 0.00647)
set db   $::env(IR_PROBE_DB)
set out  $::env(IR_PROBE_OUT)
set tile_w [expr {[info exists ::env(IR_TILE_W)] ? $::env(IR_TILE_W) : 0.0287}]
set lane_w [expr {[info exists ::env(IR_LANE_W)] ? $::env(IR_LANE_W) : 0.00647}]
set volts 0.7

if {![file exists $db]} {
  utl::error FLW 640 "No database $db."
}
read_db $db
set block [ord::get_db_block]
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

set tiles 0
set lanes 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set watts 0.0
  if {$master eq "tcm_tile"} {
    set watts $tile_w
    incr tiles
  } elseif {$master eq "fakeregfile_32x46"} {
    set watts $lane_w
    incr lanes
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
}
if {$tiles != 8 || $lanes != 8} {
  utl::error FLW 641 "Expected 8 tiles and 8 lane buffers, found $tiles and $lanes."
}

foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $out.$net.csv
  # the worst tile and lane buffer from the solver's instance voltages
  set worst [dict create]
  set stream [open $out.$net.csv r]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst - - - - voltage
    set inst [string map {\\ {}} $inst]
    if {[string match u_tile_* $inst]} {
      set kind tile
    } elseif {[string match *u_sram.u_ram $inst]} {
      set kind lane
    } else {
      continue
    }
    set drop [expr {$net eq "VDD" ? $volts - $voltage : $voltage}]
    if {![dict exists $worst $kind] || $drop > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $drop $inst]
    }
  }
  close $stream
  if {[dict size $worst] != 2} {
    utl::error FLW 642 "$out.$net.csv lacks the tiles or the lane buffers."
  }
  dict for {kind entry} $worst {
    lassign $entry drop inst
    utl::info FLW 643 [format "%s: worst %s %s at %.2f%% (%.1f mV)." $net $kind $inst \
      [expr {100.0 * $drop / $volts}] [expr {1000.0 * $drop}]]
  }
}
