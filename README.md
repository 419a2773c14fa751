# Bignayo-TCM

Bignayo-TCM is the banked data memory and gather engine of a baseband DSP's vector coprocessor, in ASAP7 at
900 MHz (SS, 0.63 V, 100 C). It holds 64 KB in sixteen banks of two `fakeram_256x64` each, serves 8-lane gathers
of 32-bit samples and aligned 256-bit loads and stores from the vector core, fills and drains over a 128-bit AXI4
slave, and takes its hash and arbiter weights over a 100 MHz APB port. The bank tile `tcm_tile` is hardened once
and placed eight times as four mirrored pairs beside a central spine. The top level `tcm_top` holds the address
generation, sorter, spine stations, landing FIFOs, eight `fakeregfile_32x46` lane buffers and the retire ring.

![routed top of run r16](runs/tcm_top_r16_floorplan.png)

The picture is the routed top of run r16 (4a542dc), drawn from its final database by `make top-floorplan-picture`.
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
| Clocks, uncertainty and port delays | clk 1.111 ns, APB and shift 10 ns, 35 ps setup and 8 ps hold uncertainty; core ports 400 ps, AXI4 600 ps, APB 4 ns | sign-off's sdc, constrained and exceptions checks pass | fcdfe53 | r10 (runs/top_route.rst section 19) | met |
| Top setup and hold, every mode and corner | no negative slack | setup -6.1 ps at SS in func (7 endpoints, -0.029 ns), met in shift; hold -49.2 / -51.2 / -52.5 ps at SS / TT / FF in both modes (23 / 164 / 322 endpoints), on AXI inputs into the north band's gated registers | 4a542dc | r16, whole `signoff run --record` (runs/top_route.rst section 25) | open |
| Tile setup and hold, every mode and corner | no negative slack | setup +0.101 ns, hold +0.000023 ns; shift times `scan_enable` into all 4,049 SE pins (+3.42 ns) | 4a009d5 | r15, whole `signoff run --record` (runs/top_route.rst section 23) | met |
| Flat timing across both levels | closes in every mode | func slow setup -32.4 ps, hold -24.3 ps; func fast hold -34.2 ps; shift slow setup +63.0 ps, hold -24.3 ps; tile-edge paths: setup +98.6 ps, hold +3.0 ps at fast | 4a542dc | r16 (`make flat-timing`, runs/top_route.rst section 25) | open |
| Port registers about their mean clock arrival | within 5% of the period (55.6 ps) | 0.058 ns at SS (4 of 2,162 over: the moved chain heads of row 3), within the window at TT and FF | 4a542dc | r16, whole `signoff run --record` (runs/top_route.rst section 25) | open |
| Clock slew | at most 60 ps | 106.6 ps at TT on 4 clock pins of moved chain heads (`scan_head[19]`) | 4a542dc | r16 | open |
| Slew, capacitance and fanout | sign-off's limits | no pin over its slew or capacitance limit at any corner | 4a542dc | r16 (sign-off's electrical check) | met |
| Modes and scan | functional and scan shift, full scan, clock gating | scan shift 41 of 41 (top, r16) and 5 of 5 (tile, r15) on the final netlists; 45,249 top and 4,049 tile scan flip-flops on a chain (the reset synchronizers, data synchronizers' first stages and four APB-side flops with an asynchronous clear stay off, doc/plan.rst section 8.3); shift sign-off times `scan_enable` into every SE pin | 4a542dc; 4a009d5 | r16 (`make check-scan-top`), r15 (`make check-scan-tile`) | met |
| Tile utilization | 54% | 54.0% at floorplan, 54.57% placed | 7bd2ae2; 3d4243a | `check-targets-tile`; p11 (runs/tile_route.rst) | met |
| Channels between tiles | at most 12 um | 10.80 um widest | 4a009d5 | r15e (`check-targets-top`) | met |
| Layers | tiles M1 to M5; top M1 to M7 with M6 and M7 over the tiles; M8 and M9 for power | routing layers in `make top-check` 7 of 7; no signal routing on M8 and M9 | 52539d4; 182bad3 | placement of section 16; r10 (runs/top_route.rst section 19) | met |
| SLVT share | at most 32% at each level | tile 5.3% (r12), top 9.1% (r15e) | 395e030; 4a009d5 | `check-targets-tile`, `check-targets-top` | met |
| Static IR drop | 3% per rail, shared as 1% tile and 2% top | tile 0.29%, top 1.65%, both levels 1.94% | 4a009d5 | r15, r15e (`check-targets-top` from sign-off's ir check) | met |
| Gather latency | at most 16 cycles, the same to every bank | 14 cycles, spread 0, on the RTL and on the routed netlists (zero delay) | 4a542dc | r16 (`make bench-gate`) | met |
| Sustained rate, turbo interleaver stream | at least 0.6 gathers per cycle | 0.955 on the RTL and on the routed netlists | 4a542dc | r16 (`make bench-gate`) | met |
| Peak rate | one gather per cycle | 1 in runs/signoff.csv; peak run on the routed netlists 1.000 | fcdfe53; 395e030 | r10; r12 (runs/bench_gate.rst section 5) | met |
| Request-queue depth | 32 planned, 16 to 48 accepted | 48 chosen; tile 10,791 / 13,093 / 15,626 cells synthesized at 16 / 32 / 48; model rate 0.958 at each depth | b4c92c0 (model) | runs/tile_place_depth32.rst, `python3 model/tcm_ref.py rates` | met |
| Tile cells | about 20,000 estimated (plan about 16,000), at most 32,000 | 15,582 synthesized | 4a009d5 | r15 (runs/signoff.csv) | met |
| Top cells | about 16,000 estimated (plan about 48,000), at most 96,000 | 48,291 synthesized; 71,511 on the final database (fill, decap and taps excluded) | 4a009d5 | r15e (runs/signoff.csv, `check-targets-top`) | within the limit |
| Tile I/O budgets | hold in every placed position and orientation | setup held at all eight positions (least 181.9 ps); the return channels miss hold by up to 2.3 ps in rows 0 and 1 (estimates, ideal clocks) | 5e4b2c3 | s2l (doc/tile_budgets.rst section 3) | open, estimate |
| Bus plan cross-sections | below 70% of the free tracks (plan) | every cross-section below 70% | 395e030 | r12 (`bus-plan`) | met |
| DRC and LVS | clean | tile pass; top drc 3 of 3, lvs 7 of 7, routing 6 of 6, detailed route with no violation | 4a009d5 | r15e (runs/top_route.rst section 23) | met |
| Gate-level bench | sign-off's gatesim | tile 22 of 22; top 22 of 22 on the synthesized and final netlists | 4a542dc | r15 (tile), r16 (top) | met |
| Coverage and mutants | lines and branches 90%; mutants 85% of all and 70% of control | top: lines 99.8%, branches 99.7%, mutants 29 of 30 and 18 of 20; tile: passes | 4a009d5 | r15e, r15 whole runs | met |
| Four-state control outputs after reset | none unknown | top 15 of 15 (r15e); tile 4 of 4 (r12) | 4a009d5; 395e030 | `check-xprop-top`, `check-xprop-tile` | met |
| Protocol models | no error | no error found | 3a1a738 | `make model` (doc/models.rst) | met |
| Sign-off | SIGNOFF PASS at every level | tile SIGNOFF PASS (28 passed, recorded); top SIGNOFF FAIL with 24 passed: slack, clocks (port skew at SS, clock slew at TT) and constrained open, exceptions open on its tool row, electrical failed only on the stale pending row that the run asked to remove (removed since); routing, drc, lvs, ir and crossings pass | 4a542dc | r16 (runs/top_route.rst section 25); no `make signoff` from a clean checkout of this flow | open |

## 2 Closed and open

The tile is signed off: its whole `signoff run --record` ends in SIGNOFF PASS (28 passed) on run r15's database,
run again in run r16's session (the tile's inputs are unchanged since 4a009d5). On the top, run r16 (4a542dc) closes routing, drc, lvs, static IR drop, slew, capacitance,
crossings, scan shift and the bench on the routed netlists; its whole `signoff run --record` ends in SIGNOFF FAIL with 24 passed (slack, clocks, constrained and exceptions open; electrical failed only on its stale pending row, removed since).

Run r16 is r15's layout (both levels laid out for the reset repairs and the shift constraints, runs/reset_repairs.rst,
runs/shift_constraints.rst) with two trim stages after the ECO route (flow/tcm_top/trim.tcl, trim_repair.tcl,
runs/top_route.rst section 25): the clock cells above late or early port registers and the cells on two long clock
nets are fed from nearby nets that bring their registers to the mean arrival at SS and FF, the chain heads of tile
rows 1 to 3 stand part of the way along their port wires, delay cells with spare hold slack on setup paths are plain
buffers, and only the changed nets are routed again. Against r14e, the last layout before the repairs, r16 is
better in setup (-6.1 against -31.0 ps), in shift setup (met), in hold at SS and TT, in port skew, slew and flat
setup, and worse in hold at FF (-52.5 against -51.6 ps, 322 endpoints against 19) and in flat hold (fast -34.2
against -30.9 ps, slow -24.3 against -22.0 ps).

