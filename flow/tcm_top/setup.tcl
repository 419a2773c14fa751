# ----------------------------------------------------------------------------
# setup.tcl : database, corners and constraints of a top stage
# ----------------------------------------------------------------------------
set platform $::env(PLATFORM_DIR)
set build    $::env(TOP_BUILD)
set views    $::env(TOP_TILE_VIEWS)

# ============================================================================
# Corners
# ============================================================================

# The Vt flavours of ASAP7_USE_VT in config.mk.
set flavours {RVT LVT SLVT}

# The cell libraries by the platform's release dates.
set cell_libs {
  AO_%_nldm_211120.lib.gz
  INVBUF_%_nldm_220122.lib.gz
  OA_%_nldm_211120.lib.gz
  SIMPLE_%_nldm_211120.lib.gz
  SEQ_%_nldm_220123.lib
}

# The lane buffers have a typical view only, which serves both corners.
suppress_message STA 1212
define_corners slow fast
foreach corner {slow fast} process {SS FF} {
  foreach flavour $flavours {
    foreach name $cell_libs {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${flavour}_$process] $name]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_32x46.lib
  read_liberty -corner $corner $views/tcm_tile_$corner.lib
}

# ============================================================================
# Design
# ============================================================================

# The floorplan starts from the netlist with the tile's current abstract, so
# a new tile outline never meets a database that holds an older one.
if {$input_db eq "1_synth.v"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_32x46.lef
  read_lef $views/tcm_tile.lef
  read_verilog $build/1_synth.v
  link_design tcm_top
} else {
  read_db $build/$input_db
}
set block [ord::get_db_block]

# ============================================================================
# Constraints and parasitics
# ============================================================================

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
read_sdc $::env(TOP_FLOW)/tcm_top.sdc
source $platform/setRC.tcl

# Scan flops stay free for sizing here, unlike in synthesis.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}

# ============================================================================
# Reports
# ============================================================================

# The violations in a detailed router's report.
proc route_violations {report} {
  set channel [open $report]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $violations
}
