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

The picture is the routed tile of run `agg_tile_route_8` drawn from its GDS without
wells, implants and M3 up (`make runs/agg_tile_layout.png`): the four partitions along
the north with their macros (white), and the spine's cells along the south.

**The design is not signed off.** The last release is 1.1 (commit d2eaaae,
`runs/release_1_1.rst`): the partition signed off, the tile at SIGNOFF FAIL on slack,
clocks and electrical at the release bars. `runs/history.rst` tells the steps to it.

Since then the RTL, constraints and flow have changed so that each level routes once
(the read buffer's clock gates enabled from registers, scan outputs bounded outside
shift, partition views with the tile's clock transition and derated checks, a tile
tree with a routed trunk and partition branch, a clock balance by threshold-voltage
swaps in the tile's ECO). On this flow:

- the partition, from a clean checkout by `make -j2 signoff` (run `make_signoff_1`,
  commits c6fad01 and 07f4539), reads SIGNOFF PASS with 28 checks, setup +84.7 ps and
  hold +10.4 ps;
- the tile, from that run's tree database through global route (run `agg_tile_grt_1`,
  commit b549b6c), detailed route, ECO and finish (run `agg_tile_route_8`, commits
  aa9fea2 to ebc7997), meets timing in every mode and corner in sign-off and passes
  `check_clocks`, `scan_shift`, `check_floorplan`, `bist_paths` and `xcheck.sh`.
  Its sign-off run read SIGNOFF FAIL with 26 checks passed: electrical open (102 pins
  over the slew limit at SS), and slack and clocks failed only on their pending rows
  from release 1.1, under which nothing failed; those rows are now removed. It also
  fails `flat_timing` (setup -21.3 ps at one partition input, hold -6.2 ps at 38
  endpoints).

No `make signoff` from a clean checkout has yet carried both levels through in one
run: the measured stage times add up to more than six hours (`runs/make_signoff_1.rst`,
`runs/agg_tile_route_8.rst`).

## Targets and results

