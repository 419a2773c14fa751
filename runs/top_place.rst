=========================
Run record: top placement
=========================

1 First placements
==================

The top ``tcm_top`` was first placed with the spine open to every cell, with the flow of commits 4f87304 and 9dc7c1f
and the tile's routed views. That placement read WNS -0.0996 ns and TNS -0.370 ns at the slow corner, against the
target of -0.055 ns. Its failing endpoints were the AXI readies (-100, -88 and -75 ps) and the ``scan_out`` ports of
tiles 7 and 5 (up to -42.5 ps). A trial global route stopped after 10 overflow iterations with 2,899 overflowed
GCells, 2,636 of them in the spine within 15 um of the keep-out, while M7 over the tiles was 8% used.

A query of that database by unit gave the cause of the overflow. The placer had drawn all of ``u_return`` (5,849
flip-flops, the landing FIFOs) and most of ``u_sorter`` up the spine, between y = 140 and 627 um, towards the tile
pins that their stations serve. The south band held only the APB registers and part of the gather front, at 14% of
its rows, and the landing FIFOs' own wiring crossed the keep-out's sides.

2 Causes and fixes
==================

The three misses had separate causes, and all the fixes went into one new run.

- **AXI readies.** Yosys merged the north-band reset synchronizer of 2d26cfc into the identical core one. Commit
  b55aa15 gives the AXI slave's synchronizer a third stage, which cannot be merged and is placed beside the AXI
  pins. The AXI readies now rise one cycle later than the other readies (doc/interface.rst, section 5).
- **Scan outputs.** A northern tile's chain ran straight to its ``scan_out`` pin on the south edge, 450 um away,
  under the functional mode's 40% budget on scan ports. flow/tcm_top/scan_stitch.tcl now puts a top flip-flop at
  each end of every tile chain, next to its scan pins, so the long wires run between flip-flops.
- **Spine congestion.** flow/tcm_top/stations.tcl holds each station flip-flop next to the tile pins that it
  drives or is driven by during global placement, and fences every other cell into the band of its unit, or into
  the spine if it is a station's own logic. Cells take the label of the nearest flip-flop through the netlist.
  After global placement the fences go, and repair and legal placement run on the whole die.

The bands had been sized for their logic at 55% of their area, but rows take only part of that area, and the
stations were counted against the bands. The floorplan now counts the stations apart and sizes the bands at 50%
of their area (the logic then fills about 55% of their rows), and the north band is sized for the 60% of its area
that the north pins and taps leave to cells. The die grew from 207.09 x 633.96 um to 207.09 x 649.35 um.

3 Attempts that failed
======================

Five placements on the way did not finish. Each was stopped by hand once its log showed that it would not
converge.

======  =================================================  ==========================================================
Run     Set-up                                             Outcome
======  =================================================  ==========================================================
s2b     timing driven, hard blockage over the spine        no progress line in 45 minutes; a stack trace showed the
                                                           placer inside its virtual ``repair_design`` of the long
                                                           spine nets
s2d     wire-length driven, hard blockage over the spine   overflow held at 0.34 from iteration 300 to 2,930, with the
                                                           density penalty at 1e22; the initial placement had put the
                                                           cells inside the blocked spine, where the density field
                                                           is flat
s2e     fences for the bands only, stations stacked on     bands converged; the spine's own cells held at overflow
        their pins, north band 10.8 um                     0.375 (penalty 1e33); the north band was 71% full
s2f     as s2e, stations spread, north band 15.39 um       the spine's cells, free to cross into the bands, held at
                                                           overflow 0.44
s2g     every cell fenced                                  placement converged (regions at iterations 313 to 434);
                                                           the scan stitch then stopped, because a tile's
                                                           ``scan_out`` net runs to its port with no buffer
s2h     as s2g, with the stitch mended                     placement converged again; ``repair_design`` after it ran
                                                           for over 40 minutes on the wide nets and was stopped
s2j     stage split, scan enable tree built by the flow    repair took 11 minutes (7,358 buffers in 2,650 nets);
                                                           legal placement then failed on 47 cells in dense spots
                                                           of the south band (DPL-0036)
s2k     as s2j, legal placement allowed further moves      placed in 31 minutes, but WNS -1.300 ns and TNS -140.0 ns:
                                                           cells of logic shared by the gather front and the AXI
                                                           slave (hash) had been fenced north, so a gather path ran
                                                           to the north band and back (2.33 ns)
======  =================================================  ==========================================================

