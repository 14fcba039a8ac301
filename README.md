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

The design is **not signed off**. Both levels are synthesized, scan-stitched and
placed on the designed floorplan. Nothing is routed yet, so most sign-off checks have
no database to judge and stand in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) at SS | partition +193.9 ps, tile -83.5 ps worst setup slack at placement, ideal clocks | runs `agg_part_place_4`, `agg_tile_place_2` |
| Throughput, hit-only workload | at least 14 MAC a cycle (peak 16) | 13.38 | bench run `workload`, commit a278af1 |
| Memory BIST, 17 macros | under 50,000 cycles | 41,429 | bench run `bist`, commit a278af1 |
| Bench, bit exact against the reference model | 10 runs pass | 10 of 10 pass | commit a278af1 |
| Partition size | about 22,000 cells | 40,660 cells after placement (with 1,937 taps) | run `agg_part_place_4` |
| Tile size | about 104,000 cells | about 71,000 spine cells after placement, plus 4 partitions | run `agg_tile_place_2` |
| Partition utilization | 52% | 52% | run `agg_part_place_4` |
| Tile outline | about 3:1, about 486 x 167 um | 662 x 211 um | run `agg_tile_place_2` |
| SLVT share | at most 32% | 14.7% (partition), 13.1% (tile) | runs `agg_part_place_4`, `agg_tile_place_2` |
| Scan chains | 4 per partition, 4 in the spine, within 10% | 4 x 2,521 in the partition | run `agg_part_place_4` |
| Static IR drop | 0.5% partition, 2.5% top | not measured | |
| Hold, DRC, LVS, antennas, power | sign-off | not run | |

Figures that rest on the SRAM macros' typical-only Liberty are estimates.

## What is closed and what is open

Closed:
- The specification, interface and integration notes (`doc/`), and the design review
  table with a test or run for each finding.
- The full RTL of both levels and the Murphi models of the gather protocol
  (`make model`, outside CI).
- The self-checking testbench and the bit-exact reference model. Every run passes.

Open, each listed in `signoff/pending` with its figure:
- Throughput is 13.38 MAC a cycle against 14. Measurements show the lists running
  empty (single pop a cycle, refill latency), and an ideal edge list reached only
  13.55, so 14 needs an architecture change that goes through review.
- Cell counts are about twice the plan's estimates (accumulators, queue entries and
  port registers), so the partition is 137 um square and the tile larger than planned.
- Clock trees, routing, GDS, hand-off views and every layout and timing sign-off check.
- The four-state simulation after reset (`scripts/xcheck.sh`) cannot yet compile the
  RTL in Icarus.

## Using the repository

Tools: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`, `$PDK_ROOT`), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog 13 and, for `make model`, rumur.

| Command | Does |
|---|---|
| `make ci` | The test command that CI runs: sign-off lock, design and bench checks of both levels, the partition's flow through global placement, early constraint checks of both levels and the floorplan check |
| `make bench` | The testbench on the RTL through the sign-off command |
| `make model` | The two Murphi models |
| `make place` | Both levels to placement |
| `make signoff` | Every level and every check (not complete yet) |

Layout: `rtl/` RTL, `tb/` testbench and macro models, `model/` reference model,
`tests/cases/` generated test inputs with their generator, `murphi/` protocol models,
`constraints/` SDC, `flow/` flow stages, `signoff/` sign-off configuration, `scripts/`
own checks, `doc/` documents, `runs/` run records.
