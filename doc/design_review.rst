=========================
Bignayo-TCM design review
=========================

1 Findings
==========

The plan was reviewed before any design work by reviewers who had no part in it and who got only the requirements
and the plan. Each finding below comes with a failing case worked through the plan, and the plan was then fixed. A
second review found five further cases (R12 to R16). R17 came from the worst path of run r12, and R18 to R25 from a
review of the clock distribution section (plan section 8.5) against the requirements, with cases worked from the
documents and, where marked, from an assumed wire model. R18 to R25 are open. Bench runs are named by their plusargs, ``make model`` runs the
protocol models of doc/models.rst, and flow runs are named by level and stage.

The findings, their fixes and the runs that cover them are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The two banks of a tile used one return channel. A gather to banks 4, 5, 0, 2, 6, 8, 10 and 12 lands one
       element of tile 2 a cycle late, so the latency depends on the banks (12 or 13). Only 256 of the 12,870
       conflict-free bank sets avoid a common channel, and a stream to banks 0 to 7 runs at 0.5 gathers per cycle.
     - high
     - One 32-bit return channel and one landing FIFO per bank. A cycle model of the fixed plan gave 0.99 gathers
       per cycle on the turbo stream and 0.81 on random gathers.
     - ``test=latency`` (spread 0 over every tile combination), ``test=peak`` (banks 0 to 7), ``test=workload``
   * - R2
     - A bus per tile puts about 2,430 wires through the spine just north of the south band, against 1,750
       vertical tracks on M5 and M7. Beside the keep-out 654 tracks remain for about 1,500 wires, and DMA read
       data had no path north.
     - high
     - Load/store and DMA request buses common to several tiles, 43 return wires per bank, north-south buses also
       on M7 over the inner 40 um of each tile column, and a path north for read data with a station. About 1,840
       wires against about 3,000 tracks.
     - the bus plan's count at every cross-section (below 70%), global-route overflow in the top placement run
   * - R3
     - With weights 15, 1, 1, a store and a DMA write reach a bank with a gather backlog together. After eight
       gather grants both pass-over counts read 8, only one can be granted, and the other is passed over a ninth
       time. Weights of 0 could stop the bank.
     - high
     - A queue whose count has reached 7 is granted first, the higher count wins between two, and a weight of 0
       counts as 1.
     - the arbiter's pass-over assertion, ``test=weights``
   * - R4
     - The 36-bit hash takes two APB writes, and the core could apply half a new hash. Any hash change moves stored
       words (a DMA write to word 16 is read back from another bank). An APB reset alone wrote reset values into
       the live configuration in mid-traffic.
     - high
     - Staging registers applied together by one commit after the core drains, memory contents undefined after a
       hash change, live configuration untouched by an APB reset alone, and reads of live values.
     - ``test=hash_commit``, ``test=apb_reset``
   * - R5
     - A 16-beat read from address 0 puts beats 0 and 8 in tile 0. If tile 0 is slow, beats arrive out of order,
       the in-order read buffer fills and beat 0 blocks the head of a landing FIFO that gathers also use. The
       block deadlocks. With ``axi_rready`` low the same FIFO stalls the vector core.
     - high
     - A read word is sent to a bank only with its read buffer entry reserved, and read data and write
       acknowledgements have a path north with a station. The message model includes DMA reads and an R stall.
     - ``test=backpressure``, ``test=random seed=1``, ``test=random seed=2``, the deadlock check of ``make model``
   * - R6
     - ``rst_n`` falls 0.3 ns into a cycle with ``vc_gather_valid`` high. The registered ready is still high at the
       next edge, so the core counts a transfer that the same edge clears. Requests in flight had no stated outcome.
     - medium
     - Each ready output is gated by its domain's reset synchronizer output, and a core reset drops every request
       in flight without a response.
     - ``test=core_reset``, ``test=apb_reset`` (reset in mid-traffic, a request on the reset's first edge, an access
       in the first cycle after release)
   * - R7
     - Beat 200 of a 256-beat burst carries a half-word strobe after 199 beats are written, and writing nothing would
       need a 4 KB buffer.
     - medium
     - That beat is not written, the others are, and B returns SLVERR. Errors known at address time write nothing.
     - ``test=axi``
   * - R8
     - The kit's SRAM models OR each write into the word. A DMA write of 0xF0 and a store of 0x0F load back as 0xFF,
       and a lane buffer entry reused by gather 33 returns the OR of two gathers. The register file's model also has
       the wrong ports.
     - medium
     - Own models of both macros with plain writes, named in both levels' sign-off configurations.
     - ``test=random seed=1``, ``test=random seed=2``, ``test=workload``, on RTL and on the netlists
   * - R9
     - The return credit loop is 6 cycles, so a landing FIFO of 4 entries caps a bank at 0.67 beats per cycle. The
       top holds about 9,500 flip-flops and cannot be 16,000 cells.
     - medium
     - Landing FIFO depth equal to the round trip (6), and the top re-estimated at about 24,000 cells with the south
       band sized from that.
     - ``test=peak``, ``test=workload``, the cell count of the top placement run
   * - R10
     - The lane buffer's read data appear a cycle after its read address is captured, and the response comes at
       cycle 13, not 12.
     - low
     - The latency count includes that cycle (13 planned, 3 spare; 14 with the lane write register of b4c92c0, 2 spare).
     - ``test=latency``
   * - R11
     - With ``scan_enable`` held at 1 in the flow's constraints, OpenSTA passes no edge through the clock gates and
       shift paths go unrepaired for hold. The reset synchronizers use flip-flops with an asynchronous reset, which
       have no scan twin.
     - low
     - The flow leaves ``scan_enable`` free and only the functional sign-off mode holds it. The reset synchronizers
       stay off the chains.
     - sign-off timing of the shift mode, the scan shift simulation through every chain
   * - R12
     - After an APB reset the staging hash is 0 while the live hash keeps its value. A commit meant only for the
       weights would apply both and silently change the hash.
     - high
     - COMMIT bits select the hash and the weights separately, and software writes every staging register of a
       group before committing it.
     - ``test=hash_commit``, ``test=apb_reset``
   * - R13
     - In shift-mode sign-off, case analysis of ``scan_enable`` = 1 reaches the clock gates' SE pins, and OpenSTA
       passes no clock edge through a gate whose enable is held at 1, so the flip-flops behind the gates are not
       timed.
     - medium
     - In shift mode no case value is set on ``scan_enable``, the scan flip-flops' SE pins or the clock gates'
       test enables, so ``scan_enable`` is timed into every SE pin at the shift period. The shift constraints of
       both levels stop with an error if a scan flip-flop has no rising clock edge.
     - sign-off timing of the shift mode; the constraints' own check, seen to fail on copies that hold
       ``scan_enable`` or one test enable at 1 (runs/shift_constraints.rst)
   * - R14
     - If a queue were eligible only when the return buffer had room for its own beats, a bank with one free beat
       would keep granting one-beat gather elements and pass over a two-beat load or DMA read more than eight times.
     - high
     - A queue is eligible when it is not empty, and any grant needs room for two beats.
     - the arbiter's pass-over assertion, ``test=weights``
   * - R15
     - The top's IR-drop analysis sees each tile as a single macro with no power figure. The tiles' current is
       missing from the top's drop.
     - medium
     - Each ``tcm_tile`` draws 16 mW for its SRAMs plus its measured full-rate logic power at its M5 pins in the
       top's IR analysis.
     - the top's sign-off ir check (pending until the top is routed)
   * - R16
     - An APB reset during a pending commit could clear or change the transfer word while the core domain loads
       it, so the core could apply a cleared or mixed hash.
     - high
     - The transfer register has no reset and is loaded only while both sides of the handshake are idle. The core
       captures it when it sees the request, and an interrupted commit is applied whole or cancelled.
     - ``test=apb_reset``
   * - R17
     - With each tile chain's head in the south band, the wire from ``scan_head[22]`` to ``u_tile_5``'s
       ``scan_in[2]`` ran 450 um beside the keep-out inside the tile port's 444 ps and missed setup by 233.2 ps in
       the functional mode (r12).
     - high
     - The head is placed beside its tile's ``scan_in`` pin as a station is (plan section 8.3), so the long wire
       runs from the port within the port's 667 ps.
     - r14's global route (setup +0.3 ps, TNS 0); on r14's route the long port wire into ``scan_head[26]`` read
       -107.1 ps before the ECO (runs/top_route.rst section 22)
   * - R18
     - Section 8.5 balances the tree to the south band only, but port registers stand at every height (the AXI
       slave in the north band, the core reset synchronizer half way up, the chain heads at the tiles). A trunk
       padded to match at SS shrinks its padding at FF by about 0.54, so the north band ends about 64 ps late at FF
       on an assumed wire model; r12 and r13 read port skew of 0.062 to 0.067 ns at FF.
     - high
     - Open. An unbranched trunk to the die centre, then branches of equal wire and buffer count to each band and
       row, each group of port registers named with its tap and the window required at SS, TT and FF.
     - not run
   * - R19
     - Section 8.5 gives the clock its share of the period without the remainder: 1,111 - 35 - 30 - 55 = 991 ps,
       against about 1.04 ns of logic on the landing FIFO head into the lane write register (r10).
     - high
     - Open. A data share per critical path class, and skew that does not hurt setup on the sorter, the grant, the
       lane arbiter and the retire loop.
     - not run
   * - R20
     - Gates at the leaves must drive their registers within the 60 ps clock slew at TT: an ICGx1 reaches it at
       about 6.7 fF (8 to 10 registers), an ICGx8DC at about 52 fF, so a 128-bit read buffer entry needs clones or
       a tree. The enable's setup at the gate has no line in the budget.
     - high
     - Open. A gate size per entry width with clones above about 70 registers, and a line for the gating check.
       Probe k3 cloned 714 gates to at most 12 registers each (runs/top_route.rst section 22.2).
     - probes k3 and k4 (clock tree stage only)
   * - R21
     - Section 8.5 has no hold budget. At FF, 8 ps of uncertainty and about 16 to 20 ps of derate leave flop-to-flop
       hops (stations, tile edges, scan inputs) with almost nothing, and an input whose register stands after the
       mean misses by that much: r12 and r13 read -55 to -69 ps at FF on the AXI inputs.
     - high
     - Open. A hold table at FF, input port registers at or before the mean, and area for hold buffers in the
       north band. The ECO repairs hold at both corners with an 8 ps margin meanwhile.
     - sign-off hold at FF (runs/top_route.rst section 22)
   * - R22
     - Each tile's ``clk`` pin is matched to the south band's mean, but a tile talks to the stations of its own row.
       The tile clock pins spread over 74.8 ps (r10) and 83.0 ps (r12).
     - medium
     - Open. Feed each tile from its row's tap and balance it against that row's stations at SS and FF.
     - flat timing across the tile edges
   * - R23
     - The 55 ps launch to capture skew is cited as the specification's, which bounds only each port register
       against the mean (so two may be 111 ps apart). The project's target script measures max - min of one corner's
       arrivals, twice as strict, and leaves out the scan and test ports.
     - medium
     - Open. The specification's window stated as about the mean at each corner, and the script aligned with it.
     - not run
   * - R24
     - The limit of 300 ps of non-common latency a side is not derived from the floorplan. Cross-die paths (sorter
       to the last row's station, return stations to the landing FIFOs) keep 400 to 550 ps apart after the branches
       part.
     - medium
     - Open. Separate limits for local paths (100 to 150 ps) and cross-die paths within their wire budget.
     - not run
   * - R25
     - A trunk up the spine must pass the keep-out, beside which the bus plan is already 66% full, and section 8.5
       does not mention ``apb_pclk``.
     - low
     - Open. Trunk tracks reserved in the bus plan at the keep-out, and a line on ``apb_pclk``.
     - not run
