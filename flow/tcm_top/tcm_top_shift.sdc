# ----------------------------------------------------------------------------
# tcm_top_shift.sdc : top-level constraints, scan shift mode
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

# The tester shifts both domains at 100 MHz, still from separate sources.
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

create_clock -name apb_pclk -period $shift_period [get_ports apb_pclk]
set_clock_uncertainty -setup 35 [get_clocks apb_pclk]
set_clock_uncertainty -hold  8  [get_clocks apb_pclk]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The lane buffers have a typical view only, so they take the wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# ============================================================================
# Shift
# ============================================================================

# No case value is set on scan_enable, on the scan flops' SE pins or on the
# clock gates' test enables, so the path from scan_enable into every SE pin
# and test enable is timed at the shift period, and so are both inputs of
# each scan multiplexer. A test enable held high would also stop its clock
# in OpenSTA, because an ICG passes no clock edge with its SE pin at 1.

# The tester holds test mode and keeps both resets released while it
# shifts, so the reset synchronizers are bypassed and every reset is
# inactive.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports {rst_n apb_presetn}]

# ============================================================================
# Environment
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ============================================================================
# Ports
# ============================================================================

# Every port keeps 40% of the shift period outside the block, against the
# clock of the logic behind it. Chain 39 and the APB slave are on apb_pclk.
set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival apb_pclk]
set port_budget  [expr {0.4 * $shift_period}]

# vector core interface
set vector_in  [get_ports {vc_gather_valid vc_gather_base[*] vc_gather_index[*] vc_gather_tag[*]
                           vc_ls_valid vc_ls_write vc_ls_addr[*] vc_ls_wdata[*] vc_ls_tag[*]
                           vc_resp_ready}]
set vector_out [get_ports {vc_gather_ready vc_ls_ready
                           vc_resp_valid vc_resp_kind[*] vc_resp_tag[*] vc_resp_data[*]}]

# AXI4 slave
set axi_in  [get_ports {axi_awvalid axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*]
                        axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready
                        axi_arvalid axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*]
                        axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*]
                        axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast}]

# scan and test, chains 0 to 38
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_test_in  [get_ports [concat $core_scan_in scan_enable test_mode rst_n]]
set core_test_out [get_ports $core_scan_out]

set core_in  [concat $vector_in $axi_in $core_test_in]
set core_out [concat $vector_out $axi_out $core_test_out]
set_input_delay  {*}$core_outside -max $port_budget $core_in
set_input_delay  {*}$core_outside -min 0            $core_in
set_output_delay {*}$core_outside -max $port_budget $core_out
set_output_delay {*}$core_outside -min 0            $core_out

# APB slave and chain 39
set apb_in  [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[39]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[39]}]
set_input_delay  {*}$apb_outside -max $port_budget $apb_in
set_input_delay  {*}$apb_outside -min 0            $apb_in
set_output_delay {*}$apb_outside -max $port_budget $apb_out
set_output_delay {*}$apb_outside -min 0            $apb_out

# scan_enable also drives the SE pins of chain 39, so it is timed against
# apb_pclk as well, with the same budget.
set_input_delay  {*}$apb_outside -max $port_budget -add_delay [get_ports scan_enable]
set_input_delay  {*}$apb_outside -min 0            -add_delay [get_ports scan_enable]

# ============================================================================
# Crossings between clk and apb_pclk
# ============================================================================

# The functional crossings stay in place while shifting, and the two clocks
# still come from separate sources. Each crossing keeps the functional
# mode's bound of one core period, and hold has no meaning between
# asynchronous clocks.
set crossing_bound 1111
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# The acknowledge and the read data cross back into the APB domain the same
# way, under the same bound.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]

# The tester sets scan_enable against the shift clock of each chain, and it
# is timed against each of them above. Its launch against one clock into
# the flops of the other is not a crossing, so it is false. Sign-off's
# crossing check still counts it as an unbounded crossing (signoff/pending).
set_false_path -from [get_clocks clk]      -through [get_ports scan_enable] -to [get_clocks apb_pclk]
set_false_path -from [get_clocks apb_pclk] -through [get_ports scan_enable] -to [get_clocks clk]

# ============================================================================
# Clock at every scan flop
# ============================================================================

# A case value that stops a clock gate (its test enable or scan_enable held
# high) leaves the flops behind it without a rising clock edge, and their
# paths untimed. Reading stops with an error if any scan flop has none.
sta::find_timing
set unclocked {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == CLK"] {
  if {[sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max] eq "NULL"} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked] > 0} {
  error "shift: [llength $unclocked] scan flops have no rising clock edge, among them [lrange $unclocked 0 4]"
}
