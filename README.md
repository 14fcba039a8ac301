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

**The design is not signed off.** The last release is 1.2 (`runs/release_1_2.rst`,
made from a clean clone of commit 7b05f10): the partition reads SIGNOFF PASS at the
release bars with 29 checks passed (run `make_signoff_1`'s databases, passed again
with sign-off 1.6d on commit 68cecba); the tile (run `agg_tile_route_9`) reads
SIGNOFF FAIL at the release bars with 29 checks passed, failing only electrical: 14
pins over the 320 ps slew limit at FF, up to 328.7 ps, all on one net in the gather
queue. The tile meets timing in every mode and corner in sign-off (setup +23.8 ps at
SS, hold +0.6 ps at FF) and passes clocks, drc, lvs, routing, ir and equiv;
`check_clocks`, `check_floorplan`, `scan_shift`, `bist_paths`, `xcheck.sh` and
`flat_timing` pass on both levels' final databases.

Since release 1.2 the RTL has changed in two ways that change both levels'
netlists, so release 1.2's layouts are of an earlier RTL:
- The gather queue gives fetch owners their line addresses round robin and
  retries pending list heads first. With lowest-first choices, lines on one cache
  index that evicted each other could fetch for ever and the run never ended
  (bench run `evictions`, from a fixed read latency of 7 cycles).
- `scan_en` acts only while `test_mode` is high. The clock gates' test enable
  is `test_mode` alone, and the scan stage adds one AND cell at each level, so
  that the scan flops' SE (and, at the tile, the partitions' `scan_en` pins) is
  `scan_en` AND `test_mode` (bench run `scan_en`, and a stretch of
  `scripts/scan_shift` with `test_mode` low and `scan_en` high).

The timing views now take their scan pins from a model written in shift
(`scripts/merge_views`, checked by `scripts/view_arcs`), and the partition's
port budget is regenerated, checked against its generator in CI and handed off
with its reference pin resolved.

Both levels are laid out again on these changes. The partition (run
`agg_part_route_9`, `runs/agg_part_route_9.rst`) reads SIGNOFF PASS with 29
checks passed, also at the release bars, after its recorded exception count was
renewed (3 to 2, from the scan_en change); its own checks pass and its hand-off
files are built. The tile (run `agg_tile_route_11`,
`runs/agg_tile_route_11.rst`) is routed, with an ECO of threshold-voltage swaps, a
fix of one net's route (`flow/agg_tile/route_fix.tcl`) and finish. Its whole sign-off
run on the fixed layout read SIGNOFF FAIL with 29 checks passed, among them slack
(setup +5.3 ps at SS, hold +9.2 ps at FF in every mode), electrical, clocks, rtl,
equiv, routing, drc, lvs and ir. It failed only record, on a core area that the
fix's DEF read had reset (41,062 um2 against 122,554). The stage now restores the
core area and finish ran again; sign-off's placement and record checks alone pass on
that database (core area 1.2255e+05 um2), but the whole run has not been repeated,
so the tile is not signed off. Its views carry setup and hold arcs on every input,
the scan pins included, and the hand-off files are built. Of the own checks,
`check_clocks` misses the specification's tile insertion bound at the partitions'
registers (542.1 to 557.1 ps at SS against 540 ps), and `check_floorplan`,
`scan_shift`, `bist_paths`, `xcheck.sh` and `flat_timing` pass. The layout is made
with the flow files of commit 4721f00; the partition's was made before commit
febd2e6 (below).

After that, a `make signoff` from a clean checkout of commit d4506e0 laid the
partition out again with febd2e6's constraints, and it failed sign-off's
electrical check: 45 scan-enable pins over the 320 ps slew limit, up to 375.8 ps
at SS and 381.3 ps at FF, all behind one buffer of 85 loads that the global
route's estimate read at 167.5 ps at FF. The partition's global route now splits
every net with a load at 130 ps or more at FF on its last guides
(`flow/far_loads.tcl`, 116 nets with 316 buffers). The partition laid out with it
(run `agg_part_route_10`, `runs/agg_part_route_10.rst`, flow of commit 49d310d)
passes sign-off's electrical check (worst slew 215.2 ps at SS, 152.6 ps at FF) and
slack (setup +96.2 ps at SS, hold +11.1 ps at FF), and `check_floorplan` and
`check_clocks` pass on it. Its whole sign-off run read SIGNOFF FAIL with 28
checks passed, lvs, drc, routing, ir, equiv and gatesim among them, and failed only
record, on a wire length 2.3% over the recorded one (307,280 against 300,261 um),
which the far-load buffers add; the recorded figure is renewed, but the whole run
has not been repeated, so the partition is not signed off. The tile of run `agg_tile_route_11`
holds run `agg_part_route_9`'s partition and has not been laid out on the new
one, so a make on main lays out both levels again, and the tile's results above
are of the earlier partition.

