====================================
Run record: top clock tree and route
====================================

1 Clock tree
============

The clock tree of placement s2w was built by flow/tcm_top/cts.tcl (commit 21bca5a, 8 threads, 2,981 s): the
register tree without the tiles' insertion delay, the tiles' clock pins moved up the tree to balance them against
the registers, and the lane buffers' clock pins hung on the register tree beside a leaf buffer. Timing was then
repaired at both corners. The stage's report reads as follows.

.. code-block:: text

   Clock balance at the slow corner, late arrival of clk in ps
                  count      min     mean      max
     south band    4745    669.6    792.6   1081.3
     inside tile           223.5             278.8
   Clock clk
   1080.78 source latency u_retire.vc_resp_data[60]$_SDFF_PP0_/CLK ^
   -619.44 target latency u_retire.read_tag[0]$_DFFE_PP_/CLK ^
    472.17 setup skew
   worst slack max -89.4
   tns max -5793.6
   worst slack min -99.7
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Each tile's registers sit within 47 ps of the top registers' mean arrival at the slow corner, and within 35 ps at
the fast corner. The top's own registers are not balanced. Their arrivals spread over 412 ps, from 670 to 1,081 ps,
and a path from a late register to an early one loses up to 472 ps of the period. Beside the 4,332 sinks of ``clk``
the tree builder reports 207 gated clock nets of 7 to 273 registers each. The spread was not traced to its branches
in this run; a coarse balance of gated against free branches is the likeliest cause. After repair, setup misses by
89 ps and hold by 100 ps. Hold repair inserted 26 buffers and stopped with RSZ-0064.

2 Global route
==============

The first route of the clock tree (run r1, flow of commit 21bca5a, 8 threads) ended its global route with no overflow
on any layer, after 15 of the 30 overflow iterations allowed, with 1.63 m of wire:

.. code-block:: text

   M3             2275386        981800           43.15%             0 /  0 /  0
   M5             1686498        511823           30.35%             0 /  0 /  0
   M7             3554056        293710            8.26%             0 /  0 /  0
   Total         13302691       2581494           19.41%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1630356 um

Its setup repair on the global route's parasitics then found 1,029 failing endpoints and ran for 20 minutes with
the worst slack unchanged at -160 ps (TNS from -89.4 to -88.6 ns), and the run was stopped there. The route stage was
split into ``top-groute`` (global route and repair, 6_groute.odb) and ``top-route`` (detailed route), and both
repairs after the global route are bounded to 200 iterations (commit bd641a8). The misses are left to an ECO on the
routed database, after the tree's spread among the top's registers has been dealt with.

3 Global route with bounded repair
==================================

Run r2 (commit bd641a8, ``make top-groute``, 8 threads, 3,265 s) repeated the global route of r1, with the same
result (no overflow, 1.63 m of wire), and ran the bounded repairs. Setup repair on 102 of the 1,029 failing
endpoints stopped with RSZ-0062, and hold repair inserted 247 buffers and stopped with RSZ-0064. The incremental
global route after them also ended with no overflow. The stage's report, on the global route's parasitics, reads:

.. code-block:: text

   Clock clk
   1114.21 source latency u_retire.vc_resp_data[60]$_SDFF_PP0_/CLK ^
   -664.48 target latency u_retire.read_tag[0]$_DFFE_PP_/CLK ^
    457.54 setup skew
   worst slack max -265.2
   tns max -21767.5
   worst slack min -104.9

The worst setup path runs from a landing FIFO's data register in the spine (launched 840 ps after the edge) through
a lane arbiter to the write data of a lane buffer at the south-west corner (captured at 853 ps), 1,331 ps of data
path. Moving the landing FIFOs into the spine lengthened this path, and the spread of the top's clock arrivals
takes the rest of the period. Both are open.

``make bus-plan`` on 6_groute.odb fails at one cross-section: the spine at the south band's top edge is 72.5% used
against the 70% of doc/bus_plan.rst (3,299 nets on 4,550 free tracks). Beside the keep-out the spine is 65.4% used.

The detailed route (``make top-route`` from 6_groute.odb) was started at the end of the session and had not finished
when the session closed. The top has no detailed route, stream or sign-off run yet.

4 Detailed route of r2
======================

The detailed route of r2 (``make top-route`` from 6_groute.odb of bd641a8, route.tcl of bd641a8, 8 threads) was
started again from the saved global route. Its violations after each iteration were:

.. code-block:: text

   iteration   0      1      2      3      4      5      6      7      8      9     10
   violations  37853  13642  14332  6222   5011   4423   4081   3983   3759   3257   2939

The 0th iteration took 22 minutes and the next ones 11 to 26 minutes each; in the 5th only about 2.3 of the 8 threads
were busy on average (cpu 24:51 in 10:50). The report of the 5th iteration places 4,189 of its 4,423 violations, and that of the 10th 2,897 of 2,939, in one spot of the spine: x 80
to 100 um, y 40 to 120 um, most of them between x 84 and 92 um and y 64 and 88 um, on M2 to M5 (shorts, end-of-line
keep-outs and spacing). The rest of the die routed clean. The box of x 82 to 92 um and y 62 to 90 um holds 1,535
cells with 200.6 um2 of cell area in 280 um2 (72%): the lane arbiters' AND-OR cells (OA222x2 174, OA22x2 181,
OAI22x1 154), 182 HB4xp67 hold buffers from the repairs after the tree and the global route, and 94 BUFx12f/BUFx16f
repeaters of long nets. It lies on the cross-section that the bus plan misses, the spine at the south band's top
edge (72.5% of the tracks at y = 66.8 um, section 3): every lane write crosses it, from the landing FIFOs in the
spine to the lane buffers in the south band, and the global route, with no overflow there, leaves the detailed router
a pin-dense knot that it clears by about 10% an iteration.

