# ----------------------------------------------------------------------------
# eco.tcl : timing ECO on the routed top
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
set input_db 6_route.odb
source $::env(TOP_FLOW)/setup.tcl
set_propagated_clock [all_clocks]

# The flow's own exceptions (flow_timing.tcl).
source $::env(TOP_FLOW)/flow_timing.tcl
source $::env(TOP_FLOW)/clock_balance.tcl

set top_layer $::env(TOP_MAX_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-$top_layer 0.10

# ============================================================================
# Extracted parasitics
# ============================================================================

proc eco_summary {label} {
  utl::info FLW 580 [format "%s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)." $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

extract_corners 6_eco_routed
eco_summary "Routed, extracted"

# ============================================================================
# Registers on port paths
# ============================================================================

# Sign-off wants every register on a port path within 5% of the period of
# the registers' mean clock arrival, and the port budgets count from that
# mean. Clocks, resets and test inputs are left out, as in the SDC's budgets.
# The timer's names carry no escapes, so the database's are compared without
# them.
set untimed_ports {clk apb_pclk rst_n apb_presetn scan_enable test_mode}
set port_registers [dict create]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $untimed_ports || [string match scan_in* $name]} continue
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
foreach port [all_outputs] {
  if {[string match scan_out* [get_full_name $port]]} continue
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[catch {get_full_name [$pin instance]} name] == 0 && $name ne ""} {
      dict set port_registers $name 1
    }
  }
}
utl::info FLW 581 "[dict size $port_registers] registers on port paths."

# ============================================================================
# Clock skew
# ============================================================================

# The routed tree clocks most registers 780 to 940 ps after the clk edge at
# the slow corner, with leaves at 680 to 760 ps among them (run r4). An
# early leaf that captures a failing path, or holds registers on port paths
# below the mean, gets buffers in front of its tree cell. The delay is held
# below the slack of the paths that its registers launch, and registers on
# port paths stay within 45 ps above the mean.
namespace eval eco {
  variable step 30.0
}

proc eco::pin_slack {iterm side} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} {
    return ""
  }
  set slack [get_property $pin slack_$side]
  if {$slack eq "" || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

proc eco::worst {values} {
  set values [lsearch -all -inline -not $values {}]
  if {[llength $values] == 0} {
    return 1e9
  }
  return [tcl::mathfunc::min {*}$values]
}

# Tree cells with registers or lane buffers on their own output net.
proc eco::leaves {} {
  set leaves {}
  foreach cell [cb::tree_cells] {
    set sinks {}
    foreach iterm [cb::loads [[$cell getFirstOutput] getNet]] {
      set inst [$iterm getInst]
      if {![cb::is_buffer $inst] && ![cb::is_gate $inst] && ![cb::is_tile $inst]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks]} {
      lappend leaves [list $cell $sinks]
    }
  }
  return $leaves
}

proc eco::skew {mean master} {
  variable step
  global port_registers
  set moves {}
  foreach leaf [leaves] {
    lassign $leaf cell sinks
    set arrivals {}
    set setup_in {}
    set setup_out {}
    set hold_in {}
    set on_port 0
    foreach sink $sinks {
      set inst [$sink getInst]
      if {[dict exists $port_registers [string map {\\ {}} [$inst getName]]]} {
        set on_port 1
      }
      lappend arrivals [cb::arrival $sink]
      foreach iterm [$inst getITerms] {
        if {$iterm eq $sink || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
          lappend setup_out [pin_slack $iterm max]
        } elseif {[$iterm isInputSignal] && $pin ni {SI SE}} {
          lappend setup_in [pin_slack $iterm max]
          lappend hold_in  [pin_slack $iterm min]
        }
      }
    }
    set arrivals [lsearch -all -inline -not $arrivals {}]
    if {[llength $arrivals] == 0} continue
    set leaf_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set setup_in  [worst $setup_in]
    set setup_out [worst $setup_out]
    set hold_in   [worst $hold_in]

    set delay 0.0
    if {$setup_in < -5} {
      set delay [expr {10 - $setup_in}]
    }
    if {$on_port && $leaf_mean < $mean - 35} {
      set delay [expr {max($delay, $mean - 20 - $leaf_mean)}]
    }
    if {$on_port} {
      set delay [expr {min($delay, $mean + 45 - $latest)}]
    }
    set delay [expr {min($delay, $setup_out - 10)}]
    set count [expr {int(round($delay / $step))}]
    if {$count < 1} continue
    lappend moves [list $cell $count $leaf_mean $setup_in $setup_out $hold_in $on_port [llength $sinks]]
  }

  # The netlist changes only once every leaf has been measured.
  set added 0
  foreach move $moves {
    lassign $move cell count leaf_mean setup_in setup_out hold_in on_port sinks
    set kept [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    foreach buffer [cb::insert_delay [cb::clock_input $cell] $count $master eco_clock_delay] {
      $buffer setDoNotTouch 1
    }
    $cell setDoNotTouch $kept
    incr added $count
    utl::info FLW 582 [format "Clock leaf %s (%d sinks at %.1f ps, port %d) delayed by %d buffers: setup in %.1f, out %.1f, hold in %.1f ps." \
      [$cell getName] $sinks $leaf_mean $on_port $count $setup_in $setup_out $hold_in]
  }
  return $added
}

# Nets whose pins, or whose pins' places, differ from a snapshot.
proc eco::snapshot {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                         [$inst getLocation] [$inst getOrient]]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

set mean [mean_clock_arrival clk slow]
utl::info FLW 583 [format "Mean clock arrival at the slow corner: %.1f ps." $mean]
set before [eco::snapshot]
set before_masters [dict create]
foreach inst [$block getInsts] {
  dict set before_masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
set added [eco::skew $mean [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]]
utl::info FLW 584 "$added clock delay buffers."
eco_summary "Clock leaves delayed"

# ============================================================================
# Port buffers
# ============================================================================

source $::env(TOP_FLOW)/port_buffers.tcl
set buffered [buffer_logic_outputs [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]]
utl::info FLW 588 "$buffered outputs driven by logic buffered."

# ============================================================================
# Electrical repair
# ============================================================================

repair_design_lifted

# ============================================================================
# Setup and hold
# ============================================================================

repair_timing -setup -setup_margin 5 -repair_tns 20 -max_iterations 1000 -verbose
eco_summary "Setup repaired"

set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -max_iterations 1000 -verbose
set_dont_use $delay_cells
eco_summary "Hold repaired"

# ============================================================================
# Placement of the changed cells
# ============================================================================

# Cells that the repairs did not touch are locked, so that only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $before_masters $name] && [dict get $before_masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ============================================================================
# Routing of the changed nets
# ============================================================================

# The incremental global route finds the changed nets itself, and
# eco_route.tcl removes every signal wire, so the changed nets are only
# counted here.
set after [eco::snapshot]
set rerouted 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    incr rerouted
  }
}
utl::info FLW 585 "$rerouted nets changed and are routed again."
global_route -end_incremental -congestion_report_file $build/reports/6_eco_congestion.rpt

# The detailed route runs in a session of its own (eco_route.tcl). Run in
# the same session as the repairs, on r4's route, it ended in a segmentation
# fault as it set up its guides.
write_db $build/6_eco_groute.odb
