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

The picture is the routed tile of run `agg_tile_trim_1` drawn from its GDS without
wells, implants and M3 up (`make runs/agg_tile_layout.png`): the four partitions along
the north with their macros (white), and the spine's cells along the south.

**The design is not signed off.** Release 1.1 (commit d2eaaae) is made by the
committed flow from the final databases of runs `agg_part_route_7` (the partition) and
`agg_tile_trim_1` (the tile, flow commit b457283). Its release run, from a clean
clone of commit 9fcc32c (`runs/release_1_1.rst`), reads SIGNOFF PASS for the
partition with 29 checks passed, and SIGNOFF FAIL for the tile with 27 passed. The
tile fails only slack, clocks and electrical, each under a row of `signoff/pending`.
`make handoff` builds the views of both levels from these databases. The steps from
release 1.0 to this one are told in `runs/history.rst`.

Since release 1.1 the RTL, constraints and flow have changed (the read buffer's clock
gates enabled from registers, scan outputs bounded outside shift, partition views
with the tile's clock transition and derated checks, a tile flow that routes once,
and a partition flow that routes once). Run `make_signoff_1` ran `make -j2 signoff`
from a clean checkout of this flow (commits c6fad01 and 07f4539,
`runs/make_signoff_1.rst`): the partition, routed once with an ECO of 7
threshold-voltage swaps, reads SIGNOFF PASS with 28 checks (setup +84.7 ps, hold
+10.4 ps) once `signoff --record` had renewed its figures in `runs/signoff.csv`; the tile's global-route stage stopped after 1 h 26 min, when its last
incremental route ended with overflow on 4 gcells, and saved nothing. That stage now
keeps its database and routes again (`flow/reroute.tcl`); on the same tree database it
then ended with setup +15.6 ps and hold +9.5 ps, the worst of its six scenes on the guides (run
`agg_tile_grt_1`), ready for a detailed route that has not yet run. The table below is
therefore still of release 1.1, with the partition's new figures beside it.

## Targets and results

