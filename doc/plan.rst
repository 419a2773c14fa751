=========================
Bignayo-TCM specification
=========================

1 Design
========

Bignayo-TCM is the banked data memory and gather engine of the vector coprocessor in a baseband DSP. It is built
in ASAP7 for 900 MHz at the SS corner (0.63 V, 100 C) and holds 64 KB in sixteen banks of 512 64-bit words. The
vector core sends 8-lane gathers of 32-bit complex samples and aligned 256-bit loads and stores over valid/ready
ports. A 128-bit AXI4 slave fills and drains the memory from the NoC. An APB port on its own 100 MHz clock sets the
bank hash and the arbiter weights and reads a conflict counter for each bank.

The design has two levels. The bank tile ``tcm_tile`` holds two banks with their request queues, arbiters and
return buffers. It is hardened once and placed eight times, as four mirrored pairs on either side of a central
spine. The top level ``tcm_top`` fills the spine and a band at each end. It forms and hashes addresses, sorts gather
elements into the banks' queues, carries the returns to eight lane buffers and retires each vector in order once
all its lanes are written.

The main figures of the design are listed below.

=========================  ===============================================================
Figure                     Value
=========================  ===============================================================
Core clock ``clk``         1.111 ns (900 MHz) at the SS corner
APB clock ``apb_pclk``     10 ns, asynchronous to ``clk``
Scan shift                 10 ns on both clock ports
Memory                     64 KB, 16 banks of 512 x 64 bits, two ``fakeram_256x64`` a bank
Lane buffers               8 ``fakeregfile_32x46``, one per lane, one entry per slot
Requests in flight         32 (one slot each)
Peak rate                  one gather per cycle without bank conflicts
Sustained rate             at least 0.6 gathers per cycle on the turbo interleaver stream
Gather latency             14 cycles (13 planned), the specification's bound 16, the same to all banks
Gather queue depth         ``GATHER_QUEUE_DEPTH``, 48 (32 planned, 16 to 48 allowed; set from the synthesized cell count)
Cells                      about 16,000 per tile and 48,000 in the top (synthesized)
=========================  ===============================================================

1.1 Names
---------

The names below are fixed, because the sign-off limits use them.

==========================  ================================================================
Item                        Name
==========================  ================================================================
Levels and modules          ``tcm_top``, ``tcm_tile``
Clocks (SDC and port)       ``clk``, ``apb_pclk``
Modes                       ``func``, ``shift``
Resets, active low          ``rst_n`` (core domain), ``apb_presetn`` (APB domain)
Sizing parameter            ``GATHER_QUEUE_DEPTH`` of ``tcm_tile``
Bench figures               ``gathers_per_cycle``, ``gather_latency_cycles``, ``gather_latency_spread_cycles``
==========================  ================================================================

1.2 Sustained workload
----------------------

The sustained rate is measured on the address stream of the CTC interleaver of IEEE Std 802.16, OFDMA PHY, CTC
interleaver subclause (8.4.9.2.3.2 in the 2017 revision), with N = 2400 couples and P0, P1, P2, P3 = 53, 66, 24, 2.
Each couple is one sample. The stream is read in windows of L = 24 couples, each window from its last couple down to
its first, as the sliding-window decoder of "Design of a Double Binary Turbo Decoder with Low Cost", section 3.3,
reads it. Eight consecutive addresses form one gather.

2 Units and pipeline
====================

2.1 Top level
-------------

The top holds the units below, one module per file. SRAMs, clock gates and synchronizers are instantiated only
through the wrappers ``tcm_bank_sram``, ``tcm_lane_sram``, ``tcm_clock_gate``, ``tcm_sync``, ``tcm_sync_clear`` and ``tcm_reset_sync``.

=====================  ============  ==================================================================
Unit                   Place         Function
=====================  ============  ==================================================================
``tcm_gather_front``   south band    input register, eight address adders, hash, bank and row per lane
``tcm_sorter``         south band    sends up to two elements per bank per cycle, holds back the rest,
                                     keeps the gather queue credits, counts conflicts per bank
