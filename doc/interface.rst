====================================
Bignayo-TCM ports and registers
====================================

1 Ports
=======

``tcm_top`` has a vector core interface on its south edge, an AXI4 slave on its north edge and an APB slave on its
west edge. All ``vc_`` and ``axi_`` ports are sampled and driven at the rising edge of ``clk``, and all ``apb_``
port at the rising edge of ``apb_pclk``. The top has no other ports.

1.1 Clock, reset and test
-------------------------

The clock, reset and test ports are listed below.

=================  ===  =====  =====================================================================
Port               Dir  Width  Function
=================  ===  =====  =====================================================================
``clk``            in   1      core clock, 1.111 ns
``rst_n``          in   1      core domain reset, active low, asynchronous assertion
``apb_pclk``       in   1      APB clock, 10 ns, asynchronous to ``clk``
``apb_presetn``    in   1      APB domain reset, active low, asynchronous assertion
``scan_enable``    in   1      1 shifts the scan chains, 0 in operation
``test_mode``      in   1      1 bypasses the core, AXI and APB reset synchronizers, 0 in operation
``scan_in``        in   40     chain inputs: [31:0] tile chains (tile *t*, chain *c* at bit 4 *t* + *c*),
                               [38:32] top core chains, [39] top APB chain
``scan_out``       out  40     chain outputs, numbered as ``scan_in``
=================  ===  =====  =====================================================================

Each tile chain has one top register at its head (``scan_head``), which loads its ``scan_in`` bit at every rising
edge of ``clk``, in operation and in shift alike, and drives the tile's ``scan_in`` pin. It has no reset. A bit
presented on ``scan_in[31:0]`` therefore reaches its tile one ``clk`` cycle later.

1.2 Vector core
---------------

The vector core ports are listed below.

=====================  ===  =====  ===============================================================
Port                   Dir  Width  Function
=====================  ===  =====  ===============================================================
``vc_gather_valid``    in   1      a gather is offered
``vc_gather_ready``    out  1      a gather can be accepted
``vc_gather_base``     in   14     sample address base
``vc_gather_index``    in   128    lane *i* index at [16 *i* + 15 : 16 *i*]
``vc_gather_tag``      in   5      returned with the response
``vc_ls_valid``        in   1      a load or store is offered
``vc_ls_ready``        out  1      a load or store can be accepted
``vc_ls_write``        in   1      1 store, 0 load
``vc_ls_addr``         in   11     line address
``vc_ls_wdata``        in   256    store data, word *k* of the line at [64 *k* + 63 : 64 *k*]
``vc_ls_tag``          in   5      returned with the response
``vc_resp_valid``      out  1      a response is offered
``vc_resp_ready``      in   1      the response can be taken
``vc_resp_kind``       out  2      0 gather, 1 load, 2 store (3 is never sent)
``vc_resp_tag``        out  5      the tag of the request
``vc_resp_data``       out  256    response data (section 2.3)
=====================  ===  =====  ===============================================================

1.3 AXI4 slave
--------------

The AXI4 ports are listed below. Their meaning is that of AXI4. Lock, cache, protection, QoS, region and user
signals are not present.