Measured figures are of the run that the source names: run `agg_tile_route_8` is the
tile routed once on the present flow (commits b549b6c to ebc7997, with the partition of
run `make_signoff_1`); release 1.1's are runs `agg_part_route_7` and `agg_tile_trim_1`
(flow commit b457283); run `agg_tile_route_7` is the tile of release 1.0.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed; 29 at the release bars (release 1.1). On the present flow: SIGNOFF PASS, 28 checks passed | run `agg_part_route_7`, release 1.1; run `make_signoff_1` |
| Tile sign-off | SIGNOFF PASS | SIGNOFF FAIL, not signed off: 26 checks pass, among them drc, lvs, routing, ir, equiv and rtl; electrical open; slack and clocks met but failed on their stale pending rows, now removed (release 1.1: 27 pass, FAIL at the release bars on slack, clocks and electrical) | run `agg_tile_route_8`; release 1.1 |
| Core clock, partition | 850 MHz (1.176 ns) at SS, hold at FF | +95.4 ps setup at SS, +4.8 ps hold at FF, every mode (release 1.1); +84.7 ps and +10.4 ps on the present flow | runs `agg_part_route_7`, `make_signoff_1` |
| Core clock, tile | 850 MHz at SS, hold at FF | setup +5.5 ps at SS in func and bist, +195.4 ps in shift; hold +3.1 ps at FF in every mode (sign-off `slack` passes) | run `agg_tile_route_8` |
| Throughput, hit-only workload | at least 14 MAC a cycle (peak 16) | 14.26 | run `agg_tile_throughput` (bench run `workload`) |
| Memory BIST, 17 macros | under 50,000 cycles | 41,429 | bench run `bist` |
| Bench, bit exact against the reference model | every run passes | every item passes (13 at the partition with its own testbench, 14 at the tile); every gate-level run on both final netlists | runs `agg_part_route_7`, `agg_tile_route_7`, `agg_part_bench_1` |
| Coverage from RTL freeze | 90% of lines and branches, in CI | partition 99.77% / 99.70%, tile 99.86% / 99.63% | runs `agg_part_bench_1`, `agg_tile_throughput` |
| Four-state check after reset | no control output unknown | passes (`scripts/xcheck.sh`) | runs `agg_tile_route_7`, `agg_tile_route_8` |
| Partition size | at most 44,000 cells | 39,589 synthesized | run `agg_part_route_7` |
| Spine size | at most 64,000 cells | 67,990 synthesized (Yosys's count), 67,981 by sign-off's count; sign-off's `size` check passes | run `agg_tile_route_7` |
| Outline, frozen at RTL freeze | partition 18,760 um2, tile 124,300 um2 | partition 136.7 x 137.2 um (18,754 um2), tile 587.1 x 211.7 um (124,275 um2) (`scripts/check_floorplan`) | runs `agg_part_route_7`, `agg_tile_route_7` |
| Channels between partitions | at most 12 um | 10 um | `scripts/check_floorplan` |
| SLVT share | at most 32% | 12.6% partition, 10.9% tile (`scripts/check_floorplan`) | runs `agg_part_route_7`, `agg_tile_route_7` |
| Partition clock tree | spread at most 100 ps, insertion at most 450 ps at SS | spread 67.8 ps, insertion 302.7 ps, slew 22.1 ps at TT (`scripts/check_clocks`) (release 1.1); spread 68.1 ps, insertion 303.7 ps, slew 22.7 ps at TT on the present flow | runs `agg_part_route_7`, `make_signoff_1` |
| Tile clock tree | spread at most 100 ps, insertion at most 540 ps at SS, balanced to the partitions' registers | spine registers 435.5 / 470.8 / 525.7 ps (min / mean / max) at SS, spread 90.2 ps; partitions' registers +16.7 to +33.2 ps from the spine's mean, with up to 529.1 ps of insertion; clock slew 45.5 ps at TT (`scripts/check_clocks`, passed) | run `agg_tile_route_8` |
| Scan chains | 4 per partition and 4 in the spine, within 10% | 20 chains of 2,761 and 2,762 flops (0.0% apart), each shifted through (`scripts/check_floorplan`, `scripts/scan_shift`) | runs `agg_tile_route_7`, `agg_tile_route_8` |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.27% (VDD), 0.25% (VSS); tile 1.33% / 1.90% (sign-off's `ir`); the tile's `ir` passes on run `agg_tile_route_8` | runs `agg_part_route_7`, `agg_tile_route_7` |
| Power on the workload, TT | estimate | partition 31.8 mW, tile 171.2 mW with four partitions | runs `agg_part_route_7`, `agg_tile_route_8` |
| DRC, LVS | clean | partition: lvs, drc (40 of 196 windows) and routing pass; tile: lvs, drc (260 of 1,298 windows) and routing pass (release 1.0); lvs, drc and routing pass on run `agg_tile_route_8` | runs `agg_part_route_7`, `agg_tile_route_7`, `agg_tile_route_8` |
| Flat timing, both levels, three modes | met in every mode | setup -21.3 ps at SS in func and bist (1 endpoint, a spine register into `u_part0` through the partition's input buffer and five hold buffers), hold -6.2 ps at FF in func and bist (38 endpoints, partition outputs into the partial switch's entries); shift passes (setup +195.4, hold +0.3 ps): FLAT TIMING FAIL | run `agg_tile_route_8` |
| Memory read data to capture flop only | every read-data bit of the 17 macros | passes on both levels' final netlists (`scripts/bist_paths`) | runs `agg_tile_route_7`, `agg_tile_route_8` |
| CI time | about 20 minutes | 17 min 33 s on 8 cores in a clean clone of a580ddc with an empty HOME, at the lowest priority beside a tile detailed route on 14 threads (16 min 44 s for 1fee06c) | `.ci/run` |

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
- On the present flow (run `agg_tile_route_8`): tile timing in sign-off (setup +5.5 ps
  at SS, hold +3.1 ps at FF, every mode), sign-off's `clocks` (clock slew 45.5 ps at TT,
  port skew), and `check_clocks` (spine spread 90.2 ps, latest register 525.7 ps at
  SS, partitions +16.7 to +33.2 ps from the spine's mean). The tile's tree is
  balanced on the routed wires by threshold-voltage swaps of its own cells in the
  ECO (`flow/agg_tile/clock_balance.tcl`), and the detailed route ends clean with the
  trunk rule at double spacing and the layers' own width.
- `check_floorplan`, `scan_shift`, `bist_paths` and `xcheck.sh` on the tile of run
  `agg_tile_route_8`.
- `make handoff`: GDS, LEF, Liberty at three corners, netlists, SPEF and the SDC of
  each mode for both levels, with the partition budgets and the pin-order files
  (built for release 1.1's databases).
- Each of the own checks has been seen to fail on a planted bad input
  (`runs/own_checks_bad_inputs.rst` and the records that added them).

Open, each under its row in `signoff/pending` with its figure and attempts (best routed
run `agg_tile_route_8`):
- Slew (`agg_tile:electrical`): 102 pins over 320 ps at SS, worst the test clock mux's
  inputs at 844 ps. The global route's repair leaves them just under the limit on
  estimated wires, and nothing after detailed route repairs slew.
- Flat timing (`flat_timing`): setup -21.3 ps at one partition input and hold -6.2 ps
  at 38 entries of the partial switch fed by partition outputs, where the tile's
  sign-off on the partition's views reads +5.5 and +3.1 ps.
- The tile's sign-off run read the pending list of release 1.1, so slack and clocks
  failed on rows with nothing under them. No whole sign-off run has read the present
  list; a run of slack, clocks and electrical with it read slack PASS and electrical
  OPEN, and was stopped before clocks ended.
- `make signoff` from a clean checkout within a session: the partition's run to its
  views took 1 h 35 min (run `make_signoff_1`), the tile's global route 1 h 38 min,
  of which hold repair took 55 minutes, the last half of it without gain (run
  `agg_tile_grt_1`), and its detailed route 2 h 4 min (run `agg_tile_route_8`); with
  the tree, ECO, finish and sign-off the whole run is over six hours.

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
  input's worst path; on run `agg_tile_route_8` the tile's sign-off on these views
  reads the partition's boundary paths 10 to 27 ps better than flat timing.
- The global route's hold repair at the tile stood near the same total negative slack
  from its 860th to its 3,720th iteration (33 minutes of the 55, run `agg_tile_grt_1`).
- The tile's ECO balances the clock and repairs setup and hold by threshold-voltage
  swaps only, and repairs no slew.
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