``tcm_ls_front``       south band    splits a line into four words for the two tiles of one row,
                                     keeps the load/store queue credits
``tcm_station``        spine         register row on each long bus, with no logic
``tcm_return``         south band    a landing FIFO per bank (in the spine below the keep-out), eight
                                     lane arbiters, the DMA arbiter and the DMA read buffer
``tcm_retire``         south band    32-slot ring, kind and tag table, lane-written bits, lane buffers,
                                     response register
``tcm_axi_slave``      north band    AXI4 slave, bursts to words, hash, DMA credits, R FIFO
``tcm_apb_regs``       south-west    APB slave, staging and transfer registers, configuration crossing,
                                     counter reads
=====================  ============  ==================================================================

2.2 Tile
--------

Each of the two banks of a tile has a gather queue of ``GATHER_QUEUE_DEPTH`` entries (two writes and one read a
cycle), a load/store queue and a DMA queue of four entries, an arbiter (``tcm_bank_arbiter``), two bank SRAMs, a
return buffer and a return channel to the top. All accesses return through that channel, either as data
or as an acknowledgement, and a store or a DMA write is complete only when its acknowledgement has come back.

The arbiter grants one of the three queues each cycle by weighted round robin. Each weight is four bits and a weight
of 0 counts as 1. A queue is eligible when it is not empty, and no queue is granted unless the return buffer,
counting the beats already granted and in the SRAM stage, has room for two beats. A pass-over counter per queue
counts the grants given to the other queues while it is eligible. A queue whose count has reached 7 is granted
first, and of two such queues the one with the higher count wins. No queue is therefore passed over more than eight
times, for any weights, and an assertion in the arbiter checks this bound.

2.3 Gather pipeline
-------------------

A conflict-free gather moves through the stages below. It meets no contention, because its eight elements use eight
banks, eight return channels and eight lanes. The same number of stations stands between the sorter and each tile and
between each tile and the landing FIFOs, which makes the latency the same to all banks.

=====  =============================================================  ==========
Edge   Register loaded                                                Place
=====  =============================================================  ==========
0      gather accepted into the input register                        south band
1      address adders and hash                                        south band
2      sorter output register                                         south band
3      request station                                                spine
4      tile input register                                            tile
5      gather queue written                                           tile
6      arbiter grant, SRAM captures address and enable                tile
7      SRAM data, half select, tile output register                   tile
8      return station                                                 spine
9      landing FIFO written                                           south band
10     lane arbiter, lane write register                              south band
11     lane buffer written, lane-written bit set                      south band
12     head slot complete, lane buffer read address captured          south band
13     response register loaded                                       south band
14     ``vc_resp_valid`` sampled high                                 south band
=====  =============================================================  ==========

The latency is 14 cycles, which leaves two cycles under the specification's bound of 16. The plan had 13: the lane
write register at edge 10 was added after run r9, whose sign-off found the lane buffers' write ports 203 ps short
at SS behind the lane arbiters' 16-to-1 selection, with hold delay for the lane buffers' 50 ps hold time on the same
wires (runs/top_route.rst section 18). The register stands beside the lane buffer, and the write and its lane-written
bit still take effect at the same edge, so a retire reads every lane of its vector after its write. The sorter is
the longest stage (about 0.95 ns, estimated) and could be split into two stages if placed timing needed it, which
would make the latency 15. The lane buffer's read data appear one cycle after its read address is captured, and
edge 13 accounts for that cycle.

Two loops must close in one cycle. The first is the bank grant, which reads the queue heads, the weights, the
pass-over counters and the return buffer space. The second is the completion and retire loop, which reads the lane
bits of the head slot, retires it and advances the head pointer.

3 Memories
==========

The design contains 40 SRAM macros of the two kinds below.

========================  =====  ===============  =================  ==========================================
Macro                     Count  Size (um)        Wrapper            Use
========================  =====  ===============  =================  ==========================================
``fakeram_256x64``        32     16.72 x 42.00    ``tcm_bank_sram``  four per tile, ``r[8]`` selects the macro
``fakeregfile_32x46``     8      6.08 x 16.80     ``tcm_lane_sram``  one per lane, entry = slot, bits [31:0] used
========================  =====  ===============  =================  ==========================================