The later iterations took longer (24 minutes each for the 9th and 10th) while clearing about 10% each, and the run
was stopped in its 11th iteration, 4 h 16 min after it began. The top has no detailed route yet. The cause is the
floorplan of the lane write path, which section 7 lists among the open items.

5 Clock branches brought to one arrival
=======================================

The spread of r2's tree was traced on 5_cts.odb (slow corner, placement estimates with the clock wires at M5): of the
12,278 top registers, the 4,118 on free branches arrived at 627 to 919 ps (mean 701) and the 8,160 behind a clock
gate at 776 to 1,081 ps (mean 829). The tree builder hangs each clock gate and a subtree of two buffer levels below
a leaf of the register tree, so a gated register is clocked a gate and two buffers after a free one. A few branches
came later still: the response registers of the retire unit (263 behind one gate, 1,075 to 1,081 ps) and the
sorter's counters (48, about 1,015 ps), behind two extra repair buffers on the long way to the south-west corner.
Building the tree with ``-balance_levels`` gave the same levels and arrivals within 40 ps.

flow/tcm_top/clock_balance.tcl (commit 16e1298) brings the branches together after the tree is built. A head is a
clock gate, or a buffer whose own net drives a register or a lane buffer, fed from the ungated tree. A late head is
fed from a net higher up its own buffer chain that passes within 30 um of it; an early one gets BUFx4 buffers in front
of it, one for each 30 ps it is early. No head is fed across a clock gate. cts.tcl runs three passes towards the mean
arrival of the gated registers, then balances the tiles as before. Trials on the s2w placement, before any repair,
settled the rules: feeding a late head from any nearby ungated net made the spread wider (95th percentile from
858 to 947 ps), as did lifting a head along its chain to a net far from it (maximum from 1,048 to 1,314 ps), and a head
moved in the same pass as the head above it was moved twice (the retire unit's response gate and its leaf buffer,
by 137 and 220 ps). The kept version, on s2w before repair (figures of the slow corner, placement estimates):

.. code-block:: text

                      registers' clock arrival, ps            setup              hold
                      min    5%     mean   95%    max         WNS      TNS       WNS      TNS
   tree as built      629    668    774    858    1048        -194.1   -23575    -310.0   -215337
   branches balanced  629    798    825    844    999         -220.7   -13181    -235.7   -110116

Setup TNS and hold TNS fall by about half. The worst setup paths after balancing are register transfers from the
AXI slave into the APB block's core side and the reset synchronizer's wide nets to the retire unit's slot gates, data
paths that the repairs after the tree shorten. The remaining hold misses before repair (3,316 endpoints) are chain
paths into SI pins (1,338), input ports into the load and store, AXI and gather fronts (1,122) and registers of the
retire unit (480).

The flow leaves scan_enable free, so the scan chain paths into SI pins were timed for setup at 1.111 ns, where
sign-off times them only in shift, at 10 ns. flow/tcm_top/flow_timing.tcl (commit e355c40) takes their setup over
nine core cycles, as the SDC does for scan_enable, and holds the flow's own exceptions in one file for the tree,
global-route and final stages. Sign-off reads tcm_top.sdc alone. The same commit bounds the tree stage's repairs as
at global route: setup to the worst tenth of the failing endpoints and 1,500 iterations, and hold with
``-max_iterations 2000``, which did not bound it (below).
Unbounded, the hold repair of run r3 found about 5,200 endpoints below its margin of 10 ps and ran over 5,000
iterations with its worst endpoint, a chain path into an SI pin of a response register of the retire unit, unchanged
(-142 ps in the first attempt, -174 ps in the second). Both attempts were stopped there.

6 Run r3: the tree with balanced branches
=========================================

Run r3 builds the tree of placement s2w again with the balance of section 5 (``make top-groute``, 8 threads). The
first two attempts were stopped in the tree stage's hold repair, which was then unbounded (section 5). The third,
with the flow of e355c40 (its comments aside), ended the stage in 2,962 s. Its passes brought the registers'
arrivals to 629 to 999 ps with 90% of them between 798 and 844 ps, the same figures as the trial, and the tiles'
middle register arrivals to within -43 and +38 ps of the south band's mean at the slow corner. The setup repair then
found 231 failing endpoints and ended with RSZ-0062. The hold repair ended by itself with RSZ-0064, after 5,190
iterations by its own count: its ``-max_iterations 2000`` did not stop it, so the first two attempts, stopped at
over 5,000, may have been close to their end too. The stage's report,
on placement estimates:

.. code-block:: text

   Clock balance at the slow corner, late arrival of clk in ps
                  count      min     mean      max
     south band    4745    561.6    758.9    986.1
     tile mid - mean: -85.7 -22.2 +63.9 +83.9 +40.4 +34.0 +46.0 +64.9 (u_tile_0 to u_tile_7)
   worst slack max -95.3
   tns max -3164.1
   worst slack min -182.1

The arrivals had moved after the balance. The setup repair had swapped eleven of the tree's buffers, the root
``clkbuf_0_clk`` and a branch of the trunk down to ``clkbuf_6_12__f_clk``, and one of the balance's delay buffers to
SLVT, which clocked that part of the die up to 70 ps earlier. Commit 6b329de sets dont-touch on every buffer and
clock gate of the tree before the repairs, and the flag stays in the database for the later stages. The fourth
attempt, with that flow, stopped in its hold repair with RSZ-3009: insert_buffer found no load to buffer on a path
into a clock gate's enable, since the gate could not be touched. The third attempt had swapped no gate, so commit
09cd668 keeps only the tree's 3,690 buffers as built. The fifth attempt, with that flow, ended the tree stage in
3,858 s, and the balance held through the repairs (build folder of its own, ``reports/5_cts.rpt``):

.. code-block:: text

   Clock balance at the slow corner, late arrival of clk in ps
                  count      min     mean      max
     south band    4745    634.1    836.3   1013.4
     tile mid - mean: -47.3 -27.0 +13.8 +33.8 -9.7 -16.1 -4.1 +14.8 (u_tile_0 to u_tile_7)
   worst slack max -63.1
   tns max -1559.4
   worst slack min -154.0

