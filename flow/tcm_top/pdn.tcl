# ----------------------------------------------------------------------------
# pdn.tcl : top mesh on M8 and M9 down to tiles and cells
# ----------------------------------------------------------------------------
set input_db 2_floorplan.odb
source $::env(TOP_FLOW)/setup.tcl

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Mesh and standard cell grid
# ============================================================================

# Rails on M1 and M2 and straps on M5 serve the top's own cells in the bands
# and the spine. The M8 and M9 mesh spans the die, over the tiles too, and
# its M9 straps are the top's supply pins. pdngen's default via arrays break
# the kit's cut spacing from V6 up, hence the cut pitches.
#
# Each stack from M5 to M8 spans the M8 strap's 1.6 um, and with 20 rows of
# cuts its M6 shape stood 1.54 um tall against the kit's largest M6 width of
# 0.64 um: sign-off's drc found M6.W.2 and V7.M7.EN.1 on these stacks all
# over r9's die. At six rows the M6 and M7 shapes are 0.44 um tall, and the
# drc check of the grid alone (make top-pdn-drc) finds neither rule
# (runs/top_route.rst section 18). The stacks then have 6 cuts a layer instead
# of 20. The core, tile and lane buffer grids share them.
set m5_m8_vias {-cut_pitch {0.078 0.078} -max_rows 6}
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4  -offset 1.2
add_pdn_stripe  -grid core -layer M8 -width 1.6  -spacing 1.6   -pitch 10.8 -offset 2.0
add_pdn_stripe  -grid core -layer M9 -width 1.6  -spacing 1.1   -pitch 5.4  -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} {*}$m5_m8_vias
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Tiles
# ============================================================================

# The tiles' supply pins are their M5 straps, 0.12 um wide and 130 um
# long (3.9 ohm/um). Sign-off's static solver feeds each macro supply pin
# at its shapes' mid-height: the tile's one node is tied to each of its 14
# straps per supply at the tile's centre row (write_pg_spice of r9's grid).
# With the mesh's M8 straps at 10.8 um a supply, that point lay up to
# 5.4 um of strap from the nearest stack, which put r9's drop of 4.64% at
# the tiles; with six cuts a stack it grew to 5.50% (own probe, tiles
# alone). Over the tiles, M8 straps of 0.64 um at 2.16 um a supply give
# each strap a stack every 2.16 um, wherever the current enters it, and
# their own vias up to the M9 mesh. M8 and M9 carry no signal routing
# (TOP_MAX_LAYER is M7), so the M9 mesh is tightened to 5.4 um too, which
# also gives every lane buffer's grid below an M9 strap of each supply.
# With tiles and lane buffers drawing their r9 power and no other load,
# the probe reads 1.64% on VDD and 1.18% on VSS (runs/top_route.rst
# section 19).
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells tcm_tile -halo {2 2 2 2}
add_pdn_stripe  -grid tiles -layer M8 -width 0.64 -spacing 0.44 -pitch 2.16 -offset 1.0
add_pdn_connect -grid tiles -layers {M5 M8} {*}$m5_m8_vias
add_pdn_connect -grid tiles -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Lane buffers
# ============================================================================

# The register files' supply pins are M4 bars across their width. At the
# standard cell grid's 5.4 um pitch only one or two of its 0.12 um M5 straps
# of each supply cross a register file, and in run r4 sign-off read 42 mV of
# drop there (6%). Each register file gets M5 straps of its own at a fifth of
# that pitch, clear of the pins along its west edge, stacked up to the mesh.
# The register file's 16.8 um height met one or two M8 straps of each
# supply, and r9 read 3.50% at the lane buffers (sign-off and own probe);
# they get the tiles' M8 straps too, which the probe puts at 0.7%.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo {2 2 2 2}
add_pdn_stripe  -grid lanes -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 1.2
add_pdn_connect -grid lanes -layers {M4 M5}
add_pdn_stripe  -grid lanes -layer M8 -width 0.64 -spacing 0.44 -pitch 2.16 -offset 1.0
add_pdn_connect -grid lanes -layers {M5 M8} {*}$m5_m8_vias
add_pdn_connect -grid lanes -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# ============================================================================
# Checks
# ============================================================================

# The flow's own drop analysis needs a resistance on M8 and M9, which the
# platform leaves at zero. The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/3_pdn.odb
