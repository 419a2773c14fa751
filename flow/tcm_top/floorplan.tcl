# ----------------------------------------------------------------------------
# floorplan.tcl : top outline, tiles, lane buffers, keep-out and pins
# ----------------------------------------------------------------------------
set input_db 1_synth.v
source $::env(TOP_FLOW)/setup.tcl

# ============================================================================
# Grids
# ============================================================================

set site_width   0.054
set row_height   0.27
set margin       1.08

# Tile origins sit on multiples of 2.16 um in y, on the top's rows and on
# its M4 tracks, so the tiles' M4 pins land on the top's tracks.
set tile_grid    2.16
set track_start  0.012

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# ============================================================================
# Contents
# ============================================================================

# Tiles and lane buffers by master, each sorted by instance name.
set tiles {}
set lanes {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    tcm_tile          { lappend tiles [list [$inst getName] $inst] }
    fakeregfile_32x46 { lappend lanes [list [$inst getName] $inst] }
  }
}
set tiles [lmap entry [lsort -dictionary -index 0 $tiles] {lindex $entry 1}]
set lanes [lmap entry [lsort -dictionary -index 0 $lanes] {lindex $entry 1}]
if {[llength $tiles] != 8 || [llength $lanes] != 8} {
  utl::error FLW 401 "Expected 8 tiles and 8 lane buffers, found [llength $tiles] and [llength $lanes]."
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width  [expr {[$tile_master getWidth]  / 1000.0}]
set tile_height [expr {[$tile_master getHeight] / 1000.0}]
set lane_master [[lindex $lanes 0] getMaster]
set lane_width  [expr {[$lane_master getWidth]  / 1000.0}]
set lane_height [expr {[$lane_master getHeight] / 1000.0}]

# Standard cell area by region, counted with every flop at its scan twin's
# size and with the input buffers that placement adds. Stations stand in
# the spine and hold only their flip-flops. The rest of the logic is split
# between the bands by the flip-flop area of the AXI slave (north band) and
# of the other units (south band).
set db [ord::get_db]
set cell_area    0.0
set station_area 0.0
set flop_area    [dict create south 0.0 north 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master isSequential]} {
    set name [$inst getName]
    if {[string match *station* $name]} {
      set station_area [expr {$station_area + $area}]
    } elseif {[string match u_axi* $name]} {
      dict set flop_area north [expr {[dict get $flop_area north] + $area}]
    } else {
      dict set flop_area south [expr {[dict get $flop_area south] + $area}]
    }
  }
}
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set inputs 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT"} {
    incr inputs
  }
}
set band_cells [expr {$cell_area - $station_area + \
                      $inputs * [$port_buffer getWidth] * [$port_buffer getHeight] / 1e6}]
set all_flops [tcl::mathop::+ {*}[dict values $flop_area]]
foreach region {south north} {
  dict set share $region [expr {[dict get $flop_area $region] / $all_flops}]
}
utl::info FLW 402 [format "Cells %.0f um2 as scan netlist, %.0f um2 of stations, %.0f um2 for the bands, north share %.2f." \
  $cell_area $station_area $band_cells [dict get $share north]]

# ============================================================================
# Outline
# ============================================================================

# Across: west tiles, spine, east tiles. Up: south band, four tile rows with
# channels between them, north band. The bands are sized for their logic at
# 50% and the lane buffers with the halo that the taps leave around them.
# Taps, the core margin and the cut rows take about a tenth of that, so the
# logic fills about 55% of the rows that remain.
#
# The spine is 72 um wide, not the plan's 48. At 48 the global route of
# placement s2r overflowed beside the keep-out and where the landing FIFOs
# meet the south band (81% and 93% of the spine's free tracks in s2n). At
# 72 the same placement flow routed globally with no overflow.
set spine_width   72.0
set channel       10.0
set band_util     0.50
set halo          2.0
set north_minimum 10.8

set core_x       $margin
set core_y       $margin
set west_x       $core_x
set east_x       [expr {$core_x + [snap_up [expr {$tile_width + $spine_width}] $site_width]}]
set core_width   [expr {$east_x - $core_x + [snap_up $tile_width $site_width]}]
set spine_x0     [expr {$west_x + $tile_width}]
set spine_x1     $east_x

set lane_area    [expr {8 * ($lane_width + 2 * $halo) * ($lane_height + 2 * $halo)}]
set south_area   [expr {[dict get $share south] * $band_cells / $band_util + $lane_area}]
set north_area   [expr {[dict get $share north] * $band_cells / $band_util}]
set lane_offset  [snap_up 6.0 $row_height]
set south_band   [expr {max($south_area / $core_width, $lane_offset + $lane_height + 4 * $halo)}]
# The north pins' access and the taps leave about 60% of the north band's
# area to cells (placement of the 10.8 um band read 1,304 of 2,214 um2), so
# that band is sized for it.
set north_band   [expr {max($north_minimum, $north_area / $core_width / 0.6)}]