Its global route (``reports/6_global_route.rpt``, flow of 09cd668) ended with no overflow, 1,627,843 um of wire and
the fullest layer M3 at 43.15%. The bounded repairs that follow left setup at -299.0 ps (TNS -9.54 ns, 711 failing
endpoints before the setup repair) and hold at -44.0 ps (167 hold buffers added, RSZ-0064). The worst setup path runs
from the landing FIFO bit ``u_return.g_landing[14].data_q[30]`` to the lane buffer of lane 1, and 560 ps of it are two
HB4xp67 hold buffers. The tree stage's hold repair had put them on that flip-flop's output net for the SI pin of the
next flip-flop on the chain, so that the lane buffers' write data waits behind them as well; the second drives 25 um
of wire. Of the 1,492 cells in the spot of section 4 (x 82 to 92, y 62 to 90 um), most lie on the paths from the
sixteen landing FIFOs to the lane buffers' write ports: the eight lanes' 16-to-1 selections with their repair and
hold buffers, and repeaters of the sorter's nets to two gather stations.

7 Run r3: a bounded detailed route, the stream and the first whole sign-off
===========================================================================

The detailed route of r3 ran on r3's global-route database with route.tcl of 976d081, bounded to iterations 0 to 6
(``TOP_ROUTE_END_ITER=6``, ``TOP_ROUTE_KEEP_DRC=1``, 8 threads), so that the final stage, the stream and a whole
``signoff run`` could follow however many violations it left. It took 2 h 15 min:

.. code-block:: text

   iteration    0       1       2      3      4      5      6
   violations   36103   13131   13124  5687   4636   3978   3585
   [WARNING FLW-0542] Detailed route left 3585 violations; kept (TOP_ROUTE_KEEP_DRC=1).

3,482 of the 3,585 lie in x 80 to 96, y 56 to 96 um, the spot of section 4 (end-of-line keep-out 1,660, shorts 936,
end-of-line spacing 380, metal spacing 339, cut spacing 229, cut shorts 40, corner spacing 1). The final stage of
final.tcl (fill, DEF, netlist, the flow's extraction) read setup -533.4 ps (TNS -50.0 ns) and hold -46.3 ps (TNS
-1.54 ns): the detours and shorts in that spot lengthen the lane-write paths. The stream (def2stream, with the
routed tile's stream and the kit's cells; the lane buffers and the tile's fakerams have no layout and stay empty
cells) reported no orphan cell. The whole picture of the die at this size shows the cell outlines only, so
``make top-zoom`` draws the spine's bottom and the south band's top at full detail
(runs/tcm_top_r3_zoom.png):

.. image:: tcm_top_r3_zoom.png

The whole ``signoff run signoff/tcm_top.toml -j 6 --record`` on r3's final database (flow of 976d081, configuration
of 77e42bf, signoff 1.6d, from a checkout whose build folder held r3) had not printed its verdict when this record
was written: after 10,253 s every check but routing, levels and the record had reported, and the routing check was
still running. With the misses below it cannot end in a pass. Its figures reach runs/signoff.csv (``--record``)
only when it ends. Per check, from its log:

.. code-block:: text

   PASS  lock, size, design, bench (15 of 15), coverage (3 of 3), crossings (8 of 8), mutants (2 of 2)
   FAIL  gatesim 22 of 23, placement 4 of 5, parasitics 3 of 4, corners 11 of 12, power 4 of 5, antenna 0 of 1:
         each fails only on its pending row, under which nothing failed any more (rows now removed)
   OPEN  structure    2 constant outputs (axi_bresp[0], axi_rresp[0]) and 27 unread inputs not listed
   OPEN  equiv        32 of 3864 macro inputs differ from the synthesised netlist: u_tile_*/scan_in
   OPEN  rtl          13 of 446 outputs, 7242 of 12014 registers, 237 of 3864 macro inputs differ from the RTL
   OPEN  lvs          83 shorts
   OPEN  grid         7380 supply pins are on no net of their kind: clkbuf_leaf_0_clk/VDD ...
   OPEN  ir           the current of 3690 tree buffers cannot be counted (the same pins)
   OPEN  electrical   slew 559 pins over at SS (worst 1.991 ns on _69527_/A1); capacitance hold8611/Y 42.32 fF
   OPEN  slack        setup/func/SS -0.53345 ns, 805 of 28379 endpoints; hold/func/FF -0.046323 ns, 162 endpoints
   OPEN  clocks       port skew 0.2438 ns at SS, 330 of 2131 port registers over 0.05555; slew 223 ps on 3 pins
   FAIL  exceptions 3 of 4, constrained 19 of 20, sdc 23 of 24, macros 11 of 12: only their stale pending rows
   OPEN  drc          3 of 14 items passed (308 of 1,536 windows): M6.W.2 1011, V7.M7.EN.1 203, M4.S.2 170,
                      M5.S.2 64, V4.S 41, M7.S.2 12, V6.S 7, M4.S.1 6, V5.S 6, M4.AUX.3 4, M6.S.2 4 markers

- Structure: bit 0 of both AXI responses is 0 because the slave answers OKAY or SLVERR only, and the unread inputs
  are apb_pwdata[31:27], axi_araddr[2:0], axi_awaddr[2:0] and the top two bits of each gather index, each as
  doc/interface.rst specifies. signoff/tcm_top.toml lists them under [[allow]] (7ec059a); a run of ``--only
  structure`` on the same netlist then passes all its items but the stale pending row.
- Grid and IR: the tree stage keeps the clock buffers dont-touch through the repairs, and global_connect passes
  over dont-touch instances. final.tcl now releases them before it connects the supplies (7ec059a). On a final
  database written that way from the same route, ``--only grid`` passes all seven of its items.
