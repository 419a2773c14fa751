# ----------------------------------------------------------------------------
# flow_timing.tcl : the flow's own exceptions on top of tcm_top.sdc
# ----------------------------------------------------------------------------
# Sourced after each read of the SDC from the clock tree on. Sign-off reads
# tcm_top.sdc alone, with scan_enable held low in the functional mode.

# Sign-off times scan_enable into every SE pin and clock gate test enable
# at the 10 ns shift clock (tcm_top_shift.sdc), and holds it low in the
# functional mode. The SDC's multicycle covers its paths to clk registers,
# but on the apb_pclk registers the crossing's set_max_delay outranks it
# (273 ps short), so its setup paths are not repaired, as in the tile. Its
# hold paths stay timed at the launch edge, as in shift.
set_false_path -setup -from [get_ports scan_enable]

# A scan flop's SI pin matters only in shift, where sign-off times it at the
# 10 ns shift clock (tcm_top_shift.sdc), while scan_enable is free in the
# flow and the chain paths would be timed for setup at the 1.111 ns clock.
# Their setup is taken over nine core cycles, as for scan_enable. Hold stays
# at the launch edge and is repaired as in shift.
set_multicycle_path -setup 9 -to [get_pins -hierarchical */SI]
set_multicycle_path -hold  8 -to [get_pins -hierarchical */SI]