Both macros have a one-cycle read. The read data appear after the clock edge that captures the address and hold
while the macro is not enabled. A write to the bank SRAM replaces the whole 64-bit word, and a word is always read
entirely old or entirely new. The register file's two clock pins are both on ``clk``, its bits [45:32] are written
as 0 and its write mask is all ones.

The project has its own simulation models of both macros (``tb/models``), with plain writes, for RTL and gate-level
simulation. The kit's models cannot be used, because both OR each write into the stored word, and the register
file's model cannot stand for the macro at all (its port list does not parse and it ignores the write mask). With
the kit's models, a word rewritten by a store after a DMA write, or a lane buffer entry reused by a later gather,
would read as the OR of the two.

The SRAM views are typical-only. Timing derates them by 10%, and all figures that rest on them are estimates.

4 Address map and hash
======================

A gather element's sample address is ``s = (base + index) mod 16384``. Its 64-bit word is ``w = s[13:1]`` and its half
is ``s[0]`` (0 selects bits [31:0]). The row is ``r = w[12:4]`` and the bank is

.. code-block:: text

   b[i] = w[i] XOR parity(H[i] AND r),   i = 0..3

where ``H`` is a 4 x 9 binary matrix set over APB. Its reset value 0 gives plain low-order interleaving. Within a
bank, ``r[8]`` selects one of the two macros and ``r[7:0]`` is the macro address. Bank ``b`` is bank ``b[0]`` of tile
``t = b[3:1]``. The tile row is ``b[3:2]`` (0 is southmost) and the side is ``b[1]`` (0 west, 1 east).

A load/store line has the address ``w[12:2]`` and word ``k = w[1:0]`` of it lies at bits ``[64k+63:64k]``. The four
words of a line fall in one tile row, two banks in each tile of the pair. An AXI byte address ``A[15:0]`` holds the
word ``A[15:3]``, and the two words of a 16-byte beat differ only in ``w[0]``. They therefore fall in the two banks
of one tile. Memory contents are undefined after the hash changes, because a new hash changes the bank and possibly
the row of a word.

The example below shows one sample address (half 1) under two hash settings.

==============================  ===========  =====  ====  ====  ====  =====================
Setting                         ``s``        ``w``  r     b     t     macro, address
==============================  ===========  =====  ====  ====  ====  =====================
``H`` = 0                       0x02A5       0x152  0x15  2     1     0, 0x15
``H`` row 0 = 0x001, others 0   0x02A5       0x152  0x15  3     1     0, 0x15
==============================  ===========  =====  ====  ====  ====  =====================

5 Flow control
==============

Five credit loops carry the traffic. The sorter holds a credit count for each gather queue, the load/store front and
the AXI slave hold counts for their queues, each tile holds a count for each of its landing FIFOs, and the DMA read
buffer holds a count for the R FIFO. A DMA read word is sent to a bank only when its read buffer entry is reserved.
No loop waits on the retire order or on the AXI R channel, because each slot has an entry in each lane buffer
and each DMA read beat has its buffer entry reserved before it is sent. The landing FIFOs therefore always drain.

The planned depths below follow from the round trips derived in this section.

=====================  ====================  ========  ===========  ==================================
Store                  Place                 Entries   Entry bits   Set by
=====================  ====================  ========  ===========  ==================================
Landing FIFO           top, one per bank     6         42           return credit round trip
Gather queue           tile, one per bank    48        18           round trip, conflicts and area
Load/store queue       tile, one per bank    4         81           line stream over four tile rows
DMA queue              tile, one per bank    4         78           beat stream over eight tiles
DMA read buffer        top                   8         128          reservation time of a read beat
R FIFO                 top, north band       4         135          read buffer to R credit round trip
=====================  ====================  ========  ===========  ==================================

5.1 Landing FIFO
----------------

A bank returns one beat a cycle at most, and it may send a beat only while it holds a return credit. A FIFO of six
entries lets a bank return a beat every cycle, while four entries would cap it at 4/6 of a beat per cycle. The
entry taken by a beat sent at edge *t* carries another beat at edge *t* + 6, as counted below.