The stitch failure was mended in scan_stitch.tcl, which now adds a buffer at each tile chain's ``scan_out`` port.
The tie cells were left out of the fences in s2g, because their master type is not ``CORE``, and they are fenced
now. In the earlier flow, timing-driven placement had buffered the wide nets while it placed. With placement driven
by wire length, every net was left to ``repair_design``, which spent its time re-estimating the wires of the scan enable's
net, the only signal net with more than 300 pins (12,629). Gain-based buffering (``-buffer_gain 4.0``) stopped
with EST-0104 (inconsistent parasitics state). The flow now builds the scan enable's tree itself, by halving its
12,600 loads along the longer side until each group has at most 24, with a buffer in the middle of each group (920
buffers in 3 levels), and the stage is split in two: global placement with the chains (4_1_global.odb) and repair
with legal placement (4_place.odb), so that one can run again without the other. After s2j, legal placement may
move a cell up to 2,000 sites and 400 rows. After s2k, a cell as near to the south band's flip-flops as to others
is fenced south, and only a station's own gates (one cell from its flip-flops) are fenced into the spine: 39,070
cells south, 5,353 north and 1,123 in the spine, against 36,271, 5,621 and 4,319 before.

4 Run s2l
=========

The last placement of the session (s2l, flow of commit 5e4b2c3, RTL b55aa15) finished in 45 minutes (global placement
317 s, repair and legal placement 2,404 s). Its own report reads as follows.

.. code-block:: text

   [INFO FLW-0403] Die 207.090 x 649.350 um, south band 72.36 um, north band 15.39 um, spine 48.01 um, channels 10.80 um.
   [INFO FLW-0524] Fences: 39070 cells south, 5353 north, 1123 in the spine, 12 unlabelled (south).
   [INFO FLW-0541] net748: 920 buffers in 3 levels.
   worst slack max -1121.0
   tns max -12780.9
   worst slack min -26.5

============================  =====================  =====================
Figure                        Earlier placement      s2l
============================  =====================  =====================
Setup WNS, slow corner        -0.0996 ns             -1.121 ns
Setup TNS, slow corner        -0.370 ns              -12.78 ns
Hold WNS, before hold repair  -0.018 ns              -0.027 ns
``axi_arready`` slack         -0.075 ns              +0.081 ns
``axi_wready`` slack          -0.088 ns              +0.120 ns
``scan_out[31]`` slack        -0.043 ns              +0.458 ns
Design area                   92,330 um² (71%)       94,021 um² (71%)
============================  =====================  =====================

The two targeted fixes work: the AXI readies and the scan outputs now pass with margin. The placement as a whole
does not. About 72 endpoints fail, most of them in the AXI slave and the DMA path (``axi_bid`` -1.12 ns,
``b_queue_read_pointer`` -0.56 ns, ``u_dma_station`` up to -0.46 ns). The worst path starts at ``_76883_``, a
flip-flop that synthesis left without its RTL name. The fence rule sends south every flip-flop whose name is
neither a station's nor the AXI slave's, so this register of the B response path stood in the south band, and the
path to ``axi_bid`` crosses the die three times:

.. code-block:: text

   _76883_/QN      SDFHx1_ASAP7_75t_SL   ( 51.2,  70.5)     61.3
   _56714_/Y       NOR2x2_ASAP7_75t_SL   ( 46.7, 637.2)    529.0
   _56715_/Y       AO21x1_ASAP7_75t_SL   ( 46.2,  62.9)    987.3
   axi_bid[2]                                             1597.0

The next step is to leave such flip-flops unlabelled, so that they take the label of their nearest neighbours as
other cells do, and to place again. That run was not made in this session. The picture ``tcm_top_place.png`` is of
this placement: the units in the bands, the stations legalized in strips along the tile edges, and the repair
buffers of the long nets along the spine.

A trial global route of s2l (M2 to M7, adjustment 0.25, 10 overflow iterations, 24 minutes on 4 threads) is worse
than that of the earlier placement:

.. code-block:: text

   Total         10098308       3119630           30.89%            35 / 31 / 53273
   [INFO GRT-0018] Total wirelength: 1993734 um

By region, 33,159 of the overflow is in the south band, 16,546 in the spine within 15 um of the keep-out and 3,504
over the tiles and channels. The south band now holds all of the units at a placement density of 0.70, and every bus
passes the keep-out in the spine, where scripts/bus_plan.py counts 89.8% of the free tracks used (doc/bus_plan.rst).
The fences moved the congestion rather than removing it. Before the next placement, the south band needs a lower
density and the traffic beside the keep-out needs M7 over the row-1 tiles, which it uses to only half its tracks.

5 Runs s2m to s2r
=================

The next session's placements took the fixes of section 4 and the causes that each run showed in turn. All ran the
top flow on RTL b55aa15 with the tile's routed views. Setup slack is at the slow corner on placement estimates.

======  =========================================================  ===========  ============  =====================
Run     Change                                                     WNS (ns)     TNS (ns)      Trial global route
======  =========================================================  ===========  ============  =====================
s2l     section 4                                                  -1.121       -12.78        53,273 (10 iter.)
s2m     nameless flip-flops labelled by neighbours, south region   stopped      stopped       74,886 on the global
        given a second box over the spine below the keep-out                                  placement
