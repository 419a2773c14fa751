===========
Run history
===========

The paragraphs below give the state of both levels after each run of record, oldest first, as the README kept
them up to run r13. The runs table is in index.rst. A section named without a file is one of top_route.rst.

1 Tile
======

The tile ``tcm_tile`` is signed off: its whole ``signoff run`` at 1adced4, on the routed database of run f1, ends
in SIGNOFF PASS with its figures recorded in runs/signoff.csv (runs/tile_signoff.rst). On this machine's build (run
r8's tile), the whole run at 5766883 ends in SIGNOFF PASS again, 28 checks with the record check, and the same
figures, and so does the whole run on the checkout of r9's records (27 passed, runs/top_route.rst section 18) and
the whole ``signoff run --record`` at fcdfe53 after the lane write register (27 passed; the bench's latency 14 and
rate 0.955 recorded, section 19).

2 Top, runs r4 and r5
=====================

The top ``tcm_top`` has been carried to GDS and judged by sign-off, and fails several checks (runs/top_route.rst
sections 7 to 12). Runs r4 (976d081) and r5 (90f7e21) routed with no router violation. Sign-off on r4 passes lvs,
routing, grid, power, placement, structure, crossings, gatesim and the function checks. On r5 (section 12) it finds
setup -0.264 ns and hold -0.046 ns at SS, port skew 0.109 ns against 0.056, slew over the limit on the test_mode
net and the load and store request bus, static IR drop of 3.50% against 2% at the lane buffers (r4: 6.0%), and the
rtl check's residue (4 outputs, 50 next states and 32 tile scan_in pins; r4: 13 and 7,225). Most of r5's setup miss
is clock skew that routing added to a tree balanced on estimates, and one path from the retire unit through the AXI
slave's idle flag that crossed the die twice.

3 Runs r6 and r7
================

Run r6 carries the fixes into a full pass (section 13): the idle flag crosses the die through a station of its own
(RTL, 3af4fa3), the clock balance counts the drift that routing brings to each half of the tree and gives the
registers of mixed leaf buffers a buffer of their own, synthesis maps arrays and flip-flops bit by bit so that the
netlist keeps the RTL's register names, every repair_design runs with test_mode's case analysis lifted, and the
band fences label cells from the flip-flops that drive them. Run r6 placed with setup -0.044 ns (r5: -0.272). Run
r7 (section 14) rebuilt both levels from an empty build folder at 766d561, which adds the clock drift counted by
height: the tile's whole ``signoff run --record`` on that build ends in SIGNOFF PASS with the recorded figures, and
the top placed as r6 did (-0.044 ns), read -0.096 ns after the clock tree and -0.556 ns at global route, where the
north reset's path into the AXI slave's hash copy runs south to a gate at y 62 um and back north, about 850 um of
wire. r7's detailed route was ended by the session's stop.

4 Run r8
========

Run r8 (runs/top_route.rst section 15, flow of a9b785c) removes the hash copy's reset term (e2d80b2) and routes the
global route's repairs again (0fbe9ec). It placed with setup +0.002 ns, read -0.013 ns after the clock tree and
-0.123 ns at global route with no overflow. Its detailed route, bounded to 13 iterations so that sign-off could run
in the same session, left 1,008 violations in two cell-dense spots (the sorter's conflict counters with the APB
read multiplexer, and the landing FIFOs). Sign-off on r8, in parallel ``--only`` lanes, finds setup -0.212 ns at SS
(1,034 endpoints) on the core reset into the northern stations, the landing FIFOs into the lane buffers and the
northern tiles into their return stations; hold -0.053 ns at FF; slew over the limit on 379 pins (worst 0.80 ns,
r5: 2.70 ns); port skew 0.091 ns against 0.056; static IR drop of 4.64% at two tiles' supply pins; and 100 shorts
in lvs, from the bounded route's violations. size, design, structure, crossings, gatesim, placement, macros, grid,
power, parasitics, corners, sdc, constrained and exceptions pass; the routing check fails 26 of its 30 items on the
route's violations. The whole ``signoff run --record`` on r8 (section 17, a9b785c) ends in SIGNOFF FAIL with 20
checks passed, the same figures, equiv and rtl failing on the 32 tile scan_in pins that r8 predates, and drc
failing 9 of 12 items at the two dense spots; its figures are in runs/signoff.csv. Flat timing on r8 ran all four
runs (func slow setup -312.8 ps), and the scan shift passes on r8's final netlists.