Bench run `split` now also makes partials wait at the spine's partial switch
while their sources go on to other jobs (run `agg_tile_bench_2`); a switch that
loads a held partial's fields in the wrong cycle passed every run before and
fails `split` now.

Between release 1.2 and these changes, run `agg_tile_route_10` routed release
1.2's tile again with the global route's split of wide nets
(`runs/agg_tile_route_10.rst`), and sign-off's electrical and slack checks alone
passed on it. That layout is of the earlier RTL and was not carried further.

Since release 1.1 the RTL, constraints and flow have changed so that each level routes
once (the read buffer's clock gates enabled from registers,
scan outputs bounded outside shift, partition views with the tile's clock transition and
derated checks, a tile tree with a routed trunk and partition branch, a global route
whose last step repairs slew on the final guides, splits wide nets and buffers the hold
endpoints that repair leaves, and an ECO of threshold-voltage swaps only). The release's
tile was made from run `make_signoff_1`'s tree through run `agg_tile_grt_1`'s global
route, with the global route's last step, detailed route, ECO and finish of run
`agg_tile_route_9` on commits 851d035 and 194e189. No `make signoff` from a clean
checkout has yet carried both levels through in one run: the measured stage times add
up to more than six hours (`runs/make_signoff_1.rst`, `runs/agg_tile_route_10.rst`).
`runs/history.rst` tells the steps to release 1.1.

## Targets and results

