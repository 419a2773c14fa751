# ----------------------------------------------------------------------------
# tile_budgets.tcl : tile port budgets at every top position
# ----------------------------------------------------------------------------
set level [expr {[info exists ::env(BUDGET_LEVEL)] ? $::env(BUDGET_LEVEL) : ""}]
set work  [expr {[info exists ::env(BUDGET_WORK)] ? $::env(BUDGET_WORK) : "build/targets/tile_budgets"}]

if {$level ni {tcm_tile tcm_top report}} {
  puts "tile_budgets: BUDGET_LEVEL is tcm_tile, tcm_top or report, not '$level'"
  exit 1
}

# OpenSTA can neither replace nor unset an input delay with a reference pin,
# and the SDCs set them once a clock tree is built. Each level is therefore
# timed in one session per mode, and the report step joins the results.
set session_mode [expr {[info exists ::env(BUDGET_MODE)] ? $::env(BUDGET_MODE) : ""}]
if {$level ne "report" && $session_mode ni {func shift}} {
  puts "tile_budgets: BUDGET_MODE is func or shift, not '$session_mode'"
  exit 1
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc relative {path} {
  return [string map [list [pwd]/ ""] $path]
}

proc bus_of {port} {
  regsub {\[[0-9]+\]$} $port {} bus
  return $bus
}

# Sign-off holds scan_enable and test_mode low in the functional mode and
# times the scan ports in the shift mode, so they are judged there alone.
set shift_buses {scan_enable scan_in scan_out}

proc mode_of {port} {
  return [expr {[bus_of $port] in $::shift_buses ? "shift" : "func"}]
}

# ============================================================================
# Tile: allowed times at each port
# ============================================================================

# The tile is timed as it was signed off, from its own SDC of the session's
# mode. An input's allowed arrival and an output's required time are read
# at the port, in ps after the edge at the tile's clk port, together with
# the port delays and the clock arrival at the SDC's reference register.
if {$level eq "tcm_tile"} {
  set tile_db $::env(BUDGET_TILE_DB)
  if {![file exists $tile_db]} {
    puts "FAIL  tile budgets: no tile database $tile_db"
    exit 1
  }
  set tile_sdc [dict create func $::env(TILE_FLOW)/tcm_tile.sdc shift $::env(TILE_FLOW)/tcm_tile_shift.sdc]
  set sdc_file [dict get $tile_sdc $session_mode]
  if {![file exists $sdc_file]} {
    puts "FAIL  tile budgets: no $session_mode SDC $sdc_file"
    exit 1
  }
  set routed [expr {[file rootname [file tail $tile_db]] eq "7_final"}]
  set ::clock_tree_built $routed
  set input_db [file tail $tile_db]
  source $::env(TILE_FLOW)/setup.tcl

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend clock_ports [get_full_name $pin]
    }
  }

  if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $build/7_final.spef
    set tile_parasitics "extracted parasitics"
  } else {
    estimate_parasitics -placement
    set tile_parasitics "placement estimates"
  }

  set ports     {}
  set reference {}
  set missing   {}
  foreach port [lsort -dictionary [lmap object [all_inputs] {get_full_name $object}]] {
    if {$port in $clock_ports || [mode_of $port] ne $session_mode} {
      continue
    }
    set times [list $session_mode input]
    foreach {delay corner} {max slow min fast} {
      set end [lindex [find_timing_paths -from [get_ports $port] -path_delay $delay -corner $corner] 0]
      if {$end eq "" || [$end is_unconstrained]} {
        break
      }
      lappend times [ps [[[$end path] start_path] arrival]]
    }
    if {[llength $times] < 4} {
      lappend missing $port
      continue
    }
    dict set ports $port $times
  }

  # The output delays name the same reference register as the input
  # delays, and its arrival is the target clock delay of an output's check.
  foreach port [lsort -dictionary [lmap object [all_outputs] {get_full_name $object}]] {
    if {[mode_of $port] ne $session_mode} {
      continue
    }
    set required {}
    set delays   {}
    foreach {delay corner sign} {max slow 1 min fast -1} {
      set end [lindex [find_timing_paths -to [get_ports $port] -path_delay $delay -corner $corner] 0]
      if {$end eq "" || ![$end is_output_delay]} {
        break
      }
      lappend required [ps [$end data_required_time]]
      lappend delays [ps [expr {$sign * [$end margin]}]]
      dict lappend reference $corner [ps [$end target_clk_delay]]
    }
    if {[llength $required] < 2} {
      lappend missing $port
      continue
    }
    dict set ports $port [list $session_mode output {*}$required {*}$delays]
  }
  if {[llength $missing]} {
    puts "FAIL  tile budgets: no input or output delay in the tile's $session_mode SDC for [join $missing {, }]"
    exit 1
  }
  if {![dict exists $reference slow]} {
    puts "FAIL  tile budgets: the tile has no output with an output delay in the $session_mode mode"
    exit 1
  }
  dict for {corner latencies} $reference {
    set spread [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]
    if {$spread > 0.5} {
      puts "FAIL  tile budgets: the $session_mode output delays refer to clock arrivals $spread ps apart at the\
        $corner corner"
      exit 1
    }
    dict set reference $corner [lindex $latencies 0]
  }

  # Input delays are the allowed arrivals less the reference arrival.
  dict for {port times} $ports {
    lassign $times mode direction setup hold
    if {$direction eq "input"} {
      dict set ports $port [list $mode input $setup $hold \
        [expr {$setup - [dict get $reference slow]}] [expr {$hold - [dict get $reference fast]}]]
    }
  }

  set ports_file $work/tile_ports_$session_mode.tcl
  file mkdir $work
  set out [open $ports_file w]
  puts $out "# Generated by scripts/tile_budgets.tcl from [relative $tile_db] ($tile_parasitics),\
    $session_mode mode."
  puts $out "set tile_source     {[relative $tile_db] ($tile_parasitics)}"
  puts $out "set tile_clocks     {$clock_ports}"
  puts $out "dict set tile_sdc       $session_mode {[relative $sdc_file]}"
  puts $out "dict set tile_reference $session_mode {$reference}"
  puts $out ""
  puts $out "# port {mode direction setup_allowed hold_allowed setup_delay hold_delay}"
  puts $out "set tile_ports \[dict merge \$tile_ports {"
  dict for {port times} $ports {
    puts $out [format "  %-16s {%-5s %-6s %9.2f %9.2f %9.2f %9.2f}" $port {*}$times]
  }
  puts $out "}\]"
  close $out

  puts "tile_budgets: [dict size $ports] $session_mode tile ports from [file tail $tile_db] in $ports_file"
  puts [format "tile_budgets: %s reference register at %.1f ps (slow) and %.1f ps (fast) after the clk port" \
    $session_mode [dict get $reference slow] [dict get $reference fast]]
  exit 0
}

