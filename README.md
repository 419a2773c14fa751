# Bignayo-TCM

Bignayo-TCM is the banked data memory and gather engine of a baseband DSP's vector coprocessor, in ASAP7 at
900 MHz (SS, 0.63 V, 100 C). It holds 64 KB in sixteen banks of two `fakeram_256x64` each, serves 8-lane gathers
of 32-bit samples and aligned 256-bit loads and stores from the vector core, fills and drains over a 128-bit AXI4
slave, and takes its hash and arbiter weights over a 100 MHz APB port. The bank tile `tcm_tile` is hardened once
and placed eight times as four mirrored pairs beside a central spine. The top level `tcm_top` holds the address
generation, sorter, spine stations, landing FIFOs, eight `fakeregfile_32x46` lane buffers and the retire ring.

![routed top of run r17b](runs/tcm_top_r17b_floorplan.png)

The picture is the routed top of run r17b (c964333), drawn from its final database by `make top-floorplan-picture`.
The tiles are hardened macros at this level, so only their outlines are drawn. The PNG is a generated file and is
committed with its generator (runs/index.rst section 3).

The specification is doc/plan.rst, the port and register behaviour doc/interface.rst, the review table
doc/design_review.rst, the protocol models doc/models.rst and the integration notes doc/integration.rst.

## 1 Targets and results

The design is **not signed off**. The table below sets each target of the specification against its latest
measured figure. The run named in a row is described in the record given with it, and the runs table
(runs/index.rst) gives its stage and commit. A newer run replaces a row's figure, commit, run and state.

