# ----------------------------------------------------------------------------
# views.tcl : abstract and timing view of the tile, one corner
# ----------------------------------------------------------------------------
# With several corners loaded, every view would take the slow corner's
# clock-to-output and hide hold misses at the top.
set corners  [list $::env(VIEW_CORNER)]
set source   $::env(VIEW_SOURCE)
set sdc_file $::env(TILE_FLOW)/tcm_tile_views.sdc
set views    $::env(TILE_BUILD)/views

# The routed tile is timed with its extracted parasitics and its built
# tree. A placed tile has neither, so its views are estimates.
set routed [expr {$source eq "7_final"}]
set ::clock_tree_built $routed
set input_db $source.odb
source $::env(TILE_FLOW)/setup.tcl

if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $build/7_final.spef
} else {
  estimate_parasitics -placement
}

# write_timing_model counts the clock's source latency into the model.
set_clock_latency -source 0 [all_clocks]

file mkdir $views
write_timing_model -library_name tcm_tile_$::env(VIEW_CORNER) -cell_name tcm_tile \
  $views/tcm_tile_$::env(VIEW_CORNER).lib

# The model's input constraints are scalars, taken at the view SDC's ideal
# input slew, and it sets no slew limit, so the top's repair never buffers
# a net into a tile for slew. In run r9 one broadcast net reached the
# western tiles with 1.31 ns of slew, and flat timing lost 510 ps in a
# tile's input hold buffer (runs/top_route.rst section 18). Every input but
# the clock gets a max_transition, so that the top's repair holds the slew
# at each tile pin to it and the scalars stay close to what flat timing
# sees. The limit is in the model's time unit, ps.
set max_input_slew 100
set lib_file $views/tcm_tile_$::env(VIEW_CORNER).lib
set stream [open $lib_file r]
set text [read $stream]
close $stream
set limited 0
set out {}
set pin ""
foreach line [split $text "\n"] {
  lappend out $line
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line - name]} {
    set pin $name
  } elseif {[regexp {^(\s*)direction : input;} $line - indent] && $pin ne "" && $pin ne "clk"} {
    lappend out "${indent}max_transition : $max_input_slew;"
    incr limited
  }
  if {[regexp {^\s*bus\(} $line]} {
    set pin ""
  }
}
if {$limited == 0} {
  utl::error FLW 251 "No input pin found in $lib_file to limit."
}
set stream [open $lib_file w]
puts -nonewline $stream [join $out "\n"]
close $stream
utl::info FLW 252 "$limited input pins of the $::env(VIEW_CORNER) view limited to $max_input_slew ps of slew."
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/tcm_tile.lef
}
utl::info FLW 250 "Tile view $::env(VIEW_CORNER) from $source.odb."
