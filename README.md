# Noosa-AGG

Noosa-AGG is the sparse neighbor aggregation engine of one GNN tile. For each
destination row of a CSR graph it gathers the 16-feature BF16 slices of the row's
neighbors from a four-bank feature cache, multiplies each by the edge's BF16 weight
with one rounding into FP32, and reduces them by sum, max or mean. It reads its
inputs and writes its results over a 256-bit AXI4 manager port, and is set up over
AHB-Lite. It is built in ASAP7 for 850 MHz as a top level, `agg_tile`, with the spine
logic flat and four copies of the hardened partition `agg_part`, with 17 SRAM macros,
memory BIST and 20 scan chains.

![Placed tile](runs/agg_tile_placed.png)

The design is **not signed off**. The RTL is frozen at commit 67799ee. The partition
is routed to GDS (run `agg_part_route_4`) and its whole sign-off run fails only on
the `rtl` check (the reciprocal's phase register, see `signoff/pending`). The tile is
placed and through its clock tree (run `agg_tile_route_1`); its routing, GDS, whole
sign-off run and flat timing have not run yet, so most of its checks stand in
`signoff/pending`. The picture is the placed tile (`make picture`).

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, partition | 850 MHz (1.176 ns) at SS, hold at FF | +131.1 ps setup at SS, +0.7 ps hold at FF, sign-off run on the routed partition | run `agg_part_route_2` (partition RTL of commit 8fe2da9) |
| Core clock, tile | 850 MHz at SS | +5.9 ps setup, TNS 0, at placement with ideal clocks | run `agg_tile_place_4`, commit d287d68 |
| Throughput, hit-only workload | at least 14 MAC a cycle (peak 16) | 13.37 | bench run `workload`, commit d287d68 |
| Memory BIST, 17 macros | under 50,000 cycles | 41,429 | bench run `bist`, commit d287d68 |
| Bench, bit exact against the reference model | every run passes | 10 of 10 | commit d287d68 |
| Mutants | 26 of 30, 14 of 20 | partition 28 of 30 and 18 of 20, tile 27 of 30 and 18 of 20 | sign-off mutant check, commit d287d68 |
| Four-state check after reset | no control output unknown | passes (`scripts/xcheck.sh`) | commit e57838d |
| Partition size | about 22,000 cells | 40,660 after placement (1,937 taps), 50,720 after routing | runs `agg_part_place_4`, `agg_part_route_2` |
| Spine size | about 16,000 cells | about 65,800 after placement (without taps) | run `agg_tile_place_4` |
| Partition utilization | 52% | 52% at placement, 59% after the tree and hold repair | runs `agg_part_place_4`, `agg_part_route_2` |
| Tile outline | about 3:1, about 486 x 167 um | 588.8 x 192.2 um (3.06:1) | run `agg_tile_place_3` |
| Channels between partitions | at most 12 um | 10 um | `scripts/check_floorplan` |
| SLVT share | at most 32% | 12.3% (routed partition), 14.0% (placed tile) | runs `agg_part_route_2`, `agg_tile_place_4` |
| Scan chains | 4 per partition and 4 in the spine, within 10% | 4 x 2,521 in the partition | run `agg_part_place_4` |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.27%, tile not measured | run `agg_part_route_2` |
| DRC, LVS | clean | partition: kit deck clean beyond stock markers, LVS clean, 1 router marker (M4 spacing between the stacked cache SRAMs) | run `agg_part_route_2` |
| Partition sign-off | SIGNOFF PASS | FAIL on rtl alone (135 reciprocal registers); setup +90.1 ps at SS, hold +2.6 ps at FF, 0 routing markers, IR 0.27%, 31.6 mW | run `agg_part_route_4`, RTL 67799ee, flow c6d137f |
| Tile clock tree | balanced to the partitions' registers | +12.3 ps setup, +9.7 ps hold in the flow's mode; partitions -22.9 ps (SS) and +24.0 ps (FF) from the spine's mean | run `agg_tile_route_1`, commit 5bee4d7 |
| Tile layout sign-off, flat timing | sign-off | not run: the tile is not routed yet | |

Figures that rest on the SRAM macros' typical-only Liberty are estimates.

## What is closed and what is open

Closed:
- The specification, interface and integration notes (`doc/`), and the design review
  table with a test or run for each finding.
- The full RTL of both levels and the Murphi models of the gather protocol
  (`make model`, outside CI).
- The self-checking testbench and the bit-exact reference model. Every run passes.

Open, each listed in `signoff/pending` with its figure:
- Throughput is 13.37 MAC a cycle against 14. Measurements show the edge lists running
  empty (one pop a cycle, refill latency), and an ideal edge list reached only 13.55,
  so 14 needs an architecture change that goes through review.
- Cell counts are about twice the plan's estimates (accumulators, queue entries, port
  and staging registers), so the partition is 137 um square and the tile larger than
  planned.
- The tile's clock tree, routing, GDS and hand-off views, and every layout and timing
  sign-off check at the top. The partition's whole sign-off run fails on five items, listed with their figures.
- The crossings check, which will need a `qualified`
  entry for the configuration registers and a fix for the reset reaching clock-gate
  enables in the AXI manager (found by an early crossings run).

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
| `make picture` | The README's picture, from the tile's placement database |
| `make place` | Both levels to placement |
| `make agg_part-gds` | The partition through clock tree, routing and finish to GDS |
| `make signoff` | Every level and every check (not complete yet) |

Layout: `rtl/` RTL, `tb/` testbench and macro models, `model/` reference model,
`tests/cases/` generated test inputs with their generator, `murphi/` protocol models,
`constraints/` SDC, `flow/` flow stages, `signoff/` sign-off configuration, `scripts/`
own checks, `doc/` documents, `runs/` run records.