| Target | Specification | Measured | Commit | Run | State |
|---|---|---|---|---|---|
| Top outline | about three times as tall as wide, die area at most 150,000 um² | 231.23 x 641.25 um at floorplan; 148,275 um² in runs/signoff.csv | 4a009d5 | r15e | met |
| Tile outline | die area at most 10,400 um² | 10,345.3 um² in runs/signoff.csv (doc/plan.rst section 7.1) | 4a009d5 | r15 | met |
| Pin sides | core ports south, AXI4 north, APB west near the south-west corner | `make top-check` 7 of 7 (tile orientations, channels, keep-out, pin sides, regions, routing layers, scan chains) | 52539d4 | placement with r8's tiles (runs/top_route.rst section 16) | met |
| Keep-out | 30 um square on the spine, one third up, no placement and no M1 to M7 | 30 um square, 0.087 um north of the die's third; its placement and M1 to M7 blockage in `make top-check` | 395e030; 52539d4 | r12 (runs/top_route.rst section 20); placement of section 16 | met |
| Clocks, uncertainty and port delays | clk 1.111 ns, APB and shift 10 ns, 35 ps setup and 8 ps hold uncertainty; core ports 400 ps, AXI4 600 ps, APB 4 ns | sign-off's sdc check passes; its constrained and exceptions checks are open on the shift mode's two `scan_enable` false paths (section 2) | c964333 | r17b, whole `signoff run --record` (runs/top_route.rst section 27) | met; two shift items open |
| Top setup and hold, every mode and corner | no negative slack | setup -7.8 ps at SS in func (7 endpoints, -0.029 ns: AXI read inputs into the read-side registers and one retire path), +62.8 ps in shift; hold met at SS, -4.6 ps at TT (1 endpoint) and -9.2 ps at FF (10 endpoints) in both modes, on AXI inputs into `u_axi_slave` | c964333 | r17b, whole `signoff run --record` (runs/top_route.rst section 27) | open |
| Tile setup and hold, every mode and corner | no negative slack | setup +0.101 ns, hold +0.000023 ns; shift times `scan_enable` into all 4,049 SE pins (+3.42 ns) | 4a009d5 | r15, whole `signoff run --record` (runs/top_route.rst section 23) | met |
| Flat timing across both levels | closes in every mode | func slow setup -33.9 ps, hold +14.8 ps; func and shift fast hold -3.5 ps (a chain path inside `u_tile_5`); shift slow setup +62.8 ps, hold +14.8 ps; tile-edge paths: setup +98.6 ps, hold +3.0 ps at fast | c964333 | r17b (`make flat-timing`, runs/top_route.rst section 27) | open |
| Port registers about their mean clock arrival | within 5% of the period (55.6 ps) | 0.054 / 0.044 / 0.044 ns at SS / TT / FF, 0 of 2,162 over (sign-off's clocks check); the own check `check-targets-top` reads 120.4 ps as the spread of arrivals at one corner and fails | c964333 | r17b, whole `signoff run --record` (runs/top_route.rst section 27) | met |
| Clock slew | at most 60 ps | 56.4 ps worst at TT, no clock pin over | c964333 | r17b (sign-off's clocks check) | met |
| Slew, capacitance and fanout | sign-off's limits | no pin over its slew or capacitance limit at any corner | c964333 | r17b (sign-off's electrical check) | met |
| Modes and scan | functional and scan shift, full scan, clock gating | scan shift 41 of 41 (top, r17b) and 5 of 5 (tile, r15) on the final netlists; 45,249 top and 4,049 tile scan flip-flops on a chain (the reset synchronizers, data synchronizers' first stages and four APB-side flops with an asynchronous clear stay off, doc/plan.rst section 8.3); shift sign-off times `scan_enable` into every SE pin | c964333; 4a009d5 | r17b (`make check-scan-top`), r15 (`make check-scan-tile`) | met |
| Tile utilization | 54% | 54.0% at floorplan, 54.57% placed | 7bd2ae2; 3d4243a | `check-targets-tile`; p11 (runs/tile_route.rst) | met |
| Channels between tiles | at most 12 um | 10.80 um widest | c964333 | r17b (`check-targets-top`) | met |
| Layers | tiles M1 to M5; top M1 to M7 with M6 and M7 over the tiles; M8 and M9 for power | routing layers in `make top-check` 7 of 7; no signal routing on M8 and M9 | 52539d4; 182bad3 | placement of section 16; r10 (runs/top_route.rst section 19) | met |
| SLVT share | at most 32% at each level | tile 5.3% (r12), top 9.3% (r17b) | 395e030; c964333 | `check-targets-tile`, `check-targets-top` | met |
| Static IR drop | 3% per rail, shared as 1% tile and 2% top | tile 0.29%, top 1.65%, both levels 1.94% | c964333 | tile_s7 and r17b's whole runs (`check-targets-top` with `TARGETS_SIGNOFF` on their folders, from sign-off's ir check) | met |
| Gather latency | at most 16 cycles, the same to every bank | 14 cycles, spread 0, on the RTL and on the routed netlists (zero delay) | c964333 | r17b (`make bench-gate`) | met |
| Sustained rate, turbo interleaver stream | at least 0.6 gathers per cycle | 0.955 on the RTL and on the routed netlists | c964333 | r17b (`make bench-gate`) | met |
| Peak rate | one gather per cycle | 1 in runs/signoff.csv; peak run on the routed netlists 1.000 | fcdfe53; 395e030 | r10; r12 (runs/bench_gate.rst section 5) | met |
| Request-queue depth | 32 planned, 16 to 48 accepted | 48 chosen; tile 10,791 / 13,093 / 15,626 cells synthesized at 16 / 32 / 48; model rate 0.958 at each depth | b4c92c0 (model) | runs/tile_place_depth32.rst, `python3 model/tcm_ref.py rates` | met |
| Tile cells | about 20,000 estimated (plan about 16,000), at most 32,000 | 15,582 synthesized | 4a009d5 | r15 (runs/signoff.csv) | met |
| Top cells | about 16,000 estimated (plan about 48,000), at most 96,000 | 48,291 synthesized; 72,356 on the final database (fill, decap and taps excluded) | c964333 | r17b (runs/signoff.csv, `check-targets-top`) | within the limit |
| Tile I/O budgets | hold in every placed position and orientation | setup held at all eight positions (least 181.9 ps); the return channels miss hold by up to 2.3 ps in rows 0 and 1 (estimates, ideal clocks) | 5e4b2c3 | s2l (doc/tile_budgets.rst section 3) | open, estimate |
| Bus plan cross-sections | below 70% of the free tracks (plan) | every cross-section below 70% | 395e030 | r12 (`bus-plan`) | met |
| DRC and LVS | clean | tile pass; top drc 3 of 3, lvs 7 of 7, routing 6 of 6, detailed route with no violation | c964333 | tile_s7, r17b (runs/top_route.rst section 27) | met |
| Gate-level bench | sign-off's gatesim | tile 22 of 22; top 22 of 22 on the synthesized and final netlists | c964333 | tile_s7 (tile), r17b (top) | met |
| Coverage and mutants | lines and branches 90%; mutants 85% of all and 70% of control | top: lines 99.8%, branches 99.7%, mutants 29 of 30 and 18 of 20; tile: passes | c964333 | r17b, tile_s7 whole runs | met |
| Four-state control outputs after reset | none unknown | top 15 of 15 (r17b's session); tile 4 of 4 (r12) | c964333; 395e030 | `check-xprop-top`, `check-xprop-tile` | met |
| Protocol models | no error | no error found | 3a1a738 | `make model` (doc/models.rst) | met |
| Sign-off | SIGNOFF PASS at every level | tile SIGNOFF PASS (28 passed, recorded, tile_s7); top SIGNOFF FAIL with 25 passed: slack and constrained open, exceptions open on its tool row, clocks failed only on the pending row that the run asked to remove (removed since, 11f0b45); routing, drc, lvs, ir, electrical and crossings pass | c964333 | r17b (runs/top_route.rst section 27); a clean build of this flow (r18: 7831097, trim repair again with 3307a60; section 29) gives another layout, whose trim repair route did not converge and whose top sign-off has not been run; the tile signs off on r18 (SIGNOFF PASS, 29 passed, 7831097) | open |

## 2 Closed and open

The tile is signed off: its whole `signoff run --record` ends in SIGNOFF PASS (28 passed) on run r15's database,
run again in run r17b's session (the tile's inputs are unchanged since 4a009d5). On the top, run r17b (c964333;
3e81843, which changed only comments, gives the same final netlist and DEF, runs/top_route.rst section 27) closes routing, drc, lvs, static IR drop, slew, capacitance, port skew, clock slew, crossings, scan shift and the
bench on the routed netlists; its whole `signoff run --record` ends in SIGNOFF FAIL with 25 passed (slack,
constrained and exceptions open; clocks failed only on its pending row, removed since).

Run r17b is r15's layout (both levels laid out for the reset repairs and the shift constraints, runs/reset_repairs.rst,
runs/shift_constraints.rst) with the trim stages after the ECO route (flow/tcm_top/trim.tcl, trim_repair.tcl,
runs/top_route.rst section 25) and a hold stage after them (flow/tcm_top/hold_fix.tcl, section 27). The trim feeds
the clock cells above late or early port registers from nearby nets, stands the chain heads of tile rows 1 to 3 part
of the way along their port wires, and routes only the changed nets. The hold stage gives the far chain heads a clock
driver of their own at their place, puts delay cells in front of each endpoint whose hold misses, sized on the
routed parasitics in sign-off's view of the port budgets while setup keeps its margin, and routes only the changed
nets. Against r14e, the last layout before the reset repairs, r17b is better in every figure: setup -7.8 against
-31.0 ps (7 endpoints against 13), hold at SS / TT / FF met / -4.6 / -9.2 against -54.8 / -54.5 / -51.6 ps, port
skew within the window at every corner, no slew miss, and flat timing (slow setup -33.9 against -70.0 ps, fast hold
-3.5 against -30.9 ps). Against r16, the layout before the hold stage, setup is 1.7 ps worse (-7.8 against -6.1 ps,
7 endpoints each) and flat slow setup 1.5 ps worse (-33.9 against -32.4 ps), both on an AXI read input whose wire
also feeds a repaired neighbour.