=================  ===  =====  ==========================================
Port               Dir  Width  Function
=================  ===  =====  ==========================================
``axi_awvalid``    in   1      write address valid
``axi_awready``    out  1      write address ready
``axi_awid``       in   4      write burst ID
``axi_awaddr``     in   16     byte address of the first beat
``axi_awlen``      in   8      beats in the burst minus 1
``axi_awsize``     in   3      3 (8 bytes) or 4 (16 bytes) served
``axi_awburst``    in   2      1 INCR or 2 WRAP served
``axi_wvalid``     in   1      write data valid
``axi_wready``     out  1      write data ready
``axi_wdata``      in   128    write data
``axi_wstrb``      in   16     byte strobes
``axi_wlast``      in   1      last beat of the burst
``axi_bvalid``     out  1      write response valid
``axi_bready``     in   1      write response ready
``axi_bid``        out  4      equal to the burst's ``axi_awid``
``axi_bresp``      out  2      0 OKAY or 2 SLVERR
``axi_arvalid``    in   1      read address valid
``axi_arready``    out  1      read address ready
``axi_arid``       in   4      read burst ID
``axi_araddr``     in   16     byte address of the first beat
``axi_arlen``      in   8      beats in the burst minus 1
``axi_arsize``     in   3      3 (8 bytes) or 4 (16 bytes) served
``axi_arburst``    in   2      1 INCR or 2 WRAP served
``axi_rvalid``     out  1      read data valid
``axi_rready``     in   1      read data ready
``axi_rid``        out  4      equal to the burst's ``axi_arid``
``axi_rdata``      out  128    read data
``axi_rresp``      out  2      0 OKAY or 2 SLVERR
``axi_rlast``      out  1      last beat of the burst
=================  ===  =====  ==========================================

1.4 APB slave
-------------

The APB ports are listed below. The protocol is APB with wait states and error response (``PREADY`` and
``PSLVERR``), without ``PPROT`` or ``PSTRB``.

=================  ===  =====  ==========================================
Port               Dir  Width  Function
=================  ===  =====  ==========================================
``apb_psel``       in   1      select
``apb_penable``    in   1      access phase
``apb_pwrite``     in   1      1 write, 0 read
``apb_paddr``      in   12     byte address
``apb_pwdata``     in   32     write data
``apb_prdata``     out  32     read data, valid with ``apb_pready``
``apb_pready``     out  1      the access completes
``apb_pslverr``    out  1      error, valid with ``apb_pready``
=================  ===  =====  ==========================================

2 Vector core interface
=======================

2.1 Memory view
---------------

All three interfaces see one memory of 8,192 64-bit words. Sample *s* (14 bits) is half ``s[0]`` of word ``s[13:1]``,
and half 0 is bits [31:0]. Line *L* is words 4 *L* to 4 *L* + 3. AXI byte address *A* lies in word ``A[15:3]``. The
hash moves words between banks and rows but does not change this view. Contents are undefined after a hash change
(section 4.4). The bank of each address is given in doc/plan.rst, section 4.

2.2 Handshakes
--------------

A transfer takes place at a rising edge of ``clk`` at which valid and ready are both high. A ready output never
depends on the valid of the same cycle, and the request fields are sampled only at the transfer edge. The core may
lower a valid without a transfer. Once ``vc_resp_valid`` is high it stays high, and ``vc_resp_kind``,
``vc_resp_tag`` and ``vc_resp_data`` hold, until the response is taken, unless a core reset asserts.

A ready output is low in any of these cases:

* the core domain is in reset, or leaving it (section 5),
* fewer than two of the 32 slots are free,
* a commit is waiting to be applied (section 4.3),
* for ``vc_gather_ready``, two gathers wait in the gather front behind one whose elements the sorter has not all
  sent,
* for ``vc_ls_ready``, two lines wait in the load/store front, the older one for a free queue entry at one of its
  banks.

Otherwise the ready is high.

Up to 32 requests can be in flight. Both readies need two free slots. A gather and a load/store offered together
are therefore both accepted, and the ring then holds 31 or 32 requests at most.

2.3 Requests and responses
--------------------------

A gather reads one sample per lane. Lane *i* reads sample ``s_i = (vc_gather_base + index_i) mod 16384``, where
``index_i`` is the lane's 16-bit index. A load reads the line at ``vc_ls_addr`` and a store writes the four words of
``vc_ls_wdata`` there. Every request accepted outside a reset gets exactly one response, in order of acceptance. A
gather and a load/store accepted at the same edge are ordered gather first. Tags are returned unchanged and need not
be unique. The response data are laid out as below.

==========  ==================  ==============================================================
Request     ``vc_resp_kind``    ``vc_resp_data``
==========  ==================  ==============================================================
gather      0                   lane *i* sample at [32 *i* + 31 : 32 *i*]
load        1                   the line, word *k* at [64 *k* + 63 : 64 *k*]
store       2                   all zero, sent once all four words are written
==========  ==================  ==============================================================

