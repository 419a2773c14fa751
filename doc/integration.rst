===============================
Bignayo-TCM integration notes
===============================

1 Block
=======

Bignayo-TCM (``tcm_top``) is placed in the DSP column's slot as one hard block, sixteen times on the base-station
SoC. Its outline is a rectangle about three times as tall as it is wide. It contains eight instances of the hardened
bank tile ``tcm_tile``, 32 ``fakeram_256x64`` bank macros inside the tiles and 8 ``fakeregfile_32x46`` lane buffers in
the top. The outline below is the first cut of doc/plan.rst, section 7, and will be replaced by the measured figures
of the routed block.

=====================  ======================  ==================
Figure                 First cut (planned)     Measured
=====================  ======================  ==================
Outline                208 x 624 um            not yet measured
Tile outline           80 x 136 um             not yet measured
Cells, all levels      about 184,000           not yet measured
=====================  ======================  ==================

2 Pins
======

The pins of each interface lie on one edge, as listed below. Exact positions and layers are those of the LEF in the
hand-off.

.. list-table::
   :header-rows: 1
   :widths: 50 35 15

   * - Interface
     - Edge
     - Pins
   * - Vector core (``vc_gather_*``, ``vc_ls_*``, ``vc_resp_*``)
     - south
     - 689
   * - Clock, reset and test (``clk``, ``rst_n``, ``scan_enable``, ``test_mode``, ``scan_in``, ``scan_out``)
     - south, ``clk`` at the middle
     - 84
   * - AXI4 slave (``axi_*``)
     - north
     - 362
   * - APB (``apb_*``, clock and reset included)
     - west, near the south-west corner
     - 83

doc/interface.rst gives each port with its width and behaviour.

3 Clocks and resets
===================

The block needs the clocks below. The two functional clocks are asynchronous to each other, and no phase relation
between them is assumed.

================  ===========  ==================  ===================================================
Clock             Period       Mode                Use
================  ===========  ==================  ===================================================
``clk``           1.111 ns     ``func``            vector core ports, AXI4 slave, all banks
``apb_pclk``      10 ns        ``func``            APB registers only
both ports        10 ns        ``shift``           scan shift
================  ===========  ==================  ===================================================

Either clock may run slower than its period, in any ratio to the other, and ``apb_pclk`` may be stopped while no APB
access is in progress.

The block is timed against the external delays below, with 35 ps of setup and 8 ps of hold uncertainty. Each port
is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and to drive 4 fF.

======================  =========================================
Ports                   Delay outside the block, in and out
======================  =========================================
``vc_*``                400 ps of the ``clk`` period
``axi_*``               600 ps of the ``clk`` period
``apb_*``               4 ns of the ``apb_pclk`` period
scan and test           40% of the period
======================  =========================================

Both resets are active low with asynchronous assertion and are synchronized inside the block. They may be
released at any time. Each must be held low for at least two cycles of its clock. A core reset (``rst_n``) drops
every request in flight without a response, so it must be applied together with the vector core and the NoC port,
or while they are idle. An APB reset (``apb_presetn``) alone can be applied at any time and leaves the memory, the
live configuration and all traffic untouched. In operation ``test_mode`` and ``scan_enable`` are held at 0. With
``test_mode`` = 1 the ports keep the behaviour that doc/interface.rst gives, with the reset timing that its section 5
gives for ``test_mode`` = 1. doc/interface.rst, section 5, gives the outcome of each reset at the ports.

4 Test
======

The block has full scan with 40 chains on ``scan_in[39:0]`` and ``scan_out[39:0]``. Bits 0 to 31 are the four chains
of each tile (tile *t*, chain *c* at bit 4 *t* + *c*), bits 32 to 38 the top's chains on ``clk`` and bit 39 the top's
chain on ``apb_pclk``. No chain mixes the two clock domains. The flip-flops of the reset synchronizers and the first
stages of the data synchronizers are not on any chain. Each tile chain starts at one top register, which loads its
``scan_in`` bit every ``clk`` cycle, and ends at a top flip-flop that drives its ``scan_out`` bit.

To shift, ``test_mode`` is set to 1 (which bypasses the reset synchronizers), ``scan_enable`` to 1, and both clock
ports run at 100 MHz. The longest chain is estimated at about 1,330 flip-flops, and one load takes about 13.3 us.
Timing is signed off in two modes, ``func`` and ``shift``. The clock gates have their test enable on
``scan_enable``, and all gated registers shift.

5 Keep-out
==========

A 30 um square is kept free for the SoC's process monitor and thermal diode. It is centred on the spine one third of
the way up from the south edge, which is x = 89 to 119 um and y = 193 to 223 um in the first-cut outline. The block
places no cell there and routes nothing on M1 to M7 over it, and the LEF carries it as an obstruction on those
layers. The block's power straps on M8 and M9 may cross it.

