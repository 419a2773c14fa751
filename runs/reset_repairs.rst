=====================================================================
Run record: APB accesses met by a core reset, and the tiles' reset
=====================================================================

1 APB reads and COMMIT writes met by a core reset
=================================================

Cause. rtl/tcm_apb_regs.sv ended a read or COMMIT write on its synchronized acknowledge with no regard to the core
reset. An acknowledge already in the APB side's synchronizer completed the access while the core domain was in
reset, with the word captured before it, and a request that stayed high through the reset was captured again after
release while the APB side could be loading ``read_data`` from the first acknowledge.

Fix (1ffacc8). A two-stage ``tcm_reset_sync`` clocked by ``apb_pclk`` (``u_core_live_sync``, never bypassed) gives
the APB side's view of the core reset. It clears ``request``, ``done`` and the acknowledge's synchronizer
(``tcm_sync_clear``) as soon as the core reset asserts and releases them two ``apb_pclk`` edges after the core
domain has left reset. The access is then started again with the same transfer word: a read returns the values
after reset and a COMMIT write is applied after release. ``read_data`` is loaded only at the edge where an
acknowledge given after the last core reset is seen, and ``apb_prdata`` is gated by a copy of ``done`` without the
clear.

Test. ``make bench`` run ``+test=apb_core_reset`` (f1155f8): 86 reads of CONFLICTS_b and HASH0 and COMMIT writes,
each met by a core reset 0.13 to 55.4 ns after its setup edge in 0.7 ns steps, held 2 to 21 ``clk`` cycles, with
``clk`` 1.111 ns and ``apb_pclk`` 10 ns; the bench checks at every APB edge that no such access completes while the
core domain is in reset, and the value or the commit's outcome afterwards.

=======================  =============================================  ==========================================
Run                      RTL of 8552bc1 (before)                        RTL of 1ffacc8 (after)
=======================  =============================================  ==========================================
seed 1                   BENCH FAIL: of 86 accesses met by a core       BENCH PASS: 72 met before completion,
                         reset, 17 completed while the core domain was  0 completed in reset, 0 wrong values;
                         in reset and 36 ended with a wrong value (23   24 commits applied after release, 8
                         reads of the value before the reset, 13        discarded (completed before the reset)
                         COMMIT writes discarded)
seeds 2 and 3            22 and 17 completed in reset, 35 wrong each    BENCH PASS
seeds 4 and 5            not run                                        BENCH PASS
=======================  =============================================  ==========================================

The bench sees only the ports, so it cannot show the setup and hold window of ``read_data`` that two asynchronous
clocks open in silicon; it requires each read to return exactly the old value or exactly 0, which a mixed word
would fail. The crossings check of the top's whole sign-off run (section 3) passes on the new structure.

2 Two-cycle core reset with test_mode = 1
=========================================

Cause. Each tile took the top's synchronized core reset through its control station and registered it once more,
so it entered reset two ``clk`` cycles after the top. Credits and return beats sent in its last two cycles before
its reset reached the top's credit counters and landing buffers after a two-cycle reset with ``test_mode`` = 1,
when the top had already left reset.

Fix (1ffacc8). The registers that drive the tile's gather, load/store and DMA credits and ``ret_valid`` clear from
the tile's reset input ANDed with its registered copy, one cycle before the rest of the tile, and leave reset with
it. A beat or credit sent before that clear reaches the top while the top is still in reset (two cycles at least),
with two cycles to spare when ``test_mode`` = 0. Release timing is unchanged.

Test. ``make bench`` runs ``+test=tile_reset_test_mode`` with ``test_mode`` = 1 and 0 (f1155f8): back-to-back random
AXI bursts with gathers, loads and stores on words 0 to 1023, 30 resets each held over exactly two rising edges of
``clk`` at a random phase, requests offered from the release on, and every word read back at the end.

=======================  =============================================  ==========================================
Run                      RTL of 8552bc1 (before)                        RTL of 1ffacc8 (after)
=======================  =============================================  ==========================================
test_mode = 1, seed 1    stopped at the first reset by the design's     BENCH PASS: 30 resets, 3,321 elements
                         assertion tcm_axi_slave.sv:436 in              checked after resets, no word left
                         ``u_axi_slave.g_credit[6]`` (DMA credit over   undefined
                         its depth)
test_mode = 1, seeds 2   tcm_return_buffer.sv:158 in ``u_tile_4`` or    BENCH PASS
to 5                     ``u_tile_6``, or tcm_axi_slave.sv:436
test_mode = 0, seed 1    BENCH PASS                                     BENCH PASS: 3,977 elements checked
=======================  =============================================  ==========================================

With the design's assertions left out of a local build of 8552bc1, the same run also failed on data alone (an R
beat whose upper half came from before the reset). The eleven earlier runs of tb/runs.txt pass on both RTLs.

3 Layout
========

Both levels were laid out again with this RTL and the shift constraints of runs/shift_constraints.rst: run r15,
runs/top_route.rst section 23.