2.4 Latency and rate
--------------------

A gather is conflict-free when its eight samples lie in eight different banks, nothing else is in the block and
``vc_resp_ready`` is high. If such a gather is accepted at rising edge 0, ``vc_resp_valid`` is sampled high with its
response at edge 14. This holds for any set of eight banks, and the spread of the latency over banks is 0. The
specification's bound is 16 cycles. A stream of conflict-free gathers is accepted at one gather per cycle and
answered at one response per cycle. A stream of gathers that each need *k* cycles of the sorter (the most elements in
one bank, halved and rounded up) is accepted at one gather every *k* cycles while the gather queues have room and no
other case holds the ready low. On the turbo interleaver stream of doc/plan.rst, section 1.2, the block sustains
at least 0.6 gathers per cycle. Loads, stores and gathers with bank conflicts have no latency bound of their own.

3 AXI4 slave
============

3.1 Bursts
----------

The slave serves the bursts below. One write burst and one read burst can be in progress at a time.
``axi_awready`` rises for a new write burst only after every beat of the previous one has been sent to the banks, and
``axi_arready`` likewise for reads. The slave takes up to two W beats ahead of their AW and holds them until it
arrives, and ``axi_wready`` is low while it holds two.

==============  ========================================  ==================================
Field           Served                                    Error at address time
==============  ========================================  ==================================
``AxBURST``     1 INCR, 2 WRAP                            0 FIXED, 3 reserved
``AxSIZE``      3 (8 bytes), 4 (16 bytes)                 any other value
``AxLEN``       INCR 0 to 255, WRAP 1, 3, 7 or 15
``AxID``        any, returned on ``BID`` or ``RID``
==============  ========================================  ==================================

Beat addresses follow AXI4 for INCR and WRAP. A beat of size 16 covers the aligned pair of words ``{A[15:4], 0}``
(data [63:0]) and ``{A[15:4], 1}`` (data [127:64]), and a beat of size 8 covers the word ``A[15:3]`` in its half of
the data bus. ``A[2:0]`` select no word. A burst that breaks the AXI4 rules (a 4 KB crossing, a WRAP of another
length, ``WLAST`` on another beat) is outside this specification.

3.2 Writes
----------

The strobes of each 64-bit word must be all ones or all zeros, because the SRAMs have no byte mask. A word with all ones
is written and a word with all zeros is left unchanged. A beat in which any word has mixed strobes is not written at
all, its other word included, while the other beats of the burst are written, and the burst ends with
``BRESP`` = SLVERR. A beat of size 8 carries strobes only for its own word, as AXI4 requires. A burst with an error
at address time (table in section 3.1) has all its W beats accepted and discarded, writes nothing and ends with
SLVERR. All other bursts end with OKAY. The single B response of a burst is sent after each word that it wrote has
been acknowledged by its bank. A request accepted after the B response therefore sees the data.

3.3 Reads
---------

R beats are sent in the order of their bursts' AR handshakes, never interleaved, and in beat order within a burst,
with ``axi_rid`` equal to the burst's ``axi_arid`` and ``axi_rlast`` on beat ``AxLEN``.
Each beat carries the whole aligned 16-byte pair that holds its address, also at size 8. A burst with an error at
address time returns ``AxLEN`` + 1 beats with ``RRESP`` = SLVERR and ``RDATA`` = 0, and reads nothing. Each 64-bit
word is read in one SRAM access and is returned entirely old or entirely new.

3.4 Back-pressure
-----------------

With ``axi_rready`` low, R beats wait, the read buffer fills and no further read words are sent to the banks.
Gathers, loads and stores go on unaffected, because each read beat has its buffer entry reserved before it is sent.
With ``axi_bready`` low, the B response waits and the next write burst may wait for it.

4 APB registers
===============

4.1 Register map
----------------

