============================
Bignayo-TCM protocol models
============================

1 Models
========

The ordering and credit protocol of the memory is checked by two Murphi models, and a Python reference model gives
the expected data and the rates. The message model (``model/murphi/tcm_messages.m``) follows the requests, return
beats and credits between the sorter, two banks, their landing FIFOs, the DMA read buffer and the retire ring. The
retire model (``model/murphi/tcm_retire.m``) steps the completion and retire loop one clock edge at a time. The
reference model (``model/tcm_ref.py``) holds the address map, the functional behaviour of every port and a cycle
model of the gather pipeline.

``make model`` builds both Murphi models with rumur into ``build/model``, compiles the C with ``-O2 -mcx16`` and runs
each verifier on four threads with a limit of 300 s. It fails when a verifier reports an error, fails a liveness
property, finds a deadlock or runs past the limit. ``make model-ref`` runs the reference model's self checks and
prints its figures. Neither target runs in CI. The figures below come from one run on the 15-core development
machine.

======================  ===============  ============  ========  =======================================
Model                   Sizes            States        Time      Properties
======================  ===============  ============  ========  =======================================
``tcm_messages``        section 2.1      2,523,014     80 s      7 invariants, 2 liveness, deadlock
``tcm_retire``          section 3.1      118,640       109 s     3 invariants, 1 liveness, deadlock
======================  ===============  ============  ========  =======================================

Most of the time goes to rumur's liveness proof. The search itself takes about 20 s for the message model and
15 s for the retire model.

2 Message model
===============

2.1 Size
--------

The model is sized so that every pair of requests can meet. Two slots let a gather and a load/store, or two
gathers, be in flight at once. Two banks form one tile, so a 16-byte DMA beat covers both, and two data values are
enough to tell an old word from a new one. The sizes are listed below.

======================  =======  ==========================================================
Item                    Model    Note
======================  =======  ==========================================================
Slots                   2
Lanes                   2        a load/store line is one word, returned on lanes 0 and 1
Banks                   2        one tile, symmetric (scalarset)
Data values             2        symmetric (scalarset)
Gather queue            1        per bank
Load/store queue        1        per bank
DMA queue               1        per bank
Return buffer           2        per bank, the least that holds a two-beat word
Landing FIFO            2        1 in the runs with DMA reads
DMA read buffer         2        1 in the runs with gathers and DMA reads
R FIFO                  1
AXI bursts              1 beat   8-byte or 16-byte write beats, 16-byte read beats
Bursts waiting for B    2
======================  =======  ==========================================================

2.2 Runs
--------

The five sources do not all fit in one run within the time limit, so the model pairs them. The start state chooses
the run, and all runs are searched in one state graph. The runs are listed below.

=========================  ==================================================================  ==========
Run                        Traffic                                                             States
=========================  ==================================================================  ==========
``CORE_PORTS``             gathers, loads and stores                                           255,666
``GATHER_AND_DMA_READ``    gathers and DMA reads, RREADY low for any time                      799,856
``GATHER_WITH_R_STUCK``    gathers and DMA reads, RREADY low for ever                          399,928
``STORE_AND_DMA_WRITE``    loads, stores and DMA writes, one write burst at a time             414,868
``DMA_ONLY``               DMA reads and writes, two bursts waiting for B                      652,696
=========================  ==================================================================  ==========

2.3 Messages and rules
----------------------

A gather or load/store takes the ring's tail slot when it is accepted. The sorter sends the elements of the oldest
gather that still has elements to send, one a step, each with a gather queue credit. The load/store front sends the
oldest line with a load/store credit. The AXI slave sends a read beat only with its read buffer entry reserved and a
DMA credit in both banks, and a write beat with a DMA credit in each bank that it writes. The arbiter may grant any
queue that is not empty, which covers every weight setting, and only while the return buffer has room for two
beats. A queue credit goes back in the step that grants the entry. A return beat leaves the tile only with a return
credit, and the landing FIFO's pop sends that credit back as a message of its own. Lane data and store
acknowledgements go to the lane buffers, DMA read halves to their reserved entry, and write acknowledgements to the
slave's count of unacknowledged words. The head slot retires once both its lanes are written, and a complete head
entry of the read buffer goes north while the R FIFO has a credit.

2.4 Checks
----------