Measured figures are of the release 1.1 databases unless the source names an
earlier run. Run `agg_tile_route_7` is the tile of release 1.0, with the same RTL,
partition, floorplan, clock tree and global route, before the ECO stages. The
tile's sign-off figures are those of run `agg_tile_trim_1` (flow commit b457283).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed; 29 at the release bars (release 1.1). On the present flow: SIGNOFF PASS, 28 checks passed | run `agg_part_route_7`, release 1.1; run `make_signoff_1` |
| Tile sign-off | SIGNOFF PASS | SIGNOFF OPEN, not signed off: 26 checks pass; slack, clocks, electrical open (release 1.1: 27 pass, FAIL at the release bars on those three) | run `agg_tile_trim_1`, release 1.1 |
| Core clock, partition | 850 MHz (1.176 ns) at SS, hold at FF | +95.4 ps setup at SS, +4.8 ps hold at FF, every mode (release 1.1); +84.7 ps and +10.4 ps on the present flow | runs `agg_part_route_7`, `make_signoff_1` |
| Core clock, tile | 850 MHz at SS, hold at FF | setup -7.7 ps at SS in func and bist (2 endpoints), one scan output -14.4 ps outside shift; shift setup passes; hold +13.1 ps at FF in every mode | run `agg_tile_trim_1` |
| Throughput, hit-only workload | at least 14 MAC a cycle (peak 16) | 14.26 | run `agg_tile_throughput` (bench run `workload`) |
| Memory BIST, 17 macros | under 50,000 cycles | 41,429 | bench run `bist` |
| Bench, bit exact against the reference model | every run passes | every item passes (13 at the partition with its own testbench, 14 at the tile); every gate-level run on both final netlists | runs `agg_part_route_7`, `agg_tile_route_7`, `agg_part_bench_1` |
| Coverage from RTL freeze | 90% of lines and branches, in CI | partition 99.77% / 99.70%, tile 99.86% / 99.63% | runs `agg_part_bench_1`, `agg_tile_throughput` |
| Four-state check after reset | no control output unknown | passes (`scripts/xcheck.sh`) | run `agg_tile_route_7` |
| Partition size | at most 44,000 cells | 39,589 synthesized | run `agg_part_route_7` |
| Spine size | at most 64,000 cells | 67,990 synthesized (Yosys's count), 67,981 by sign-off's count; sign-off's `size` check passes | run `agg_tile_route_7` |
| Outline, frozen at RTL freeze | partition 18,760 um2, tile 124,300 um2 | partition 136.7 x 137.2 um (18,754 um2), tile 587.1 x 211.7 um (124,275 um2) (`scripts/check_floorplan`) | runs `agg_part_route_7`, `agg_tile_route_7` |
| Channels between partitions | at most 12 um | 10 um | `scripts/check_floorplan` |
| SLVT share | at most 32% | 12.6% partition, 10.9% tile (`scripts/check_floorplan`) | runs `agg_part_route_7`, `agg_tile_route_7` |
| Partition clock tree | spread at most 100 ps, insertion at most 450 ps at SS | spread 67.8 ps, insertion 302.7 ps, slew 22.1 ps at TT (`scripts/check_clocks`) (release 1.1); spread 68.1 ps, insertion 303.7 ps, slew 22.7 ps at TT on the present flow | runs `agg_part_route_7`, `make_signoff_1` |
| Tile clock tree | spread at most 100 ps, insertion at most 540 ps at SS, balanced to the partitions' registers | spine registers 423.8 to 573.7 ps at SS, partitions' registers +89.6 to +124.4 ps from the spine's mean with up to 625.5 ps of insertion (`scripts/check_clocks`, fail); clock slew 78.5 ps at TT on 13 pins; port skew passes in every mode (sign-off `clocks`) | run `agg_tile_trim_1` |
| Scan chains | 4 per partition and 4 in the spine, within 10% | 20 chains of 2,761 and 2,762 flops (0.0% apart), each shifted through (`scripts/check_floorplan`, `scripts/scan_shift`) | run `agg_tile_route_7` |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.27% (VDD), 0.25% (VSS); tile 1.33% / 1.90% (sign-off's `ir`) | runs `agg_part_route_7`, `agg_tile_route_7` |
| Power on the workload, TT | estimate | partition 31.8 mW, tile 170.4 mW with four partitions | runs `agg_part_route_7`, `agg_tile_trim_1` |
| DRC, LVS | clean | partition: lvs, drc (40 of 196 windows) and routing pass; tile: lvs, drc (260 of 1,298 windows) and routing pass | runs `agg_part_route_7`, `agg_tile_route_7` |
| Flat timing, both levels, three modes | met in every mode | setup -7.7 ps at SS in func and bist (2 endpoints), hold -5.8 ps at FF at 68 partition inputs, -5.8 ps in shift (66); shift setup passes: FLAT TIMING FAIL | run `constraints_scan_out_reference` on the databases of run `agg_tile_trim_1` |
| Memory read data to capture flop only | every read-data bit of the 17 macros | passes on both levels' final netlists (`scripts/bist_paths`) | run `agg_tile_route_7` |
| CI time | about 20 minutes | 16 min 44 s on 8 cores in a clean clone of 1fee06c with an empty HOME, beside a tile global route (18 min 56 s for 73b62fd) | `.ci/run` |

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
- Throughput: 14.26 multiply-accumulates a cycle against 14, and 14.22 to 14.35 over
  seeds 2 to 6 (run `agg_tile_throughput`).
- The partition, signed off in the frozen outline with its own checks passing (run
  `agg_part_route_7`).
- Every tile check but slack, clocks and electrical, including equiv, rtl, DRC, LVS,
  IR drop and port skew (run `agg_tile_trim_1`). Tile hold at FF and shift setup pass
  in every mode.
- `check_floorplan`, `scan_shift`, `bist_paths` and `xcheck.sh` on the final tile
  (run `agg_tile_trim_1`).
- `make handoff`: GDS, LEF, Liberty at three corners, netlists, SPEF and the SDC of
  each mode for both levels, with the partition budgets and the pin-order files.
- Each of the own checks has been seen to fail on a planted bad input
  (`runs/own_checks_bad_inputs.rst` and the records that added them).

Open, each under its row in `signoff/pending` with its figure and attempts (best routed
run `agg_tile_trim_1`):
- Tile timing (`agg_tile:slack`): setup -7.7 and -6.9 ps at SS on `m_axi_rvalid` into
  two read-buffer clock gates, which the RTL now enables from registers, and
  `scan_out[15]` -14.4 ps outside shift, where the constraints now keep only a bound.
  Neither change has been routed.
- Tile clock tree (`agg_tile:clocks`, `check_clocks`): the routed tile's partitions
  at +89.6 to +124.4 ps from the spine's mean, and clock slew 78.5 ps at TT on 13
  pins. On its global route's guides the present tree (leaves halved until each
  lies within 30 um) puts the partitions -11.1 to +2.6 ps from the spine's mean and
  clock slew at TT at 47.5 ps, but misses the spine's spread (130.0 ps against 100)
  and its latest register (588.8 ps against 540), behind the partial switch's entry
  gates (run `agg_tile_cts_5`, trial 9); on run `make_signoff_1`'s placement after the
  global route's repairs: clock slew 49.2 ps at TT, spread 125.8 ps, latest register
  569.7 ps, partitions +2.1 to +14.9 ps (run `agg_tile_grt_1`); it is not routed.
- Slew (`agg_tile:electrical`): 10 pins over 320 ps at SS.
- Flat timing (`flat_timing`): setup -7.7 ps and hold -5.8 ps at 68 partition inputs,
  with the port reference that sign-off takes (run `constraints_scan_out_reference`).
- `make signoff` from a clean checkout (run `make_signoff_1`): the partition is
  signed off on the present flow, and the tile stopped at global route, so no tile
  has yet been routed on the present flow (run `agg_tile_grt_1` carried that tile
  through global route with the reroute on overflow). Measured stage times put the whole run
  over six hours: the partition's detailed route (63 minutes on 7 threads) held the
  tile from 14:41 to 15:45, and the tile's global route spends an hour in hold
  repair (3,719 endpoints over six scenes).

Weaknesses found and not yet fixed:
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
  input's worst path, and the tile has not yet been timed with them.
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