The registers are listed below. Addresses are byte addresses, and every address that is not in the table, one with
``apb_paddr[1:0]`` not 0 included, is unmapped. Writes to HASH0, HASH1 and WEIGHTS go to staging registers in the
APB domain. Each read returns a live value from the core domain, and a staging value is never read back.

=========================  =================  ======  ===========  ===========================================
Address                    Name               Access  Reset value  Read value
=========================  =================  ======  ===========  ===========================================
0x000                      HASH0              RW      0            live hash rows 0 to 2
0x004                      HASH1              RW      0            live hash row 3
0x008                      WEIGHTS            RW      0            live weights
0x00C                      COMMIT             RW      0            commit waiting
0x040 + 4 *b* (*b* 0..15)  CONFLICTS_b        RO      0            conflict count of bank *b*
=========================  =================  ======  ===========  ===========================================

The fields are given below. Reserved bits read as 0 and are ignored on write.

===========  =======  ===========================================================================
Register     Bits     Field
===========  =======  ===========================================================================
HASH0        8:0      row 0 of ``H`` (bank bit 0), bit *j* multiplies row bit ``r[j]``
HASH0        17:9     row 1 of ``H`` (bank bit 1)
HASH0        26:18    row 2 of ``H`` (bank bit 2)
HASH1        8:0      row 3 of ``H`` (bank bit 3)
WEIGHTS      3:0      gather weight, 0 counts as 1
WEIGHTS      7:4      load/store weight, 0 counts as 1
WEIGHTS      11:8     DMA weight, 0 counts as 1
COMMIT       0        write 1 to apply the staged hash, read 1 while a commit waits in the core
COMMIT       1        write 1 to apply the staged weights, reads 0
CONFLICTS_b  31:0     wrapping count of cycles in which the sorter held back an element for bank *b*
===========  =======  ===========================================================================

A conflict count rises by one in each cycle in which an element of the current gather that falls in bank *b* is not
sent, because two others of that bank go in that cycle or the bank's gather queue has no free entry. Conflict-free
gathers therefore never raise it. A single gather with all eight elements in one bank, sent to an empty queue with
no other traffic, raises that bank's count by 3. The counts are cleared only by a core reset.

4.2 Accesses
------------

A write to HASH0, HASH1 or WEIGHTS completes in its first access cycle (``apb_pready`` = 1 with no wait state). A read
and a COMMIT write need the core domain and take wait states, whose number depends on the two clocks and is not
fixed. An access to an unmapped address, or a write to a CONFLICTS register, completes with ``apb_pslverr`` = 1 and
``apb_prdata`` = 0 and changes nothing. It may take wait states.

4.3 Commit
----------

The hash is applied as one 36-bit word and the weights as one 12-bit word, and neither arrives in pieces. Software
writes every staging register of a group before it commits that group (HASH0 and HASH1 for the hash, WEIGHTS for the
weights), and then writes COMMIT with bit 0, bit 1 or both. The commit proceeds in these steps:

1. The APB side copies the selected staging groups into a transfer register once both sides of the handshake are
   idle, and requests the core domain.
2. The core domain captures the transfer register and acknowledges, and COMMIT reads 1 from here on. The COMMIT
   write completes once the acknowledge has reached the APB side, which can be after steps 3 and 4.
3. The core domain holds ``vc_gather_ready``, ``vc_ls_ready``, ``axi_awready`` and ``axi_arready`` low and waits
   until nothing is in flight. Requests accepted before the hold finish normally. A request is in flight until its
   response is formed. A response that then waits at its port for ``vc_resp_ready``, ``axi_bready`` or
   ``axi_rready`` does not hold the commit.
4. The selected groups become live, the readies are released and COMMIT reads 0.

A group that is not selected keeps its live value. A COMMIT write with both bits 0 applies nothing. A COMMIT write
made while an earlier commit waits completes later, and both are applied whole and in the order written. Responses
held back at their ports can still delay a commit, because the requests behind them stay in flight until their
responses can be formed.

4.4 Hash changes
----------------