set row_pitch    [expr {round(($tile_height + $channel) / $tile_grid) * $tile_grid}]
set row0_y       [snap_up [expr {$core_y + $south_band}] $tile_grid]
set rows_top     [expr {$row0_y + 3 * $row_pitch + $tile_height}]
set core_top     [expr {$core_y + [snap_up [expr {$rows_top + $north_band - $core_y}] $row_height]}]
set die_width    [expr {$core_width + 2 * $margin}]
set die_height   [expr {$core_top + $margin}]
utl::info FLW 403 [format "Die %.3f x %.3f um, south band %.2f um, north band %.2f um, spine %.2f um, channels %.2f um." \
  $die_width $die_height [expr {$row0_y - $core_y}] [expr {$core_top - $rows_top}] [expr {$spine_x1 - $spine_x0}] \
  [expr {$row_pitch - $tile_height}]]

initialize_floorplan \
  -site      asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$::env(TOP_MAX_LAYER) -clock M4-$::env(TOP_MAX_LAYER)

# ============================================================================
# Tiles
# ============================================================================

# Tile t sits in row t/2, west (R0) for even t and east (MY) for odd t. Every
# tile's pins are on its east edge, so the mirrored copies face the spine too.
set index 0
foreach inst $tiles {
  set row  [expr {$index / 2}]
  set side [expr {$index % 2}]
  place_macro -macro_name [$inst getName] \
    -location    [list [expr {$side ? $east_x : $west_x}] [expr {$row0_y + $row * $row_pitch}]] \
    -orientation [expr {$side ? "MY" : "R0"}]
  incr index
}

# ============================================================================
# Keep-out
# ============================================================================

# A 30 um square on the spine's centre line, a third of the way up the die,
# with no cells and no wires on M1 to M7.
set keepout_size 30.0
set keepout_x    [expr {($spine_x0 + $spine_x1) / 2 - $keepout_size / 2}]
set keepout_y    [expr {$die_height / 3 - $keepout_size / 2}]
# The south edge is moved up to the next y that is 0.117 um above a row
# boundary (under 0.27 um). At 0.030 um above one, as in runs r9 to r11, an
# M2 track lies 0.030 um below the edge: a via on it ends its M3 0.016 um
# from the obstruction, and the router left one or two M3 spacing
# violations there in each of those runs (runs/top_route.rst section 19).
# At 0.117 the nearest M2 track below that does not touch the obstruction
# is 0.036 um away, and the nearest M4 track 0.057 um; the north edge,
# 30 um up, then has 0.042 um to its nearest free M2 track and 0.039 um to
# its nearest free M4 track.
set keepout_y    [expr {$keepout_y + fmod(0.117 - fmod($keepout_y, $row_height) + $row_height, $row_height)}]
set keepout      [lmap value [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_size}] \
                                   [expr {$keepout_y + $keepout_size}]] {ord::microns_to_dbu $value}]

odb::dbBlockage_create $block {*}$keepout
set tech [ord::get_db_tech]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}
utl::info FLW 404 [format "Keep-out %.3f %.3f to %.3f %.3f um." $keepout_x $keepout_y \
  [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]]

# ============================================================================
# Rows
# ============================================================================

# Rows leave the keep-out and the channels between tile rows, so only the
# spine and the bands take cells. A row that crosses an area keeps its parts
# on either side.
proc cut_rows_in {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site    [$row getSite]
    set width   [$site getWidth]
    set name    [$row getName]
    set origin  [$row getOrigin]
    set orient  [$row getOrient]
    set spacing [$row getSpacing]
    set left    [expr {($x0 - [$box xMin]) / $width}]
    set right   [expr {([$box xMax] - $x1) / $width}]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site [lindex $origin 0] [lindex $origin 1] \
        $orient HORIZONTAL $left $spacing
    }
    if {$right > 0} {
      set start [expr {[$box xMax] - $right * $width}]
      odb::dbRow_create $block ${name}_east $site $start [lindex $origin 1] \
        $orient HORIZONTAL $right $spacing
    }
  }
}

cut_rows_in {*}$keepout

# Beside the keep-out the spine keeps 9 um on each side, which the buses to
# the northern rows need as routing channels, so no cell stands there either.
cut_rows_in {*}[lmap value [list $spine_x0 [expr {$keepout_y - $halo}] $spine_x1 \
                               [expr {$keepout_y + $keepout_size + $halo}]] {ord::microns_to_dbu $value}]
for {set row 0} {$row < 3} {incr row} {
  set y0 [expr {$row0_y + $row * $row_pitch + $tile_height}]
  set y1 [expr {$row0_y + ($row + 1) * $row_pitch}]
  cut_rows_in {*}[lmap value [list 0 $y0 $spine_x0 $y1] {ord::microns_to_dbu $value}]
  cut_rows_in {*}[lmap value [list $spine_x1 $y0 $die_width $y1] {ord::microns_to_dbu $value}]
}

# ============================================================================
# Pins
# ============================================================================

