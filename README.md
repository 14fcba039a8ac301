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
sign-off run, recorded in `runs/agg_part_route_5.rst`). The tile is placed, through
its clock tree and routed globally without overflow (run `agg_tile_route_2`); the
state of its detailed route, GDS, hand-off views, sign-off run and flat timing is
given below and in `signoff/pending`. The picture is the routed partition of run
`agg_part_route_5` (`make runs/agg_part_layout.png`); `runs/agg_tile_placed.png` is
the placed tile.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | run `agg_part_route_5` (fourth sign-off run), RTL 67799ee, flow of commit 323717d |
| Core clock, partition | 850 MHz (1.176 ns) at SS, hold at FF | +123.9 ps setup at SS, +5.4 ps hold at FF, every mode | run `agg_part_route_5` (sign-off's own extraction) |
| Core clock, tile | 850 MHz at SS, hold at FF | -59.5 ps setup, -9.2 ps hold at global route in the flow's own mode; +15.0 / +8.9 ps after the tree | run `agg_tile_route_2` |
| Throughput, hit-only workload | at least 14 MAC a cycle (peak 16) | 13.37 | bench run `workload`, sign-off run `agg_part_route_5` |
| Memory BIST, 17 macros | under 50,000 cycles | 41,429 | bench run `bist`, sign-off run `agg_part_route_5` |
| Bench, bit exact against the reference model | every run passes | 10 of 10, and every gate-level run of the partition | sign-off run `agg_part_route_5` |
| Coverage from RTL freeze | 90% of lines and branches, in CI | partition 99.77% / 99.40%, tile 99.85% / 99.72% | CI, commit 8a06ab8 |
| Four-state check after reset | no control output unknown | passes (`scripts/xcheck.sh`) | commit e57838d |
| Partition size | about 22,000 cells | 39,470 synthesized; 51,183 after routing (with taps, tree and 6,015 hold buffers) | run `agg_part_route_5` |
| Spine size | about 16,000 cells | 63,371 synthesized | run `agg_tile_place_4` |
| Partition utilization | 52% | 52% at sizing, 58.5% final (`scripts/check_floorplan`) | run `agg_part_route_5` |
| Tile outline | about 3:1, about 486 x 167 um | 587.1 x 211.7 um (2.77:1), the spine raised to 72 um for routing | run `agg_tile_route_2` |
| Channels between partitions | at most 12 um | 10 um | `scripts/check_floorplan` |
| SLVT share | at most 32% | 12.2% (routed partition) | run `agg_part_route_5` |
| Partition clock tree | spread at most 100 ps, insertion at most 450 ps at SS | spread 78.7 ps, insertion 311.6 ps (`scripts/check_clocks`) | run `agg_part_route_5` |
| Tile clock tree | balanced to the partitions' registers | partitions -17.1 ps (SS) and +27.1 ps (FF) from the spine's mean, estimated wires; tile spread and insertion not measured | run `agg_tile_route_2` |
| Scan chains | 4 per partition and 4 in the spine, within 10% | 4 x 2,520 in the partition, each shifted through (`scripts/scan_shift --level agg_part`); 4 x 3,514 in the spine: 39% apart at the tile | runs `agg_part_route_5`, `agg_tile_route_2` |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.37% (VDD), 0.27% (VSS); tile not measured | run `agg_part_route_5` |
| DRC, LVS | clean | partition clean: lvs, drc (40 of 196 windows) and routing pass; tile not run | run `agg_part_route_5` |
| Tile layout sign-off, flat timing, scan shift of the tile | sign-off | not run: the tile has no routed database | |

Figures that rest on the SRAM macros' typical-only Liberty are estimates.

## What is closed and what is open

Closed:
- The specification, interface and integration notes (`doc/`), and the design review
  table with a test or run for each finding.
- The full RTL of both levels, frozen at 67799ee, and the Murphi models of the
  gather protocol (`make model`, outside CI).
- The self-checking testbench and the bit-exact reference model. Every run passes.
- Coverage at both levels in CI, from RTL freeze on.
- The partition's timing (setup, hold in every mode and corner), rtl, equivalence,
  crossings, gate-level simulation, electrical, power and IR checks pass in its whole
  sign-off run (run `agg_part_route_5`).

Open, each listed in `signoff/pending` with its figure:
- The tile's detailed route, GDS, hand-off views and whole sign-off run, flat timing
  across both levels in the three modes, the scan shift simulation of the tile and
  the own checks on the tile's final database. The first detailed-route pass took
  40 minutes on 10 threads and left 48,060 violations; the run was stopped in its
  second pass (run `agg_tile_route_2`). It restarts from the saved global-route
  database (`make agg_tile-gds`).
- Tile timing at global route: -59.5 ps setup on AXI read-data inputs, which carry
  hold buffers for the port's hold check, and -9.2 ps hold.
- Tile clock tree: the partitions' trunk is 80 ps slower than the spine's tree, so
  the spine carries four delay buffers (about 95 ps), and insertion is likely over
  450 ps; the spread of this tree is not measured yet.
- Throughput is 13.37 MAC a cycle against 14. Measurements show the edge lists running
  empty (one pop a cycle, refill latency), and an ideal edge list reached only 13.55,
  so 14 needs an architecture change that goes through review.
- Cell counts are about twice the plan's estimates, so the partition is 137 um square
  and the tile larger than planned; the spine also fails its size check (63,371 cells
  against 48,000). The tile's 20 chains are 39% apart in length (partition against
  spine chains).

Weaknesses found and not yet fixed:
- The hold ECO (`flow/eco.tcl`) routes the whole design again from its guides, which
  took 1 h 37 min and 1 h 48 min on the partition (5 threads, shared cores); a tile
  ECO will take about as long as its
  detailed route.
- The partition's hold at FF has about 5 ps of margin after the ECO; flat timing is
  expected to read a block's hold a few picoseconds worse than the block alone, and
  has not run on this partition.
- Make's content stamps cover whole files: a change to `flow/backend.mk` that adds a
  stage reruns every backend stage. This session's runs held finished stages with
  `make -o`; a clean checkout rebuilds everything in order.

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
