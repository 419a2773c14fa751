# ----------------------------------------------------------------------------
# clock_balance.tcl : bring the branches of clk to one arrival
# ----------------------------------------------------------------------------
# The tree builder hangs each clock gate, with a subtree of its own, below a
# leaf of the register tree. Gated registers are then clocked a gate and two
# buffers after the free ones, about 130 ps at the slow corner, and a few
# branches carry extra repair buffers. Sourced by cts.tcl after the tree is
# built.
#
# A head is a clock gate, or a buffer whose own net drives a register or a
# lane buffer, fed from the ungated part of the tree. A head whose sinks
# arrive late is fed from a net higher up its own buffer chain that passes
# near it (lift). A head whose sinks arrive early gets buffers in front of it
# (delay). No head is ever fed across a clock gate, so every register keeps
# its gate. The tiles are balanced afterwards by cts.tcl.

namespace eval cb {
  # The corner at which arrivals are compared.
  variable corner slow
  # A lift only feeds a head from a net with a pin within this many um.
  variable radius 30.0
  variable serial 0
  # Expected change of a sink's arrival from the placement estimate to the
  # routed tree, in ps: {y south north}, for the sinks below y um and those
  # at or above it. Empty: none. Set by cts.tcl.
  variable drift {}
}

# Late arrival in ps of the rising clk edge at an instance pin, or "".
proc cb::arrival {iterm} {
  variable corner
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} {
    return ""
  }
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner \\S+ clk \\^ \\(clock prop" [$path tag]]} {
      set arrival [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  return $arrival
}

proc cb::is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc cb::is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc cb::is_tile {inst} {
  expr {[[$inst getMaster] getName] eq "tcm_tile"}
}

# The clock input of a tree cell: A of a buffer, CLK of a clock gate.
proc cb::clock_input {inst} {
  if {[is_buffer $inst]} {
    return [$inst findITerm A]
  }
  if {[is_gate $inst]} {
    return [$inst findITerm CLK]
  }
  return ""
}

# The pins of a net that its clock reaches: every input but a clock gate's
# enables.
proc cb::loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set input [clock_input [$iterm getInst]]
    if {$input ne "" && $input ne $iterm} continue
    lappend loads $iterm
  }
  return $loads
}