The partition's rows come from run `agg_part_route_9` and the tile's from run
`agg_tile_route_11`, both on the present RTL, where they have measured them.
Measured figures are of the run that the source names: release 1.2 is run
`make_signoff_1`'s partition and run `agg_tile_route_9`'s tile (sign-off at the release
bars and the own scripts in a clean clone of commit 7b05f10); release 1.1's are runs
`agg_part_route_7` and `agg_tile_trim_1` (flow commit b457283); run `agg_tile_route_7`
is the tile of release 1.0.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | Present flow (far-load split, run `agg_part_route_10`): SIGNOFF FAIL, 28 checks passed, electrical and slack among them; record failed on wire length (307,280 against 300,261 um), renewed, whole run not repeated. Before that flow, present RTL: SIGNOFF PASS at the release bars, 29 checks passed, after the exception count was renewed (3 to 2). Release 1.2: SIGNOFF PASS at the release bars, 29 checks passed | run `agg_part_route_10` (commit 49d310d); run `agg_part_route_9` (commit f6c3a1a); release 1.2 (run `make_signoff_1`) |
| Tile sign-off | SIGNOFF PASS | Present RTL: SIGNOFF FAIL, not signed off. 29 checks pass, among them slack, electrical, clocks, rtl, equiv, routing, drc, lvs and ir; record fails on the core area that the routing fix reset (mended, the whole run not yet repeated). Release 1.2: SIGNOFF FAIL at the release bars, 29 checks passed, electrical failed (14 pins over 320 ps at FF, up to 328.7 ps) | run `agg_tile_route_11`; release 1.2 (run `agg_tile_route_9`) |
| Core clock, partition | 850 MHz (1.176 ns) at SS, hold at FF | +85.2 ps setup at SS, +11.0 ps hold at FF, every mode (release 1.2: +84.7 and +10.4 ps) | run `agg_part_route_9` |
| Core clock, tile | 850 MHz at SS, hold at FF | setup +5.3 ps at SS, hold +9.2 ps at FF, every mode (sign-off `slack` passes; release 1.2: +23.8 and +0.6 ps) | run `agg_tile_route_11` |
| Throughput, hit-only workload | at least 14 MAC a cycle (peak 16) | 14.11 on the present RTL, 14.21 to 14.28 over seeds 2 to 6 (14.26 before the gather queue's change, run `agg_tile_throughput`) | bench run `workload`, sign-off 1.6d on commit febd2e6 |
| Memory BIST, 17 macros | under 50,000 cycles | 41,429 | bench run `bist` |
| Bench, bit exact against the reference model | every run passes | every item passes (13 at the partition with its own testbench, 14 at the tile); every gate-level run on both final netlists | runs `agg_part_route_7`, `agg_tile_route_7`, `agg_part_bench_1` |
| Coverage from RTL freeze | 90% of lines and branches, in CI | partition 99.77% / 99.70%, tile 99.86% / 99.63% | runs `agg_part_bench_1`, `agg_tile_throughput` |
| Four-state check after reset | no control output unknown | passes (`scripts/xcheck.sh`, 317 samples) | present RTL |
| Partition size | at most 44,000 cells | 39,725 synthesized | run `agg_part_route_9` |
| Spine size | at most 64,000 cells | 68,045 synthesized by sign-off's count, over the target; sign-off's `size` check (at most 1.5 times) passes | run `agg_tile_route_11` |
| Outline, frozen at RTL freeze | partition 18,760 um2, tile 124,300 um2 | partition 136.7 x 137.2 um (18,754 um2), tile 587.1 x 211.7 um (124,275 um2) (`scripts/check_floorplan`) | runs `agg_part_route_7`, `agg_tile_route_7` |
| Channels between partitions | at most 12 um | 10 um | `scripts/check_floorplan` |
| SLVT share | at most 32% | 12.0% partition (release 1.2), 9.9% tile (`scripts/check_floorplan`) | run `agg_tile_route_11` |
| Partition clock tree | spread at most 100 ps, insertion at most 450 ps at SS | spread 79.5 ps, insertion 305.2 ps, slew 22.2 ps at TT (`scripts/check_clocks`, passed) | run `agg_part_route_9` |
| Tile clock tree | spread at most 100 ps, insertion at most 540 ps at SS, balanced to the partitions' registers | spine registers 432.2 / 474.2 / 517.3 ps (min / mean / max) at SS, spread 85.1 ps; partitions' registers +29.5 to +44.5 ps from the spine's mean; clock slew 39.9 ps at TT. **Missed**: the partitions' latest registers at 542.1 to 557.1 ps of insertion (`scripts/check_clocks` fails 4 items; release 1.2 passed with 529.2 ps) | run `agg_tile_route_11` |
| Scan chains | 4 per partition and 4 in the spine, within 10% | 20 chains of 2,764 and 2,765 flops (0.0% apart), each shifted through, none shifting with `test_mode` low (`scripts/check_floorplan`, `scripts/scan_shift`) | run `agg_tile_route_11` |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.27% (VDD), 0.25% (VSS) (release 1.2); tile 1.34% (VDD), 1.89% (VSS) (sign-off's `ir`) | run `agg_tile_route_11` |
| Power on the workload, TT | estimate | partition 31.8 mW (run `agg_part_route_9`), tile 171.5 mW with four partitions (run `agg_tile_route_11`) | as named |
| DRC, LVS | clean | partition: lvs, drc and routing pass (run `agg_part_route_9`); tile: lvs, drc (260 windows, no violation) and routing pass after the fix of one net (the run before it failed routing and drc at one M4 spacing) | run `agg_tile_route_11` |
| Flat timing, both levels, three modes | met in every mode | setup +5.3 ps at SS (func and bist, at `u_writeback/send_data[17]`), hold +9.2 ps at FF (func and bist), shift +277.5 / +10.0 ps; FLAT TIMING PASS | run `agg_tile_route_11` |
| Memory read data to capture flop only | every read-data bit of the 17 macros | passes on both levels' final netlists (`scripts/bist_paths`) | run `agg_tile_route_11` |
| CI time | about 20 minutes | 22 min 55 s on 8 cores in a clean clone of 64e030b (release 1.2) with an empty HOME, beside a sign-off run on 6 threads; 17 min 33 s for a580ddc at the lowest priority beside a detailed route | `.ci/run` |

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
- The partition, signed off in the frozen outline with its own checks passing
  (release 1.2, run `make_signoff_1`; release 1.1, run `agg_part_route_7`).
- Release 1.2's tile (run `agg_tile_route_9`): timing in sign-off in every mode and
  corner, sign-off's `clocks`, drc, lvs, routing, ir and equiv, and `check_clocks`
  (spine spread 85.1 ps, latest register 513.0 ps at SS, partitions +21.0 to +36.8 ps
  from the spine's mean). The tile's tree is balanced on the routed wires by
  threshold-voltage swaps of its own cells in the ECO (`flow/agg_tile/clock_balance.tcl`),
  and the detailed route ends clean with the trunk rule at double spacing and the
  layers' own width.
- Flat timing of both levels in every mode (`scripts/flat_timing`, run
  `agg_tile_route_11`).
- `check_floorplan`, `scan_shift`, `bist_paths` and `xcheck.sh` on the
  present layouts (runs `agg_part_route_9` and `agg_tile_route_11`).
- `make handoff`: GDS, LEF, Liberty at three corners, netlists, SPEF and the SDC of
  each mode for both levels, with the partition budget and the pin-order files,
  built for the present layouts. Every input of the tile's and the partition's
  views, the scan pins included, has its setup and hold arcs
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
- Tile sign-off. The whole run on the fixed layout failed only record, on the core
  area that the routing fix's DEF read had reset; the stage now restores it, and the
  whole run has not been repeated on the mended database (run `agg_tile_route_11`).
- The tile's insertion bound (`scripts/check_clocks`, pending row
  `check_clocks:agg_tile:insertion`): the partitions' latest registers are clocked
  542.1 to 557.1 ps after the port at SS against 540 ps. Weaknesses below give the
  cause.
- Partition sign-off on run `agg_part_route_10`: the whole run failed only record
  (wire length); the figure is renewed and the whole run has not been repeated.
- The tile on the partition of run `agg_part_route_10`: its layout, sign-off and
  own checks have not run. The tile of run `agg_tile_route_11` holds run
  `agg_part_route_9`'s partition, laid out before commit febd2e6 and before the
  partition's far-load split.
- The tile's first sign-off run failed rtl (792 registers unmatched) on the netlist
  that the next run passed with 7 items of 7; the cause is not found.
- `make signoff` from a clean checkout within a session: the partition's run to its
  views took 1 h 35 min (run `make_signoff_1`, its detailed route on 7 threads), the
  tile's global route 1 h 38 min, of which hold repair took 55 minutes (run
  `agg_tile_grt_1`), and its detailed route 2 h 4 min to 3 h 1 min (runs
  `agg_tile_route_8` to `agg_tile_route_10`); with the tree, ECO, finish and sign-off
  the whole run is over six hours. Two ways to shorten it were measured and not
  taken: partition views from the global route, which came 29 to 45 ps off the final
  views on the kit's wire values and up to 12 ps off on a fitted model (run
  `agg_part_early_views_1`), and larger M2 and M3 global-route adjustments, which
  overflowed (run `agg_tile_grt_3`); buffering every hold endpoint on its own pin
  at the global route took as long as the hold repair (run `agg_tile_grt_4`).

Weaknesses found and not yet fixed:
- The far-load split is written twice: `flow/far_loads.tcl` for the partition's
  own mode at 130 ps, and `flow/agg_tile/hold.tcl` for the tile's modes at
  180 ps. The partition's threshold rests on one net of one layout (a factor of
  2.3 from the global route's estimate to sign-off at FF), and the final slews of
  the layout without the split were not measured here (its detailed route was
  stopped); the failing figures are those of the clean-checkout run.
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
- The tile's partition branch is routed on M4 with a jog down to M2 at every
  M5 strap of the power grid (about 5.4 um apart), with detours of up to 34 um
  south of its buffers' row: the net from `clk_core_partitions_west_buffer` to
  `clk_core_u_part1_buffer` takes 58.6 ps at SS for about 95 um. This puts
  the partitions' pins 237 to 252 ps after the port and their latest
  registers past the 540 ps bound. The tree stage does not keep the branch
  off M4.
- The detailed router's own check passed an M4 patch 6 nm from a VDD via pad
  that `drt::check_drc` and sign-off report; `flow/agg_tile/route_fix.tcl`
  mends that one net by hand on the ECO's database, so a new route needs its
  own check before sign-off.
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