# Pins are placed by bus group along one edge, every step tracks, with a gap
# of 16 tracks between groups. South and north pins are on M5, west pins
# on M4.
proc place_pin_groups {groups edge from to} {
  global die_width die_height track_start
  set block [ord::get_db_block]
  set buses {}
  foreach bterm [$block getBTerms] {
    regexp {^([^\[]+)(?:\[(\d+)\])?$} [$bterm getName] -> bus bit
    dict lappend buses $bus [list [expr {$bit eq "" ? 0 : $bit}] $bterm]
  }

  set ordered {}
  foreach group $groups {
    set members {}
    foreach bus $group {
      if {![dict exists $buses $bus]} {
        utl::error FLW 411 "Pin group member $bus matches no port."
      }
      foreach entry [lsort -integer -index 0 [dict get $buses $bus]] {
        lappend members [lindex $entry 1]
      }
    }
    lappend ordered $members
  }

  set pitch     0.048
  set gap       16
  set count     [llength [concat {*}$ordered]]
  set first     [expr {int(ceil(($from - $track_start) / $pitch))}]
  set tracks    [expr {int(floor(($to - $track_start) / $pitch)) - $first}]
  set step      [expr {($tracks - $gap * ([llength $ordered] - 1)) / $count}]
  set span      [expr {$step * ($count - 1) + $gap * ([llength $ordered] - 1)}]
  set track     [expr {$first + ($tracks - $span) / 2}]
  foreach members $ordered {
    foreach bterm $members {
      set along [expr {$track_start + $track * $pitch}]
      switch $edge {
        south { set layer M5; set size {0.024 0.192}; set location [list $along 0] }
        north { set layer M5; set size {0.024 0.192}; set location [list $along $die_height] }
        west  { set layer M4; set size {0.192 0.024}; set location [list 0 $along] }
      }
      place_pin -pin_name [$bterm getName] -layer $layer -pin_size $size -location $location \
        -force_to_die_boundary
      incr track $step
    }
    incr track [expr {$gap - $step}]
  }
  utl::info FLW 412 [format "Pins: %d on the %s edge from %.2f to %.2f um, every %d tracks." \
    $count $edge [expr {$track_start + ($first + ($tracks - $span) / 2) * $pitch}] \
    [expr {$track_start + ($track - $gap + $step) * $pitch}] $step]
  return $count
}

# Vector core and test on the south edge: the response west, over the lane
# buffers, then clock, reset and scan with clk in the middle, then the two
# request ports.
set south_groups {
  {vc_resp_valid vc_resp_ready vc_resp_kind vc_resp_tag vc_resp_data}
  {scan_in scan_enable test_mode clk rst_n scan_out}
  {vc_gather_valid vc_gather_ready vc_gather_base vc_gather_index vc_gather_tag}
  {vc_ls_valid vc_ls_ready vc_ls_write vc_ls_addr vc_ls_wdata vc_ls_tag}
}

# AXI4 on the north edge, write channels west and read channels east.
set north_groups {
  {axi_awvalid axi_awready axi_awid axi_awaddr axi_awlen axi_awsize axi_awburst}
  {axi_wvalid axi_wready axi_wdata axi_wstrb axi_wlast}
  {axi_bvalid axi_bready axi_bid axi_bresp}
  {axi_arvalid axi_arready axi_arid axi_araddr axi_arlen axi_arsize axi_arburst}
  {axi_rvalid axi_rready axi_rid axi_rdata axi_rresp axi_rlast}
}

# APB on the west edge, in the 20 um next to the south-west corner.
set west_groups {
  {apb_pclk apb_presetn}
  {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}
  {apb_prdata apb_pready apb_pslverr}
}

set placed 0
incr placed [place_pin_groups $south_groups south $core_x [expr {$core_x + $core_width}]]
incr placed [place_pin_groups $north_groups north $core_x [expr {$core_x + $core_width}]]
incr placed [place_pin_groups $west_groups  west  $core_y [expr {$core_y + 20.0}]]

set signal_count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr signal_count
  }
}
if {$placed != $signal_count} {
  utl::error FLW 413 "Pin groups hold $placed of $signal_count signal ports."
}

# ============================================================================
# Lane buffers
# ============================================================================

# The eight lane buffers stand in a row in the south band, in lane order,
# centred over the response pins. Their pins face west, and the gap between
# two buffers is left to those pins' wires.
set response_x {}
foreach bterm [$block getBTerms] {
  if {[string match vc_resp_* [$bterm getName]]} {
    lappend response_x [lindex [$bterm getFirstPinLocation] 1]
  }
}
set response_mid [expr {([tcl::mathfunc::min {*}$response_x] + [tcl::mathfunc::max {*}$response_x]) / 2000.0}]
set lane_gap     3.024
set lane_row     [expr {8 * $lane_width + 7 * $lane_gap}]
set lane_x       [snap_down [expr {max($core_x + $halo, $response_mid - $lane_row / 2)}] $site_width]
set lane_y       [expr {$core_y + $lane_offset}]
foreach inst $lanes {
  place_macro -macro_name [$inst getName] -location [list $lane_x $lane_y] -orientation R0
  set lane_x [expr {$lane_x + [snap_up [expr {$lane_width + $lane_gap}] $site_width]}]
}

# ============================================================================
# Taps
# ============================================================================

tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x   $halo \
  -halo_width_y   $halo

write_db $build/2_floorplan.odb
