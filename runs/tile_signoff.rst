===============================
Run record: tile sign-off, first
===============================

1 Run
=====

``signoff run signoff/tcm_tile.toml -j 8`` was run in full on the database of run f1 (runs/tile_route.rst) with the
configuration of commit 7968fb0. It ended in SIGNOFF FAIL.

2 Result
========

The checks that decided the verdict are listed below with the tool's own figures.

============  ======  ====================================================================================
Check         Result  Figures and lines from the report
============  ======  ====================================================================================
slack         pass    setup +0.132 ns (func, SS), hold +0.004 ns (func, FF); shift setup +3.420 ns
clocks        pass    latency 0.292 ns (SS), skew 0.026 ns
ir            pass    0.323% (2.26 mV) at 28.7 mW, of which 26.2 mW in the four SRAMs
drc           pass    0 violations, 12,985 markers of the kinds that stock blocks also show
lvs, equiv    pass
coverage      fail    "branches: 81.373 % (at least 90), 83 of 102 covered"; lines 96.8%
mutants       fail    "all: 63.333 % (at least 85), 19 of 30 caught"; "control: 65 % (at least 70), 13 of 20"
gatesim       fail    "fails from seed2, seed3: %Error: tcm_retire.sv:122: Assertion failed"
record        error   "runs/signoff.csv has no row for tcm_tile"
============  ======  ====================================================================================

3 Causes and fixes
==================

The gate-level failure came from the bench, not the netlist. The bench held both resets low from time zero, so
the reset synchronizers' asynchronous clear saw no edge, and at the first clock edge the random start state had
the core out of reset. The retire unit's assertion on its slot count then fired at 1 ns. Commit fb055be starts both
resets high and drops them 0.05 ns in, before the first clock edge. A rerun of the gatesim check alone at commit
c9382cc passed the workload run on the synthesized and the final netlist from every start.

Coverage and mutants failed because designs/tcm_tile.json listed only the workload run for the tile, which sends no
load/store, DMA or weight change through it. Commit 6c59e14 lists the same eleven runs as the top's. A rerun of
both checks then read 100% of lines (190 of 190) and branches (102 of 102), and 29 of 30 mutants with 20 of 20 in
control logic.

The record needs a whole run with ``--record``, which was not made in this session.

5 Latest whole run
==================

A whole run at commit ba43f15, on the same database, ended in SIGNOFF OPEN with 27 checks passed and the record as
the only open item: coverage 100% of lines and branches, mutants 29 of 30 and 20 of 20, gatesim 22 of 22. Hold at
the fast corner is +3.9 ps on two scan hops, less than the 4 to 6 ps that flat timing at the top may lose, so flat
timing must confirm it.

6 Recorded run
==============

A whole run with ``--record`` at commit b55aa15 wrote the 39 main figures to runs/signoff.csv (commit 1adced4). It
failed only the record check, because the pending row ``tcm_tile:record`` no longer had anything failing under it,
and the row was removed. The next whole run, at commit 1adced4 on the same database, ended as follows.

.. code-block:: text

   PASS  record       41 of 41 items passed, 0 s
   SIGNOFF PASS tcm_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The tile is signed off on this database: setup +0.132 ns and hold +0.004 ns (slowest and fastest corners), 28.7 mW,
IR drop 0.323%, 15,626 cells synthesized. Hold at +3.9 ps is still to be confirmed by flat timing at the top.