# The nets reached from a net through buffers, and through clock gates too
# if gates is 1, the net itself first.
proc cb::walk {net gates} {
  set nets {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst] || ($gates && [is_gate $inst])} {
        lappend queue [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $nets
}

proc cb::clock_net {} {
  return [[[ord::get_db_block] findBTerm clk] getNet]
}

# The nets reached from the clk port through buffers alone.
proc cb::ungated_nets {} {
  return [walk [clock_net] 0]
}

# The nets below a tree cell, through buffers and clock gates.
proc cb::below {inst} {
  return [walk [[$inst getFirstOutput] getNet] 1]
}

# The clock pins of the registers and lane buffers below a head, through
# buffers and clock gates.
proc cb::sinks {head} {
  set sinks {}
  foreach net [below $head] {
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {![is_buffer $inst] && ![is_gate $inst] && ![is_tile $inst]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc cb::heads {} {
  set heads {}
  foreach net [ungated_nets] {
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[is_gate $inst]} {
        lappend heads $inst
      } elseif {[is_buffer $inst]} {
        foreach load [loads [[$inst getFirstOutput] getNet]] {
          set other [$load getInst]
          if {![is_buffer $other] && ![is_gate $other] && ![is_tile $other]} {
            lappend heads $inst
            break
          }
        }
      }
    }
  }
  return $heads
}

# The drift expected at a pin once the tree is routed (see drift above).
proc cb::route_drift {iterm} {
  variable drift
  if {$drift eq ""} {
    return 0.0
  }
  lassign $drift boundary south north
  lassign [xy $iterm] - y
  return [expr {$y < $boundary ? $south : $north}]
}

# Mean arrival of a list of pins, each with its expected drift.
proc cb::mean {iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [arrival $iterm]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival + [route_drift $iterm]}]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

proc cb::xy {iterm} {
  lassign [$iterm getAvgXY] - x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Distance in um from a point to the nearest pin of a net.
proc cb::nearest {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [xy $iterm] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Removes the buffers that a move left without a load, up the chain.
proc cb::prune {net} {
  while {$net ne "NULL" && [llength [loads $net]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} return
    set inst  [$driver getInst]
    set upper [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upper
  }
}

# The nets up a head's own buffer chain, to the first clock gate or the
# port, each with the buffer input that marks its arrival.
proc cb::upper {head} {
  set nets {}
  set net [[clock_input $head] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
    set input [[$driver getInst] findITerm A]
    lappend nets [list [$input getNet] $input]
    set net [$input getNet]
  }
  return $nets
}

# Feeds each head whose sinks arrive later than the target by more than the
# threshold from the net up its chain that brings them nearest to it, if
# that net passes within the radius. A net takes at most limit new loads in
# one pass, and a head below one moved in the pass waits for the next.
proc cb::lift {target threshold limit estimate} {
  variable radius
  eval $estimate
  worst_slack -max
  set moves {}
  array set taken {}
  foreach head [heads] {
    set sinks [sinks $head]
    set mean [mean $sinks]
    if {$mean eq "" || $mean - $target < $threshold} continue
    set miss  [expr {$mean - $target}]
    set input [clock_input $head]
    set here  [arrival $input]
    lassign [xy $input] x y
    set best [list $miss ""]
    foreach candidate [upper $head] {
      lassign $candidate net load
      if {[info exists taken($net)] && $taken($net) >= $limit} continue
      if {[nearest $net $x $y] > $radius} continue
      set gain [expr {$here - [arrival $load]}]
      set left [expr {abs($miss - $gain)}]
      if {$left < [lindex $best 0]} {
        set best [list $left $net $gain]
      }
    }
    if {[lindex $best 1] ne "" && [lindex $best 0] < $miss - $threshold / 2.0} {
      set net [lindex $best 1]
      incr taken($net)
      lappend moves [list $head $net $mean [lindex $best 2] [llength $sinks]]
    }
  }
  # The netlist changes only once every head has been measured.
  set olds {}
  set shifted {}
  set count 0
  foreach move $moves {
    lassign $move head net mean gain sinks
    set input [clock_input $head]
    if {[$input getNet] in $shifted} continue
    lappend shifted {*}[below $head]
    lappend olds [$input getNet]
    $input disconnect
    $input connect $net
    incr count
    utl::info FLW 561 [format "Clock branch %s (%d sinks at %.1f ps) fed from %s, about %.1f ps earlier." \
      [$head getName] $sinks $mean [$net getName] $gain]
  }
  # In name order: sorted as handles, the nets went in address order, which
  # changes from run to run, and so did the order in which their buffers were
  # freed and their places in the instance table reused. A net that an
  # earlier prune removed is no longer found.
  foreach name [lsort -unique [lmap old $olds {$old getName}]] {
    set old [[ord::get_db_block] findNet $name]
    if {$old ne "NULL"} {
      prune $old
    }
  }
  return $count
}

# A leaf buffer that clocks registers and also feeds a clock gate or another
# buffer is one head, and the mean of its sinks mixes registers a gate and a
# subtree apart. In run r5 clkbuf_leaf_330_clk clocked seven registers and a
# gate: its mean, 774.8 ps, took one delay buffer, and the seven registers
# stayed at 717 ps, against a target of 817 (u_apb_regs.cfg_hash, on the
# worst setup path). Each such buffer's own registers move to a buffer of
# its master on its net, at their centre, which makes them a head of their
# own. Returns the number of buffers added.
proc cb::split {} {
  variable serial
  set block [ord::get_db_block]
  set count 0
  foreach head [heads] {
    if {![is_buffer $head]} continue
    set net [[$head getFirstOutput] getNet]
    set direct {}
    set others 0
    foreach load [loads $net] {
      set inst [$load getInst]
      if {[is_buffer $inst] || [is_gate $inst] || [is_tile $inst]} {
        incr others
      } else {
        lappend direct $load
      }
    }
    if {$others == 0 || [llength $direct] == 0} continue
    set sum_x 0
    set sum_y 0
    foreach load $direct {
      lassign [$load getAvgXY] - x y
      incr sum_x $x
      incr sum_y $y
    }
    set name   clock_split_$serial
    incr serial
    set buffer [odb::dbInst_create $block [$head getMaster] $name]
    set own    [odb::dbNet_create $block ${name}_net]
    $own setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $own
    foreach load $direct {
      $load disconnect
      $load connect $own
    }
    $buffer setLocation [expr {$sum_x / [llength $direct]}] [expr {$sum_y / [llength $direct]}]
    $buffer setPlacementStatus PLACED
    incr count
    utl::info FLW 569 "Clock branch [$head getName]: its [llength $direct] registers moved to $name, beside $others tree cells."
  }
  return $count
}

# Puts a chain of count buffers in front of a tree cell's clock input, at the
# # cell's place, and returns them.
proc cb::insert_delay {input count master prefix} {
  variable serial
  set block [ord::get_db_block]
  lassign [[$input getInst] getLocation] x y
  set buffers {}
  for {set i 0} {$i < $count} {incr i} {
    set name ${prefix}_$serial
    incr serial
    set buffer [odb::dbInst_create $block $master $name]
    set net    [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set feed [$input getNet]
    $input disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $input connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
  }
  return $buffers
}

# Puts buffers of the given master in front of each head whose sinks arrive
# earlier than the target by more than the threshold, one for each step of
# the miss. A head below one delayed in the pass waits for the next.
proc cb::delay {target threshold step master estimate} {
  eval $estimate
  worst_slack -max
  set added 0
  set shifted {}
  foreach head [heads] {
    set sinks [sinks $head]
    set mean [mean $sinks]
    if {$mean eq "" || $target - $mean < $threshold} continue
    set input [clock_input $head]
    if {[$input getNet] in $shifted} continue
    lappend shifted {*}[below $head]
    set count [expr {max(1, round(($target - $mean) / $step))}]
    insert_delay $input $count $master clock_delay
    incr added $count
    utl::info FLW 563 [format "Clock branch %s (%d sinks at %.1f ps) delayed by %d buffers." \
      [$head getName] [llength $sinks] $mean $count]
  }
  return $added
}

# Mean arrival of the registers behind a clock gate: the target, since a
# gated branch can be lifted by a buffer stage or two at most.
proc cb::gated_mean {} {
  set sinks {}
  foreach head [heads] {
    if {[is_gate $head]} {
      lappend sinks {*}[sinks $head]
    }
  }
  return [mean $sinks]
}

# Reports the spread of the registers' arrivals, each with its expected
# drift, and returns their mean.
proc cb::spread {label estimate} {
  eval $estimate
  worst_slack -max
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    regexp {[^/]+$} [get_full_name $pin] port
    set iterm   [$inst findITerm $port]
    set arrival [arrival $iterm]
    if {$arrival ne ""} {
      lappend arrivals [expr {$arrival + [route_drift $iterm]}]
    }
  }
  set arrivals [lsort -real $arrivals]
  set n [llength $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $n}]
  utl::info FLW 564 [format "Clock arrivals %s: %d registers, min %.1f, 5%% %.1f, mean %.1f, 95%% %.1f, max %.1f ps." \
    $label $n [lindex $arrivals 0] [lindex $arrivals [expr {$n / 20}]] $mean \
    [lindex $arrivals [expr {$n * 19 / 20}]] [lindex $arrivals end]]
  return $mean
}

# The clock gates and buffers of the tree, from the clk port down: the
# drivers of every net below the port's.
proc cb::tree_cells {} {
  return [lmap net [lrange [walk [clock_net] 1] 1 end] {[$net getFirstOutput] getInst}]
}