=========  ==================================================================
Edge       Event
=========  ==================================================================
*t*        beat loaded into the tile output register, credit spent
*t* + 1    return station
*t* + 2    landing FIFO written
*t* + 3    beat taken by its lane arbiter, credit register set
*t* + 4    credit station
*t* + 5    tile input register
*t* + 6    the freed entry carries the next beat
=========  ==================================================================

The tile's return credit counter resets to 6.

5.2 Gather queue
----------------

The gather queue credit takes about seven cycles to come back, from the sorter output register (edge 2) through the
station, the tile input register and the queue write to the grant at edge 6, and back through a station to the
sorter's counter. A bank needs seven entries to keep its grant busy at one element a cycle. A gather whose eight
elements fall in one bank needs eight more. The least useful depth is therefore 15, and 16 is the least the
specification allows. An early cycle model of the architecture (doc/design_review.rst, R1) gave the same sustained
rate at depths 16 and 32, and the depth is therefore set by area rather than rate. Each entry holds a row (9 bits), a
half, a lane (3 bits) and a slot (5 bits). At 32 entries the two queues of a tile hold 1,152 of its estimated 3,600
flip-flops. The depth is set after the first synthesis, within 16 to 48, to come nearest 20,000 cells per tile.
The tile synthesized to 10,791, 13,093 and 15,630 cells at depths 16, 32 and 48 (runs/tile_place_depth32.rst), so
the depth is 48. The tile stays below the estimate of 20,000 cells at every allowed depth.

5.3 Load/store and DMA queues
-----------------------------

The load/store front sends one line a cycle when all four banks of the line have a credit, and the round trip is
about seven cycles as for the gather queue. Consecutive lines step through the four tile rows. In a sequential
stream each bank receives one word every fourth cycle and needs two entries. Four entries leave as much again for a
bank that is granting gathers. A stream that repeats one row is capped at 4/7 of a line per cycle. Consecutive AXI
beats step through the eight tiles, and a DMA queue of four entries is never the limit of a sequential burst.

5.4 DMA read buffer and R FIFO
------------------------------

The DMA arbiter in the south band takes one DMA beat (a read half or a write acknowledgement) a cycle from the
sixteen landing FIFOs. A 16-byte read beat brings four halves and a write beat two acknowledgements. DMA reads
therefore run at up to one beat every four cycles and DMA writes at up to one beat every two cycles (planned).

A read buffer entry is reserved when its beat is sent to the banks and freed when the complete beat leaves for the R
FIFO, about 12 cycles later at the earliest. At one beat every four cycles that needs three entries. Eight entries
also cover a delay of eight grants at a busy bank (the pass-over bound) with room to spare, and make the entry number
the send order modulo 8. The R FIFO credit round trip is about five cycles, through one station each way. The read
buffer fills at one beat every four cycles, and after ``axi_rready`` has been low it empties at up to four beats in
five cycles. Four entries are enough for both.

5.5 Slots
---------

A request holds one of 32 slots from acceptance until its response is taken at the port. Both request readies need at least
two free slots to let a gather and a load/store be accepted in one cycle, and the ring then holds 31 or 32
requests at most.

6 Ordering
==========

Every request accepted outside a reset gets exactly one response, in order of acceptance, and a gather and a
load/store accepted in the same cycle are ordered gather first. Requests from one source to one bank are served in
their order of arrival, so a load after a store on the load/store port sees the store. Gathers, loads and stores, and
DMA are not ordered against each other at a bank. A read returns each 64-bit word entirely old or entirely new.

The hash and the weights are written to staging registers and applied by a commit, and a hash never arrives in
pieces. The core domain holds the request readies low, applies the commit once nothing is in flight, and then
releases them. doc/interface.rst gives the outcome of each case in which requests meet on one word, bank or
register.

7 Floorplan
===========

7.1 Sizes
---------

