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
