==================
Tile port budgets
==================

1 Budgets
=========

The bank tile ``tcm_tile`` is hardened once and placed eight times in the top, as four mirrored pairs with R0 on the
west of the spine and MY on the east. It is timed alone against the port delays of its own SDC, which are derived
in doc/plan.rst, section 9.2. Every signal port gets 60% of the clock period outside the tile, and no time is given
outside for hold. The period is 1.111 ns in the functional SDC (flow/tcm_tile/tcm_tile.sdc) and 10 ns in the shift
SDC (flow/tcm_tile/tcm_tile_shift.sdc). The delays are counted from the clock arrival at the tile's reference
register, which is the register nearest the mean clock arrival of all the tile's registers.

The port groups are listed below with the mode in which each is judged and the delays of that mode.

==================  =======================================================  =========  =====  ========  ========
Group               Ports                                                    Direction  Mode   Max (ps)  Min (ps)
==================  =======================================================  =========  =====  ========  ========
Gather request      ``gq_valid gq_slot gq_row gq_half gq_lane``              in         func   666.6     0
Load/store request  ``ls_valid ls_write ls_row ls_slot ls_word ls_wdata``    in         func   666.6     0
DMA request         ``dma_valid dma_write dma_row dma_entry dma_upper        in         func   666.6     0
                    dma_wdata``
Return credits      ``ret_credit``                                           in         func   666.6     0
Configuration       ``cfg_weights``                                          in         func   666.6     0
Reset               ``rst_n``                                                in         func   666.6     0
Return channels     ``ret_valid ret_kind ret_slot ret_lane ret_data``        out        func   666.6     0
Queue credits       ``gq_credit ls_credit dma_credit``                       out        func   666.6     0
Scan                ``scan_enable scan_in``                                  in         shift  6000      0
Scan                ``scan_out``                                             out        shift  6000      0
==================  =======================================================  =========  =====  ========  ========

In the routed tile (build/tcm_tile/7_final.odb with its SPEF) the reference register is
``g_bank[0].u_bank.u_gather_queue.g_entry[11].value[0]``. It is the same register in both modes. Its clock arrives
314.4 ps after the edge at the tile's ``clk`` pin at the slow corner and 140.4 ps after it at the fast corner. The
table below gives the resulting limits at the tile's pins, counted from the edge at ``clk``.

=====================================  ==================================  ==========
Limit at a tile pin                    Derivation                          Value (ps)
=====================================  ==================================  ==========
Latest input arrival, slow, func       314.4 + 666.6                       981.0
Output required by, slow, func         1111 + 314.4 - 666.6 - 35           723.8
Latest input arrival, slow, shift      314.4 + 6000                        6314.4
Output required by, slow, shift        10000 + 314.4 - 6000 - 35           4279.4
Earliest input arrival, fast           140.4 + 0                           140.4
Output held until, fast                140.4 + 0 + 8                       148.4
=====================================  ==================================  ==========

Each of the tile's 461 functional ports and 9 scan ports has exactly the limits of its mode.

2 Method
========

2.1 Tile views
--------------

The top times each tile by its Liberty view, which write_timing_model makes from the routed tile with the derates
and port delays removed. An input's setup arc is the delay from the pin to its register plus the register's setup
time, less the register's clock latency. An output's clock-to-output arc is the clock latency, the clock-to-Q delay
and the wire to the pin. The top's slack at a tile input therefore contains the slack that the tile left inside on
that port, and cannot be read as a margin against the budget. At ``u_tile_6/gq_slot`` in placement s2l, for example,
the top's setup slack is 461.6 ps, while the data arrives 484.7 ps after the edge, which leaves 181.9 ps of the
666.6 ps budget.

2.2 Margins
-----------

The margins are measured from the top's side of each pin alone. In the expressions below, A is the data arrival at
the tile pin, R the required time at the pin from the top's path after it (its arrival plus the path's slack), C the
clock arrival at the tile's ``clk`` pin, L the reference register's arrival after ``clk``, D the port delay of the
SDC, P the period and U the setup uncertainty (35 ps), all in ps.

================  ==========================================
Check             Margin against the budget
================  ==========================================
Input setup       (L + D) - (A - C)
Input hold        (A - C) - L
Output setup      (R - C) - (P + L - D - U)
Output hold       (L + 8) - (R - C), with R from the hold path
================  ==========================================

With ideal clocks (a placed top) the top assumes the edge at the tile's registers, so C + L is 0. The input setup
margin is then D - A, and the output setup margin is R - (P - D - U). With a built clock tree, C is the top's own
arrival at the tile's ``clk`` pin, early for a capture and late for a launch. Clock reconvergence pessimism is not
credited, so a routed figure is pessimistic by the common part of the top's tree between the tile and the station.
Setup is taken at the slow corner and hold at the fast corner, and each bus is reported at its worst bit.

2.3 Modes
---------