The outline is about three times as tall as it is wide. The tile size follows from its cell count at the
specification's 54% utilization, counting standard cells and macros over the tile's core area, and the die follows
from the tile. The cell areas are those of the ASAP7 library (``SDFHx1`` 0.365 um², simple gates 0.04 to 0.13 um²),
with an assumed mean of 0.10 um² for the cells other than flip-flops. The first cut estimated the tile's content
as below.

=========================================  =========  ============
Tile content                               Count      Area (um²)
=========================================  =========  ============
Scan flip-flops                            3,600      1,314
Other cells                                16,400     1,640
``fakeram_256x64``                         4          2,809
Total                                                 5,763
Core area at 54%                                      10,672
=========================================  =========  ============

The first cut rounded this to tiles of 80 x 136 um. Its width holds the 2 x 2 macro block (33.4 um) with a channel
and leaves about 40 um of logic along the spine edge, and its height holds the two macro rows (84 um). The first
cut's estimate of 24,000 cells for the top put about 7,000 flip-flops and 11,000 other cells in the south band, about
3,700 um² with 820 um² of lane buffers. Its band of 36 um held that at 60% and needed about 40 um to reach 54%, so the
band was the first figure expected to change once the top was synthesized. The first cut and the measured sizes are
compared below.

=====================  ==============  ==============  ==============  ==============  ==============
Source                 Tile cells      Tile (um)       Tile util       Top cells       Die (um)
=====================  ==============  ==============  ==============  ==============  ==============
First cut (estimate)   20,000          80 x 136        53%             24,000          208 x 624
**Measured**           15,626          78.46 x 131.76  54.0%           47,387          231.12 x 639.09
=====================  ==============  ==============  ==============  ==============  ==============

The measured row gives the synthesized cell counts, the tile's floorplan and the top's floorplan of commit 21bca5a
(runs/tile_route.rst, runs/top_place.rst). The top's south band is 63.72 um and its north band 13.77 um, because the
top has about twice the estimated cells, and its spine is 72 um wide instead of 48. The regions below are those of
the first cut, and the changes of the measured floorplan follow the sketch.

The sizes are now estimated from synthesis by unit. ``make unit-cells`` synthesizes each level twice with the
flow's own ORFS settings (cell library, threshold voltages, excluded cells, ABC at 1,111 ps and the top's kept
registers), once flat as in the flow and once with every module kept, and writes the tables below. Each table gives
the cells and flip-flops of one instance of a unit, and its last rows give the level. The planned columns hold the
first cut, which gave cells only by level and flip-flops for a few units. Its gather queue figure is for a depth of
32 and becomes 864 flip-flops at the depth of 48. The hierarchical run maps every module alone, without
optimization across its boundaries, so its sum lies above the flat count with the same flip-flops. The flat count is
the one that is placed.

.. include:: unit_cells_table.rst

The estimate is therefore about 16,000 cells per tile and 48,000 in the top. The total of about 176,000 cells is that
of the specification, but the top holds about twice the first cut's 24,000 cells and a tile about four fifths of its
20,000. The return path (``u_return``, with the landing FIFOs, lane arbiters and DMA read buffer) holds about two
fifths of the top and the gather queues about half of a tile. The specification's cell limits are 32,000 for the
tile and 96,000 for the top.

7.2 Regions
-----------

The regions of the first cut are listed below.

==========================  ======================  ======================  ===========================================
Region                      x (um)                  y (um)                  Contents
==========================  ======================  ======================  ===========================================
Die                         0 to 208                0 to 624
South band                  0 to 208                0 to 36                 port registers, fronts, sorter, landing
                                                                            FIFOs, lane buffers, retire, APB at the
                                                                            south-west corner
Tile row n (n = 0 to 3)     west 0 to 80,           36 + 146n to            ``u_tile_2n`` (west, R0) and
                            east 128 to 208         172 + 146n              ``u_tile_2n+1`` (east, MY)
Spine                       80 to 128               36 to 610               stations, clock trunk
Keep-out                    89 to 119               193 to 223              no cells, no M1 to M7
North band                  0 to 208                610 to 624              AXI slave, R FIFO
==========================  ======================  ======================  ===========================================

The sketch below shows the arrangement, not to scale.