- Equiv: the flow rewires each tile's chains from the top's scan_in ports to the top's flip-flops between which the
  tile stands. [[inserted]] ports take the top's ports only: an entry ``u_tile_*/scan_in*`` stopped the check with
  "matches no port of the final netlist", so the 32 pins stay a pending row ('tool:'), and the scan shift
  simulation of the final netlists stands in for them. ``make check-scan-top`` on r3's final netlists (tiles
  as their final netlists) passes 41 of 41: each of the 40 chains shifts its pattern through, and all 44,806 scan
  flip-flops are on a chain (1,556 s).
- RTL: 574 registers of the RTL and 472 of the netlist found no partner (for example the RTL's ``cfg_hash`` against
  ``u_apb_regs.cfg_hash[0]``, and the top bits of credit counters that synthesis drops). The synthesized and final
  netlists agree (equiv), and bench and gatesim pass on both; the differences were not traced further.
- Electrical: the slew misses are on the test_mode net, which the flow's repairs leave alone while its SDC holds
  test_mode by case analysis, and the capacitance miss is the hold buffer of section 6 that drives 25 um of wire.
- Slack: the setup miss is the landing FIFO to lane buffer path of section 6, lengthened by the route's detours in
  the crowded corner; the hold misses are chain paths into SI pins.

``make flat-timing`` (scripts/flat_timing.tcl, in sta: both levels' final netlists from the whole runs, the top's
SPEF and each tile copy's by ``-path``, sign-off's parasitics) on r3 and the tile's run f1:

.. code-block:: text

   boundary  setup WNS   -105.1 ps  hold WNS     21.3 ps
   FAIL  flat func  slow  setup WNS   -533.4 ps  TNS   -48086.9 ps  hold WNS    -43.2 ps  TNS     -271.1 ps
   boundary  setup WNS    235.7 ps  hold WNS      5.5 ps
   FAIL  flat func  fast  setup WNS    106.4 ps  TNS        0.0 ps  hold WNS    -46.3 ps  TNS    -1589.1 ps
   boundary  setup WNS   4238.1 ps  hold WNS     21.3 ps
   FAIL  flat shift slow  setup WNS     -5.6 ps  TNS       -8.4 ps  hold WNS    -43.2 ps  TNS     -271.1 ps
   boundary  setup WNS   4876.5 ps  hold WNS      5.5 ps
   FAIL  flat shift fast  setup WNS    445.4 ps  TNS        0.0 ps  hold WNS    -46.3 ps  TNS    -1589.1 ps
   flat timing: 4 of 4 runs failed