6 Layers and power
==================

The tiles route on M1 to M5. The top routes on M1 to M7, with M6 and M7 also over the tiles. M8 and M9 carry the
block's power mesh, which reaches the tiles' M5 power pins through via stacks. The block's supply pins are on M9.

The static IR drop inside the block is held to 3% of the supply on each rail, measured from its M9 pins, as 1%
inside the tile and 2% in the top. The SoC grid above the block needs its own budget. The power figures to budget
are listed below. The SRAM figures are the specification's values at full rate, and the logic power will be measured
on the routed netlist with the activity of the sustained workload.

======================  =======  ==============  ==================
Item                    Count    Each            Total
======================  =======  ==============  ==================
``fakeram_256x64``      32       4 mW            128 mW
``fakeregfile_32x46``   8        1.5 mW          12 mW
Logic, tiles and top                             not yet measured
======================  =======  ==============  ==================

Each tile draws 16 mW for its SRAMs plus its own logic power. The SRAM views are typical-only, so every timing and
power figure that rests on them is an estimate.

7 Hand-off
==========

``make handoff`` writes the views of both levels into ``build/handoff/`` together with a manifest. The tile and top
databases, the port budgets and the bus plan are handed over with them. The layout, timing and parasitic views are
taken from the final database of each level, and the SDC files from the checkout. The target first brings both levels
up to date through their flows. With ``HANDOFF_LAYOUT=0`` it takes the databases in ``build/`` as they stand, and
the manifest says so.

The files are listed below, where ``NAME`` is ``tcm_top`` or ``tcm_tile`` and ``CORNER`` is ``slow``, ``typical``
or ``fast``.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - File
     - Content
     - Use
   * - ``NAME.gds``
     - layout, with the eight tiles merged into the top
     - merge into the SoC stream, full-chip DRC and LVS
   * - ``NAME.lef``
     - outline, pins and obstructions on every layer in use
     - floorplan and routing of the next level
   * - ``NAME_CORNER.lib``
     - timing model of the ``func`` mode at one corner
     - timing of the next level with the block as one cell
   * - ``NAME.v``
     - final netlist, without taps and fill
     - simulation, equivalence and flat timing
   * - ``NAME_CORNER.spef``
     - parasitics extracted from the routed database
     - flat timing, together with the netlist
   * - ``NAME.sdc``
     - constraints of the ``func`` mode
     - timing of the block alone
   * - ``NAME_shift.sdc``
     - constraints of the ``shift`` mode
     - timing of the block alone in scan shift
   * - ``MANIFEST``
     - commit, run, and each file with its size, SHA-256 and source
     - tracing a view back to its build

Each timing model is written with only its own corner's libraries loaded, so the fast model carries the fast
clock-to-output that a hold check at the next level needs. The arcs start at the clock pins and include the block's
own clock tree, and the inputs see no driving cell. The top's models hold ``scan_enable`` and ``test_mode`` at 0, as
sign-off does in the ``func`` mode. The tile's models are those that the top is built and signed off with. They leave
``scan_enable`` free and limit every data input to 100 ps of slew (``max_transition``). Timing in scan shift is
done with the netlist, its SPEF and the shift SDC.

ASAP7 has one set of extraction rules, so the three SPEF files of a level are the same. They hold the flow's own
extraction, which is not the one that sign-off makes for itself. Both SDC files of a level source
the sign-off tool's ``sdc.tcl``, which sets the port budgets against the layout's mean clock arrival, so that file
must be present where they are read. The tile's shift SDC also sources ``tcm_tile.sdc`` from its own folder.

The views are read back by the tools below, and the target fails, without writing the manifest, if any check fails.

========================  ==========  ===============================================================================
Views                     Tool        Check
========================  ==========  ===============================================================================
GDS                       KLayout     one top cell of the level's name, no empty cell but the SRAM models, and every
                                      shape within the LEF's outline
LEF and Liberty           OpenROAD    a block with an outline and supply pins, and at each corner a cell with exactly
                                      the LEF's signal pins and at least one timing arc
Netlist, SPEF and SDC     OpenSTA     the netlist links, every loaded net has parasitics, and the SDC defines the
                                      mode's clocks (``func`` at each corner, ``shift`` at the slow corner)
========================  ==========  ===============================================================================

The top's three models take about 4 minutes and at most 3 GB of memory, one corner after the other at 2 threads.
The manifest gives the run as ``HANDOFF_RUN`` names it (``unrecorded`` by default), because the build folder does not
record it.

8 Status of the figures
=======================

All figures in these notes that are not marked as measured are planned. Sizes, chain lengths and power come from the
first cut and the cell estimates of doc/plan.rst and will be replaced by the figures of the routed block. Figures
that rest on the typical-only SRAM views stay estimates after measurement.
