# ----------------------------------------------------------------------------
# tcm_tile.sdc : bank tile constraints, functional and shift modes
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# The shift mode's file names its mode and sources this one.
if {![info exists tile_mode]} {
  set tile_mode func
}

# ============================================================================
# Clock clk
# ============================================================================

set clock_period [dict get {func 1111 shift 10000} $tile_mode]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The bank macros have a typical view only, so they take the wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ============================================================================
# Test
# ============================================================================

# In shift no case value is set on scan_enable, on the scan flops' SE pins or
# on the clock gates' test enables, so the path from scan_enable into every
# SE pin and test enable is timed at the shift period, and so are both
# inputs of each scan multiplexer. A test enable held high would also stop
# its clock in OpenSTA, because an ICG passes no clock edge with its SE pin
# at 1.
if {$tile_mode eq "func" && [info exists ::SIGNOFF_MODE]} {
  # Sign-off holds scan_enable low in this mode. The flow leaves it free,
  # because OpenSTA passes no clock edge through a clock gate whose test
  # enable is held high and shift paths would then miss hold repair.
  set_case_analysis 0 [get_ports scan_enable]
}

# ============================================================================
# Environment
# ============================================================================

# The timing views for the top leave the driving cell out, because
# write_timing_model would count its delay into every arc.
if {![info exists tile_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# Inputs are captured next to the pin and outputs leave from registers, so
# 60% of the period stays outside the tile in each direction.
set outside     [at_mean_arrival clk]
set port_budget [expr {0.6 * $clock_period}]

# gather request
set gather_request [get_ports {gq_valid[*] gq_slot[*] gq_row[*] gq_half[*] gq_lane[*]}]

# load/store request
set load_store_request [get_ports {ls_valid ls_write ls_row[*] ls_slot[*] ls_word[*] ls_wdata[*]}]

# DMA request
set dma_request [get_ports {dma_valid[*] dma_write dma_row[*] dma_entry[*] dma_upper[*] dma_wdata[*]}]

# return channels
set return_channels [get_ports {ret_valid[*] ret_kind[*] ret_slot[*] ret_lane[*] ret_data[*]}]

# credits
set credits_out [get_ports {gq_credit[*] ls_credit[*] dma_credit[*]}]
set credits_in  [get_ports {ret_credit[*]}]

# configuration
set configuration [get_ports {cfg_weights[*]}]

# reset and scan
set test_in  [get_ports {rst_n scan_enable scan_in[*]}]
set test_out [get_ports {scan_out[*]}]

set tile_inputs  [concat $gather_request $load_store_request $dma_request $credits_in $configuration $test_in]
set tile_outputs [concat $return_channels $credits_out $test_out]
set_input_delay  {*}$outside -max $port_budget $tile_inputs
set_input_delay  {*}$outside -min 0            $tile_inputs
set_output_delay {*}$outside -max $port_budget $tile_outputs
set_output_delay {*}$outside -min 0            $tile_outputs