All four runs fail. Flat timing agrees with the top's own run, which reads the tiles' timing views: setup -533.4 ps
at the slow corner in the functional mode (-533.45 in the run), -5.6 ps in shift mode (the same APB path as the
run's -5.65), and hold -46.3 ps at the fast corner. The paths that cross a tile's edge ("boundary") miss setup by
105.1 ps at the slow corner in the functional mode and meet hold by 5.5 ps or more; the tiles' views thus hide
nothing that this run shows at the top. Flat timing on r4 is in section 9.

8 Run r4: a screen over the lane-write corner and chain hops on nets of their own
=================================================================================

Section 6 traced both of r3's problems to the paths from the landing FIFOs to the lane buffers: the eight lanes'
16-to-1 selections all stood in one corner, and hold buffers for the chain's SI pins sat on the same nets. Commit
976d081 answers both, and run r4 (``make top-route TOP_ROUTE_KEEP_DRC=1`` in the main build, from placement on):

- global.tcl puts a partial blockage of 35% over the spine's bottom west corner (20 um of the spine's width, from 12
  um below the south band's top to 28 um above it) for the global placement only.
- cts.tcl gives each SI pin below the hold margin, on a net that also feeds functional loads, an HB1xp67 of its own
  before the hold repair: 3,102 such chain hops.

.. code-block:: text

   stage          setup WNS   TNS        hold WNS   notes
   placement      -147.1 ps   -0.41 ns   -26.7 ps   4 failing endpoints; 93,834 um2 (64%)
   clock tree     -300.7 ps   -25.5 ns   -52.6 ps   2,913 hold buffers; 94,916 um2 (65%)
   global route   -116.9 ps   -3.73 ns   -26.5 ps   no overflow, 1,616,833 um of wire; 105 hold buffers

At the clock tree the two worst paths run from ``u_retire.ring_empty`` to ``u_apb_regs.hold_hash`` and
``hold_weights`` through a chain of eleven wire buffers, which placement had already shown (-147 ps); at global
route the worst run from the AXI slave's credit counters and from the ports ``axi_arvalid``, ``axi_awsize`` and
``vc_resp_ready``. The landing FIFO to lane buffer paths no longer lead. In the spot of section 4 the 8 um bins hold
15 to 49% of cells at global route, against 57 to 75% in r3, and no bin of the die is above 76%.

The detailed route of r4 (``make top-route TOP_ROUTE_KEEP_DRC=1``, unbounded, 8 threads) ended with no violation
after 1 h 33 min:

.. code-block:: text

   iteration    0       1       2      3      4      5      6
   violations   30682   7578    6402   313    168    8      0
   Design area 95007 um^2 65% utilization.

Against r3's route (section 7), the count fell below a thousand at the third iteration instead of staying above
3,500 after the seventh. The final stage with final.tcl of 7ec059a released 3,755 dont-touch buffers before the
supply connection, and the stage with the stream and picture took 349 s. The flow's extraction reads setup -230.6 ps
(TNS -17.9 ns) and hold -68.8 ps (TNS -0.89 ns). The worst setup paths run from the AXI slave's credit counters, from
the port ``vc_resp_ready`` into the retire unit and from ``u_retire.ring_empty`` to ``u_apb_regs.hold_hash``, and
none through the lane writes. The window of section 7, drawn from r4 (runs/tcm_top_route_zoom.png):

.. image:: tcm_top_route_zoom.png

Run r4's whole ``signoff run`` (configuration of 0722f57, ``-j 12 --record``) was started once its final stage ended
and had not ended when this record was written. Its log then read:

.. code-block:: text

   PASS  lock, size, design, structure (7 of 7), bench (15 of 15), coverage (3 of 3), crossings (8 of 8),
         placement (4 of 4), gatesim (22 of 22), mutants (2 of 2)
   N/A   antenna      the kit has no antenna rules
   OPEN  equiv        5 of 6 items passed: the 32 tile scan_in pins (pending row)
   FAIL  lvs          7 of 8 items passed: only its pending row, written for r3's 83 shorts, under which nothing
                      failed any more (row removed after this run)
   OPEN  rtl          3 of 6 items passed: 13 outputs, 7225 of 12014 registers, 237 macro inputs (as in r3)

9 Run r4: the sign-off checks
=============================

r4's whole run of section 8 ended with the session, after its log had reported the checks listed there. Its
remaining checks were run on the same final database (flow of 7ec059a) with ``signoff run signoff/tcm_top.toml
--only timing,routing,grid,ir,power,antenna -j 8`` from a checkout at 8a5d854, in 10,103 s.

.. code-block:: text

   PASS  power (4 of 4), grid (7 of 7), parasitics (3 of 3), corners (11 of 11), sdc (23 of 23),
         exceptions (3 of 3), constrained (19 of 19)
   FAIL  routing      6 of 7 items: only its pending row, written for r3's bounded route (row removed)
   N/A   antenna      the kit has no antenna rules
   OPEN  slack        28 of 39 items: setup/func/SS -0.2306 ns (481 of 28,379 endpoints, -18.92 ns in all),
                      setup/func/TT -0.0150 ns, setup/shift/SS -0.0254 ns (an APB to core crossing path);
                      hold/func/SS -0.0688 ns and FF -0.0233 ns (SI pins), output_hold/func/FF -0.0018 ns
   OPEN  electrical   6 of 13 items: slew at SS on 339 pins (worst 1.877 ns on the test_mode net), and 41 outputs
                      driven by logic with no buffer (apb_prdata, apb_pready, axi_bid, axi_bresp[1], axi_wready,
                      vc_gather_ready, vc_ls_ready)
   OPEN  clocks       11 of 16 items: port skew 0.186 ns at SS (468 of 2,131 port registers more than 0.0556 ns
                      from the mean of 0.822 ns; worst u_axi_slave.write_bank[3] at 0.636), 0.135 ns at TT and
                      0.109 ns at FF; clock slew 84.8 ps at TT on 8 clock pins (limit 60; worst
                      u_apb_regs.staging_weights[4])
   FAIL  ir           drop 6.04% on VDD and 6.14% on VSS (limit 2%), worst at the lane buffers

The flow's extraction and sign-off's agree on r4: -230.6 ps against -230.61 ps for the worst setup path. The IR
drop is worst at the eight register files (26 to 42 mV at their pins), where at the standard cell grid's 5.4 um
pitch one 0.12 um M5 strap of each supply crosses each file and carries its 2 mA. The tiles' supply pins read 11
to 33 mV (4.6% at the two southern tiles, which draw 28.7 mW each), and standard cells 10 mV or less. The tiles'
share was not traced further.

``make flat-timing`` on r4 (both levels' final netlists, sign-off's parasitics of r4's whole run and the tile's
run f1), from a checkout at 9a42a09:

.. code-block:: text

   boundary  setup WNS   -126.2 ps  hold WNS     36.6 ps
   FAIL  flat func  slow  setup WNS   -230.6 ps  TNS   -18376.6 ps  hold WNS    -68.8 ps  TNS     -290.1 ps
   boundary  setup WNS    182.2 ps  hold WNS     11.3 ps
   FAIL  flat func  fast  setup WNS     77.5 ps  TNS        0.0 ps  hold WNS    -23.3 ps  TNS     -893.7 ps
   boundary  setup WNS   4401.5 ps  hold WNS     36.6 ps
   FAIL  flat shift slow  setup WNS    -25.4 ps  TNS      -32.1 ps  hold WNS    -68.8 ps  TNS     -290.1 ps
   boundary  setup WNS   5010.2 ps  hold WNS     11.3 ps
   FAIL  flat shift fast  setup WNS    483.4 ps  TNS        0.0 ps  hold WNS    -23.3 ps  TNS     -893.7 ps
   flat timing: 4 of 4 runs failed

Flat timing gives the top's own worst paths (-230.6 ps setup, -68.8 ps hold), so the tiles' views hide nothing
there. Paths that cross a tile's edge miss setup by 126.2 ps at the slow corner and meet hold by 11.3 ps or more.

``make check-scan-top`` on r4's final netlists (tiles as their final netlists, from the final stage of r4's route
rebuilt with final.tcl of c9f31aa, whose figures equal r4's) passes 41 of 41 in 1,529 s: each of the 40 chains
shifts its pattern through, and all 44,806 scan flip-flops are on a chain.

The equiv check's pending row was tried again with signoff 1.6d: an [[inserted]] entry ``u_tile_*/scan_in*``
still stops the check with "matches no port of the final netlist", so the row stays.

The rtl check's register pairing was traced on r4's synthesized netlist. Flat synthesis merges flip-flops whose
inputs are equal: the core reset synchronizer's two stages into the north one's, the tiles' reset and station
copies into one (tile_rst_n 8 to 1, tile_gq_slot 40 to 5, tile_dma_upper 16 to 2) and the load and store stations'
fields, 103 flip-flops in all. The check pairs registers by name and by their next states. With the core reset
merged, every register reset by it has an unpaired input, which accounts for most of the 7,225 differing next
states and for the differing outputs (vc_gather_ready, vc_ls_ready). The names themselves, for example the RTL's
``cfg_hash`` against ``u_apb_regs.cfg_hash[0]``, are aliases of one flip-flop and do not fail the check. A
synthesis of the
same RTL with every flip-flop kept out of merging passed the rtl check (6 of 6 items, 221 s), and a random
comparison of RTL and r4's synthesized netlist (3 x 20,000 cycles of 512 streams) found no difference. That
synthesis setting is flow/tcm_top/keep_registers.tcl (section 11).

10 Run r4e: an ECO on r4's route
================================

flow/tcm_top/eco.tcl (``make top-eco``, 9a42a09) starts from r4's routed database and extracts it. Timed with the
same parasitics as sign-off, the setup misses follow the clock tree: r4's registers arrive from 676 to 1,000 ps at
the slow corner (mean 822 ps), and the worst paths capture on leaves clocked up to 190 ps before the mean. The
stage

- puts BUFx4 chains in front of each clock leaf whose registers capture a failing path, by the miss plus 10 ps and
  never more than the slack of the paths that the leaf's registers launch less 10 ps (81 leaves, 149 buffers);
- lifts the case analysis on test_mode for a repair_design pass (273 slew misses; 204 cells resized, 50 buffers);
- repairs setup (256 cells resized, 38 pin swaps, one clone) and hold with the kit's delay cells (913 buffers);
- legalizes only the new and resized cells, removes the wires of the 3,176 nets whose pins changed or moved, and
  routes them globally again.

.. code-block:: text

   step                     setup WNS   TNS        hold WNS   TNS
   routed, extracted        -230.6 ps   -17.90 ns  -68.8 ps   -0.895 ns
   clock leaves delayed     -230.6 ps   -5.47 ns   -112.0 ps  -6.82 ns
   setup repaired           -96.2 ps    -0.34 ns   -112.0 ps  -7.04 ns
   hold repaired            -96.2 ps    -0.99 ns   -2.2 ps    -0.002 ns

These figures use the extraction for every net that the stage left alone and placement estimates for the rest;
they are no sign-off. The worst remaining path runs from the port axi_awaddr[13] into u_axi_slave.write_bank[1].
The port-register test of this first version compared the timer's names with the database's escaped ones, so it
found only 4 of the leaves with port registers; the fix (fdecc79) came after r4e's run.

With the unchanged nets' wires kept, the detailed router routed every net along its guide over the old wires (1.9
million violations at 40% of its first iteration) and twice ended in a segmentation fault, once in the repair
session and once in a session of its own. flow/tcm_top/eco_route.tcl (``make top-eco-route``) therefore removes
every signal wire and routes the whole design along the guides of the incremental global route.

