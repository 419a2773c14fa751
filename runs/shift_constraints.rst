==========================================
Run record: scan_enable in the shift mode
==========================================

1 Cause
=======

Both levels' shift constraints held every SDFH SE pin at 1 by case analysis, and the functional sign-off mode holds
``scan_enable`` at 0. The arcs from ``scan_enable`` to the SE pins of the scan flip-flops were therefore constant in
both sign-off modes and never timed. Only the clock gates' test enables were. The flow false-paths the setup of
``scan_enable`` from the clock tree on, for the reason that sign-off times it at the 10 ns shift clock, which was
not true of the SE pins. The plan and review row R13 also stated that the constraints stop with an error if a scan
flip-flop has no clock, and no such check existed.

2 Fix
=====

Commit 9f7db0f leaves the SE pins free in the shift mode of both levels, as the test enables already were.
``scan_enable`` keeps the scan ports' budget: 40% of the shift period outside at the top, against ``clk`` and, with
``-add_delay``, against ``apb_pclk`` for chain 39, and the tile's 60% at the tile. At the top, the launch of
``scan_enable`` against one clock into the other clock's flip-flops is a false path. Without it, the crossing's
1.111 ns bound applies to the port's 4 ns input delay. Each shift SDC ends with a check that every SDFH ``CLK`` pin
has a rising clock arrival (``sta::vertex_worst_arrival_path_rf``, after ``sta::find_timing``) and stops with an
error otherwise. The functional mode is unchanged.

3 Runs
======

No layout was built. The tile's synthesized netlist went through its floorplan stage (``make tile-floorplan``, which
swaps the scan twins) and then, in a session of its own, through flow/tcm_tile/scan_stitch.tcl without placement,
so its chains and its ``scan_enable`` tree exist with every cell at the origin. The top's synthesized netlist went
through flow/tcm_top/scan_swap.tcl, ``buffer_ports -inputs`` and the fanout-24 ``scan_enable`` tree of
flow/tcm_top/place.tcl, without chains. Both were timed in OpenROAD with the flow's ASAP7 Liberty at SS and FF, the
tile's abstract views of its floorplan stage at the top, ideal clocks and no wire parasitics, so the slacks below
are estimates.

The table below compares the commit before (8552bc1) with 9f7db0f.

=================================  ===================  ===================  ===================  ===================
Figure                             Tile, before         Tile, after          Top, before          Top, after
=================================  ===================  ===================  ===================  ===================
Scan flip-flops                    4,049                4,049                12,860               12,860
SE pins timed (setup and hold)     0                    4,049                0                    12,860
``scan_enable`` to SE, setup SS    no path              +3,718.2 ps          no path              +5,673.7 ps
``scan_enable`` to SE, hold FF     no path              +59.2 ps             no path              +73.2 ps
Worst shift setup, any path, SS    +3,726.0 ps          +3,718.2 ps          +622.2 ps            +622.2 ps
=================================  ===================  ===================  ===================  ===================

The top's worst setup path into an SE pin (SS, ideal clocks)::

    4000.0 4000.0 v input external delay
       1.1 4001.1 v scan_enable (in)
      26.7 4027.8 v input253/Y (BUFx2_ASAP7_75t_L)
      54.9 4082.7 v net253_tree_1091/Y (BUFx4_ASAP7_75t_R)
      62.2 4144.9 v net253_tree_1086/Y (BUFx4_ASAP7_75t_R)
      70.2 4215.1 v net253_tree_999/Y (BUFx4_ASAP7_75t_R)
       0.0 4215.1 v u_apb_regs.done$_SDFF_PN0_/SE (SDFHx1_ASAP7_75t_R)
           9888.8   data required time
           5673.7   slack (MET)

The same constraints without the two false paths through ``scan_enable`` gave, at SS::

    max_delay/setup group path delay
    hold_seen$_SDFF_PN0_/SE (SDFHx1_ASAP7_75t_R) 1034.8 4215.1 -3180.3 (VIOLATED)

4 The check
===========

The check was seen to fail on copies of the constraints, kept outside the repository, that add one case value. Each
copy stopped reading with the error below, and the real constraints were read without error on the same netlists,
and on both synthesized netlists, which have no scan flip-flops yet.

================================================  ===========================  ===========================
Case value added to the shift constraints         Tile                         Top
================================================  ===========================  ===========================
none (the committed constraints)                  read, 4,049 clocked          read, 12,860 clocked
``set_case_analysis 1`` on ``scan_enable``        error, 3,336 without edge    error, 8,464 without edge
``set_case_analysis 1`` on one ICG's SE pin       error, 78 without edge       error, 128 without edge
================================================  ===========================  ===========================

These are the tool's lines for the two copies that hold ``scan_enable`` at 1::

    Error: tcm_tile_shift.sdc, 23 shift: 3336 scan flops have no rising clock edge, among them
      {g_bank[0].u_bank.u_dma_queue.g_entry[0].value[0]$_DFF_P_/CLK} ...
    Error: cons_bad_top_shift.sdc, 150 shift: 8464 scan flops have no rising clock edge, among them
      {u_axi_slave.axi_rdata[0]$_SDFF_PP0_/CLK} ...

Two other queries were tried on the copy that holds ``scan_enable`` at 1 and did not tell the gated flip-flops
apart: ``all_registers -edge_triggered -clock [all_clocks]`` (and ``-rise_clock``) returned all 4,053 registers of
the tile, and ``check_setup -no_clock`` reported nothing, because OpenSTA still counts ``clk`` as the clock of those
pins although no rising edge reaches them.

5 Early sign-off runs
=====================

``signoff run --early`` was run on both scan netlists of section 3. The tile's run passed lock, placement (taps),
exceptions, constrained and sdc (SIGNOFF PARTIAL). The top's run passed lock, exceptions and sdc. Its placement
check could not run on a database without rows, and its constrained check failed on the two false paths of section
2, which it counts as crossings without a bound::

    FAIL  constrained  18 of 19 items passed, 86 s
            fail crossings/shift: clk to apb_pclk: no bound on the paths to u_apb_regs.done$_SDFF_PN0_/SE,
            u_apb_regs.read_data[0]$_DFFE_PP_/SE and 138 more; apb_pclk to clk: no bound on the paths to
            hold_seen$_SDFF_PN0_/SE, scan_head[0]$_DFF_P_/SE and 12932 more

A bound in place of the false paths would have to cover the port's 4 ns input delay, and the specification's limit
on the longest ``set_max_delay`` is one core period (1.111 ns). The item stands in signoff/pending.

6 Not checked
=============

Neither level was laid out or signed off with these constraints. The figures above have no clock tree, wires or
repair, and the layout and both sign-off runs are made from the committed constraints elsewhere. The tile-budget
figures of doc/tile_budgets.rst and the flat timing of the shift mode were not run again.