s2n     landing FIFOs in a region of their own below the keep-out  -0.522       -224.3        10,226 (10 iter.)
s2p     core reset synchronizer held on the spine's centre line    -0.296       -32.55        not run
s2q     its synthesis buffer trees removed and rebuilt by          -0.321       -280.5        not run
        location, density 0.62
s2r     the gates driving the reset's wide nets held with the      -0.062       -0.094        see section 6
        synchronizer
======  =========================================================  ===========  ============  =====================

**s2m.** The trial route of its global placement overflowed over the first row of tiles, where no cell can stand.
The global placer had spread the south region over the bounding box of its two boxes (its log gives a region area of
41,062 um², against 20,974 um² of the two boxes), so cells stood over the row-0 and row-1 tiles. The run was stopped
in repair. From s2n on, the landing FIFOs (``u_return.g_landing``, 14,006 cells with their neighbours) have a region
of their own over the spine below the keep-out, and the south band's region is one rectangle again.

**s2n.** The south band's overflow fell from 33,159 to 450, and the total to 10,226. Timing was worse: 1,659 of the
1,672 failing endpoints started at ``u_north_reset_sync.stage[1]``. Synthesis merges the core's two-stage reset
synchronizer into the first two stages of the AXI slave's three, under the AXI slave's names, so the core reset was
fenced into the north band with the AXI slave and ran down the die to the south band and up again to the stations.

**s2p and s2q.** With the synchronizer held on the spine's centre line (s2p), the reset still reached the stations
through the south band, because synthesis had built its buffer trees with no regard to placement. s2q removes those
trees before global placement (180 buffers, which leaves two wide nets of 1,194 and 208 loads) and builds them again
after it, as for the scan enable, by halving the loads along the longer side. The test bypass gate and the output
inverter that drive those nets were still free, and went to the north and the south band.

**s2r.** The two drivers are held with the synchronizer during global placement. Its report reads:

.. code-block:: text

   worst slack max -62.3
   tns max -94.4
   worst slack min -26.5
   u_axi_slave.g_credit[3].count[1]$_SDFF_PN0_/D        1051.12  1113.37  -62.25 (VIOLATED)
   u_return.g_landing[12].read_pointer[4]$_SDFFE_PN0P_/D 1035.06  1067.21  -32.15 (VIOLATED)

Two register endpoints fail, against about 72 in s2l and 1,672 in s2n. The target of -0.055 ns is missed by 7 ps.
Design area is 93,796 um² (71%).

6 Run s2w: the spine at 72 um
=============================

A trial global route of s2n (10 overflow iterations) put its overflow of 10,226 beside the keep-out (6,736) and in
the spine at the top edge of the south band (1,755), where the landing FIFOs meet the lane arbiters.
``scripts/bus_plan.py`` counted 81.2% of the spine's free tracks used beside the keep-out, 81.8% over the inner tile
columns there and 93.1% at the south band's edge. About 3,000 wires cross that edge and about 1,950 pass the
keep-out, so no placement within a 48 um spine would have met the 70% of doc/bus_plan.rst. Some routes even ran
through the keep-out's gcells, which have no capacity.

Run s2w is s2r with the spine widened to 72 um (commit 21bca5a, global placement and placement at 6 threads). The die
is 231.12 x 639.09 um and the south band 63.72 um. Its report reads:

.. code-block:: text

   [INFO FLW-0403] Die 231.120 x 639.090 um, south band 63.72 um, north band 13.77 um, spine 72.04 um, channels 10.80 um.
   [INFO FLW-0524] Fence landing  14006 cells,   2645 um2 in   8803 um2 of rows (0.30).
   [INFO FLW-0523] Placement density 0.60.
   worst slack max -32.0
   tns max -32.0
   worst slack min -26.6
   u_axi_slave.g_credit[3].count[1]$_SDFF_PN0_/D   1051.08  1083.11  -32.03 (VIOLATED)

A trial global route of it (M2 to M7, adjustments 0.25 and 0.10 on M6 and M7, 30 overflow iterations allowed, 4
threads) ended with no overflow after 6.5 minutes and 1.55 m of wire, and every cross-section of ``bus_plan.py`` is
below 70% (69.5% at the south band's edge, 65.3% beside the keep-out).

=========================  ============  ===========  ===========
Figure                     s2r           s2w          Target
=========================  ============  ===========  ===========
Setup WNS, slow corner     -0.062 ns     -0.032 ns    -0.055 ns
Setup TNS, slow corner     -0.094 ns     -0.032 ns
Failing endpoints (clk)    2             1
Hold WNS, before repair    -0.027 ns     -0.027 ns
Design area                93,796 um²    93,822 um²
Core utilization           71%           64%
Global route overflow      10,226 (s2n)  0
=========================  ============  ===========  ===========

The placed timing target of -0.055 ns is met by s2w. The picture ``tcm_top_place.png`` is of s2w: the landing FIFOs
fill the spine below the keep-out, the other units the south band, the AXI slave the north band, and the stations
line the tile edges up the spine.
