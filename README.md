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

**The design is not signed off.** No release has been made. The last layouts of both
levels are of the RTL at commit 67799ee: the partition signed off there (SIGNOFF PASS,
run `agg_part_route_5`), and the tile reached SIGNOFF OPEN (run `agg_tile_route_3`).
The RTL has changed since, for throughput (run `agg_tile_throughput`): the workload now
reaches 14.26 multiply-accumulates a cycle, and the partition has three new ports, so
both levels must be laid out and signed off again. On the present RTL the partition is
routed with no violation (run `agg_part_route_6`) but not yet signed off, and the tile
is synthesized only. The tile's flow has a new clock tree, power grid, chain stitching,
port buffering and hold repair in every mode, tried together on the RTL of 67799ee up
to global routing (run `agg_tile_route_4`).

## Targets and results

Figures from layouts are of the RTL at 67799ee unless the source names the present RTL.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS at 67799ee, 27 checks passed; the present RTL routed with no violation, not signed off | runs `agg_part_route_5`, `agg_part_route_6` |
| Tile sign-off | SIGNOFF PASS | SIGNOFF OPEN at 67799ee: 22 passed; open size, macros, ir, slack, clocks, electrical, goals | run `agg_tile_route_3` (second sign-off run) |
| Core clock, partition | 850 MHz (1.176 ns) at SS, hold at FF | +123.9 ps setup at SS, +5.4 ps hold at FF, every mode | run `agg_part_route_5` (sign-off's own extraction) |
| Core clock, tile | 850 MHz at SS, hold at FF | setup -103.9 ps at SS (163 endpoints); hold -12.7 ps at FF in func and bist, -616.1 ps at SS in shift | run `agg_tile_route_3` (sign-off's own extraction) |
| Throughput, hit-only workload | at least 14 MAC a cycle (peak 16) | 14.26 on the present RTL (13.37 at 67799ee) | bench run `workload`, run `agg_tile_throughput` |
| Memory BIST, 17 macros | under 50,000 cycles | 41,429 | bench run `bist` on the present RTL |
| Bench, bit exact against the reference model | every run passes | every item passes on the present RTL (13 at the partition, 14 at the tile), and every gate-level run of the partition at 67799ee | CI of commit 3881e52, sign-off run `agg_part_route_5` |
| Coverage from RTL freeze | 90% of lines and branches, in CI | partition 99.77% / 99.40%, tile 99.86% / 99.63% | run `agg_tile_throughput` |
| Four-state check after reset | no control output unknown | passes (`scripts/xcheck.sh`) | run `agg_tile_throughput` |
| Partition size | at most 44,000 cells | 39,592 synthesized on the present RTL (39,473 at 67799ee) | runs `agg_part_route_6`, `agg_part_synthesis` |
| Spine size | at most 64,000 cells | 68,415 synthesized on the present RTL (63,989 at 67799ee); sign-off counted 57,077 without buffers and ties at 67799ee | runs `agg_tile_throughput`, `agg_tile_route_3` |
| Outline, frozen at RTL freeze | partition 18,760 um2, tile 124,300 um2 | partition 136.7 x 137.2 um, tile 587.1 x 211.7 um (`scripts/check_floorplan`) | runs `agg_part_route_5`, `agg_tile_scan_1` |
| Channels between partitions | at most 12 um | 10 um | `scripts/check_floorplan` |
| SLVT share | at most 32% | 12.2% partition, 11.0% tile (`scripts/check_floorplan`) | runs `agg_part_route_5`, `agg_tile_route_3` |
| Partition clock tree | spread at most 100 ps, insertion at most 450 ps at SS | spread 78.7 ps, insertion 311.6 ps (`scripts/check_clocks`) | run `agg_part_route_5` |
| Tile clock tree | spread at most 100 ps, insertion at most 450 ps at SS, balanced to the partitions' registers | routed: spine spread 338.5 ps, insertion 629.6 ps; new tree at the tree stage: spread 167.0 ps, insertion 527.0 ps, partitions +42 to +43 ps from the spine's mean, fabric registers in shift within the core's spread (`scripts/check_clocks`, fail) | runs `agg_tile_route_3`, `agg_tile_route_4` |
| Scan chains | 4 per partition and 4 in the spine, within 10% | every chain of both levels shifted through (`scripts/scan_shift`); routed tile 39.5% apart; new stitching 2,718 to 2,719 flops on the placed tile | runs `agg_tile_route_3`, `agg_tile_scan_1` |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.37% (VDD), 0.27% (VSS); tile 4.52% / 6.01% routed, 1.32% / 1.91% with the new grid on the same layout (sign-off's ir check) | runs `agg_part_route_5`, `agg_tile_route_3`, `agg_tile_grid_1` |
| DRC, LVS | clean | both levels: lvs, drc (partition 40 of 196 windows, tile 260 of 1,298) and routing pass | runs `agg_part_route_5`, `agg_tile_route_3` |
| Flat timing, both levels, three modes | met in every mode | setup -240.3 ps at SS (func, bist), hold -12.7 ps at FF, hold -616.1 ps at SS in shift: FLAT TIMING FAIL | run `flat_timing_1` |
| Memory read data to capture flop only | every read-data bit of the 17 macros | passes on both levels' final netlists (`scripts/bist_paths`) | run `handoff_1` |
| CI time | about 20 minutes | 17 min 11 s on 6 cores in a clean clone with an empty HOME (commit 3881e52, beside a tile run); 30 min 29 s on 4 cores | this pass; run `handoff_1` |

Figures that rest on the SRAM macros' typical-only Liberty, or on the partition's
timing views, are estimates.

## What is closed and what is open

Closed:
- The specification, interface and integration notes (`doc/`), the design review
  table with a test or run for each finding, and the review of the throughput change.
- The RTL of both levels, with the throughput change, and the Murphi models of the
  gather protocol (`make model`, outside CI).
- The self-checking testbench and the bit-exact reference model. Every run passes.
- Coverage and mutants at both levels in CI.
- Throughput: 14.26 multiply-accumulates a cycle against 14 (seeds 2 to 6 give
  14.22 to 14.35).
- The partition at 67799ee: signed off (run `agg_part_route_5`).
- The own checks (`check_floorplan`, `check_clocks`, `scan_shift`, `flat_timing`,
  `xcheck.sh`, `bist_paths`) have each been seen to fail on a planted bad input
  (`runs/own_checks_bad_inputs.rst` and the records that added them).
- `make handoff` builds the views of both levels (GDS, LEF, Liberty at three corners,
  netlists with and without supply pins, SPEF, SDC of each mode) from the final
  databases, with the partition budgets and the pin-order files (run `handoff_1`).

Open, each listed in `signoff/pending` with its figure:
- Both levels must be laid out again on the present RTL, and the tile signed off.
- Tile timing (run `agg_tile_route_3`): setup -103.9 ps at SS, hold -12.7 ps at FF,
  and -616.1 ps in shift from the delay buffers that the old tree put on the test
  clock mux's clk_core leg. The new tree carries no delay on that leg.
- Tile clock tree: the new tree meets the shift arrival, the SRAMs' balance and the
  fabric clock, but its gated branches spread the spine's registers over 167 ps and
  the partitions' registers end near 499 ps, since the trunk to their pins is bound by
  wire (run `agg_tile_route_4`). Its hold repair left -72.3 ps at FF. Clock slew at TT
  is 121.6 ps (at `u_gather_queue/fill_out_index[0]`).
- Tile slew: 129 pins over 320 ps at SS in the routed tile. The partition's views now
  carry a 320 ps limit on every input, which the old views hid, and the flow buffers
  `test_mode`.
- Tile IR drop: the new grid meets 2.5% on the old layout; no tile has been routed
  with it.
- Flat timing: its setup miss is real and comes from the slow partition inputs above.
- The tile's global route with every fix stopped on six gcells over by one track
  after the slew repair; run again with the overflow allowed, its setup repair over
  six scenes reached -32.6 ps and was stopped before hold repair
  (run `agg_tile_route_4`).
- The ECO stage fixes hold by threshold-voltage swaps without routing; when it must add
  buffers it routes the whole design again, since the detailed router on this build
  spends a full first pass on an ECO of any size (run `eco_1`).
- The release (version 1.0) has not been made.

Weaknesses found and not yet fixed:
- check_clocks does not compare its register count with the netlist, and its setup and
  hold lines are of the functional mode only.
- The partition's view gives each input one setup and hold value at an ideal
  transition; the new limit keeps the tile from driving it slowly, but the value
  itself is not checked against flat timing per pin.
- Make's content stamps cover whole files: a change to `flow/backend.mk` reruns every
  backend stage, and a held file's prerequisites can still be rebuilt. Trial runs in
  this pass called the stages directly.
- The throughput margin is thin: one cycle of timing change moves the figure by up to
  0.3.
- New partition mutant survivors after the change (`u_recip.done` stuck at 1, the
  inverted `result_credit` update) need better bench tests.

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