The route of r4e (``make top-eco-route TOP_ROUTE_KEEP_DRC=1``, 8 threads) removed the wires of 66,668 nets and
ended with no violation after 14 iterations in 5,270 s (25,248, 7,577, 6,455, 974, 427, 216, 120, 40, 36, 36, 9, 3,
3, 0), at 95,127 um2 (65%). Its final stage (final.tcl, the flow's extraction, which equalled sign-off's on r4)
reads:

.. code-block:: text

   setup WNS  -318.3 ps   TNS  -4.30 ns    u_retire.ring_empty to u_apb_regs.hold_hash (r4: -166.5 ps)
   hold WNS   -304.2 ps   TNS -58.95 ns    vc_resp_ready to u_retire.count[5], at the fast corner

The ECO made the route worse, and its own figures before routing (-96.2 ps, -2.2 ps) did not hold:

- The full route changed the wires of nets that the ECO left alone. The path from ``u_retire.ring_empty`` to
  ``u_apb_regs.hold_hash``, which no repair touched, lost 152 ps.
- The worst hold paths end on ``clkbuf_leaf_502_clk``, which the ECO delayed by six buffers for the setup of
  ``vc_resp_ready`` paths. Legalized, the first of them stands 23 um from the leaf, and its stage from the branch's
  repair buffer ``wire8268`` (about 170 um away) takes 239 ps at the fast corner, so the leaf's registers are
  clocked at 835.6 ps there against a launch reference of 405.4 ps. The hold repair had timed the new chain nets
  without wires.

The ECO is therefore left out of the default flow: ``make top-final`` takes the route, and ``TOP_ECO=1`` takes the
ECO's route (flow/top.mk). A second version needs the delay chains placed where the leaf stands and timed with
their routed wires, and a route that keeps the wires of unchanged nets. r4e was not judged by sign-off: a drc run on
its stream was stopped after 34 of its 308 windows, because it could not end before this record.

11 Run r5: the next full pass
=============================

Commit 90f7e21 answers what r4's sign-off found in the flow ahead of the route:

- flow/tcm_top/keep_registers.tcl keeps every flip-flop out of synthesis's merging (12,525 flip-flops against
  12,422). The core synchronizer is the spine's station again, and the crossings name it.
- pdn.tcl gives each register file its own M5 straps at 1.08 um, stacked to the M8 mesh.
- port_buffers.tcl buffers each output that a gate other than an inverter or a buffer drives (41 in r4). It runs
  before global placement, and in the ECO.

Run r5 (``make top-final TOP_ROUTE_KEEP_DRC=1`` in a build folder of its own, tiles as in r4, started with the
ECO in the final stage's chain as 90f7e21 had it) placed in 1,449 s, with setup -271.7 ps (TNS -11.4 ns) on a path
from ``u_retire.ring_empty`` to ``u_apb_regs.cfg_hash`` through four long-wire buffers, against r4's -147.1 ps.
``signoff run --only rtl,size -D stage=4_place`` on r5's placed database (configuration of 90f7e21) passes size
(47,229 cells) and finds 4 differing outputs (axi_bid[3:0]) and 50 differing next states of 12,383 registers,
against 13 and 7,225 on r4. 127 RTL registers, among them the load and store front's credit counters, and two
netlist registers that the flow made from the write response queue's identifiers still find no partner; these
were not traced further. Its clock tree stage read setup -294.6 ps (TNS -99.8 ns) and hold -72.0 ps, and its
global route, after repair, setup -58.1 ps (TNS -0.46 ns) and hold -47.9 ps with no overflow (1,610,563 um of wire),
against r4's -116.9 ps and -26.5 ps. Its detailed route was in its second iteration at this record (24,643
violations after the first).