# ============================================================================
# Tile: port times of both modes
# ============================================================================

set tile_sdc       {}
set tile_reference {}
set tile_ports     {}
set tile_sources   {}
foreach mode {func shift} {
  set ports_file $work/tile_ports_$mode.tcl
  if {![file exists $ports_file]} {
    puts "FAIL  tile budgets: no $mode tile port times in $ports_file, run with BUDGET_LEVEL=tcm_tile\
      BUDGET_MODE=$mode first"
    exit 1
  }
  source $ports_file
  lappend tile_sources $tile_source
}
if {[llength [lsort -unique $tile_sources]] > 1} {
  puts "FAIL  tile budgets: the tile's port times come from different databases ([join $tile_sources { and }])"
  exit 1
}

# A bus's budget is the smallest port delay of its bits in the tile's SDC.
set buses     [dict create]
set bus_ports [dict create]
dict for {port times} $tile_ports {
  lassign $times mode direction setup hold setup_delay hold_delay
  set bus [bus_of $port]
  if {[dict exists $buses $bus budget]} {
    lassign [dict get $buses $bus budget] setup_budget hold_budget
    set setup_delay [expr {min($setup_delay, $setup_budget)}]
    set hold_delay  [expr {min($hold_delay, $hold_budget)}]
  }
  dict set buses $bus mode $mode
  dict set buses $bus direction $direction
  dict set buses $bus budget [list $setup_delay $hold_delay]
  dict lappend bus_ports $bus $port
}

