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
# Repair
# ============================================================================

# repair_design with test_mode's case analysis lifted. The SDC holds
# test_mode low, so its net and the gates behind it count as constant and
# are left alone (run r5: 2.7 ns of slew at SS behind its inverter).
proc repair_design_lifted {args} {
  unset_case_analysis [get_ports test_mode]
  repair_design {*}$args
  set_case_analysis 0 [get_ports test_mode]
}

# ============================================================================
# Reports
# ============================================================================

# Extracts the routed design into NAME.spef and reads it at both corners.
# The kit has one set of extraction rules, so both corners read the same
# SPEF, each by its own read_spef. The platform gives M8 and M9 no
# resistance, which matters only to an analysis of the supply mesh, and
# extraction covers signal nets alone. Once a session.
proc extract_corners {name} {
  global build platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$name.spef
  }
}

# Routes in detail on M2 to the top layer (clocks from M4), along the guides
# in the database, and writes NAME.odb. The stage fails while the router
# leaves any violation, unless TOP_ROUTE_KEEP_DRC is 1: then the routed
# database goes on to the final stage and to sign-off, whose drc check fails
# on the same spots.
proc route_detail {name {end_iter 64}} {
  global build
  set top_layer $::env(TOP_MAX_LAYER)
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  set report $build/reports/${name}_drc.rpt
  detailed_route \
    -droute_end_iter      $end_iter \
    -output_drc           $report \
    -drc_report_iter_step 5 \
    -verbose              1
  report_design_area
  write_db $build/$name.odb

  set channel [open $report]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
  if {$violations > 0} {
    if {$::env(TOP_ROUTE_KEEP_DRC) eq "1"} {
      utl::warn FLW 542 "Detailed route to $name left $violations violations; kept (TOP_ROUTE_KEEP_DRC=1)."
    } else {
      utl::error FLW 541 "Detailed route to $name left $violations violations."
    }
  }
}
