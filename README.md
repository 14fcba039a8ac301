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

The picture is the routed tile of run `agg_tile_route_3` drawn from its GDS without
wells, implants and M3 up (`make runs/agg_tile_layout.png`): the four partitions along
the north with their macros (white), and the spine's cells along the south.

**The design is not signed off.** No release has been made. The partition is signed off
on the present RTL (SIGNOFF PASS, run `agg_part_route_7`, commit 4a046d3). The tile has
been laid out on the present RTL only as a trial with stand-in partition views, to global
route and detailed route (run `agg_tile_route_5`); its run through the committed flow
reached the end of global route at -4.3 ps of setup and +2.3 ps of hold, and has not been
routed in detail (run `agg_tile_route_6`). The last tile that
went through sign-off is of the RTL at commit 67799ee (SIGNOFF OPEN, run `agg_tile_route_3`).
The RTL changed after 67799ee for throughput (run `agg_tile_throughput`): the workload now
reaches 14.26 multiply-accumulates a cycle.

## Targets and results

Figures from layouts are of the RTL at 67799ee unless the source names the present RTL.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS on the present RTL, 28 checks passed | run `agg_part_route_7` |
| Tile sign-off | SIGNOFF PASS | SIGNOFF OPEN at 67799ee: 22 passed; open size, macros, ir, slack, clocks, electrical, goals | run `agg_tile_route_3` (second sign-off run) |
| Core clock, partition | 850 MHz (1.176 ns) at SS, hold at FF | +95.4 ps setup at SS, +4.8 ps hold at FF, every mode, present RTL | run `agg_part_route_7` (sign-off's own extraction) |
| Core clock, tile | 850 MHz at SS, hold at FF | setup -103.9 ps at SS (163 endpoints); hold -12.7 ps at FF in func and bist, -616.1 ps at SS in shift | run `agg_tile_route_3` (sign-off's own extraction) |
| Throughput, hit-only workload | at least 14 MAC a cycle (peak 16) | 14.26 on the present RTL (13.37 at 67799ee) | bench run `workload`, run `agg_tile_throughput` |
| Memory BIST, 17 macros | under 50,000 cycles | 41,429 | bench run `bist` on the present RTL |
| Bench, bit exact against the reference model | every run passes | every item passes on the present RTL (13 at the partition with its own testbench, 14 at the tile); every gate-level run of the partition on the present RTL | CI of commit 98b4f95, run `agg_part_bench_1`, sign-off run `agg_part_route_7` |
| Coverage from RTL freeze | 90% of lines and branches, in CI | partition 99.77% / 99.70%, tile 99.86% / 99.63% | runs `agg_part_bench_1`, `agg_tile_throughput` |
| Four-state check after reset | no control output unknown | passes (`scripts/xcheck.sh`) | run `agg_tile_throughput` |
| Partition size | at most 44,000 cells | 39,589 synthesized on the present RTL | run `agg_part_route_7` |
| Spine size | at most 64,000 cells | 68,415 synthesized on the present RTL (63,989 at 67799ee); sign-off counted 57,077 without buffers and ties at 67799ee | runs `agg_tile_throughput`, `agg_tile_route_3` |
| Outline, frozen at RTL freeze | partition 18,760 um2, tile 124,300 um2 | partition 136.7 x 137.2 um (18,754 um2) on the present RTL, tile 587.1 x 211.7 um (`scripts/check_floorplan`) | runs `agg_part_route_7`, `agg_tile_scan_1` |
| Channels between partitions | at most 12 um | 10 um | `scripts/check_floorplan` |
| SLVT share | at most 32% | 12.6% partition (present RTL), 11.0% tile (`scripts/check_floorplan`) | runs `agg_part_route_7`, `agg_tile_route_3` |
| Partition clock tree | spread at most 100 ps, insertion at most 450 ps at SS | spread 67.8 ps, insertion 302.7 ps, slew 22.1 ps at TT (`scripts/check_clocks`) | run `agg_part_route_7` |
| Tile clock tree | spread at most 100 ps, insertion at most 450 ps at SS, balanced to the partitions' registers | present RTL at the tree stage: spine registers 363.6 to 484.1 ps (spread 120.5 ps), SRAMs to 467.7 ps, partitions +43.8 to +45.7 ps from the spine's mean but 506 to 508 ps of insertion, clock slew 51.1 ps at TT, fabric registers in shift within the core's spread (`scripts/check_clocks`, fail); routed at 67799ee: spread 338.5 ps, insertion 629.6 ps | runs `agg_tile_route_5`, `agg_tile_route_3` |
| Scan chains | 4 per partition and 4 in the spine, within 10% | partition on the present RTL: four chains of 2,527 and 2,528, each shifted through (`scripts/scan_shift`); routed tile at 67799ee 39.5% apart; 20 chains of 2,761 to 2,762 flops on the placed tile of the present RTL (`scripts/check_floorplan` passes) | runs `agg_part_route_7`, `agg_tile_route_3`, `agg_tile_route_6` |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.27% (VDD), 0.25% (VSS) on the present RTL; tile 1.12% / 1.76% on the routed trial of the present RTL with the new grid (4.52% / 6.01% at 67799ee with the old grid) (sign-off's ir check) | runs `agg_part_route_7`, `agg_tile_route_5`, `agg_tile_route_3` |
| DRC, LVS | clean | partition on the present RTL: lvs, drc (40 of 196 windows) and routing pass; tile at 67799ee: lvs, drc (260 of 1,298 windows) and routing pass | runs `agg_part_route_7`, `agg_tile_route_3` |
| Flat timing, both levels, three modes | met in every mode | setup -240.3 ps at SS (func, bist), hold -12.7 ps at FF, hold -616.1 ps at SS in shift: FLAT TIMING FAIL | run `flat_timing_1` |
| Memory read data to capture flop only | every read-data bit of the 17 macros | passes on both levels' final netlists (`scripts/bist_paths`) | run `handoff_1` |
| CI time | about 20 minutes | 17 min 59 s on 8 cores in a clean clone with an empty HOME (commit 98b4f95); 23 min 27 s on 6 cores beside two tile runs (commit 06a2768) | this pass |

Figures that rest on the SRAM macros' typical-only Liberty, or on the partition's
timing views, are estimates.

## What is closed and what is open

Closed:
- The specification, interface and integration notes (`doc/`), the design review
  table with a test or run for each finding, the review of the throughput change and
  the review of its dispatch rule (rows T5 to T13).
- The RTL of both levels, with the throughput change, and the Murphi models of the
  gather protocol (`make model`, outside CI).
- The self-checking testbench, the partition's own testbench and the bit-exact
  reference model. Every run passes.
- Coverage and mutants at both levels in CI.
- Throughput: 14.26 multiply-accumulates a cycle against 14 (seeds 2 to 6 give
  14.22 to 14.35).
- The partition on the present RTL: signed off in the frozen outline (run
  `agg_part_route_7`), and its own checks pass on the final database
  (`check_floorplan`, `check_clocks`, `scan_shift`).
- The own checks (`check_floorplan`, `check_clocks`, `scan_shift`, `flat_timing`,
  `xcheck.sh`, `bist_paths`) have each been seen to fail on a planted bad input
  (`runs/own_checks_bad_inputs.rst` and the records that added them).
- `make handoff` builds the views of both levels (GDS, LEF, Liberty at three corners,
  netlists with and without supply pins, SPEF, SDC of each mode) from the final
  databases, with the partition budgets and the pin-order files (run `handoff_1`, on
  the layouts of 67799ee).

Open, each listed in `signoff/pending` with its figure:
- The tile on the present RTL is not signed off. Its run through the committed flow
  reached global route (run `agg_tile_route_6`); a trial with stand-in partition views
  went on to detailed route (run `agg_tile_route_5`).
- Tile timing: the trial's global route, with the tile's own step for the scan inputs
  that hold repair leaves and a last setup repair, reads -6.6 ps of setup at SS (one
  endpoint, `scan_out[13]`) and +4.3 ps of hold at FF, and the committed flow's
  -4.3 ps and +2.3 ps (run `agg_tile_route_6`). The trial's detailed route,
  made before that step existed, finished with no routing violation at -75.6 ps of
  setup and -30.0 ps of hold by the flow's extraction; its worst paths are the
  partitions' scan chains to `scan_out` in the functional mode and the write-back's
  row send (run `agg_tile_route_5`). The last signed-off figures are those of the tile
  at 67799ee (run `agg_tile_route_3`).
- Tile clock tree: the gate groups now balance within -17 to +11 ps of the free
  registers' mean and clock slew at TT is 51.1 ps, but gates of one group still
  spread the spine's registers over about 120 ps with up to 486 ps of insertion, the
  SRAMs come 28 to 44 ps after the mean, and the partitions' registers reach 506 to
  508 ps at SS, over the 450 ps limit for any tree on this floorplan (run
  `agg_tile_route_5`, tree stage).
- The H-tree's level-one nets read 109 to 200 ps at SS with the global router's wires,
  against about 80 ps in the tree stage's placement estimate, so the balance made at the
  tree stage does not hold at global route: in the committed flow the east half came
  62 ps later than the west, and setup stood at -124.0 ps after the shared stage's
  repair; the tile's own step repaired it to -4.3 ps (run `agg_tile_route_6`). The trunk
  must still be routed, or balanced, as the global router routes it.
- Sign-off's own checks on the routed trial (run `agg_tile_route_5`, partial run):
  static IR drop passes with the new grid (1.12% VDD, 1.76% VSS against 2.5%) and
  port skew passes in every mode, but 273 pins are over the 320 ps slew limit at SS
  (the test clock mux's gates and the scan enables) and clock slew at TT is 100.7 ps
  on the fill gate's leaves of that tree version. The partition abstract and the chain
  balance are in the flow but have not been through sign-off on a routed tile. The
  committed flow's tile at the end of global route still has 190 pins over 320 ps
  (run `agg_tile_route_6`): clock-gate test enables on `test_mode`, which the global
  route's repair leaves while the flow's mode holds it, the test clock mux's gates and
  two clock nets.
- Flat timing waits for a routed tile on the present RTL.
- The ECO stage fixes hold by threshold-voltage swaps without routing; when it must add
  buffers it routes the whole design again (56 minutes for three buffers in the
  partition, run `agg_part_route_7`).
- The release (version 1.0) has not been made.

Weaknesses found and not yet fixed:
- check_clocks does not compare its register count with the netlist, and its setup and
  hold lines are of the functional mode only.
- The partition's view gives each input one setup and hold value at an ideal
  transition; the new limit keeps the tile from driving it slowly, but the value
  itself is not checked against flat timing per pin.
- Make's content stamps cover whole files: a change to a stage script that both levels
  share (`flow/route.tcl`, `flow/backend.mk`) reruns the signed-off partition's stages,
  so the tile's own steps live in files of its own. Trial runs called the stages
  directly.
- The throughput margin is thin: one cycle of timing change moves the figure by up to
  0.3.
- The row close's merge search does not hold its pointer on a hit, against its
  comment (`scan + 4'(~scan_hit)` widens before it inverts), so a merge waits behind
  every ready combine. Results stay exact; it costs cycles only (run
  `agg_part_bench_1`).
- The dispatch rule has no bench run that fails when it is changed, since results do
  not depend on it (review row T12), and the partition's extra testbench does not
  count at a release.

## Using the repository

Tools: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`, `$PDK_ROOT`), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog 13 and, for `make model`, rumur.

| Command | Does |
|---|---|
| `make ci` | The test command that CI runs: sign-off lock, design and bench checks of both levels, the partition's flow through global placement, early constraint checks of both levels and the floorplan check |
| `make bench` | The testbench on the RTL through the sign-off command |
| `make model` | The two Murphi models |
| `scripts/xcheck.sh` | The four-state simulation after reset (Icarus); `--bad` shows it failing on a planted fault |
| `make picture` | The layout pictures: the placed tile, and each level from its GDS (the tile's needs its routed GDS) |
| `make place` | Both levels to placement |
| `make agg_part-gds`, `make agg_tile-gds` | A level through clock tree, routing, hold ECO and finish to GDS |
| `make signoff` | The sign-off command on both levels, then the own checks (check_floorplan, check_clocks, scan_shift, flat_timing, xcheck) |

Layout: `rtl/` RTL, `tb/` testbench and macro models, `model/` reference model,
`tests/cases/` generated test inputs with their generator, `murphi/` protocol models,
`constraints/` SDC, `flow/` flow stages, `signoff/` sign-off configuration, `scripts/`
own checks, `doc/` documents, `runs/` run records.