12 Run r5: route, final stage and the clock tree's drift
========================================================

Run r5's detailed route (route.tcl of fdecc79, 8 threads) ended in 4,683 s with no violation after 9 iterations
(7,577 after the second, 705 after the fourth), 94,992 um2 of cells and macros (65%). Its final stage was run
outside make with final.tcl of e5e4b31 on 6_route.odb, as for r4 (section 9), since the stamps of that commit would
have started the route again. The ECO stage had also run (2,068 s, before routing -181.3 ps setup and -72.4 ps hold),
and its route stopped with the session, so r5's ECO was not routed.

.. code-block:: text

   r5 final, flow's extraction     setup WNS -264.3 ps  TNS -20.74 ns   hold WNS -45.7 ps  TNS -0.188 ns
   failing setup endpoints (SS)    486                                  failing hold endpoints (FF) 19

The failing setup endpoints fall into four groups (start unit to end unit, count and worst slack):

.. code-block:: text

     161  -126.1  u_return -> u_retire        landing FIFO heads into the lane buffers' write data
     117  -139.2  u_return -> u_return        landing FIFO heads into the FIFOs' read pointers
      50  -228.5  u_retire -> u_apb_regs      ring_empty through the drained AND into cfg_hash and cfg_weights
     139   -82.9  axi_* ports -> u_axi_slave  input ports at 600 ps into the north band's registers
       1  -264.3  u_dma_credit_station_1 -> u_axi_slave   DMA credit into its counter

On the worst path of the first three groups the clock, not the logic, takes most of the miss. From
``u_return.g_landing[13].target_q[0]`` (launch at 859.1 ps) to ``u_return.g_landing[14].read_pointer[4]`` (capture
at 675.7 ps) the clocks differ by 183 ps, of which OCV's 5% takes about 80 ps on an insertion delay of 800 ps, and
the data take 1,055 ps. From ``u_dma_credit_station_1.q[1]`` (903.3 ps) to ``u_axi_slave.g_credit[3].count[1]``
(717.1 ps) they differ by 186 ps. The ``drained`` path is different: ``ring_empty`` runs north to the AND gate
beside the AXI slave, whose ``dma_idle`` terms it takes, and back to the APB registers in the south-west, about
1.1 ns of wire and wire buffers.

The registers' clock arrivals were compared between the clock tree stage's estimate (5_cts.odb, the stage's M5 wire
model), the global route's estimate (6_groute.odb) and the final extraction, register by register at the slow corner:

.. code-block:: text

                     p5      p50     p95     p99    (ps, 12,587 registers of clk)
   clock tree stage  806     831     874     899
   global route      816     849     880     923
   final             801     868     920     962

   final minus clock tree stage, mean by height:
   y  0-100  +39   100-200  +55   200-250  +65..74   275-300  -12   300-400  -19   400-600  -13..-23   600-640  -30

Two causes stand out. First, routing moved the southern part of the tree later and the northern part earlier than
the estimate, so that the north band came out about 70 ps ahead of the south band. The tree's root stood at y 320 um,
its two children at 293 and 343 um. Second, some registers were already far from the target on the estimate: a
leaf buffer that clocks registers directly and also feeds a clock gate is a single head of clock_balance.tcl, and the
gated registers' later arrival hides its own registers' early one. ``clkbuf_leaf_330_clk`` clocked seven registers,
among them ``u_apb_regs.cfg_hash[7]`` of the worst path, and one gate of 31 registers. Its mean of 774.8 ps took one
delay buffer, and the seven registers stayed at 717 ps against a target of 817 ps. On r5's tree 58 leaf buffers
have this form.

Sign-off judged r5's final database with ``signoff run --only slack,clocks,electrical,ir,rtl`` (8,044 s, from r5's
checkout at e5e4b31). The table below sets its figures against r4's (section 9).