.. code-block:: text

   +--------------------------------+  y = 624
   |  north band, AXI4 pins         |
   +----------+---------+-----------+  y = 610
   |  tile 6  |         |  tile 7   |  row 3
   +----------+         +-----------+
   |  tile 4  |         |  tile 5   |  row 2
   +----------+  spine  +-----------+
   |  tile 2  |  [KO]   |  tile 3   |  row 1, keep-out (KO) at y = 193 to 223
   +----------+         +-----------+
   |  tile 0  |         |  tile 1   |  row 0
   +----------+---------+-----------+  y = 36
   |  south band, vector core pins  |
   +--------------------------------+  y = 0
   APB pins on the west edge near the south-west corner

The rows are 10 um apart. Each channel between tiles is a plain channel, within the specification's 12 um.

The measured floorplan differs from the first cut in three ways, each taken from a placement or global route of the
top (runs/top_place.rst, sections 5 and 6).

- The spine is 72 um wide. At 48 um the global route overflowed beside the keep-out and at the south band's top edge,
  where 81% to 93% of the spine's free tracks were used. At 72 um every cross-section stays below 70%
  (doc/bus_plan.rst).
- The landing FIFOs stand in the spine below the keep-out, between the first tile row's stations. In the south band
  with every other unit they filled it to a placement density of 0.70, and its global route overflowed.
- The core's reset synchronizer stands on the spine's centre line half way up, so that its synchronous reset reaches
  the south band, the stations and the north band within one cycle.

7.3 Pins and macros
-------------------

The tile's pins are all on its spine edge, grouped by bus in the order of the bus plan, and the mirrored copies face
the spine as well. Its four bank macros form a 2 x 2 block against the outer edge, with all macro pins turned
toward the logic and a routing channel between the two macro columns. The eight lane buffers stand in a row in the
south band, close to the response pins. ``clk`` enters at the middle of the south edge.

7.4 Buses and layers
--------------------

The tiles route on M1 to M5 and have their power pins on M5. The top routes on M1 to M7, with its north-south buses on
M5 and M7 in the spine and on M7 over the inner 40 um of each tile column, and east-west drops on M6. Its power mesh
is on M8 and M9 and reaches the tiles' M5 pins through via stacks. Buffers and stations stand only in the spine and
the bands, and no feedthrough is planned, because a feedthrough would exist in all eight tiles. The load/store request
bus is common to the two tiles of a side and the DMA request bus to all tiles, each with a valid per tile or bank.
Just north of the south band the buses carry about 1,840 wires against about 3,000 vertical tracks. Beside the
keep-out the spine keeps 9 um on each side, and most of the traffic to the two northern rows passes over the row-1
tiles there. The bus plan gives the count at every cross-section and keeps each below 70% of the tracks.

8 Clocks, resets and test
=========================

8.1 Clocks
----------

``clk`` runs the whole design except the APB registers, and ``apb_pclk`` runs only the APB side of ``tcm_apb_regs``.
The two are asynchronous. Each configuration value crosses from the APB domain as a held word behind a
synchronized request and acknowledge, and counter and register reads cross back the same way. The transfer register
of a commit has no reset and is loaded only while both sides of the handshake are idle. The core captures it when
it sees the request. The APB side sees the core reset through a ``tcm_reset_sync`` of its own, clocked by
``apb_pclk`` and never bypassed, which clears the request, the done flag and the acknowledge's synchronizer
(``tcm_sync_clear``) as soon as the core reset asserts. An access that a core reset meets is then started again once
the core domain is out of reset, and read data is taken only from an acknowledge given after the last core reset.

8.2 Resets
----------

