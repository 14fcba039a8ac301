# Noosa-AGG

Noosa-AGG is the sparse neighbor aggregation engine of one GNN tile. For each
destination row of a CSR graph it gathers the 16-feature BF16 slices of the row's
neighbors from a four-bank feature cache, multiplies each by the edge's BF16 weight
with one rounding into FP32, and reduces them by sum, max or mean. It reads its
inputs and writes its results over a 256-bit AXI4 manager port, and is set up over
AHB-Lite. It is built in ASAP7 for 850 MHz as a top level, `agg_tile`, with the spine
logic flat and four copies of the hardened partition `agg_part`, with 17 SRAM macros,
memory BIST and 20 scan chains.

![Routed tile](runs/agg_tile_layout.png)

The picture is the routed tile of run `agg_tile_route_11` (the present RTL) drawn from
its GDS without wells, implants and M3 up (`make runs/agg_tile_layout.png`): the four
partitions along the north with their macros (white), and the spine's cells along the
south.

**The design is not signed off.** On main, the partition that the flow builds (run
`agg_part_route_10`, `runs/agg_part_route_10.rst`, flow of commit 49d310d) reads
SIGNOFF PASS with 29 checks passed (sign-off 1.6d on commit f5ffb40), and
`check_floorplan`, `check_clocks`, `scan_shift` and `bist_paths` pass on it. No tile
has been laid out on it: run `agg_tile_route_13` (`runs/agg_tile_route_13.rst`, flow of
commit 7379417), with the partition branch of the tile's tree routed again on M6 and M7
after the first global route, has passed that step; its global route's repairs were
stopped by the end of a session, and its detailed route and sign-off have not run. The partition rebuilt from its global route
under commit 2d0ed04 gave the same figures and views, and its whole sign-off run read
SIGNOFF PASS again. The tile's last complete
layout, run `agg_tile_route_11`, holds the earlier partition of run
`agg_part_route_9`: it is not signed off and misses the tile's insertion bound, and
the hand-off files are built from those two layouts. The last release, 1.2
(`runs/release_1_2.rst`, commit 7b05f10), is of an earlier RTL. The table gives each
figure with its run, and the lists below say what is closed and what is open.

## Targets and results