.. code-block:: text

   check        item                 r4                       r5
   slack        setup SS             -230.6 ps (481 endp.)    -264.3 ps (438 endp., -19.3 ns)
                setup TT             -15.0 ps                 -66.0 ps
                setup SS, shift      -25.4 ps                 -11.1 ps
                hold SS / TT / FF    -68.8 / -38.7 / -23.3    -45.7 / -22.2 / -32.9 ps (SI pins)
   clocks       port skew SS         0.186 ns (468 of 2,131)  0.109 ns (132 of 2,131)
                port skew TT / FF    0.135 / 0.109 ns         0.076 / 0.057 ns
                clock slew TT        84.8 ps (8 pins)         92.8 ps (35 pins, landing FIFO registers)
   electrical   slew SS              339 pins, 1.877 ns       577 pins, 2.702 ns (test_mode's inverter)
                outputs buffered     41 missing               pass
   ir           VDD / VSS            6.04% / 6.14%            3.50% / 2.12%
   rtl          outputs, registers   13, 7,225                4, 50 (plus 32 tile scan_in pins)

The outputs now have their buffers, the register files' own straps halved the static drop, and the rtl residue
shrank to the naming faults that section 13 removes. Only the lane buffers' nodes exceed 2% in the IR analysis,
which places each register file's current on one M1 node; standard cells read at most 4.0 mV. The slew item
holds 8 pins over 1 ns behind test_mode's inverter, which the flow's repair_design counted as constant under the
SDC's case analysis (section 13), 190 more between 0.4 and 1 ns, driven by
194 gates of which 151 drive the load and store write data (``side_ls_wdata``, one INVx4 per bit to four tile
pins over 430 um) and most others the rest of that request bus, and 379 between 0.32 and 0.4 ns. The global
route's report of r5 already listed the write data nets at about 370 ps after its repair_design; why that repair
left them was not traced.

13 Run r6: changes
==================

Run r6 carries four changes into a full pass from synthesis, each from a finding of section 12 or of r5's sign-off:

- RTL (3af4fa3): ``dma_idle`` reaches the APB registers through a station of its own (``u_idle_station``, held
  half way up the spine like the other stations between the bands), and a commit is applied only once its hold has
  stood for a cycle (``hold_seen``), so the AXI slave still takes no address while the commit is applied. The
  ``drained`` AND now takes ``ring_empty``, the station's output and ``hold_seen``, all near the APB registers.
  ``make bench`` passes 11 of 11 runs.
- Clock balance (e652078): each leaf buffer that clocks registers and also feeds a tree cell gives its registers a
  buffer of their own (``cb::split``; 58 such leaves on r5's tree, tried on its 5_cts.odb), and every sink counts
  with the drift of its half of the tree, +50 ps south of the root and -20 ps north of it (``cb::route_drift``),
  in the register balance and in the tiles' clock pins. On r5's tree the balance's own figures then read a mean of
  868 ps with the drift and a target of 877 ps. Run r6b (eb8e8d0) counts the drift by height instead (below or
  above y 262 um), as r5 measured it; see below.
- Synthesis (4504452): unpacked arrays are mapped to one register per element and every flip-flop is split into
  bits before it is kept. On r5's synthesized netlist the rtl check had paired ``credit_q[1][k]`` (the second of two
  words that synthesis had widened the array into) with the RTL's bank 1, left banks 2 to 15 without a partner, and
  hung ``axi_bid`` on two anonymous copies of the B queue's read pointer; ``wreduce`` had merged the two equal bits of
  ``ls_write``. With the change, ``signoff run --only rtl`` on a fresh synthesis proves all 446 outputs, 12,526
  registers and 3,864 macro inputs. With the tile scan_in rewiring of scan_stitch.tcl applied to that netlist, only
  the 32 tile scan_in pins differ (section 14).
- Repair (ea1af54): every ``repair_design`` of the flow runs with test_mode's case analysis lifted
  (``repair_design_lifted`` in setup.tcl), as the ECO stage already did.
- Band fences (08b26fd): cells first take the label of the flip-flops that drive them, through output nets only,
  and a station passes its label to its own buffers and inverters alone; the remaining cells (behind ports and tile
  pins) are labelled as before, through nets in both directions.

The last change comes from the first placement that r6 completed (commit ea1af54), which read setup -532.7 ps (TNS -11.65 ns)
from ``u_gather_front.request_base[3]`` to ``u_gather_front.elem_same[17]``. The path ran from the south band to an
AOI gate at y 625 um, in the north band, and back, through 17 wire buffers. The gate shared its input net with the
AND gate at the D pin of ``u_axi_slave.hash[27]``, the AXI slave's copy of the hash, and the old search, which
spread labels through input and output nets alike, reached it from that flip-flop one level before it reached it
from the gather front's flip-flops. The new search, tried on that run's 3_pdn.odb, puts the gate and its
neighbours in the south band. Against the old search on the same database, 506 buffers and inverters at station
outputs move to the spine's fence and the bands lose them (south 25,087 to 24,750 cells, north 5,383 to 5,224,
landing 14,007 to 13,997). That placement was stopped, and run r6 went on from the global placement stage. Two
earlier starts, at e652078 and 4504452, were stopped in placement and in the power grid stage to take in the
synthesis and repair changes.

Run r6 (``make top-final`` at 08b26fd in a build folder of its own, tiles as in r4) placed in 1,019 s with setup
-44.4 ps (TNS -0.66 ns), against r5's -271.7 ps, and no slew violation. Its worst path runs from
``u_north_reset_sync`` to ``u_axi_slave.hash``: the AND gate at the D pin of the hash copy is now driven, and so
labelled, from the south band's ``cfg_hash``, so the north's reset travels south to it and back. Its clock tree stage
(1,619 s) split 71 leaf buffers and balanced the registers, on the estimate with the drift, to these arrivals:

.. code-block:: text

                       min     5%      mean    95%     max     (ps, slow corner)
   r5, pass 3          629.2   801.5   821.5   842.4   909.3   (no drift)
   r6, pass 3          836.7   842.3   871.4   912.0   1061.0  (with drift)

After its repairs the stage read setup -80.6 ps (TNS -8.76 ns) and hold -146.9 ps. The hold misses are the response
registers ``u_retire.vc_resp_data``, clocked at 689.9 ps at the fast corner against 416.6 ps for the slot registers
that feed them. The leaf above their clock gate stands in the south band but hangs on the north half of the tree
through two long-wire buffers, so the drift of the root child's side counted it as north, and the balance delayed it
by four buffers. Run r6b (eb8e8d0) therefore takes r6's placement and runs the later stages again, with the commands
of flow/top.mk, counting the drift by height as r5 measured it.

14 Open
=======

- Timing: an ECO that keeps the wires of unchanged nets and places delay chains at their leaves (section 10),
  before it can close r4's -0.231 ns; the ring_empty to hold_hash path (long wires between the retire unit and the
  APB registers) and the AXI slave's credit counters; the port registers' spread (0.186 ns at SS in r4), which needs
  the ECO's corrected port-register test (fdecc79) and a lift for late leaves (u_retire's response registers sit up
  to 0.11 ns late at FF), not yet written.
- Run r5's detailed route, final stage and sign-off, in its build folder.
- IR drop at the register files (6% in r4), answered in r5's grid and not yet measured there.
- The rtl check's residual differences on r5 (section 11) and the equiv check's tile scan_in pins (pending row).
- The clock slew of 84.8 ps at TT on 8 clock pins (limit 60), and the tiles' share of the top's IR drop (section 9).
- A whole ``signoff run`` with its record on a routed database of this flow, flat timing on it, and ``make signoff``
  from a clean checkout.