Each domain has its own ``tcm_reset_sync`` (asynchronous assertion, release at the second rising edge of its clock
after the reset input rises), bypassed when ``test_mode`` is 1. Every other flip-flop has a synchronous reset or none,
because ASAP7 has no scan flip-flop with an asynchronous reset, except the four APB-side flops that the APB side's view
of the core reset clears (section 8.1), and only valid bits, pointers, counters, state and configuration are reset.
The tile registers the top's synchronized reset once more. The registers that drive its valid and credit bits towards
the top clear one cycle earlier, from the reset input itself, and leave reset with the rest of the tile, so that
nothing a tile sends before its reset reaches the top after the top has left reset. Each ready output of a domain is
ANDed with its synchronizer output, so it falls as soon as the reset asserts, and no port accepts a transfer while the
logic behind it is in reset. The AXI slave has a synchronizer of its own with a third stage in the north band, because
its readies reach the north pins with 0.6 ns of the 1.111 ns period taken outside, and a path from the south band's
synchronizer across the die missed that by up to 100 ps at placement (runs/top_place.rst). Synthesis keeps its
stages apart from the core synchronizer's, although the first two hold the same values, and the AXI readies rise one
cycle after the others.

A reset of one domain resets only that domain. A core reset drops every request in flight without a response,
clears the conflict counters and returns the live configuration to 0, and APB accesses that need the core wait
with ``apb_pready`` low until it ends. An APB reset clears the staging registers and the APB side of the handshake
and leaves the live configuration and all traffic unchanged. A commit that an APB reset interrupts is applied whole
or cancelled, never mixed. doc/interface.rst gives the outcomes at the ports.

8.3 Scan
--------

Every flip-flop is on a scan chain except the flops of the reset synchronizers, the first stages of the data
synchronizers, and the APB side's request, done flag and acknowledge synchronizer, which have an asynchronous clear
(section 8.1). No chain mixes clock domains. The chains are listed below. Chain lengths are estimates from the
first cut.

===================  ============  =====================  =====================
Chains               Domain        ``scan_in`` bits       Length (estimate)
===================  ============  =====================  =====================
tile *t*, chain *c*  ``clk``       4 *t* + *c* (0 to 31)  about 900 flip-flops
top core chains      ``clk``       32 to 38               about 1,330
top APB chain        ``apb_pclk``  39                     about 150
===================  ============  =====================  =====================

Each tile chain starts and ends at a top flip-flop, so the wires to the northern tiles run between flip-flops and the
scan ports keep their 40% budget in the functional mode. The head is an RTL register of the top (``scan_head``),
loaded from its ``scan_in`` bit every ``clk`` cycle, and the flow joins its scan input to its data input. The head
is placed beside its tile's ``scan_in`` pin, as a station is, so that the long wire runs from the port to the head
within the port's budget, and the head's own wire to the tile is short. The tail is a functional flip-flop of the
south band next to the ``scan_out`` pin. The tile
declares its four chains on its own ``scan_in`` and ``scan_out`` ports. ``scan_out`` is tied to 0 in the RTL and the
flow stitches the chains. In the ``shift`` mode both clock ports run at 10 ns, and no case value is set on
``scan_enable``, on the scan flip-flops' SE pins or on the clock gates' test enables. The path from ``scan_enable``
into every SE pin and test enable is therefore timed at the shift period, with the scan ports' 40% budget at the top
(against ``clk``, and against ``apb_pclk`` for chain 39) and the tile's own 60% at the tile, and both inputs of each
scan multiplexer are timed. A test enable held at 1 would also stop its clock, because OpenSTA passes no clock edge
through an ICG whose enable is held at 1. The shift constraints of both levels stop with an error if any scan
flip-flop has no rising clock edge. The functional sign-off mode holds ``scan_enable`` at 0, and the flow's
constraints leave it free so that shift paths get hold repair.

8.4 Clock gating
----------------

Wide storage written by an enable (queue entries, FIFO entries, slot tables and read buffer entries) has one
``tcm_clock_gate`` per entry. The wrapper holds an ``ICGx1_ASAP7_75t_R`` or a larger ICG, with its test enable on
``scan_enable``.

8.5 Clock distribution
----------------------

``clk`` enters at the middle of the south edge and reaches 12,726 registers of the top, the eight tiles' ``clk``
pins and the lane buffers. The tree is built by the tree builder from the port, as an H-tree of ``BUFx12`` stages
down to ``BUFx8`` leaf buffers, each clock gate with a small tree of its own below it. The flow then moves each
branch to the gated registers' mean arrival (clock_balance.tcl), hangs each lane buffer on a buffer one stage ahead
of its nearest leaf, and feeds each tile's ``clk`` pin from the tree net whose arrival plus the tile's own clock
path meets the south band's mean. Clock nets are routed on M4 to M7.

