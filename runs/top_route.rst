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