The partition's rows come from run `agg_part_route_10` and the tile's from run
`agg_tile_route_11`, where they have measured them; other sources are named.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (after the recorded wire length was renewed for the far-load buffers, 300,261 to 307,280 um) | run `agg_part_route_10`, sign-off 1.6d on commit f5ffb40 |
| Tile sign-off | SIGNOFF PASS | Not signed off. The whole run on the fixed layout passed 29 checks, among them slack, electrical, clocks, rtl, equiv, routing, drc, lvs and ir, and failed record on a core area that the routing fix had reset; on the mended database only placement and record have run (both pass) | run `agg_tile_route_11` |
| Core clock, partition | 850 MHz (1.176 ns) at SS, hold at FF | setup +96.2 ps at SS, hold +11.1 ps at FF, every mode | run `agg_part_route_10` |
| Core clock, tile | 850 MHz at SS, hold at FF | setup +5.3 ps at SS, hold +9.2 ps at FF, every mode | run `agg_tile_route_11` |
| Throughput, hit-only workload | at least 14 MAC a cycle (peak 16) | 14.11, and 14.21 to 14.28 over seeds 2 to 6 | bench run `workload` (sign-off 1.6d, commit febd2e6; 14.11 again in run `agg_part_route_10`) |
| Memory BIST, 17 macros | under 50,000 cycles | 41,429 | bench run `bist` |
| Bench, bit exact against the reference model | every run passes | every item passes (13 at the partition with its own testbench, 14 at the tile); every gate-level run on both final netlists | runs `agg_part_route_7`, `agg_tile_route_7`, `agg_part_bench_1` |
| Coverage from RTL freeze | 90% of lines and branches, in CI | partition 99.77% / 99.70%, tile 99.86% / 99.63% | runs `agg_part_bench_1`, `agg_tile_throughput` |
| Four-state check after reset | no control output unknown | passes (`scripts/xcheck.sh`, 317 samples) | present RTL |
| Partition size | at most 44,000 cells | 39,725 synthesized | run `agg_part_route_10` |
| Spine size | at most 64,000 cells | 68,045 synthesized by sign-off's count, over the target; sign-off's `size` check (at most 1.5 times) passes | run `agg_tile_route_11` |
| Outline, frozen at RTL freeze | partition 18,760 um2, tile 124,300 um2 | partition 136.7 x 137.2 um (18,754 um2), tile 587.1 x 211.7 um (124,275 um2) (`scripts/check_floorplan`) | runs `agg_part_route_10`, `agg_tile_route_11` |
| Channels between partitions | at most 12 um | 10 um | `scripts/check_floorplan` |
| SLVT share | at most 32% | partition 12.1%, tile 9.9% (`scripts/check_floorplan`) | runs `agg_part_route_10`, `agg_tile_route_11` |
| Partition clock tree | spread at most 100 ps, insertion at most 450 ps at SS | 226.8 / 266.6 / 293.9 ps (min / mean / max), spread 67.1 ps, slew 22.4 ps at TT (`scripts/check_clocks`, passed) | run `agg_part_route_10` |
| Tile clock tree | spread at most 100 ps, insertion at most 540 ps at SS, balanced to the partitions' registers | spine registers 432.2 / 474.2 / 517.3 ps (min / mean / max) at SS, spread 85.1 ps; partitions' registers +29.5 to +44.5 ps from the spine's mean; clock slew 39.9 ps at TT. **Missed**: the partitions' latest registers at 542.1 to 557.1 ps of insertion (`scripts/check_clocks` fails 4 items) | run `agg_tile_route_11` (on run `agg_part_route_9`'s partition) |
| Scan chains | 4 per partition and 4 in the spine, within 10% | 20 chains of 2,764 and 2,765 flops (0.0% apart), each shifted through, none shifting with `test_mode` low (`scripts/check_floorplan`, `scripts/scan_shift`) | run `agg_tile_route_11` |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.27% (VDD), 0.27% (VSS); tile 1.34% (VDD), 1.89% (VSS) (sign-off's `ir`) | runs `agg_part_route_10`, `agg_tile_route_11` |
| Power on the workload, TT | estimate | partition 32.0 mW, tile 171.5 mW with four partitions of run `agg_part_route_9` | runs `agg_part_route_10`, `agg_tile_route_11` |
| DRC, LVS | clean | partition: lvs, drc and routing pass; tile: lvs, drc (260 windows, no violation) and routing pass on the fixed route | runs `agg_part_route_10`, `agg_tile_route_11` |
| Flat timing, both levels, three modes | met in every mode | setup +5.3 ps at SS (func and bist, at `u_writeback/send_data[17]`), hold +9.2 ps at FF (func and bist), shift +277.5 / +10.0 ps; FLAT TIMING PASS | run `agg_tile_route_11` (with run `agg_part_route_9`'s partition) |
| Memory read data to capture flop only | every read-data bit of the 17 macros | passes on both levels' final netlists (`scripts/bist_paths`) | run `agg_tile_route_11` |
| CI time | about 20 minutes | 27 min 13 s for commit f5ffb40 (CI's own run), over the target; 31 min on 6 cores in a clean clone of 49d310d with an empty HOME | `.ci/run` |

Figures that rest on the SRAM macros' typical-only Liberty, or on the partition's
timing views, are estimates.

## What is closed and what is open

Closed:
- The specification, interface and integration notes (`doc/`), and the design review
  table with a test or run for each finding (rows T5 to T13 for the throughput change
  and its dispatch rule).
- The RTL of both levels and the Murphi models of the gather protocol (`make model`,
  outside CI).
- The self-checking testbench, the partition's own testbench and the bit-exact
  reference model. Every run passes, on the RTL and on both final netlists.
- Coverage and mutants at both levels.
- Throughput: 14.11 multiply-accumulates a cycle against 14 on the present RTL, and
  14.21 to 14.28 over seeds 2 to 6 (bench run `workload`; 14.26 and 14.22 to 14.35
  before the gather queue's change, run `agg_tile_throughput`).
- The partition of the present flow, signed off in the frozen outline (run
  `agg_part_route_10`), with `check_floorplan`, `check_clocks`, `scan_shift` and
  `bist_paths` passing on it.
- The tile's tree is balanced on the routed wires by threshold-voltage swaps of its
  own cells in the ECO (`flow/agg_tile/clock_balance.tcl`), and the detailed route
  ends clean with the trunk rule at double spacing and the layers' own width (run
  `agg_tile_route_11`).
- On run `agg_tile_route_11` with run `agg_part_route_9`'s partition: flat timing of
  both levels in every mode (`scripts/flat_timing`), `check_floorplan`, `scan_shift`,
  `bist_paths` and `xcheck.sh`, and `make handoff` (GDS, LEF, Liberty at three
  corners, netlists, SPEF and the SDC of each mode for both levels, with the
  partition budget and the pin-order files). Every input of the tile's and the
  partition's views, the scan pins included, has its setup and hold arcs
  (`runs/agg_tile_route_11.rst`, Views).
- The gather queue's fetch and retry choices and `scan_en`'s gating by
  `test_mode`, with bench runs `evictions` and `scan_en` that fail on the RTL
  before them and pass on the present RTL, and the scan shift simulation's
  stretch with `test_mode` low (`runs/agg_part_route_9.rst` for the partition).
- Timing views with the scan pins' setup and hold arcs taken from a model in
  shift (`scripts/merge_views`, `scripts/view_arcs`, which fails the flow's own
  model of the tile), and the partition's port budget checked against its
  generator in CI (`make budget-check`).
- Each of the own checks has been seen to fail on a planted bad input
  (`runs/own_checks_bad_inputs.rst` and the records that added them).

Open:
- The tile on the present partition and flow: its layout, sign-off, own checks,
  flat timing and hand-off files. Until then the hand-off files are those of run
  `agg_tile_route_11` with run `agg_part_route_9`'s partition.
- The tile's insertion bound (`scripts/check_clocks`, pending row
  `check_clocks:agg_tile:insertion`): on run `agg_tile_route_11` the partitions'
  latest registers are clocked 542.1 to 557.1 ps after the port at SS against
  540 ps, since the partition branch is routed on M4 with jogs to M2 at the M5
  straps' via stacks. The mend: the branch's nets alone are routed again on M6 and
  M7 after the tile's first global route, ahead of its repairs
  (`flow/agg_tile/branch.tcl`). In run `agg_tile_route_13` it put the partitions'
  clock pins at 199.9 to 201.2 ps at SS on the global route's estimate, against 260.4
  to 286.5 ps on the first route; the detailed route and `check_clocks` have not run
  on it, so the pending row stands. Routing every upper clock net from M5 had
  overflowed M6 in the spine (1,687 overflows against 25, run `agg_tile_route_12`).
- The tile's first sign-off run in run `agg_tile_route_11` failed rtl (792 registers
  unmatched) on the netlist that the next run passed with 7 items of 7; the cause
  is not found.
- `make signoff` from a clean checkout has not been shown to pass at both levels.
  At the Makefile's 8 threads the partition takes about 2 h 50 min to its views
  (run `agg_part_route_10`), and the tile's global route took about 4 h and its
  detailed route 4 h 49 min on 14 and 15 threads (run `agg_tile_route_11`), so the
  make spans more than one eight-hour session. Two ways to shorten it were measured
  and not taken: partition views from the global route, which came 29 to 45 ps off
  the final views on the kit's wire values and up to 12 ps off on a fitted model
  (run `agg_part_early_views_1`), and larger M2 and M3 global-route adjustments,
  which overflowed (run `agg_tile_grt_3`); buffering every hold endpoint on its own
  pin at the global route took as long as the hold repair (run `agg_tile_grt_4`).

Weaknesses found and not yet fixed:
- The far-load split is written twice: `flow/far_loads.tcl` for the partition's
  own mode at 130 ps, and `flow/agg_tile/hold.tcl` for the tile's modes at
  180 ps. The partition's threshold rests on one net of one layout (a factor of
  2.3 from the global route's estimate to sign-off at FF).
- The global router has no layer range for a single net: its clock layers apply to
  every clock net that drives only tree cells (run `agg_tile_route_12`). The
  partition branch is raised by incremental routes with the clock layers from M6,
  which route only nets whose pins changed (one load of each is disconnected and
  connected again), and which kept those layers only in a session that read the
  first route from the database; in the first route's own session they took M2 to
  M7, for a cause not found (run `agg_tile_route_13`).
- Nothing checks the branch's layers after the tile's repairs: an incremental route
  that ends with overflow is followed by a full route of every net
  (`flow/reroute.tcl`), which would take the branch back to M4 to M7.
- The tile's tree stage follows the partition's timing views by date
  (`flow/backend.mk`), while its global route reads them by content, so a partition
  laid out again with equal views reruns the tile from its tree stage under make.
- The tile's bench runs take 56 s together (sign-off's guide is 40 s), which
  slows gate-level simulation and the mutant check.
- The bench runs with four lanes only, since `LANES` is a constant of
  `rtl/agg_pkg.sv`. Runs `evictions`, `scan_en`, `misses` (seeds 1 to 12) and
  `random` were run with two lanes on an edited copy, outside CI.
- The mutant check's last runs (CI, sign-off 1.6d) left survivors in unchanged
  modules: a remainder bit of the reciprocal stuck at 0, a constant bit of the
  partition's `slot_mode` reset, the tag array's clock enable stuck at 1 and a lane
  gate's enable in reset stuck at 0. None has a better test yet.
- The round-robin address choice lengthened the path into the gather queue's
  `need_address` registers; the tile's tree stage took 43 minutes, most of it in
  repair_timing there (run `agg_tile_route_11`).
- The tile's tree stage can leave a clone of a gates' buffer with no load and
  its input on a distant leaf net (run `agg_tile_route_11`: 449.5 ps of slew at
  a pin that clocks nothing). The stage `flow/agg_tile/trim.tcl` removes such
  cells after the global route; the tree stage itself is unchanged. Three
  netlist cells whose signal nets reach no pin are left in the layout.
- The detailed router's own check can pass a spacing fault: in run
  `agg_tile_route_11` it passed an M4 patch 6 nm from a VDD via pad that
  `drt::check_drc` and sign-off reported. That route was mended by hand
  (`flow/agg_tile/route_fix.tcl`, in the build at commit d4506e0 and outside it
  since); a new route relies on sign-off's routing and drc checks.
- `check_floorplan` reads the die outline and not the block's core area, so it
  passed on the routing fix's first database, whose core area the DEF read had
  reduced to the spine's rows; sign-off's record check found it.
- The tile's detailed route is one run of several hours on this machine
  (iteration 0 alone took 56 minutes in run `agg_tile_route_11`). A route in
  two stages, the second going on from the first's wires, failed on the tile
  with DRT-1231 (a pin without an access point), so the flow routes in one
  stage.
- `check_clocks` does not compare its register count with the netlist, and its setup
  and hold lines are of the functional mode only.
- The tree stage's estimate reads the clock of the partial switch's and the
  writeback's gates 18 to 32 ps early against the global route's guides, and some
  gated subtrees up to 50 ps early (run `agg_tile_cts_5`); the spine's latest
  registers sit behind those gates.
- Outside shift the scan outputs keep a bound of one period with
  `-ignore_clock_latency`. A chain that ends in a partition is timed from the
  partition's clock pin through its timing view, which holds the partition's own
  clock insertion (about 278 ps at SS), while a spine chain is timed from its
  register's clock pin. `scan_out[15]`, from `u_part3` to the west edge, read
  -84.0 ps against it at one global route (run `agg_tile_cts_5`, trial 7).
- The tree stage balances on the placement estimate. On the global route of an
  earlier tree of run `agg_tile_cts_4` the partitions came 44 ps later against the
  spine than on the estimate; balancing on the global route's wires stopped on the
  router's incremental mode (EST-0005).
- The partition views' derate shifts are scalar per input pin, taken from each
  input's worst path. Each output keeps only the late analysis's delay (about 9 ps
  above the early path at FF), and each input's setup value is taken at an ideal
  transition (-72.5 ps at `row_index[1]` at FF, -55.9 ps at 100 ps). The tile's flow
  covers the first by a hold margin and the second by slew repair; flat timing is the
  check (`doc/integration.rst`, Hand-off views).
- The global route's hold repair at the tile stood near the same total negative slack
  from its 860th to its 3,720th iteration (33 minutes of the 55, run `agg_tile_grt_1`);
  `-max_iterations` does not bound it (run `agg_tile_grt_2`).
- The tile's ECO balances the clock and repairs setup and hold by threshold-voltage
  swaps only; it undoes a swap that adds a slew violation, and repairs no slew.
- Make's content stamps cover whole files, so a change to a stage script that both
  levels share (`flow/route.tcl`, `flow/backend.mk`) reruns the partition.
- The throughput margin is thin: one cycle of timing change moves the figure by up to
  0.3.
- The row close's merge search does not hold its pointer on a hit, so a merge waits
  behind every ready combine. Results stay exact (run `agg_part_bench_1`).
- The dispatch rule has no bench run that fails when it is changed (review row T12),
  and the partition's extra testbench does not count at a release.

## Using the repository

Tools: the installed `signoff` command, which is the project's sign-off (a level is
signed off only when it reads SIGNOFF PASS), OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`, `$PDK_ROOT`), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog 13 and, for `make model`, rumur.

| Command | Does |
|---|---|
| `make ci` | The test command that CI runs: sign-off lock, design and bench checks of both levels, the partition's flow through global placement, early constraint checks of both levels and the floorplan check |
| `make bench` | The testbench on the RTL through the sign-off command |
| `make model` | The two Murphi models |
| `scripts/xcheck.sh` | The four-state simulation after reset (Icarus); `--bad` shows it failing on a planted fault |
| `make picture` | The layout pictures: the placed tile, and each level from its GDS (the tile's needs its routed GDS) |
| `make place` | Both levels to placement |
| `make agg_part-gds`, `make agg_tile-gds` | A level through clock tree, routing, the ECO of threshold-voltage swaps and finish to GDS |
| `make signoff` | The sign-off command on both levels, then the own checks (check_floorplan, check_clocks, scan_shift, flat_timing, xcheck); with `-j2` the tile is synthesized, floorplanned and placed while the partition routes; `BACKEND_CORES` sets the threads of the clock-tree to finish stages (run `make_signoff_1` used `-j2 NUM_CORES=7` and 14 for the tile's back end) |
| `scripts/budget_table` | The specification's table of the partition budget in flat timing, from `scripts/flat_timing`'s output |

Layout: `rtl/` RTL, `tb/` testbench and macro models, `model/` reference model,
`tests/cases/` generated test inputs with their generator, `murphi/` protocol models,
`constraints/` SDC, `flow/` flow stages, `signoff/` sign-off configuration, `scripts/`
own checks, `doc/` documents, `runs/` run records.
