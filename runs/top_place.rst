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
======  =================================================  ==========================================================

The last failure was mended in scan_stitch.tcl, which now adds a buffer at each tile chain's ``scan_out`` port. The
tie cells were left out of the fences in s2g, because their master type is not ``CORE``, and they are fenced now.