A new hash maps words to other banks and rows. After a commit that changes the hash, the contents of the whole memory
are undefined until they are written again. A weights-only commit, or a hash commit of the value already live,
leaves the contents as they are.

5 Resets
========

Each domain has its own reset synchronizer, which asserts with its reset input and releases at the second rising
edge of its clock after the input rises. With ``test_mode`` = 1 the synchronizers are bypassed. A reset input must be
held low for at least two cycles of its clock. Each ready output of a domain is gated by its synchronizer, so it
falls at once when the reset asserts, and no port accepts a transfer while the logic behind it is in reset. After
release, each ready rises once its own condition holds, and a request offered in the first cycle after release is
accepted as soon as its ready is high.

Counted from the rise of the reset input, each ready output of the domain is low at the first and second rising edges
of its clock and can be high from the third. A request offered from the release on, whose ready no other condition
holds low, is therefore taken at the third edge. The AXI slave is the exception. Its synchronizer has a third stage
in the north band, next to the AXI pins, so ``axi_awready``, ``axi_wready`` and ``axi_arready`` are also low at the
third edge and can be high from the fourth, where an AXI request offered from the release on is taken. With
``test_mode`` = 1 no synchronizer stage is left, so every ready, the AXI slave's included, can be high from the first
rising edge after the reset input rises, where a request offered from the release on is taken. An APB staging write whose setup phase is at the first edge takes
one wait state and completes at the third, and one whose setup phase is at the second edge completes at the third
with no wait state.

The outcome of a reset of one domain alone is given below.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Item
     - Core reset alone (``rst_n``)
     - APB reset alone (``apb_presetn``)
   * - Requests in flight
     - dropped without a response: vector requests, AXI bursts with their B response and remaining R beats, and
       W beats taken ahead of their AW
     - unaffected
   * - Ready outputs
     - ``vc_gather_ready``, ``vc_ls_ready``, ``axi_awready``, ``axi_wready`` and ``axi_arready`` low from the
       assertion until release (the AXI readies one cycle longer)
     - ``apb_pready`` low from the assertion until release
   * - Valid outputs
     - ``vc_resp_valid``, ``axi_bvalid`` and ``axi_rvalid`` low from the first rising edge of ``clk`` in reset. A
       response offered at that edge may be taken, none after it.
     - unaffected
   * - Configuration
     - live hash and weights 0, conflict counts 0
     - staging registers 0, APB side of both handshakes cleared, live values unchanged
   * - APB accesses
     - a read or COMMIT write that has not completed when ``rst_n`` falls, or that starts while the core domain is
       in reset, waits with ``apb_pready`` low until the core domain is out of reset and completes with the values
       after reset, and a COMMIT write among them is applied after release. Staging writes and accesses that end
       with ``apb_pslverr`` = 1 complete as usual.
     - an access in progress is abandoned (the APB master is reset with it)
   * - Pending commit
     - a commit whose COMMIT write completed before ``rst_n`` fell, and that is not yet applied, is discarded
     - applied whole if the core domain has captured it, otherwise cancelled, never mixed
   * - Memory
     - contents kept, and still valid after the reset only if the live hash was already 0
     - contents kept

A core reset is meant to be applied together with the vector core and the NoC port, or while they are idle, because
requests in flight get no response. Contents written under a hash other than 0 are undefined after a core
reset. After an APB reset, software writes every staging register of a group again before it commits
that group.

6 Requests that meet
====================