These items of the top are open.

- Hold at every corner on the AXI inputs into the north band's gated registers (`u_axi_slave.skid_*`,
  `head_data`), worst -52.5 ps at FF (signoff/pending `tcm_top:slack`); the trim's hold repair stopped with
  RSZ-0064 there. Setup at SS misses by 6.1 ps on 7 endpoints.
- Port register skew 0.058 ns at SS (four moved chain heads of row 3) and clock slew 106.6 ps at TT on four moved heads' clock pins (`tcm_top:clocks`): the heads' new leaf nets reach them over up to 40 um.
- The shift mode's two `scan_enable` false paths: sign-off's constrained check takes them for crossings without a
  bound (`tcm_top:constrained:crossings/shift`), and its exceptions check reported on r15e that they match no path, which `make check-shift-exceptions` contradicts (`tcm_top:exceptions:paths`, a tool row).
- Flat timing: hold in both modes.
- The clock distribution designed from the floorplan (doc/plan.rst section 8.5, review rows R18 to R25) is not
  built; the trim mends the tree that the tree builder made.
- No `make signoff` from a clean checkout has been made of this flow. The last one is r12's of 395e030.

runs/top_route.rst section 26 lists what has not yet been tried on each item. The run-by-run history of both levels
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
| `make top-cts top-route top-final` | the top's clock tree, routing, final database and stream; by default the final stage takes the timing ECO on the routed database (`top-eco`, `top-eco-route`) and then the trim stages (`top-trim`, `top-trim-repair`: clock feeds of the port registers and long clock nets, chain heads part way up, repairs and a route of only the changed nets); `TOP_TRIM=0` or `TOP_ECO=0` stops earlier |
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