These items of the top are open.

- Hold at FF on ten AXI inputs into `u_axi_slave` (worst -9.2 ps, `skid_words[1]`) and at TT on one (-4.6 ps,
  `read_error`), and setup at SS on 7 endpoints, worst -7.8 ps (`read_wrap`), both in signoff/pending
  `tcm_top:slack`. The clock branch of `u_skid_gate` and `u_head_gate` (131 ps of slew at the gates' clock pins at
  TT) is as the tree left it.
- The shift mode's two `scan_enable` false paths: sign-off's constrained check takes them for crossings without a
  bound (`tcm_top:constrained:crossings/shift`), and its exceptions check reports that they match no path, which
  `make check-shift-exceptions` contradicts (`tcm_top:exceptions:paths`, a tool row).
- Flat timing: setup at slow and hold at fast (a chain path inside the tile, -3.5 ps).
- The flow times port paths against the reference register that the SDC's `at_mean_arrival` picks with both corners
  loaded, 16.4 ps (SS) and 10.4 ps (FF) before each corner's mean; only the hold stage corrects for it.
- The project's own `check-targets-top` fails its two clock items (spread of the port registers' arrivals at one
  corner 120.4 ps, of the tile copies' clock pins 92.4 ps), which measure the spread, not sign-off's distance from
  the mean.