The outcome of each case in which requests can meet on one word, bank or register is given below. "Order free"
means that either order can occur and the testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Gather and load/store accepted at the same edge
     - The gather's response comes first.
   * - Two elements of one gather in one word
     - Both are read, and each lane returns its own half (the same sample if the addresses are equal).
   * - Two or more elements of one gather in one bank
     - All are served. The sorter sends at most two elements per bank per cycle and holds back the rest, so the
       gather takes longer and the bank's conflict count rises.
   * - Store, then load of the same line (load/store port)
     - The load returns the stored data, because one source is served in arrival order at each bank.
   * - Load, then store of the same line
     - The load returns the data from before the store.
   * - Two stores to one word
     - The later store's data remain.
   * - Gather and store to one word, both in flight
     - Order free. The gather's sample is entirely old or entirely new. A gather accepted after the store's response
       returns the new sample.
   * - Gather or load, and DMA write to one word, both in flight
     - Order free, with each word or sample entirely old or new. A request accepted after the write's B response
       returns the new data.
   * - Store and DMA write to one word, both in flight
     - Order free. The word ends as the whole data of one of the two writes.
   * - DMA write, then DMA read of one word
     - A read burst accepted after the write's B response returns the new data. A read in progress together with
       the write is order free, each word entirely old or new.
   * - Two DMA writes to one word
     - Applied in the order of their beats. The later beat's data remain.
   * - DMA read of a word that a load/store reads
     - Both return the same contents, with no effect on each other.
   * - Hash commit under traffic
     - Requests accepted before the hold use the old hash and finish. Requests are accepted again only after the new
       hash is live. Memory contents are undefined afterwards if the hash changed.
   * - Weights commit under traffic
     - The same hold and drain. Contents are kept, and the new weights govern all grants after the commit.
   * - APB read under traffic
     - Returns the live value when the core domain serves it, unless a core reset asserts before the read completes
       (section 5). A conflict count is a snapshot and keeps counting.
   * - APB access while the core domain is in reset
     - Reads and COMMIT writes wait with ``apb_pready`` low and complete with the values after reset (section 5).
       Staging writes complete at once.
   * - APB reset during a pending commit
     - Applied whole if the core domain has captured it, otherwise cancelled, never mixed.
   * - Weights-only commit after an APB reset
     - The hash is unchanged. The weights become the staged value, which is 0 unless WEIGHTS was written again.
   * - COMMIT write while a commit waits
     - Both are applied whole, in the order written.
   * - Core reset during a pending commit
     - A commit whose COMMIT write completed before ``rst_n`` fell is discarded. A COMMIT write not yet completed is
       applied after release (section 5).

7 Tile partition interface
==========================

7.1 Ports
---------

``tcm_tile`` has one parameter, ``GATHER_QUEUE_DEPTH`` (default 48, allowed 16 to 48). The top instantiates the
tile without a parameter override, and the default is the depth built. Each input is captured in a register next to
its pin and each output comes straight from a register, all on ``clk``. Bank index *j* is 0 or 1, and tile *t*
holds banks 2 *t* and 2 *t* + 1. The ports are listed below.

=================  ===  =====  ===================================================================================
Port               Dir  Width  Function
=================  ===  =====  ===================================================================================
``clk``            in   1      core clock
``rst_n``          in   1      the top's synchronized core reset, registered once more in the tile
``scan_enable``    in   1      test enable of the clock gates
``scan_in``        in   4      four chains, each from its head register in the top (``scan_head``)
``scan_out``       out  4      four chains, tied 0 in the RTL and stitched by the flow
``cfg_weights``    in   12     [3:0] gather, [7:4] load/store, [11:8] DMA, static between commits
``gq_valid``       in   4      element *e* valid, elements 0 and 1 to bank 0, elements 2 and 3 to bank 1
``gq_slot``        in   5      slot, common to the four elements
``gq_row``         in   36     element *e* row at [9 *e* + 8 : 9 *e*]
``gq_half``        in   4      element *e* half
``gq_lane``        in   12     element *e* lane at [3 *e* + 2 : 3 *e*]
``gq_credit``      out  2      bank *j* freed one gather queue entry this cycle
``ls_valid``       in   1      a line's two words for this tile, one per bank
``ls_write``       in   1      1 store, 0 load
``ls_row``         in   9      row
``ls_slot``        in   5      slot
``ls_word``        in   4      bank *j*'s word index *k* in the line at [2 *j* + 1 : 2 *j*]
``ls_wdata``       in   128    bank *j*'s word at [64 *j* + 63 : 64 *j*]
``ls_credit``      out  2      bank *j* freed one load/store queue entry
``dma_valid``      in   2      bank *j* has a DMA word
``dma_write``      in   1      1 write, 0 read
``dma_row``        in   9      row
``dma_entry``      in   3      read buffer entry of a read
``dma_upper``      in   2      bank *j*'s word is the upper word (data [127:64]) of the AXI beat
``dma_wdata``      in   128    bank *j*'s word at [64 *j* + 63 : 64 *j*]
``dma_credit``     out  2      bank *j* freed one DMA queue entry
``ret_valid``      out  2      return beat of bank *j*
``ret_kind``       out  4      [2 *j* + 1 : 2 *j*], 0 lane data, 1 store ack, 2 DMA read half, 3 DMA write ack
``ret_slot``       out  10     [5 *j* + 4 : 5 *j*] slot, for a DMA read ``slot[2:0]`` is the entry
``ret_lane``       out  6      [3 *j* + 2 : 3 *j*] lane, for a store ack 2 *k*, for a DMA read
                               ``lane[1]`` upper and ``lane[0]`` half