5 Tile chain heads
==================

Commit 52539d4 (section 16) gives each tile chain a head register in the RTL, so the tile scan_in pins match the
RTL: on its placement the rtl and equiv checks pass every item, and their pending rows are gone. It has not been
routed yet; r8 predates it.

6 Run r9
========

Run r9 (runs/top_route.rst section 18, flow of 25e318f on the RTL of 52539d4) holds each station flop's D-pin gate
beside its flop during global placement, pads the global placement like the legalizer, and counts the lane buffers
in the south band's region, which the placer had taken for free sites. The densest spot above the lane buffers fell
from 0.64 to 0.53 fill after the clock tree, and the detailed route reached one violation after seven iterations
(r8: 2,418 after nine). Its whole ``signoff run --record`` ends in SIGNOFF FAIL with 21 checks passed; rtl and
equiv pass every item with the chain heads, lvs finds no short, and every station meets setup. Open on r9: setup
-0.203 ns at SS (532 endpoints) into the lane buffers' write ports, where hold buffers for the buffers' 50 ps hold
stand on the long paths; hold -0.041 ns at FF into scan inputs; slew on 457 pins; port skew 0.088 ns; static IR
drop 4.64% at two tiles' supply pins, as on r8; drc on the supply grid's stacked vias from M5 to M8 (pdn.tcl),
which r8's figures had hidden among its route's, and which pdn.tcl now builds with six rows of cuts (checked on the
grid alone, not yet routed); and the one router violation, a wire against the keep-out's obstruction. Flat timing
finds -0.240 ns across a tile edge, on a broadcast net whose 1.31 ns slew at the tile pin the tile's Liberty view
cannot show. runs/tcm_top_r9_route.png and runs/tcm_top_r9_zoom.png are r9's pictures.

7 Runs r10 and r11
==================

Run r10 (runs/top_route.rst section 19, flow of 182bad3 on the RTL of b4c92c0, whole sign-off at fcdfe53) answers
three findings of r9. The lane buffers' write ports take a register of their own (b4c92c0, latency 14). Over the
tiles and lane buffers the supply mesh has M8 straps at 2.16 um and an M9 mesh at 5.4 um: OpenROAD's static solver
feeds a macro's supply straps at their mid-height, up to 5.4 um of narrow strap from r9's nearest stack (own probe,
``make top-ir-probe``). Each tile data input's Liberty view has a 100 ps slew limit, so the top buffers its
broadcast nets. Its whole ``signoff run --record`` ends in SIGNOFF FAIL with 22 checks passed. The static drop is
1.65% (r9: 4.64%), and drc passes every rule item on the windows that it drew. ir and drc fail only on their stale
pending rows, which are now removed. levels failed on the tile's report, whose record still held latency 13; with
the tile's record redone (SIGNOFF PASS, 27 checks) ``--only levels`` passes. Open on r10: setup -0.090 ns at SS
(583 endpoints; r9: -0.203), from the landing FIFO heads into the lane write register and the DMA read buffer, with
capture clocks that the route left up to 93 ps early; hold -0.043 ns into scan inputs; port skew 0.078 ns; slew on
209 pins (worst at two constant AXI outputs); and two router violations on the keep-out's south edge, which lies
off the routing grid. Flat timing now meets across every tile edge at the slow corner (+18.4 ps; r9: -239.8 ps).
Run r11 repeats r10 from its clock tree with a 60 ps setup margin at the global route, and its final database reads
-0.0745 ns at SS in sign-off's timing lane (475 endpoints; r10: -0.0901, 583), hold -0.0358 ns; its margin is in
groute.tcl since 21a2fe1. runs/tcm_top_r10_route.png and runs/tcm_top_r10_zoom.png are r10's pictures.

