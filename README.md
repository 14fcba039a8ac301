# Noosa-AGG

Noosa-AGG is the sparse neighbor aggregation engine of one GNN tile. For each
destination row of a CSR graph it gathers the 16-feature BF16 slices of the row's
neighbors from a four-bank feature cache, multiplies each by the edge's BF16 weight
with one rounding into FP32, and reduces them by sum, max or mean. It reads its
inputs and writes its results over a 256-bit AXI4 manager port, and is set up over
AHB-Lite. It is built in ASAP7 for 850 MHz as a top level, `agg_tile`, with the spine
logic flat and four copies of the hardened partition `agg_part`, with 17 SRAM macros,
memory BIST and 20 scan chains.

![Routed partition](runs/agg_part_layout.png)

The design is **not signed off** as a whole. The RTL is frozen at commit 67799ee
(no RTL change since). The partition `agg_part` is routed to GDS and signed off:
its last whole sign-off run gave SIGNOFF PASS (run `agg_part_route_5`, fourth
sign-off run, recorded in `runs/agg_part_route_5.rst`). The tile `agg_tile` is
routed to GDS with no routing violation, with its hand-off views written, and has
run the whole sign-off command (run `agg_tile_route_3`, recorded in
`runs/agg_tile_route_3.rst`): SIGNOFF OPEN, 22 checks passed and 7 open. Its lvs, drc, routing, rtl,
equivalence and gate-level checks pass; its timing, clock tree, slew, IR drop,
size and throughput misses stand in `signoff/pending` with their figures. The
picture is the routed partition of run `agg_part_route_5`
(`make runs/agg_part_layout.png`); `runs/agg_tile_layout.png` is the routed tile,
drawn from its GDS (the top straps cover most of it), and
`runs/agg_tile_placed.png` the placed tile.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | run `agg_part_route_5` (fourth sign-off run), RTL 67799ee, flow of commit 323717d |
| Tile sign-off | SIGNOFF PASS | SIGNOFF OPEN: 22 passed; open size, macros, ir, slack, clocks, electrical, goals | run `agg_tile_route_3` (second sign-off run), RTL 67799ee, flow of this commit |
| Core clock, partition | 850 MHz (1.176 ns) at SS, hold at FF | +123.9 ps setup at SS, +5.4 ps hold at FF, every mode | run `agg_part_route_5` (sign-off's own extraction) |
| Core clock, tile | 850 MHz at SS, hold at FF | setup -103.9 ps at SS (163 endpoints); hold -12.7 ps at FF in func and bist, -616.1 ps at SS in shift (core into fabric registers) | run `agg_tile_route_3` (sign-off's own extraction) |
| Throughput, hit-only workload | at least 14 MAC a cycle (peak 16) | 13.37 | bench run `workload`, sign-off run `agg_part_route_5` |
| Memory BIST, 17 macros | under 50,000 cycles | 41,429 | bench run `bist`, sign-off run `agg_part_route_5` |
| Bench, bit exact against the reference model | every run passes | 10 of 10, and every gate-level run of the partition | sign-off run `agg_part_route_5` |
| Coverage from RTL freeze | 90% of lines and branches, in CI | partition 99.77% / 99.40%, tile 99.85% / 99.72% | CI, commit 8a06ab8 |
| Four-state check after reset | no control output unknown | passes (`scripts/xcheck.sh`) | commit e57838d |
| Partition size | about 22,000 cells | 39,470 synthesized; 51,183 after routing (with taps, tree and 6,015 hold buffers) | run `agg_part_route_5` |
| Spine size | about 16,000 cells | 63,371 synthesized; sign-off counts 57,077 without buffers and ties (at most 48,000 allowed) | runs `agg_tile_place_4`, `agg_tile_route_3` |
| Partition utilization | 52% | 52% at sizing, 58.5% final (`scripts/check_floorplan`) | run `agg_part_route_5` |
| Tile outline | about 3:1, about 486 x 167 um | 587.1 x 211.7 um (2.77:1), the spine raised to 72 um for routing (`scripts/check_floorplan` fails it) | run `agg_tile_route_3` |
| Channels between partitions | at most 12 um | 10 um | `scripts/check_floorplan` |
| SLVT share | at most 32% | 12.2% partition, 11.0% tile (`scripts/check_floorplan`) | runs `agg_part_route_5`, `agg_tile_route_3` |
| Partition clock tree | spread at most 100 ps, insertion at most 450 ps at SS | spread 78.7 ps, insertion 311.6 ps (`scripts/check_clocks`) | run `agg_part_route_5` |
| Tile clock tree | spread at most 100 ps, insertion at most 450 ps at SS, balanced to the partitions' registers | spine spread 338.5 ps, insertion 629.6 ps (fail); partitions +4.4 to -19.3 ps from the spine's mean; clk_fabric spread 8.0 ps, insertion 299.1 ps (`scripts/check_clocks`) | run `agg_tile_route_3` |
| Scan chains | 4 per partition and 4 in the spine, within 10% | every chain of both levels shifted through its full length (`scripts/scan_shift`); 4 x 2,520 in each partition and 3,514 to 3,515 in the spine: 39.5% apart at the tile (fail) | runs `agg_part_route_5`, `agg_tile_route_3` |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.37% (VDD), 0.27% (VSS); tile 4.52% (VDD), 6.01% (VSS) (fail) | runs `agg_part_route_5`, `agg_tile_route_3` |
| DRC, LVS | clean | both levels: lvs, drc (partition 40 of 196 windows, tile 260 of 1,298) and routing pass | runs `agg_part_route_5`, `agg_tile_route_3` |
| Flat timing, both levels, three modes | met in every mode | setup -240.3 ps at SS (func, bist), hold -12.7 ps at FF (func, bist), hold -616.1 ps at SS (shift): FLAT TIMING FAIL (`scripts/flat_timing`) | run `agg_tile_route_3` |

Figures that rest on the SRAM macros' typical-only Liberty are estimates.

## What is closed and what is open

Closed:
- The specification, interface and integration notes (`doc/`), and the design review
  table with a test or run for each finding.
- The full RTL of both levels, frozen at 67799ee, and the Murphi models of the
  gather protocol (`make model`, outside CI).
- The self-checking testbench and the bit-exact reference model. Every run passes.
- Coverage at both levels in CI, from RTL freeze on.
- The partition: signed off (SIGNOFF PASS, run `agg_part_route_5`).
- The tile's layout: routed with no violation, GDS with the partitions' streams,
  hand-off views of three corners; lvs, drc, routing, rtl, equivalence, crossings,
  structure and gate-level simulation pass in its sign-off run (run `agg_tile_route_3`).
- Scan: all 20 chains of the tile shift through (`scripts/scan_shift`).
- The own checks (`check_floorplan`, `check_clocks`, `scan_shift`, `flat_timing`,
  `xcheck.sh`) have each been seen to fail on a planted bad input
  (`runs/own_checks_bad_inputs.rst`).

Open, each listed in `signoff/pending` with its figure (diagnosis in
`runs/agg_tile_route_3.rst`):
- Tile timing: setup -103.9 ps at SS (AXI read data behind hold buffers, long
  spine wires), hold -12.7 ps at FF (110 endpoints), and in shift -616.1 ps hold
  on core-to-fabric paths: the tree builder put 17 delay buffers on the test clock
  mux's clk_core leg, so the fabric registers are clocked about 0.6 ns after the
  core's in shift, and the flow's own mode never repaired those paths.
- Tile clock tree: spine insertion 629.6 ps and spread 338.5 ps at SS against 450
  and 100 ps; clock slew 120 ps at TT on 35 pins; port skew 575 ps in shift.
- Tile slew: `test_mode` has no input buffer (2.75 ns), and 128 more pins are over
  320 ps at SS.
- Tile IR drop: 4.52% (VDD) and 6.01% (VSS) against 2.5%.
- The tile's layout was made with the partition's abstract from placement; its
  obstructions stand 11 nm inside the final abstract's (the pins are the same).
- No hold ECO ran on the tile: the ECO stage routes the whole design again
  (about 2 h 15 min at this size), and this pass finished from the routed database.
- Throughput is 13.37 MAC a cycle against 14. Measurements show the edge lists running
  empty (one pop a cycle, refill latency), and an ideal edge list reached only 13.55,
  so 14 needs an architecture change that goes through review.
- Cell counts are about twice the plan's estimates, so the partition is 137 um square
  and the tile larger than planned (587.1 x 211.7 um); the spine fails its size
  check. The tile's 20 chains are 39.5% apart in length (partition against spine).

Weaknesses found and not yet fixed:
- Flat timing reads setup 136 ps worse than sign-off's view-based timing. Its worst
  path shows 861 ps on one stage at a partition's input, where sign-off gives the same
  endpoint +11.1 ps; whether the flat session's stitch of the two levels' parasitics
  or the views' model of the input is wrong has not been settled.
- repair_timing named one cloned clock gate with a slash
  (`clone_1_u_gather_queue/u_fill_gate.u_cell`); SPEF readers take it as hierarchy,
  so its two nets have no parasitics in the flow's own sessions and in
  `scripts/check_clocks` (which fails on it).
- The hold ECO (`flow/eco.tcl`) routes the whole design again from its guides: an
  ECO that rerouted only the changed nets was tried and reached 629,113 violations.
- The partition's hold at FF has 5.4 ps of margin. Flat timing's 20 worst hold paths
  at FF (func) all end in the spine; whether any of its 119 failing endpoints lies
  inside a partition was not read out.
- Make's content stamps cover whole files: a change to `flow/backend.mk` that adds a
  stage reruns every backend stage. This pass held finished stages with `make -o`;
  a clean checkout rebuilds everything in order.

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
