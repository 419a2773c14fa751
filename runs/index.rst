==============
Runs of record
==============

1 Table
=======

Each row is a run that decided something. Setup slack is at the slow corner (SS, 0.63 V, 100 C) in the functional
mode, hold at the fast corner. Area counts cells, taps and macros, with the core utilization in parentheses.
Figures before routing use estimated parasitics, and figures of the final stage use the flow's own extraction, not
sign-off's. "n/r" marks a figure that the run did not report.

=====================  ========  =====================  ========  ========  ========  ========  =====  ===============  ======================
Run                    Commit    Stage reached          WNS ns    TNS ns    Hold ns   Overflow  DRC    Area um2         Record
=====================  ========  =====================  ========  ========  ========  ========  =====  ===============  ======================
tile p2 (depth 32)     before    detailed place, fail   -1.353    -2021.7   -0.0003   n/r       n/r    n/r              tile_place_depth32.rst
tile p8 (depth 32)     6e7917e   placed                 +0.032    0.0       -0.0001   0         n/r    4984 (54.45%)    tile_place_depth32.rst
tile p10 (depth 48)    3d4243a   placed                 +0.025    0.0       +0.000    525       n/r    5395 (54.56%)    tile_route.rst
tile g3                3d4243a   global route trial     n/r       n/r       n/r       43        n/r    n/r              tile_route.rst
tile p11               3d4243a   placed                 +0.022    0.0       +0.000    0         n/r    5396 (54.57%)    tile_route.rst
tile r3                3d4243a   routed                 +0.131    0.0       +0.010    0         0      5676 (57.4%)     tile_route.rst
tile f1                3d4243a   final, extracted       +0.130    0.0       +0.004    0         0      5676 (57.40%)    tile_route.rst
top placement          9dc7c1f   placed                 -0.133    -0.433    -0.018    n/r       n/r    92330 (71%)      top_place.rst
top placement, later   0b70c11   placed, global route   -0.0996   -0.370    -0.018    2899      n/r    92330 (71%)      top_place.rst
top s2k                before    placed                 -1.300    -140.0    -0.026    n/r       n/r    n/r              top_place.rst
top s2l                5e4b2c3   placed, global route   -1.121    -12.78    -0.027    53273     n/r    94021 (71%)      top_place.rst
top s2n                before    placed, global route   -0.522    -224.3    -0.030    10226     n/r    n/r              top_place.rst
top s2r                6f3e6b7   placed                 -0.062    -0.094    -0.027    n/r       n/r    93796 (71%)      top_place.rst
top s2w                21bca5a   placed, global route   -0.032    -0.032    -0.027    0         n/r    93822 (64%)      top_place.rst
top cts (s2w)          21bca5a   clock tree             -0.089    -5.794    -0.100    n/r       n/r    94908 (65%)      top_route.rst
top r2                 bd641a8   global route, repair   -0.265    -21.77    -0.105    0         n/r    n/r              top_route.rst
top r2 detailed route  bd641a8   detailed, stopped      n/r       n/r       n/r       0         2939   n/r              top_route.rst
top r3 cts, third      e355c40   clock tree             -0.095    -3.164    -0.182    n/r       n/r    94947 (65%)      top_route.rst
top r3 cts, fifth      09cd668   clock tree             -0.063    -1.559    -0.154    n/r       n/r    94931 (65%)      top_route.rst
top r3                 09cd668   global route, repair   -0.299    -9.541    -0.044    0         n/r    n/r              top_route.rst
top r3 detailed route  976d081   detailed, bounded      n/r       n/r       n/r       0         3585   95099 (65%)      top_route.rst
top r3 final           976d081   final, extracted       -0.533    -50.01    -0.046    0         3585   n/r              top_route.rst
top r3 sign-off        77e42bf   whole signoff run      -0.533    -48.19    -0.046    0         3585   n/r              top_route.rst
top r4 placement       976d081   placed                 -0.147    -0.405    -0.027    n/r       n/r    93834 (64%)      top_route.rst
top r4 cts             976d081   clock tree             -0.301    -25.50    -0.053    n/r       n/r    94916 (65%)      top_route.rst
top r4                 976d081   global route, repair   -0.117    -3.726    -0.027    0         n/r    n/r              top_route.rst
top r4 detailed route  976d081   routed                 n/r       n/r       n/r       0         0      95007 (65%)      top_route.rst
top r4 final           7ec059a   final, extracted       -0.231    -17.90    -0.069    0         0      n/r              top_route.rst
top r4 sign-off        8a5d854   timing, layout checks  -0.231    -18.92    -0.069    0         n/r    n/r              top_route.rst
top r4e ECO            9a42a09   ECO before route       -0.096    -0.991    -0.002    n/r       n/r    n/r              top_route.rst
top r4e                9a42a09   routed, final          -0.318    -4.301    -0.304    0         0      95127 (65%)      top_route.rst
top r5 placement       90f7e21   placed                 -0.272    -11.39    -0.027    n/r       n/r    93882 (64%)      top_route.rst
top r5 cts             90f7e21   clock tree             -0.295    -99.81    -0.072    n/r       n/r    94904 (65%)      top_route.rst
top r5                 90f7e21   global route, repair   -0.058    -0.461    -0.048    0         n/r    n/r              top_route.rst
top r5 detailed route  fdecc79   routed                 n/r       n/r       n/r       0         0      94992 (65%)      top_route.rst
top r5 final           e5e4b31   final, extracted       -0.264    -20.74    -0.046    0         0      n/r              top_route.rst
top r5 ECO             fdecc79   ECO before route       -0.181    -5.919    -0.072    n/r       n/r    n/r              top_route.rst
top r6 placement       08b26fd   placed                 -0.044    -0.655    -0.026    n/r       n/r    93956 (64%)      top_route.rst
top r6 cts             08b26fd   clock tree             -0.081    -8.755    -0.147    n/r       n/r    95081 (65%)      top_route.rst
tile r7 (clean build)  766d561   signoff run, recorded  +0.132    0.0       +0.004    n/r       0      n/r              top_route.rst
top r7 placement       766d561   placed                 -0.044    -0.655    -0.026    n/r       n/r    n/r              top_route.rst
top r7 cts             766d561   clock tree             -0.096    -7.512    -0.131    n/r       n/r    n/r              top_route.rst
top r7                 766d561   global route, repair   -0.556    -31.81    -0.020    0         n/r    n/r              top_route.rst
tile r8 (clean build)  5766883   signoff run            +0.132    0.0       +0.004    n/r       0      n/r              top_route.rst
top r8 placement       e2d80b2   placed                 +0.002    0.0       -0.026    n/r       n/r    93976 (64%)      top_route.rst
top r8 cts             e2d80b2   clock tree             -0.013    -0.522    -0.117    n/r       n/r    95160 (65%)      top_route.rst
top r8                 0fbe9ec   global route, repair   -0.123    -14.32    -0.039    0         n/r    n/r              top_route.rst
top r8 detailed route  a9b785c   detailed, bounded      n/r       n/r       n/r       0         1008   95266 (65%)      top_route.rst
top r8 final           a9b785c   final, extracted       -0.212    -56.08    -0.053    0         1008   n/r              top_route.rst
top r8 sign-off        a9b785c   signoff --only lanes   -0.212    -50.67    -0.053    0         1008   n/r              top_route.rst
top r8 whole sign-off  a9b785c   signoff run, recorded  -0.212    -50.67    -0.053    0         1008   n/r              top_route.rst
top r9a placement      before    placed (stopped)       +0.002    0.0       -0.027    n/r       n/r    n/r              top_route.rst
top r9 placement       25e318f   placed                 +0.001    0.0       -0.026    n/r       n/r    n/r              top_route.rst
top r9 cts             25e318f   clock tree             -0.017    -0.105    -0.092    n/r       n/r    n/r              top_route.rst
top r9                 25e318f   global route, repair   -0.164    -7.26     -0.061    0         n/r    n/r              top_route.rst
top r9 detailed route  25e318f   detailed, 16 iter.     n/r       n/r       n/r       0         1      95149 (65%)      top_route.rst
top r9 final           25e318f   final, extracted       -0.203    -15.63    -0.041    0         1      n/r              top_route.rst
top r9 whole sign-off  25e318f   signoff run, recorded  -0.203    -19.11    -0.041    0         1      n/r              top_route.rst
top r10 placement      182bad3   placed                 +0.002    0.0       -0.026    n/r       n/r    94537 (65%)      top_route.rst
top r10 cts            182bad3   clock tree             -0.008    -0.026    -0.098    n/r       n/r    n/r              top_route.rst
top r10                182bad3   global route, repair   -0.028    -0.922    -0.039    0         n/r    n/r              top_route.rst
top r10 route          182bad3   detailed, 16 iter.     n/r       n/r       n/r       0         2      95693 (65%)      top_route.rst
top r10 final          182bad3   final, extracted       -0.096    -17.37    -0.043    0         2      n/r              top_route.rst
top r10 whole run      fcdfe53   signoff run, recorded  -0.090    -15.52    -0.031    0         2      n/r              top_route.rst
top r11                21a2fe1   global route, repair   -0.011    -0.226    -0.052    0         n/r    n/r              top_route.rst
top r11 final          21a2fe1   final, extracted       -0.075    -12.85    -0.036    0         2      95697 (65%)      top_route.rst
top r11 sign-off       21a2fe1   signoff --only timing  -0.0745   -11.49    -0.031    0         2      n/r              top_route.rst
top r12 placement      395e030   placed                 +0.005    0.0       -0.026    n/r       n/r    94536 (65%)      top_route.rst
top r12 cts            395e030   clock tree             -0.016    -0.055    -0.092    n/r       n/r    n/r              top_route.rst
top r12                395e030   global route, repair   -0.261    -1.318    -0.041    0         n/r    n/r              top_route.rst
top r12 route          395e030   detailed, 15 iter.     n/r       n/r       n/r       0         0      95778 (65%)      top_route.rst
top r12 final          395e030   final, extracted       -0.233    -21.66    -0.049    0         0      n/r              top_route.rst
top r12 make signoff   395e030   clean build, sign-off  -0.233    -20.78    -0.055    0         0      n/r              top_route.rst
top r13                9b5ed97   global route, repair   -0.008    -0.014    -0.041    0         n/r    n/r              top_route.rst
top r13 route          9b5ed97   detailed, 22 iter.     n/r       n/r       n/r       0         0      95796 (65%)      top_route.rst
top r13 final          9b5ed97   final, extracted       -0.124    -7.832    -0.064    0         0      n/r              top_route.rst
top r13 sign-off       9b5ed97   signoff --only timing  -0.124    -7.563    -0.069    0         0      n/r              top_route.rst
top r13e ECO           a511661   ECO repair, no route   +0.004    0.0       -0.034    n/r       n/r    n/r              top_route.rst
top r12 bench          395e030   netlist bench, 2 runs  n/r       n/r       n/r       n/r       n/r    n/r              bench_gate.rst
top r14 cts            758c554   clock tree             -0.005    -0.022    -0.110    n/r       n/r    95607 (65%)      top_route.rst
top k1 cts             probe     clock tree             -0.006    -0.097    -0.069    n/r       n/r    95875 (66%)      top_route.rst
top k3 cts             probe     clock tree             -0.020    -0.316    -0.160    n/r       n/r    95580 (65%)      top_route.rst
top k4 cts             probe     clock tree             -0.026    -1.322    -0.203    n/r       n/r    95621 (65%)      top_route.rst
top r14                758c554   global route, repair   +0.000    0.0       -0.120    0         n/r    n/r              top_route.rst
top r14 route          758c554   detailed, 27 iter.     -0.107    -2.51     -0.059    0         0      95807 (65%)      top_route.rst
top r14e ECO           260976d   ECO, routed again      -0.032    -0.110    -0.052    0         0      95842 (65%)      top_route.rst
tile shift SDC         9f7db0f   scan netlist, STA      n/r       n/r       n/r       n/r       n/r    n/r              shift_constraints.rst
top shift SDC          9f7db0f   scan netlist, STA      n/r       n/r       n/r       n/r       n/r    n/r              shift_constraints.rst
tile r15               4a009d5   final, whole sign-off  +0.101    0.0       +0.000    n/r       0      n/r              top_route.rst
top r15                4a009d5   global route, repair   +0.001    0.0       -0.122    0         n/r    n/r              top_route.rst
top r15 route          4a009d5   detailed, 23 iter.     -0.091    -2.91     -0.075    0         0      n/r              top_route.rst
top r15e ECO           4a009d5   ECO, routed again      -0.076    -0.23     -0.072    0         0      95903 (66%)      top_route.rst
top r15e sign-off      4a009d5   whole signoff run      -0.097    -0.797    -0.060    0         0      n/r              top_route.rst
top r16 trim           4a542dc   trim, routed again     -0.006    -0.01     -0.061    0         0      n/r              top_route.rst
top r16 sign-off       4a542dc   whole signoff run      -0.006    -0.029    -0.052    0         0      n/r              top_route.rst
top r17 hold           680ac95   hold stage, routed     -0.006    -0.01     -0.018    0         0      n/r              top_route.rst
top r17b hold          c964333   hold stage, routed     -0.006    -0.01     -0.018    0         0      n/r              top_route.rst
top r17b sign-off      c964333   whole signoff run      -0.008    -0.029    -0.009    0         0      n/r              top_route.rst
tile r18 sign-off      7831097   clean, sign-off        +0.101    0.0       +0.000    n/r       0      n/r              top_route.rst
top r18e ECO           7831097   clean, ECO routed      -0.036    -0.96     -0.031    0         0      n/r              top_route.rst
top r18 trim route     3307a60   trim route, stopped    n/r       n/r       n/r       n/r       992    n/r              top_route.rst
top p19 placement      8fe9cf9   placed, run twice      +0.001    0.0       -0.023    n/r       n/r    n/r              top_route.rst
=====================  ========  =====================  ========  ========  ========  ========  =====  ===============  ======================

2 History
=========

The state of both levels after each run of record, oldest first, is kept in `Run history <history.rst>`_.

3 Pictures
==========

Each picture is named by its run. runs/tcm_top_r18e_floorplan.png is r18's ECO-routed database, drawn the same way
(runs/top_route.rst section 29). runs/tcm_top_r17b_floorplan.png (and r16's and r15's before it) is a generated file,
committed with its generator. It was drawn from run r17b's final database by the command below, through flow/tcm_top/floorplan_shapes.py
(OpenROAD) and flow/tcm_top/floorplan_picture.py (KLayout).

.. code-block:: text

   make top-floorplan-picture TOP_FLOORPLAN_PNG=runs/tcm_top_r17b_floorplan.png

Each standard cell is drawn as a filled box by what it is. A cell whose name holds ``station`` or ``scan_head`` is
a station, a cell that drives a clock net belongs to the clock tree, and a cell named ``u_return.g_landing*``
belongs to a landing FIFO. Of the rest, cells below the tile rows form the south band, cells above them the north
band, and the others (mostly buffers in the spine) are drawn grey. Fill and tap cells are left out. The keep-out is
the placement blockage inside the spine, and each signal pin is a mark outside its edge.