Every message is checked against the state of its receiver, and an unexpected one stops the search. Lane data for a
free slot, for a store or from the wrong bank, a lane written twice, a store acknowledgement for another kind or on
an odd lane, a DMA read half for an entry that is not reserved or that already holds it, a DMA write acknowledgement
with no word outstanding, and a credit above its queue's depth are all errors. So is a write to a full queue, return
buffer, landing FIFO or R FIFO.

The properties are listed below.

==========  =========================================================================================================
Kind        Property
==========  =========================================================================================================
Ownership   A slot is never allocated while it is in the ring, and the ring count matches the busy slots. Credits
            plus queue entries plus credits in flight equal the depth for every queue, and no freed slot keeps a lane
            bit.
Data        Each read keeps the set of values that it may return. A gather or DMA read may return the word at its
            acceptance or any word written to the bank before its access. A load returns the word of the youngest
            older store of its port to that bank, or any later word written by another source. The bank access must
            read a value in the set, and the response (or the read buffer entry) must carry exactly that value.
Order       A store never overtakes an older load of its port to the same bank, and a load never overtakes an older
            store. The B response of a burst is never sent before every word of the burst is written.
Deadlock    No reachable state is stuck or only stutters (rumur's deadlock detection).
Liveness    From every state every request can complete (``every request completes``). With RREADY held low for ever
            the ring still empties (``core requests complete``), so no loop of the core ports waits on the R channel.
==========  =========================================================================================================

The order of responses and of R beats follows from the ring and the read buffer's entry order in this model, and is
checked cycle by cycle in the retire model.

2.5 What it leaves out
----------------------

The model leaves out the items below.

* Three sources meeting at one bank in one run. Each pair of sources meets in some run.
* Bursts of more than one beat, and read buffer entries completing out of order while gathers run.
* The weights and pass-over counters. The arbiter's assertion checks the bound of eight.
* Rows, hashing and the 16 banks. Each bank holds one word, and the reference model covers the address map.
* Cycle timing: the sorter's limit of two elements per bank a cycle, and the stations, which are merged into the
  messages they carry.
* The APB port, commits and resets.

3 Retire model
==============

3.1 Size and registers
----------------------

The retire model has four slots and two lanes. Four slots let a gather and a load/store be accepted in one cycle
while two older requests are in flight, and let the ring wrap while a response waits for ``vc_resp_ready``. Each
request carries a ticket (its acceptance number modulo 5) as its tag and as its lane data. The registers below are
modelled.

======================  ===========================================================================
Register                Contents
======================  ===========================================================================
Ring                    head, tail, count, requests outstanding, ``alloc_ok``
Kind and tag table      one entry per slot, written at allocation
Lane bits               one per slot and lane, set by a lane write, cleared at retire
Lane buffers            one entry per slot and lane, held on the macro output until the next read
Read stage              valid, kind, tag and the lane buffer data of the retired slot
Response register       valid, kind, tag, data, taken when ``vc_resp_ready`` is high
======================  ===========================================================================

3.2 One clock edge
------------------

Each step of the model is one clock edge. Its inputs are a gather offer, a load/store offer (none, load or store), one
lane write per lane (lane data for any open lane of a slot in the ring, or a store acknowledgement on lane 0) and
``vc_resp_ready``. Lane writes arrive in any order and as early as the cycle after acceptance, which covers every
timing of the return network. The edge does the following, all from the registered state.

1. The response is taken when it is valid and ``vc_resp_ready`` is high.
2. The read stage moves into the response register when the register is empty or taken at this edge.
3. The head retires when all its lane bits are set and the read stage is empty or moves at this edge. Its kind, tag
   and lane buffer data enter the read stage, its lane bits clear and the head advances.
4. Lane writes set their lane bits and write the lane buffers.
5. An offered gather takes the tail slot and an offered load/store the slot after it, when ``alloc_ok`` is high.
6. ``alloc_ok`` is set when at least two slots are free after this edge, counting every request whose response
   has not been taken.

The lane bits reach the retire decision only through their register, so no lane write completes a slot at the edge
that writes it.

3.3 Checks
----------

The model checks that a slot is never allocated while it is busy, that no more requests are outstanding than there
are slots, and that every slot retires in ticket order. At each response handshake the tag must be the next ticket
and each lane must carry the same ticket (zero data for a store), so a dropped, repeated or stale response fails. The
response register must never be loaded while it holds a response that is not taken. A freed slot keeps no lane
bit, and the ring, ticket and outstanding counts must agree at every edge. The liveness property ``every slot
responds`` requires that the ring, the read stage and the response register can always empty. A lane buffer entry
is undefined from retire to its next write, so reading stale data is an error.

3.4 What it leaves out
----------------------

The model leaves out the front stages and the return network (their timing is covered by any lane write order), the
lane write register (plan section 2.3), whose outputs are the model's lane writes, so that it delays the return
network by one edge and is covered in the same way, the
real tag values (the ticket stands for the tag), and lanes 2 to 7, which behave as lanes 0 and 1.

4 Reference model
=================

4.1 Functional model
--------------------

``tcm_ref.Memory`` holds the 16 banks of 512 words and applies the address map and hash of the specification. It
serves gathers, loads, stores, AXI write bursts (strobe rules and SLVERR included) and AXI read bursts, and it
returns each response with its kind, tag and data. It applies requests in acceptance order, which is one of the
outcomes that the specification allows where the order is free. A WRAP burst of another length than 2, 4, 8 or 16
beats raises an error, because the specification leaves it out.

4.2 Cycle model
---------------

``tcm_ref.Pipeline`` steps the gather path one clock edge at a time: the input register, the hash register and sorter
(at most two elements per bank a cycle, each with a gather queue credit), two stations, the tile input register, the
gather queues, the bank arbiters with the two-beat room rule, the SRAM stage, the return buffers with their bypass,
the return stations, the landing FIFOs, eight round-robin lane arbiters, the lane write register and the in-order retire with the read stage
and the response register. The credit timing is listed below.

==========================  =================================================================
Credit                      Timing
==========================  =================================================================
Gather queue                freed at the grant edge *g*, usable for a send at edge *g* + 3
Landing FIFO                popped at edge *p*, usable for a tile output load at edge *p* + 3
Slot                        held until the response is taken, ``alloc_ok`` at 2 free slots
==========================  =================================================================

The return credit thus comes back six cycles after the beat that spent it, as in the plan. Load/store and DMA
traffic are not in the cycle model. A rate is the number of gathers divided by the cycles from the first request
accepted to the last response taken, with ``vc_resp_ready`` high.

4.3 Figures
-----------

The command ``python3 model/tcm_ref.py rates`` (part of ``make model-ref``) gives the latency and the rates below.
A conflict-free gather is answered 14 cycles after its request for all 16 rotations of eight banks and for the even
and odd bank sets, with a spread of 0.

The gather rate against the gather queue depth, with landing FIFOs of 6 and return buffers of 4, is listed below.

============================================  ========  ==========  ==========  ==========
Workload                                      Gathers   Depth 16    Depth 32    Depth 48
============================================  ========  ==========  ==========  ==========
Turbo interleaver stream (N = 2400, L = 24)   300       0.958       0.958       0.958
Random gathers (seed 1)                       2,000     0.844       0.844       0.844
Banks 0 to 7, lane *i* to bank *i*            2,000     0.994       0.994       0.994
============================================  ========  ==========  ==========  ==========

The turbo stream is taken one gather a cycle. With the hash at its reset value no gather of it has two elements in
one bank, so the sorter never holds an element and the rate is set by the port. The 13 cycles of the first
gather's latency are the whole shortfall from 1 in the figure. Random gathers are held back by the sorter's limit of
two elements per bank a cycle (a gather with three elements in one bank takes two cycles), not by the queue depth.
The depth therefore does not set the rate between 16 and 48.

The command ``python3 model/tcm_ref.py loops`` gives the peak rate on banks 0 to 7 against the landing FIFO and
return buffer depths, listed below.

=====================  ======================  ==========
Landing FIFO depth     Return buffer depth     Rate
=====================  ======================  ==========
4                      4                       0.664
5                      4                       0.830
6                      4                       0.994
6                      2                       0.499
6                      3                       0.994
=====================  ======================  ==========

4.4 Self checks
---------------

``python3 model/test_tcm_ref.py`` runs ten checks and exits with 1 if any fails. They cover hand-worked hash
examples, the hash keeping each row a permutation of the banks, the interleaver's first addresses and window order,
loads, stores and gathers, AXI bursts and errors, the latency of 14, the cycle model's responses against the
functional model under a hash and response stalls, the credit loops' effect on the peak rate, the turbo rate target
and the order of responses after a long stall. The hash check was seen to fail with a hash that used the rows of
``H`` in reverse order, and the credit check with a return credit one cycle late.

5 Decisions
===========

The models needed the decisions below, which the interface and plan did not state or stated differently.

.. list-table::
   :header-rows: 1
   :widths: 6 47 47

   * - No.
     - Decision
     - Reason
   * - D1
     - A request holds its slot until its response is taken, so ``alloc_ok`` counts the read stage and the response
       register.
     - Counting it only until retire lets two more requests be outstanding than there are slots (C1).
   * - D2
     - ``alloc_ok`` is computed from the count after the edge's allocations and retire.
     - A count from before the edge lets a second pair in when only one slot is free (C2).
   * - D3
     - Kind and tag enter the read stage at retire.
     - A late read from the table gives another request's tag once the slot is reused (C3).
   * - D4
     - Retire waits while the read stage and the response register are both full and the response is not taken.
     - Without the wait a response is lost (C4). The port's ``vc_resp_ready`` then reaches the head pointer in the
       same cycle.
   * - D5
     - The B of every fully sent burst waits until no written word is unacknowledged, and a new burst waits while
       four bursts wait for their B.
     - Write acknowledgements carry no burst, and counting them against the oldest burst sends B early (C5).
   * - D6
     - The return buffer holds four beats.
     - The two-beat room rule counts the SRAM stage, so two entries halve the bank rate and three are the least for
       one gather a cycle (section 4.3). A two-beat word granted right after another needs four (derived, not
       modelled).
   * - D7
     - A queue is eligible when it is not empty, and any grant needs room for two beats.
     - A grant of a one-beat element with room for one beat could pass over a two-beat word without bound (design
       review R14).
   * - D8
     - Queue credits are returned at the grant that frees the entry, and the return credit at the landing FIFO's
       pop.
     - The landing FIFO of six entries then carries one beat a cycle (section 4.3).

6 Counterexamples and bench tests
=================================

Each counterexample below was found by a model run, and each needs a bench test with the scenario given. C1 to C4
come from the retire model with the rule changed back as stated, and C5 from the message model with acknowledgements
counted against the oldest burst.

.. list-table::
   :header-rows: 1
   :widths: 6 47 47

   * - No.
     - Counterexample
     - Bench test
   * - C1
     - Retire frees a slot for allocation. A gather completes and retires while ``vc_resp_ready`` is low, and a
       gather and a load are accepted together in each of the next two cycles, so five requests are outstanding in
       four slots.
     - Hold ``vc_resp_ready`` low and offer gathers and loads/stores every cycle. At most 32 requests may be
       accepted before the first response is taken, and every response must come out in order once ready rises.
   * - C2
     - ``alloc_ok`` is loaded from the count before the update. A store is acknowledged, a gather and a load are
       accepted together while it retires, ``alloc_ok`` stays high, and a second pair is accepted into a ring with
       one free slot.
     - With 30 requests outstanding, offer a gather and a load/store together each cycle. Exactly two are accepted,
       and both readies are low at the next edge.
   * - C3
     - Kind and tag are read from the table when the response register is loaded, and slots are freed at retire. A
       gather and a load retire while ``vc_resp_ready`` is low, and a new pair takes their slots. The load's
       response leaves with the new load's tag.
     - As C1, with the ring wrapping while responses wait and with loads, stores and gathers mixed. Each response
       must carry its own request's kind and tag.
   * - C4
     - Retire ignores the back-pressure. With the read stage and the response register full and ``vc_resp_ready``
       low, a third complete slot retires and a response is lost.
     - Toggle ``vc_resp_ready`` (for example low one cycle in three) while a run of complete slots retires. Every
       response must be taken exactly once and in order.
   * - C5
     - A write acknowledgement is counted against the oldest burst. Burst 1 writes a word of bank 0 and burst 2 a
       word of bank 1. Bank 1 answers first, its acknowledgement completes burst 1, and burst 1's B leaves before
       its word is written.
     - Send two 8-byte write bursts to words in two different tiles, with gathers keeping the first word's bank
       busy. After each B, read the burst's word through AXI and through a gather. Both must return the new data.

The checks below were seen to fail once on a changed model, to show that they can fail. They found no fault of the
design. Removing the two-beat room rule overflows the return buffer. Letting the load/store front send a younger
line first makes a store overtake an older load. A landing FIFO whose head waits for R FIFO credit breaks
``core requests complete`` (and deadlocks), which is review finding R5 and is covered by the bench run with
``axi_rready`` held low while gathers run. A store acknowledgement that sets only lane 0 deadlocks the retire model.