The scan ports (``scan_enable``, ``scan_in`` and ``scan_out``) are judged in the shift mode, and every other port in
the functional mode. Sign-off holds ``scan_enable`` and ``test_mode`` at 0 in the functional mode, so no scan path is
a functional path, and it times the scan paths in the shift mode, with both clocks at 10 ns. For the scan ports the
top is therefore timed under flow/tcm_top/tcm_top_shift.sdc and the limits are taken from the tile's shift SDC. The
other ports are timed under flow/tcm_top/tcm_top.sdc against the tile's functional SDC. The tile's Liberty views serve
both modes, because they are written with ``scan_enable`` free and keep the arcs of the scan ports.

2.4 Running
-----------

``make tile-budgets`` runs scripts/tile_budgets.tcl in five sessions. Each mode of each level is timed in a session of
its own, because the SDCs set input delays with a reference pin once a clock tree is built, and OpenSTA can neither
replace nor unset such a delay. The two tile sessions time the tile alone with its SDC of the mode, as it was signed
off, and write each port's limits. The two top sessions load the top database with the tile's Liberty views and
measure every bus of the mode at every tile instance against those limits, under the top's SDC of that mode. They
read the top's SPEF when a final database is given and its SPEF exists, and use placement estimates otherwise. The
last session joins the margins of both modes, writes the table and gives the verdict. The generated table states
which parasitics and clocks were used.

The files that the sessions leave in the work folder are listed below.

==================================================  =====================================================
File                                                Contents
==================================================  =====================================================
``tile_func.log`` ``tile_shift.log``                Logs of the tile sessions
``tile_ports_func.tcl`` ``tile_ports_shift.tcl``    Limits of the tile's ports in each mode
``top_func.log`` ``top_shift.log``                  Logs of the top sessions
``top_func.tcl`` ``top_shift.tcl``                  Margins of each bus at each position in each mode
``report.log``                                      Margins of every bus, misses and the verdict
``tile_budgets_table.rst``                          Generated table
==================================================  =====================================================

The target takes the variables below.

===================  =====================================  ===========================================
Variable             Default                                Use
===================  =====================================  ===========================================
``BUDGET_DB``        build/tcm_top/7_final.odb              Top database
``BUDGET_TILE_DB``   build/tcm_tile/7_final.odb             Tile database that made the views
``BUDGET_VIEWS``     the top flow's tile views              Tile Liberty views
``BUDGET_WORK``      build/targets/tile_budgets             Logs, port limits and the generated table
===================  =====================================  ===========================================

The target fails when a database, an SDC or the views are missing, when a session stops on an error, when a tile port
has no delay in the tile's SDC of its mode, when a tile pin in the top has no timed path in that mode, and when any
bus misses its budget at any position.

3 Results
=========

The figures below are from placement s2l of the top (its 4_place.odb, with placement estimates and ideal clocks)
against the views of the routed tile. The top is not routed, so every figure is an estimate. The table was copied
from the file that the script generated.

Every functional bus holds its setup budget at all eight positions. The smallest margins are on the gather and
load/store slot fields at ``u_tile_6`` (row 3 west, R0), with 181.9 and 199.7 ps, and on ``rst_n`` and ``dma_write``
at ``u_tile_0`` (row 0 west, R0), with 212.8 and 216.5 ps. The worst setup path of s2l (-1,121 ps, from a top
flip-flop to ``axi_bid``) does not cross a tile pin.

The return channels ``ret_data``, ``ret_kind``, ``ret_lane`` and ``ret_slot`` miss the hold budget by up to 2.3 ps
at positions in rows 0 and 1, and hold it by 1.7 ps or more in rows 2 and 3. Each return station stands next to the
tile's output pins, so its wire delay (about 0.1 ps) is shorter than its flip-flop's hold time (2.2 to 2.4 ps), and
the tile's minimum output delay of 0 leaves the station no time of its own.

In the shift mode every scan bus holds its budget at all eight positions. The smallest margin is on ``scan_enable``,
946 ps at ``u_tile_1`` (row 0 east, MY). It arrives 5.05 ns after the edge, as the top's 4 ns input delay and about
1.05 ns through the top's buffer tree from its port. ``scan_in`` arrives at most 988 ps after the edge, at
``u_tile_7``, whose chain 1 is stitched from a sorter flip-flop (``u_sorter.g_count[15].high_q[10]``) 907 ps of wire
away. It keeps 5,012 ps of its 6,000 ps budget. Since 52539d4 each tile chain starts at a head register of its own
(``scan_head`` in tcm_top.sv) rather than a functional flip-flop; this figure has not been measured again since. The hold margins of the scan ports (430 ps on ``scan_enable``, 132 ps
on ``scan_in`` and 85 ps on ``scan_out``) equal those under the functional SDCs, because hold does not depend on the
period and the minimum port delay is 0 in both modes.

Note that the tile's view has no condition on its ``scan_in`` setup arcs, so the top's functional timing still checks
the long chain wires against the 1.111 ns period. The top's own setup slack at ``u_tile_7/scan_in[1]`` is -72 ps in
s2l under flow/tcm_top/tcm_top.sdc as the flow reads it. This is a check of the top and does not enter the budget
table.

.. include:: tile_budgets_table.rst
