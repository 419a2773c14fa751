# ----------------------------------------------------------------------------
# check_shift_exceptions.tcl : do the shift mode's two scan_enable false paths
# match paths?
# ----------------------------------------------------------------------------
# Sign-off's exceptions check reports that the two set_false_path lines of
# flow/tcm_top/tcm_top_shift.sdc that cut scan_enable's launch against one
# shift clock into the other clock's flops match no path, while its
# constrained check lists those same paths as unbounded. This check stands in
# for the first: on the top's routed netlist (SHIFT_NETLIST) with the shift
# SDC, it counts the endpoints that each exception's -from, -through and -to
# reach with the exception in place and, in a second session, with a copy of
# the SDC without it (make check-shift-exceptions compares the two). An
# exception that removes no path fails.
set platform $::env(PLATFORM_DIR)
set netlist  $::env(SHIFT_NETLIST)
set tile_lib $::env(SHIFT_TILE_LIB)
if {![file exists $netlist] || ![file exists $tile_lib]} {
  puts "FAIL  shift exceptions: no $netlist or $tile_lib"
  exit 1
}
suppress_msg 1212
foreach flavour {RVT LVT SLVT} {
  foreach name {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
                SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${flavour}_SS] $name]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_liberty $tile_lib
read_verilog $netlist
link_design tcm_top
set ::SIGNOFF_MODE shift

# SHIFT_WITHOUT = 1 reads a copy of the SDC without the two exceptions.
set sdc flow/tcm_top/tcm_top_shift.sdc
if {[info exists ::env(SHIFT_WITHOUT)] && $::env(SHIFT_WITHOUT) eq "1"} {
  set in [open $sdc]
  set lines [split [read $in] "\n"]
  close $in
  set kept [lsearch -all -inline -not -regexp $lines {^set_false_path -from \[get_clocks \w+\] +-through \[get_ports scan_enable\]}]
  if {[llength $lines] - [llength $kept] != 2} {
    puts "FAIL  shift exceptions: [expr {[llength $lines] - [llength $kept]}] lines of $sdc match the two exceptions, not 2"
    exit 1
  }
  set sdc $::env(SHIFT_WORK)/tcm_top_shift_without.sdc
  set out [open $sdc w]
  puts $out [join $kept "\n"]
  close $out
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# Endpoints with a constrained path of the given launch and capture clock
# through scan_enable, counted from the end report.
proc reached {from to} {
  set report [sta::redirect_string_begin
              report_checks -from [get_clocks $from] -through [get_ports scan_enable] -to [get_clocks $to] \
                -format end -group_path_count 100000 -endpoint_path_count 1
              sta::redirect_string_end]
  return [regexp -all -line {/SE \(} $report]
}

foreach {from to} {clk apb_pclk apb_pclk clk} {
  puts [format "COUNT %s %s %d" $from $to [reached $from $to]]
}