- The clock distribution designed from the floorplan (doc/plan.rst section 8.5, review rows R18 to R25) is not
  built; the trim and hold stages mend the tree that the tree builder made.
- `make signoff` from a clean checkout has not run to its end on this flow. Run r18 (runs/top_route.rst section
  29) laid out both levels from an empty build folder at 7831097. The tile repeats r15's and signs off (SIGNOFF
  PASS, 29 passed). The top's trim repair stage stopped in its detailed route with DRT-1231 (section 29.2); with
  3307a60 it routes every net along its guides, and that route no longer converged: 164 violations after its
  seventeenth iteration, 992 after its eighteenth, 2 h 35 min in, when it was stopped (section 29.4; at its tenth
  and fifteenth iterations every violation lay in two windows near the keep-out). So the top's hold and final stages, its sign-off, flat timing and the own scripts
  have not run on r18, and the top's figures in the table above are r17b's, not a clean build's.
- The top's layout did not repeat from one build to the next, even on one machine (section 29.5): the global stage's
  buffer removal, placement's optimize_mirroring and the clock balance's prune chose in an order that changes from
  run to run. 8fe9cf9 and 329d1dd make the global, placement and clock tree stages repeat (each shown by two runs
  giving the same database); placement no longer mirrors cells, which leaves 0.8% more wire after legalization.
  The later stages (global route, route, ECO, trim, trim repair, hold, final) have not been run twice, and
  trim.tcl's two changes of 329d1dd have not run. Until the whole flow repeats, a clean build
  cannot be expected to give the figures of runs/signoff.csv, and the top's record check may fail on a clean build.
  The top has not been laid out to its end with these changes.

runs/top_route.rst section 28 lists what has not yet been tried on each item. The run-by-run history of both levels
is in runs/history.rst. flow/tcm_top/trim_route.tcl, a detailed route of the trim in a session of its own, ran at
9bd9539 and stopped with a segmentation fault; it was removed at 4a542dc.

## 3 Tools

The project needs the machine's `signoff` command, which is the project's sign-off (only SIGNOFF PASS counts as
signed off), OpenROAD and OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, Python 3 and, for `make model` only, rumur (Debian package).

## 4 Commands

The make targets are listed below.