``ret_data``       out  64     [32 *j* + 31 : 32 *j*] data of the beat
``ret_credit``     in   2      the landing FIFO of bank *j* freed one entry
=================  ===  =====  ===================================================================================

7.2 Beats and credits
---------------------

All accesses return through their bank's channel in the beats below.

================  =====  ===================================================================
Access            Beats  Order and content
================  =====  ===================================================================
Gather element    1      lane data, the selected half
Load word         2      low half to lane 2 *k* first, then high half to lane 2 *k* + 1
Store word        1      store ack on lane 2 *k*, which sets lanes 2 *k* and 2 *k* + 1
DMA read word     2      half 0 first
DMA write word    1      DMA write ack
================  =====  ===================================================================

Each queue entry and landing FIFO entry is held by a credit. The top's counters start at ``GATHER_QUEUE_DEPTH`` for
each gather queue and at 4 for each load/store and DMA queue, and the tile's return counter for each bank starts at
6. A credit output pulses for one cycle per freed entry. Within a bank, queue entries are served in arrival order,
and element 2 *j* precedes element 2 *j* + 1 when both arrive together.

7.3 Bank pipeline
-----------------

A gather element that arrives with no other traffic passes the edges below, counted from the gather's acceptance at
the top.

=====  ==================================================================
Edge   Tile event
=====  ==================================================================
4      tile input register
5      gather queue written
6      arbiter grant, SRAM captures address and enable
7      SRAM data, half select, tile output register
=====  ==================================================================

A beat whose return channel is free goes straight to the output register, otherwise it waits in the return buffer.
The arbiter grants only when the return buffer, counting the beats already granted and in the SRAM stage, has room
for two beats. It grants by weighted round robin over the gather, load/store and DMA queues, and a queue is eligible
when it is not empty. The pass-over counter of a queue counts grants to the others while it is eligible. A queue at 7
or more is granted first, the higher count wins between two, and no count exceeds 8.

The turn passes in the order gather, load/store, DMA, and a core reset gives it to the gather queue with one grant
left. The queue that holds the turn is granted while it is eligible, and after as many grants as its weight the turn
passes to the next queue with that queue's weight. If the holder is not eligible, the next eligible queue in that
order is granted. While the holder is eligible, a grant forced to another queue changes neither the turn nor the
grants left to the holder, and a forced grant to the holder counts as one of its grants. While the holder is not
eligible, the granted queue takes the turn, forced or not, and this grant is the first of its weight.

While the gather and load/store queues of a bank both stay eligible and no DMA word waits, these rules give the
repeating grant sequences below, whatever the DMA weight.

=====================  ==============================================  =====================================
Weights (gather, l/s)  Repeated sequence                               Ratio
=====================  ==============================================  =====================================
8, 1                   7 gather, 1 load/store (forced), 1 gather,      4 gather grants per load/store grant
                       1 load/store
1, 8                   7 load/store, 1 gather (forced), 1 load/store,  4 load/store grants per gather grant
                       1 gather
=====================  ==============================================  =====================================