8 Runs r12 and r13
==================

Run r12 (runs/top_route.rst section 20) is ``make signoff`` from a clean checkout of 395e030 with an empty build
folder: both levels to GDS, ``signoff run`` on each and the project's own scripts, in 12,912 s, 9 steps passed and
3 failed. The tile ends in SIGNOFF PASS. The top routes with no router violation, since the keep-out's south edge
now clears the M2 and M4 via landings; drc (3 of 3), lvs (7 of 7), ir (1.65%), scan (41 of 41) and bus-plan pass,
and the constant AXI outputs no longer miss on slew. The top's sign-off ends in SIGNOFF FAIL with 25 checks passed:
routing fails only on its pending row, which covered a miss that is gone and is now removed, and record on the
setup figure. One repair's net beside the keep-out carries 2.5 times its length's capacitance and sets setup at
-0.233 ns at SS (scan_head[22] into u_tile_5's scan_in[2], 591 endpoints); hold is -0.055 ns at FF on the AXI
inputs, slew over the limit on 93 pins (r10: 209) and port skew 0.067 ns. Run r13 (9b5ed97) repairs slew and setup
once more after the global route stage's last incremental route, from r12's clock tree. Sign-off's timing lane on
it reads setup -0.124 ns at SS (419 endpoints, -7.56 ns; r12: -20.78 ns) and slew on 56 pins, with hold at FF
worse, -0.069 ns. r13 has no whole run. runs/tcm_top_r12_route.png is r12's routed die.

9 ECO stages of run r4e
=======================

The ECO stages of 9a42a09 (``make top-eco top-eco-route``, run r4e, section 10) left timing worse than the route
they started from, so ``make top-final`` takes the plain route, and ``TOP_ECO=1`` the ECO's. Every open item of the
top stands in signoff/pending with its figure and cause.

10 RTL changes since the freeze
===============================

The RTL is frozen at b55aa15. Later RTL changes need a reason from a report, a review or a failing test, and CI
runs coverage and mutants on every landing. Since the freeze, e2d80b2 (the hash copy's reset term, from r7's global
route), 52539d4 (the tile chain heads, from the rtl and equiv checks) and b4c92c0 (the lane write register, from
r9's sign-off: -203.2 ps at SS into the lane buffers' write ports) changed the top's RTL. With b4c92c0 the bench
passes 15 of 15 items, coverage 3 of 3 and mutants 2 of 2, with the same two surviving control mutants (102 and
109).
1ffacc8 changed the RTL of both levels, from two bench runs that failed on it (runs/reset_repairs.rst): the APB
side of tcm_apb_regs now waits out a core reset and serves the access again, and the tiles clear their outgoing
valid and credit bits one cycle earlier. On r15e's sign-off the bench passes 15 of 15 items, coverage 3 of 3 (lines
99.8%, branches 99.7%) and mutants 2 of 2 (29 of 30 and 18 of 20).

11 Earlier pictures
===================

The README's first picture was the routed bank tile of run f1 (tile_route.rst).

.. image:: tcm_tile_route.png

The second was a window of r4's routed top.

.. image:: tcm_top_route_zoom.png

It is a 70 x 70 um window of r4's routed top at the spine's bottom (x 60 to 130, y 40 to 110 um,
``make top-zoom``); the same window of r3 is runs/tcm_top_r3_zoom.png, and the whole die is runs/tcm_top_route.png
(r4), where at that scale only the cell outlines show. Run r8's whole die is runs/tcm_top_r8_route.png, and its
first dense spot (x 15 to 55, y 20 to 60 um) runs/tcm_top_r8_zoom.png.
