# ----------------------------------------------------------------------------
# tcm_tile_shift.sdc : bank tile constraints, scan shift mode
# ----------------------------------------------------------------------------
set tile_mode shift
source [file join [file dirname [info script]] tcm_tile.sdc]

# ============================================================================
# Clock at every scan flop
# ============================================================================

# A case value that stops a clock gate (its test enable or scan_enable held
# high) leaves the flops behind it without a rising clock edge, and their
# paths untimed. Reading stops with an error if any scan flop has none.
sta::find_timing
set unclocked {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter {ref_name =~ SDFH*}] -filter {lib_pin_name == CLK}] {
  if {[sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max] eq "NULL"} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked] > 0} {
  error "shift: [llength $unclocked] scan flops have no rising clock edge, among them [lrange $unclocked 0 4]"
}