| Command | What it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs every run of tb/runs.txt (14 runs) |
| `make model` | runs both Murphi models (outside CI) |
| `make tile-place`, `make top-place` | synthesis, floorplan, power grid and placement of a level |
| `make top-cts top-route top-final` | the top's clock tree, routing, final database and stream; by default the final stage takes the timing ECO on the routed database (`top-eco`, `top-eco-route`), the trim stages (`top-trim`, `top-trim-repair`: clock feeds of the port registers and long clock nets, chain heads part way up, repairs and a route of only the changed nets) and the hold stage (`top-hold`: clock drivers for the far chain heads, delay cells for hold in sign-off's view, a route of only the changed nets); `TOP_HOLD=0`, `TOP_TRIM=0` or `TOP_ECO=0` stops earlier |
| `make tile-cts tile-route tile-final tile-views` | the tile's later stages and its views for the top |
| `make signoff` | both levels to GDS, `signoff run` on each, then the project's own scripts (scripts/signoff.sh) |
| `make signoff-lanes` | the top's checks as parallel `signoff run --only` lanes, each in a folder of its own (scripts/signoff_lanes.sh); a lane with a failed or open check counts as failed, and only a whole run gives the verdict |
| `make bus-plan` | spine cross-sections from the top's global route |
| `make top-pdn-drc` | sign-off's drc check on the top's power grid stage alone, streamed as the final stage is, in a checkout of its own (its gds/cells item fails by construction) |
| `make top-ir-probe` | the static drop of the top's power grid stage with only the tiles and lane buffers drawing (scripts/ir_probe.tcl), to compare grids before a whole build; sign-off's ir check judges the final database |
| `make handoff` | the hand-off views of both levels in build/handoff/ with a manifest, each view read back by KLayout, OpenROAD or OpenSTA (doc/integration.rst section 7); with `HANDOFF_LAYOUT=0` the final databases in build/ are taken as they stand |
| `make tile-budgets` | the tile's port budgets at every position in the top (doc/tile_budgets.rst) |
| `make check-targets-tile`, `make check-targets-top` | the project's own target checks |
| `make check-scan-tile`, `make check-xprop-top` | scan shift simulation and the four-state reset check |
| `make check-shift-exceptions` | whether the shift mode's two `scan_enable` false paths remove paths, on a sign-off run's netlist (`SHIFT_SIGNOFF_TOP`, default build/signoff/tcm_top) |
| `make flat-timing` | both levels' netlists flat in OpenSTA, from sign-off's folders (`FLAT_SIGNOFF_TCM_TOP`, `FLAT_SIGNOFF_TCM_TILE`) |
| `make bench-gate` | the bench's workload and latency runs on the routed top and tile netlists, beside the same runs on the RTL (scripts/bench_gate.py) |
| `make top-floorplan-picture` | the top's cells by unit, macros, keep-out and pins as a PNG; `TOP_FLOORPLAN_DB` (default build/tcm_top/7_final.odb) and `TOP_FLOORPLAN_PNG` choose the database and the picture |
| `make top-picture`, `make top-zoom` | the whole die and a window of the routed top at full detail |
| `make ci` | the landing checks (`.ci/run` calls it) |

CI runs `.ci/run`, which checks that the tools are installed and calls `make ci`. The test command is `make ci`:
`signoff run --only lock,design,bench,coverage,mutants` on the top, `signoff run --only lock,design,bench` on the
tile (tested where it stands in the top's bench), `make bench` (every run of tb/runs.txt, three of them beyond sign-off's
twelve-run bench list), the tile's flow through placement with its placed-database gate
and floorplan check, the top's synthesis, and `signoff run --early` on both levels. The tile has no bench of its
own. It is tested where it stands, because its function (queues, arbiter, return channel) is only meaningful with
the sorter and return path around it, and every one of its eight copies is exercised by the top's runs.

`build/` is written by every target and may be a link to a cache folder. Stages are redone when the content of
their inputs changes.
