# ----------------------------------------------------------------------------
# flat_timing.tcl : timing of the top with every tile copy flat
# ----------------------------------------------------------------------------
set platform   $::env(PLATFORM_DIR)
set parasitics $::env(FLAT_PARASITICS)
set work       [expr {[info exists ::env(FLAT_WORK)] ? $::env(FLAT_WORK) : "build/targets/flat_timing"}]
if {$parasitics ni {signoff estimated}} {
  puts "flat_timing: FLAT_PARASITICS is signoff or estimated, not $parasitics"
  exit 1
}

set cell_libs {
  AO_%_nldm_211120.lib.gz
  INVBUF_%_nldm_220122.lib.gz
  OA_%_nldm_211120.lib.gz
  SIMPLE_%_nldm_211120.lib.gz
  SEQ_%_nldm_220123.lib
}

# ============================================================================
# Estimated views of one level
# ============================================================================

# Run in openroad on a placed database: its netlist and its wires as the
# placement estimates them, for flat runs before anything is routed.
if {[info commands ::ord::get_db] ne ""} {
  set level $::env(FLAT_LEVEL)
  read_db $::env(FLAT_DB)
  suppress_message STA 1212
  foreach flavour {RVT LVT SLVT} {
    foreach name $cell_libs {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${flavour}_SS] $name]
    }
  }
  source $platform/setRC.tcl

  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  file mkdir $work/estimated
  write_verilog -remove_cells $physical $work/estimated/$level.v
  estimate_parasitics -placement -spef_file $work/estimated/$level.spef
  puts "flat_timing: $level netlist and estimated parasitics from [file tail $::env(FLAT_DB)]"
  exit 0
}

# ============================================================================
# Inputs
# ============================================================================

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set process [dict get {slow SS fast FF} $corner]
set sdc     [dict get {func flow/tcm_top/tcm_top.sdc shift flow/tcm_top/tcm_top_shift.sdc} $mode]

# Sign-off writes each level's netlist and its SPEF per corner.
if {$parasitics eq "signoff"} {
  set label "sign-off parasitics"
  # FLAT_SIGNOFF_TCM_TOP and FLAT_SIGNOFF_TCM_TILE name a run's --out folder,
  # by default sign-off's own build/signoff/LEVEL.
  foreach level {tcm_top tcm_tile} {
    set key FLAT_SIGNOFF_[string toupper $level]
    set out [expr {[info exists ::env($key)] && $::env($key) ne "" ? $::env($key) : "build/signoff/$level"}]
    dict set netlist $level $out/layout/final.v
    dict set spef    $level $out/parasitics/$process.spef
  }
} else {
  set label "estimated, not sign-off"
  foreach level {tcm_top tcm_tile} {
    dict set netlist $level $work/estimated/$level.v
    dict set spef    $level $work/estimated/$level.spef
  }
}
foreach level {tcm_top tcm_tile} {
  foreach file [list [dict get $netlist $level] [dict get $spef $level]] {
    if {![file exists $file]} {
      puts "FAIL  flat timing $mode $corner: no $file ($label)"
      exit 1
    }
  }
}
puts "Flat timing, mode $mode, corner $corner, $label"

# ============================================================================
# Libraries
# ============================================================================

# Both SRAMs have a typical view only, which serves every corner.
suppress_msg 1212
foreach flavour {RVT LVT SLVT} {
  foreach name $cell_libs {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${flavour}_$process] $name]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib

# ============================================================================
# Netlists and parasitics
# ============================================================================

# The tile's netlist stands in for every copy, so its Liberty view is never
# read.
read_verilog [dict get $netlist tcm_tile]
read_verilog [dict get $netlist tcm_top]
link_design tcm_top

set tiles [get_cells -filter "ref_name == tcm_tile" *]
if {[llength $tiles] != 8} {
  puts "FAIL  flat timing $mode $corner: [llength $tiles] tile copies in the top, not 8"
  exit 1
}
read_spef [dict get $spef tcm_top]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] [dict get $spef tcm_tile]
}

# A SPEF whose names miss the netlist leaves nets without wires, which
# would time them optimistically. Drivers of nets that have no load (unused
# macro outputs, unread ports) need no wires and are not counted.
set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  puts "FAIL  flat timing $mode $corner: the parasitic annotation report was not understood"
  puts $annotation
  exit 1
}
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  if {[set pin [get_pins -quiet $name]] ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    puts "FAIL  flat timing $mode $corner: the annotation report names $name, which is not in the netlist"
    exit 1
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  puts "FAIL  flat timing $mode $corner: [llength $missing] loaded nets without parasitics, first [lindex $missing 0]"
  exit 1
}

# ============================================================================
# Constraints
# ============================================================================

# The mode's own SDC, as sign-off reads it. Placed databases have no clock
# tree yet, so their estimates keep ideal clocks unless told otherwise. Note
# that the port budgets then count from the mean arrival over the tiles'
# registers too, which the top's own sign-off run does not see.
set propagated [expr {$parasitics eq "signoff" ||
                      ([info exists ::env(FLAT_CLOCK)] && $::env(FLAT_CLOCK) eq "propagated")}]
set ::SIGNOFF_MODE $mode
set ::clock_tree_built $propagated
read_sdc $sdc
if {$propagated} {
  set_propagated_clock [all_clocks]
} else {
  append label ", ideal clocks"
}

# The top's SDC knows only its own macros. The bank macros inside the tiles
# have a typical view only and take the tile's wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ============================================================================
# Reports
# ============================================================================

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

puts ""
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -path_delay min -group_path_count 20 -format end -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

# Worst paths across a tile's boundary, in any copy
set boundary [get_pins -of_objects $tiles]
puts "Worst setup path across a tile boundary"
report_checks -path_delay max -through $boundary -format full_clock_expanded -digits 1
puts "Worst hold path across a tile boundary"
report_checks -path_delay min -through $boundary -format full_clock_expanded -digits 1
set boundary_setup [[lindex [find_timing_paths -path_delay max -through $boundary] 0] slack]
set boundary_hold  [[lindex [find_timing_paths -path_delay min -through $boundary] 0] slack]
report_check_types -max_slew -max_capacitance -violators -digits 1

set closed [expr {$setup_wns >= 0 && $hold_wns >= 0}]
puts ""
puts [format "boundary  setup WNS %8.1f ps  hold WNS %8.1f ps" \
        [sta::time_sta_ui $boundary_setup] [sta::time_sta_ui $boundary_hold]]
puts [format "%-4s  flat %-5s %-4s  setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps  (%s)" \
        [expr {$closed ? "PASS" : "FAIL"}] $mode $corner \
        $setup_wns $setup_tns $hold_wns $hold_tns $label]
exit [expr {!$closed}]