if {$level eq "tcm_top"} {

  # ==========================================================================
  # Top: database
  # ==========================================================================

  set top_db $::env(BUDGET_DB)
  if {![file exists $top_db]} {
    puts "FAIL  tile budgets: no top database $top_db"
    exit 1
  }
  set top_sdc [dict create func $::env(TOP_FLOW)/tcm_top.sdc shift $::env(TOP_FLOW)/tcm_top_shift.sdc]
  dict for {mode sdc} $top_sdc {
    if {![file exists $sdc]} {
      puts "FAIL  tile budgets: no $mode SDC $sdc"
      exit 1
    }
  }
  set stage [file rootname [file tail $top_db]]
  set ::clock_tree_built [expr {$stage in {5_cts 6_route 7_final}}]
  set input_db [file tail $top_db]

  # setup.tcl always reads the functional SDC, so for the shift session its
  # read_sdc is pointed at the shift SDC for as long as setup.tcl runs.
  if {$session_mode eq "shift"} {
    rename read_sdc budget_read_sdc
    proc read_sdc {args} {
      set file [lindex $args end]
      if {[file normalize $file] ne [file normalize [dict get $::top_sdc func]]} {
        error "tile_budgets: setup.tcl reads $file, not the functional SDC"
      }
      uplevel 1 [list budget_read_sdc {*}[lreplace $args end end [dict get $::top_sdc shift]]]
    }
  }
  source $::env(TOP_FLOW)/setup.tcl
  if {$session_mode eq "shift"} {
    rename read_sdc ""
    rename budget_read_sdc read_sdc
  }

  set spef [file join [file dirname $top_db] 7_final.spef]
  if {$stage eq "7_final" && [file exists $spef]} {
    set top_parasitics "extracted parasitics"
  } else {
    set top_parasitics "placement estimates"
  }

  # ==========================================================================
  # Tile positions
  # ==========================================================================

  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tcm_tile"} {
      lappend tiles $inst
    }
  }
  if {![llength $tiles]} {
    puts "FAIL  tile budgets: no tcm_tile instance in [file tail $top_db]"
    exit 1
  }

  # Rows count from the south, and the side is that of the tile's centre
  # against the middle of the die.
  set die     [$block getDieArea]
  set middle  [expr {([$die xMin] + [$die xMax]) / 2}]
  set heights [lsort -integer -unique [lmap inst $tiles {[$inst getBBox] yMin}]]
  set position [dict create]
  foreach inst $tiles {
    set box  [$inst getBBox]
    set row  [lsearch -exact $heights [$box yMin]]
    set side [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? "west" : "east"}]
    dict set position [$inst getName] [list $row $side [$inst getOrient]]
  }
  set tile_names [lsort -dictionary [dict keys $position]]

  set failures  {}
  set untimed   {}
  set tile_pins [dict create]
  foreach tile $tile_names {
    set inst [$block findInst $tile]
    set pins [dict create]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set port  [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND} || $port in $tile_clocks} {
        continue
      }
      set bus [bus_of $port]
      if {![dict exists $buses $bus]} {
        lappend failures "$tile/$port has no budget in the tile's SDC"
        continue
      }
      if {[dict get $buses $bus mode] ne $session_mode} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        lappend untimed "$tile/$port (unconnected)"
        continue
      }
      dict lappend pins $bus $tile/$port
    }
    dict set tile_pins $tile $pins
  }

  # ==========================================================================
  # Margins against the tile's allowed times
  # ==========================================================================

  # The tile's Liberty arcs already hold its inside: an input's setup arc is
  # the pin-to-register delay plus the register's setup less its clock
  # latency, and an output's clock-to-output arc is the clock latency,
  # clock-to-Q and the wire to the pin. Each figure below is therefore taken
  # at the pin, from the top's side alone, and compared with the time that
  # the tile's SDC allowed outside the tile.
  #
  # With ideal clocks the top assumes the edge at the tile's registers, so
  # times count from the reference register (the SDC's own budget). With a
  # built tree they count from the top's clock arrival at the tile's clk pin,
  # early or late as the check takes it, and the tile's allowed times are
  # those after its clk port.

  # Late or early arrival in ps of the rising clk edge at a pin, at one corner.
  proc clock_arrival {pin corner side} {
    set arrival ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\S+ clk \\^ \\(clock prop" [$path tag]]} {
        set arrival [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
    return $arrival
  }

  # Worst margin of one bus of one tile in one check, as {margin pin slack},
  # or {} when no pin of the bus has a timed path.
  proc bus_margin {mode tile pins direction check} {
    global tile_ports tile_reference
    set corner [dict get {setup slow hold fast} $check]
    set delay  [dict get {setup max hold min} $check]
    set index  [dict get {setup 2 hold 3} $check]
    set names  [lmap pin $pins {get_full_name $pin}]

    # Clock arrival at the tile's clk pin, as the check takes it
    set capture [dict get {setup min hold max} $check]
    set launch  [dict get {setup max hold min} $check]
    set side    [expr {$direction eq "input" ? $capture : $launch}]
    if {$::clock_tree_built} {
      set clock_pin [dict get $::clock_pins $tile $corner $side]
      set reference 0.0
    } else {
      set clock_pin 0.0
      set reference [dict get $tile_reference $mode $corner]
    }

    set count [expr {20 * [llength $pins] + 100}]
    if {$direction eq "input"} {
      set ends [find_timing_paths -to $pins -path_delay $delay -corner $corner \
                  -group_path_count $count -endpoint_path_count 2]
    } else {
      set ends [find_timing_paths -through $pins -path_delay $delay -corner $corner \
                  -group_path_count $count -endpoint_path_count 2]
    }

    set worst {}
    foreach end $ends {
      if {[$end is_unconstrained]} {
        continue
      }
      set slack [ps [$end slack]]
      if {$direction eq "input"} {
        set name [get_full_name [$end pin]]
        set time [ps [$end data_arrival_time]]
      } else {
        # Required time at the tile pin on this path
        set name ""
        foreach point [get_property $end points] {
          set point_name [get_full_name [get_property $point pin]]
          if {$point_name in $names} {
            set name $point_name
            set time [expr {[get_property $point arrival] + ($check eq "setup" ? $slack : -$slack)}]
            break
          }
        }
        if {$name eq ""} {
          continue
        }
      }
      set allowed [expr {[lindex [dict get $tile_ports [lindex [split $name /] end]] $index] - $reference}]
      set since_clock [expr {$time - $clock_pin}]
      if {$direction eq "input"} {
        set margin [expr {$check eq "setup" ? $allowed - $since_clock : $since_clock - $allowed}]
      } else {
        set margin [expr {$check eq "setup" ? $since_clock - $allowed : $allowed - $since_clock}]
      }
      if {$worst eq "" || $margin < [lindex $worst 0]} {
        set worst [list $margin $name $slack]
      }
    }
    return $worst
  }

  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  if {$top_parasitics eq "extracted parasitics"} {
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
  } else {
    estimate_parasitics -placement
  }

  set clock_pins [dict create]
  if {$::clock_tree_built} {
    worst_slack -max
    foreach tile $tile_names {
      foreach corner {slow fast} {
        foreach side {min max} {
          set arrival [clock_arrival [get_pins $tile/clk] $corner $side]
          if {$arrival eq ""} {
            puts "FAIL  tile budgets: no $corner arrival of clk at $tile/clk in the $session_mode mode"
            exit 1
          }
          dict set clock_pins $tile $corner $side $arrival
        }
      }
    }
  }

  set results [dict create]
  foreach tile $tile_names {
    dict for {bus names} [dict get $tile_pins $tile] {
      set direction [dict get $buses $bus direction]
      foreach check {setup hold} {
        set worst [bus_margin $session_mode $tile [get_pins $names] $direction $check]
        if {$worst eq ""} {
          lappend untimed "$tile/$bus ($session_mode $check)"
          continue
        }
        dict set results $bus $tile $check $worst
      }
    }
  }

  # ==========================================================================
  # Results of the mode
  # ==========================================================================

  set results_file $work/top_$session_mode.tcl
  set out [open $results_file w]
  puts $out "# Generated by scripts/tile_budgets.tcl from [relative $top_db], $session_mode mode."
  foreach {key value} [list database $top_db parasitics $top_parasitics clock_tree_built $::clock_tree_built \
                         sdc [dict get $top_sdc $session_mode] position $position \
                         untimed $untimed failures $failures results {}] {
    puts $out [list dict set top_runs $session_mode $key $value]
  }
  dict for {bus tiles} $results {
    puts $out [list dict set top_runs $session_mode results $bus $tiles]
  }
  close $out
  puts "tile_budgets: $session_mode margins of [dict size $results] buses at [llength $tile_names] positions\
    in $results_file"
  exit 0
}

# ============================================================================
# Report: both modes of the top
# ============================================================================

set top_runs [dict create]
foreach mode {func shift} {
  set results_file $work/top_$mode.tcl
  if {![file exists $results_file]} {
    puts "FAIL  tile budgets: no $mode margins of the top in $results_file, run with BUDGET_LEVEL=tcm_top\
      BUDGET_MODE=$mode first"
    exit 1
  }
  source $results_file
}
foreach key {database parasitics clock_tree_built position} {
  if {[dict get $top_runs func $key] ne [dict get $top_runs shift $key]} {
    puts "FAIL  tile budgets: the func and shift margins of the top differ in their $key"
    exit 1
  }
}

set top_db             [dict get $top_runs func database]
set top_parasitics     [dict get $top_runs func parasitics]
set ::clock_tree_built [dict get $top_runs func clock_tree_built]
set position           [dict get $top_runs func position]
set tile_names         [lsort -dictionary [dict keys $position]]
set top_sdc            [dict map {mode run} $top_runs {dict get $run sdc}]
set results            [dict merge [dict get $top_runs func results] [dict get $top_runs shift results]]
set untimed            [concat [dict get $top_runs func untimed] [dict get $top_runs shift untimed]]
set failures           [lsort -unique [concat [dict get $top_runs func failures] [dict get $top_runs shift failures]]]
foreach bus [dict keys $buses] {
  if {![dict exists $results $bus]} {
    lappend failures "$bus is timed at no position"
  }
}

proc place_of {tile} {
  lassign [dict get $::position $tile] row side orient
  return "$tile (row $row $side, $orient)"
}

set bus_rows [dict create func {} shift {}]
set missed   {}
foreach bus [lsort -dictionary [dict keys $results]] {
  set mode      [dict get $buses $bus mode]
  set direction [dict get $buses $bus direction]
  lassign [dict get $buses $bus budget] setup_budget hold_budget
  set row [list $bus $direction [llength [dict get $bus_ports $bus]] $setup_budget $hold_budget]
  foreach check {setup hold} {
    set worst ""
    set met 0
    set timed 0
    dict for {tile checks} [dict get $results $bus] {
      if {![dict exists $checks $check]} {
        continue
      }
      incr timed
      lassign [dict get $checks $check] margin pin slack
      if {$margin >= 0} {
        incr met
      } else {
        lappend missed [format "%s %s %.1f ps at %s (%s)" $bus $check $margin $pin $mode]
      }
      if {$worst eq "" || $margin < [lindex $worst 0]} {
        set worst [list $margin $tile $slack]
      }
    }
    lappend row {*}$worst "$met/$timed"
  }
  dict lappend bus_rows $mode $row
  lassign $row bus direction bits setup_budget hold_budget \
    setup setup_tile setup_slack setup_met hold hold_tile hold_slack hold_met
  puts [format "%-5s %-12s %-6s budget %7.1f  setup %7.1f at %-9s (top slack %7.1f, %s met) \
    hold %7.1f at %-9s (%s met)" \
    $mode $bus $direction $setup_budget $setup $setup_tile $setup_slack $setup_met $hold $hold_tile $hold_met]
}

# Worst functional bus at each position
set place_rows {}
foreach tile $tile_names {
  set row [list $tile {*}[dict get $position $tile]]
  foreach check {setup hold} {
    set worst ""
    set count 0
    foreach bus [dict keys $results] {
      if {[dict get $buses $bus mode] ne "func" || ![dict exists $results $bus $tile $check]} {
        continue
      }
      set margin [lindex [dict get $results $bus $tile $check] 0]
      if {$margin < 0} {
        incr count
      }
      if {$worst eq "" || $margin < [lindex $worst 0]} {
        set worst [list $margin $bus]
      }
    }
    lappend row {*}$worst $count
  }
  lappend place_rows $row
}

# ============================================================================
# reStructuredText table
# ============================================================================

# Column widths follow the widest cell, so the simple tables stay aligned.
proc simple_table {channel header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  puts $channel $rule
  puts $channel [string trimright [join [lmap width $widths cell $header {format "%-*s" $width $cell}] "  "]]
  puts $channel $rule
  foreach row $rows {
    puts $channel [string trimright [join [lmap width $widths cell $row {format "%-*s" $width $cell}] "  "]]
  }
  puts $channel $rule
}

set table [expr {[info exists ::env(BUDGET_TABLE)] ? $::env(BUDGET_TABLE) : "$work/tile_budgets_table.rst"}]
file mkdir [file dirname $table]
set out [open $table w]
set clocks [expr {$::clock_tree_built ? "built clock tree" : "ideal clocks"}]
puts $out "Generated by scripts/tile_budgets.tcl from the top database [relative $top_db]\
  ($top_parasitics, $clocks) and the tile database $tile_source."
if {$top_parasitics ne "extracted parasitics"} {
  puts $out "The top is not routed, so every margin below is an estimate."
}
puts $out ""
puts $out "Margins are in ps against the budgets of the tile's SDC, for setup at the slow corner and hold at the\
  fast corner. A negative margin misses the budget. Met counts the positions that hold it."

set introductions [dict create \
  func  "The functional buses are timed with the top's [relative [dict get $top_sdc func]] against the tile's\
    [dict get $tile_sdc func]. The scan ports ([join [lmap bus $shift_buses {string cat ``$bus``}] {, }]) are held\
    in this mode and are judged in the shift mode below." \
  shift "The scan ports are timed with the top's [relative [dict get $top_sdc shift]] against the tile's\
    [dict get $tile_sdc shift], with both clocks at the shift period."]
foreach mode {func shift} {
  puts $out ""
  puts $out [dict get $introductions $mode]
  puts $out ""
  set rows {}
  foreach row [dict get $bus_rows $mode] {
    lassign $row bus direction bits setup_budget hold_budget \
      setup setup_tile setup_slack setup_met hold hold_tile hold_slack hold_met
    lappend rows [list "``$bus``" $direction $bits [format %.1f $setup_budget] [format %.1f $setup] \
      [place_of $setup_tile] $setup_met [format %.1f $hold_budget] [format %.1f $hold] \
      [place_of $hold_tile] $hold_met]
  }
  simple_table $out {Bus Dir Bits "Setup budget" "Setup margin" "Worst setup position" Met \
    "Hold budget" "Hold margin" "Worst hold position" Met} $rows
}
puts $out ""
puts $out "Worst margin of any functional bus at each position, in ps, and the number of buses that miss."
puts $out ""
set rows {}
foreach row $place_rows {
  lassign $row tile row_index side orient setup setup_bus setup_count hold hold_bus hold_count
  lappend rows [list "``$tile``" $row_index $side $orient [format %.1f $setup] "``$setup_bus``" $setup_count \
    [format %.1f $hold] "``$hold_bus``" $hold_count]
}
simple_table $out {Instance Row Side Orient "Setup margin" "Worst setup bus" Missed \
  "Hold margin" "Worst hold bus" Missed} $rows
close $out
puts "tile_budgets: table in $table"

# ============================================================================
# Verdict
# ============================================================================

foreach item $untimed {
  puts "untimed  $item"
}
foreach item $missed {
  puts "missed  $item"
}
if {[llength $failures]} {
  foreach item $failures {
    puts "FAIL  tile budgets: $item"
  }
  exit 1
}
if {[llength $untimed]} {
  puts "FAIL  tile budgets: [llength $untimed] tile pins or buses have no timed path in the top"
  exit 1
}
set label "[file tail $top_db], $top_parasitics"
if {[llength $missed]} {
  puts "FAIL  tile budgets: [llength $missed] bus checks miss at some position ($label)"
  exit 1
}
puts "PASS  tile budgets: every bus holds its budget in its mode at all [llength $tile_names] positions ($label)"