The clock costs setup time in three ways, and the budget below gives each its share of the 1,111 ps period at the
slow corner. The 5% derates apply to the part of the launch and capture clock paths that the two do not share, so a
path whose clocks part at a non-common latency of *L* on each side loses 0.1 *L*.

==================================  ==============  ==============================================================
Item                                Budget          Derivation
==================================  ==============  ==============================================================
Uncertainty                         35 ps           the constraints' setup uncertainty
Non-common latency, each side       at most 300 ps  0.1 x 300 ps = 30 ps of derate, about 3% of the period
Skew between launch and capture     at most 55 ps   the specification's port-register skew, 5% of the period
Port registers about their mean     55.6 ps         the specification's limit, against which the port budgets count
Clock slew at any pin, TT           60 ps           the specification's limit
==================================  ==============  ==============================================================

The tree as the flow builds it does not meet this budget. Run r14 (runs/top_route.rst section 22) built it with 10 to
11 buffers on every path, about 50 ps each at SS, so that the registers were clocked between 655 and 963 ps before the
balance and between 798 and 928 ps (south band) after it. Its paths part one or two levels below the root, so the
non-common latency on each side is about 500 ps, or about 50 ps of derate. The gated registers sit two or three
stages below their gate and come up to 200 ps after the free ones, and the balance lifts the free ones with delay
buffers rather than bringing the gated ones forward. Probes of stronger stages and of clock gates cloned at the leaves
(section 22.2 of the same record) lowered the mean arrival by 70 to 150 ps but left late branches that the balance
could not lift, and none of them is in the flow. A distribution designed from the floorplan (a trunk up the spine
with taps of one arrival at each band and tile row, gates at the leaves, trunk and branches routed first on a spaced
rule) is the planned remedy and has not been built.

9 Budgets
=========

9.1 Timing
----------

The timing budgets are listed below. Setup and hold are signed off at the slow and fast corners with extracted
parasitics and 5% on-chip variation, in both modes, at each level and flat across both.

==================================  =====================================================
Item                                Budget
==================================  =====================================================
``clk`` period                      1.111 ns
``apb_pclk`` period                 10 ns
Shift period                        10 ns
Uncertainty                         35 ps setup, 8 ps hold
``vc_`` ports                       400 ps outside, in and out
``axi_`` ports                      600 ps outside, in and out
``apb_`` ports                      4 ns outside, in and out
Scan and test ports                 40% of the period outside
Tile ports                          60% of the period (667 ps) outside, in and out
SRAM views (typical-only)           10% derate
==================================  =====================================================

9.2 Tile port budgets
---------------------

Each tile input is captured in a register next to its pin and each tile output comes straight from a register. The
budget of 667 ps outside the tile leaves 444 ps inside for the pin wire and one register, which is far more than it
needs. The top spends its 667 ps on a station's clock-to-output and the wire from the spine, or on the wire back to
a station and its setup. The tile is timed once against these budgets, and the top must meet them at all eight
positions and in both orientations.

9.3 Static IR drop
------------------

The specification's limit of 3% per rail is split as 1% inside the tile and 2% in the top, because the drops of the
two levels add. Power is taken at full rate as 4 mW per ``fakeram_256x64`` and 1.5 mW per ``fakeregfile_32x46``, with
the logic at its measured power on the sustained workload. In the top's IR analysis each tile is a single macro, and
it draws 16 mW for its SRAMs plus its measured logic power at its M5 pins.

9.4 Threshold voltage and area
------------------------------

SLVT cells stay at or below 32% of the cells at each level. The planned areas are those of section 7, 40 SRAM macros
of 23,290 um² together, about 16,000 cells per tile and about 48,000 cells in the top.

10 Models
=========

The ordering and credit protocol is model-checked in Murphi before its RTL is written, and ``make model`` runs the
models. doc/models.rst describes them, what they leave out and what they found.

