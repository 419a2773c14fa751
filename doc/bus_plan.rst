========
Bus plan
========

1 Buses
=======

Every bus between the south band and the tiles runs north-south through the spine, with one station (a register row
with no logic) on its way. Stations stand in the spine next to the tile pins that they drive or are driven by. A
station that serves several tiles stands at the centre of their pins, and a station between the two bands stands
half way up the spine. The buses are listed below, with the widths of the RTL (rtl/tcm_top.sv).

==========================  =====  ======  ===================================  ==================================
Bus                         Bits   Copies  Station                              Ends
==========================  =====  ======  ===================================  ==================================
Gather request              61     8       ``u_gather_station_t``, at tile *t*  sorter to tile *t*
Load/store request          151    2       ``u_ls_station_west``/``_east``      load/store front to the four tiles
                                                                                of a side
DMA request                 173    1       ``u_dma_station``, spine centre      AXI slave to all tiles
Return                      43     16      ``u_ret_station_n``, at its tile     bank *n* to its landing FIFO
Return credits, tile reset  3      8       ``u_control_station_t``              landing FIFOs to tile *t*
Queue credits               4      8       ``u_credit_station_t``               tile *t* to the fronts
DMA credits                 2      8       ``u_dma_credit_station_t``           tile *t* to the AXI slave
Weights                     12     1       ``u_weights_station``                APB registers to all tiles
Read data, write acks       130    1       ``u_north_station``, spine centre    retire to the AXI slave
Read buffer credit          1      1       ``u_rb_credit_station``              AXI slave to retire
Idle flag                   1      1       ``u_idle_station``, spine centre     AXI slave to the APB registers
Scan                        8      8       top flip-flops at the scan pins      scan pins to tile *t*
==========================  =====  ======  ===================================  ==================================

Counted at the south end of the spine, where every bus passes, this is about 1,930 wires, as well as the clock,
``scan_enable`` and the tile resets' buffers.

2 Layers and feedthroughs
=========================

The tiles route on M1 to M5, and their abstracts block those layers. North-south wires of the top run on M3, M5 and
M7 in the spine and on M7 over the tiles, and east-west drops to the tile pins on M4 and M6. Power is on M8 and M9.
No bus has a feedthrough in a tile. The keep-out (a 30 um square in the spine a third of the way up the die) blocks
M1 to M7, and beside it the spine keeps 21 um on each side with no cells, so the traffic to the northern rows passes
there and over the row-1 tiles on M7.

3 Cross-sections
================

The cross-sections below are counted by ``scripts/bus_plan.py`` from the route guides of the top's global route. At
each line, the nets whose guides cross it on a vertical layer are counted and set against that layer's free tracks,
in the spine and over the inner 40 um of both tile columns. Tracks under power straps, the keep-out and the tiles'
obstructions are not counted as free. The script fails when any cross-section reaches 70%.

The table below is from the top's own global route (6_groute.odb of commit bd641a8, after the clock tree and the
repairs that follow the global route, runs/top_route.rst), which ended with no overflow. One cross-section misses the
limit: the spine at the top edge of the south band, where the landing FIFOs meet the lane arbiters, is 72.5% used
(69.5% on the trial route of the placement alone, before the repair buffers). Beside the keep-out the spine is 65.4%
used, and every other cross-section stays below 64%. The plan's spine of 48 um missed by more: on the trial route
of placement s2l the spine beside the keep-out was 89.8% used and the inner tile columns there 81.6%, and on that of
s2n the spine at the south band's edge was 93.1% used. The spine is therefore 72 um wide.

.. include:: bus_plan_table.rst
