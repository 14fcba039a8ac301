Tile detailed route, clock balance and sign-off on the present flow (run agg_tile_route_8)
==========================================================================================

The first tile routed in detail on the flow that routes once: the global route
of run ``agg_tile_grt_1`` (tree of run ``agg_tile_cts_5``, trial 9, on run
``make_signoff_1``'s placement), the tile's detailed route, the tile's ECO with
the clock balance of commit a580ddc, finish, sign-off and the own checks. The
partition is that of run ``make_signoff_1`` (signed off).

Run
---

In the clone of commit b549b6c that ran run ``agg_tile_grt_1``, with its build
folder, make was told to take the global-route database and the partition's
files as they were::

   make -o build/agg_tile/8_cts.odb -o build/agg_part/views/agg_part_typical.lib \
     -o build/agg_part/views/agg_part_slow.lib -o build/agg_part/views/agg_part_fast.lib \
     -o build/agg_tile/9_global_route.odb ... BACKEND_CORES=14 NUM_CORES=7

First detailed route: the trunk rule at double width
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global route's database as saved, with the tree's trunk rule
``clock_trunk`` at double width and double spacing on M4 to M7 (14 threads):

=========  =========  ===========
iteration  ended      violations
=========  =========  ===========
0          20:10      52,075
1          20:41      11,393
2          21:07       8,997
3          21:26         777
4          21:33         318
5          21:38         213
6          21:42         186
7          21:47         149
8          21:50         149
=========  =========  ===========

The route's report after iteration 5 lists 213 violations: 123 of them
``Rect Only`` on M4 and M5, nearly all on the trunk's nets
(``clk_core_spine_*``, ``clk_core_partitions_*``, ``clk_core_root``, and the
delay net of the partition branch), 57 metal spacing (mostly the same nets
against the supply straps), 15 end-of-line keep-out and 9 shorts. The kit
allows only rectangles on M4 and M5; a wire of double width does not meet a
via of the layer's own width in a rectangle. The count stood at 149 for two
iterations, and the route was stopped at 21:53, 2 h 8 min in, with nothing
saved. The detailed route of release 1.1's tile, whose trunk had no such rule,
ended with none after seven iterations.

Commit aa9fea2 keeps the rule's double spacing at the layers' own width. The
same change was made to this global route's database, whose guides stay as
routed under the wider rule, by a script of its own (the database as routed is
kept as ``9_global_route_ndr_wide.odb``)::

   read_db 9_global_route_ndr_wide.odb
   set rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
   foreach layer [[[ord::get_db] getTech] getLayers] {
     set layer_rule [$rule getLayerRule $layer]
     if {$layer_rule ne "NULL"} { $layer_rule setWidth [$layer getWidth] }
   }
   write_db 9_global_route.odb

It changed the width of 18 nets' rule on M4 to M7 (48 to 24 nm on M4 and M5,
64 to 32 nm on M6 and M7); spacing stays 48 and 64 nm.

Second detailed route
~~~~~~~~~~~~~~~~~~~~~

On that database, beside a CI run at the lowest priority for its first 18
minutes:

=========  =========  ===========
iteration  ended      violations
=========  =========  ===========
0          22:25      50,572
1          23:00      10,169
2          23:31       8,131
3          23:52         375
4          23:57          29
5          23:58           2
6          23:59           2
7          00:02           0
=========  =========  ===========

The route started at 21:58 and ended clean at 00:02 (2 h 4 min on 14
threads). The report after iteration 5 holds one metal spacing and one
end-of-line keep-out, neither on a trunk net.

ECO
---

The tile's ECO stage of commit ebc7997 (``flow/agg_tile/eco.tcl``), which the
clock balance of commits a580ddc and ebc7997 opens, on the extracted routed
tile (ps; the ECO's own extraction):

.. code-block:: text

   before the ECO:       shift_slow setup 195.4 hold  23.8   func_slow setup -6.6 hold 22.1
                         shift_fast setup 383.2 hold -11.1   func_fast setup 320.7 hold -11.1
   clock balance before: 14411 registers at func_slow, 428.1 to 573.1 ps, spread 145.0 ps
   clock balance after 24 swaps in 28 trials: 435.5 to 525.7 ps, spread 90.2 ps
   after the clock balance: hold -7.5 at FF in shift and func, setup unchanged
   after 4 faster threshold voltage swaps: func_slow setup +5.5
   after 273 slower threshold voltage swaps: shift_fast hold +3.7, func_fast hold +3.1

The clock balance made 21 cells faster, on the paths to the partial switch's
two late entry gates: their clock gates (``ICGx1`` RVT to SLVT in two steps
each), the gate group's first buffers and the buffers behind the gates. It made
three slower (LVT to RVT) on the early side: the first two buffers of gate group
6 and one spine delay buffer. Four trials were not kept, each because a scene's
slack would have fallen: the root buffers of gate groups 3 and 6, one of group
3's second-level buffers and one register tree's buffer. The whole clock
balance took 2 min 48 s on 14 threads.

Finish ran from 00:12 to 00:17 (design area 90,584 um2, 74%). The run's
layout picture is ``runs/agg_tile_layout.png``.

Clock tree
----------

``scripts/check_clocks agg_tile`` on the final database and finish's SPEF,
with the partition's final database of run ``make_signoff_1``: **passed**.

.. code-block:: text

   TT clk_core register clock slew     45.5 ps, at most 60 ps
   SS clk_core registers               14411 pins, 435.5 / 470.8 / 525.7 ps min / mean / max
   SS clk_core register spread         90.2 ps, at most 100 ps
   SS clk_core register insertion      525.7 ps, at most 540 ps
   SS SRAMs                            -18.5 to -8.1 ps from the registers' mean
   SS u_part0..3 against the spine     +23.3, +16.7, +32.7, +33.2 ps, at most 60 ps
   SS partition register insertion     512.6 to 529.1 ps, at most 540 ps
   FF clk_core register spread         91.3 ps
   FF u_part0..3 against the spine     +20.0, +13.9, +28.9, +29.4 ps, at most 60 ps

Against the global route's guides (run ``agg_tile_grt_1``) the routed tile
before the ECO had the spine at 428.1 to 573.1 ps (spread 145.0 ps, the ECO's
extraction); the clock balance brought it within both bounds, and the
partitions, whose clock the balance leaves alone, stand 14 to 33 ps after the
spine's mean.

Sign-off
--------

``signoff run signoff/agg_tile.toml --record -j 13`` (signoff 1.6d) in the same
clone, whose pending list was still commit b549b6c's, started at 00:30. A first
start at 00:17 was stopped at 00:30, since the build folder lacked the tile's
synthesized netlist (``size``, ``equiv`` and ``gatesim`` failed on the missing
file); run ``make_signoff_1``'s netlist, from which this tile was built, was copied
in. Verdicts as they came:

.. code-block:: text

   PASS  lock, size, placement, design, structure, bench, coverage, grid, equiv,
         crossings, gatesim, macros, parasitics, corners, power, lvs, ir,
         exceptions, constrained, sdc, mutants, routing, rtl, drc, levels, goals
   OPEN  electrical   10 of 19 items passed
   FAIL  slack        63 of 64 items passed
         fail pending/*: nothing fails under the pending row agg_tile:slack: remove the row
   FAIL  clocks       21 of 22 items passed
         fail pending/*: nothing fails under the pending row agg_tile:clocks: remove the row
   N/A   frozen, rebuilt, antenna, faults; record (15 figures written to runs/signoff.csv)
   SIGNOFF FAIL agg_tile (not signed off): 26 passed; failed: slack, clocks; open: electrical;
         not applicable: frozen, antenna, rebuilt, faults, record

Setup and hold over the modes (ps, sign-off's extraction), equal to the ECO's own
figures::

   func, bist   SS setup  +5.5   TT setup +223.3   FF hold +3.1
   shift        SS setup +195.4  TT setup +318.4   FF hold +3.1

``slack`` and ``clocks`` pass in every item but the pending list's own: their rows
(from release 1.1) had nothing left to fail, which sign-off counts as a failure
until a row is removed; both rows are removed (commit 8e4b51d), and no whole run
has yet read the list without them. A run of ``--only slack,clocks,electrical``
on the same layout with the present list (``--out`` of its own, started 01:20)
read ``slack`` PASS with 63 of 63 items and ``electrical`` OPEN; its ``clocks`` had
not ended when the session's runs were stopped at 01:34. The run's figures went to
``runs/signoff.csv``: setup +5.484 ps, hold +3.086 ps, cell area 12,627 um2, wire
length 1,210,280 um, power 171.2 mW. ``electrical`` is open: 102 pins over
320 ps at SS (61 at TT, 48 at FF) in every mode, the worst the test clock mux's
``_822_/A`` at 844 ps and ``_823_/A1`` at 823 ps, then 20 entries of the partial
switch fed by partition outputs, placement buffers, and scan and test enables at
clock gates and registers. The global route repairs slew with a 25% margin on
estimated wires; nothing after detailed route repairs it.

Own checks
----------

.. code-block:: text

   scripts/check_clocks agg_tile                 passed
   scripts/check_floorplan agg_tile ...          passed
   scripts/scan_shift                            SCAN SHIFT PASS (second run)
   scripts/bist_paths                            passed
   scripts/xcheck.sh                             passed
   scripts/flat_timing                           FLAT TIMING FAIL

``scan_shift``'s first run failed every tile chain with "no model for
ICGx1_ASAP7_75t_SL": the clock balance places the clock gate's LVT and SLVT
variants, and the bench's models had only the RVT one. Commit a1ae4cf adds the two
models; the second run shifted all 20 chains through.

Flat timing (both levels' netlists and SPEF, ps)::

   mode   corner  setup WNS  count   hold WNS  count
   func   SS        -21.3      1        8.1      0
   func   FF        347.9      0       -6.2     38
   shift  SS        195.4      0       15.5      0
   shift  FF        383.2      0        0.3      0
   bist   SS        -21.3      1        8.1      0
   bist   FF        347.9      0       -6.2     38

The setup miss is ``u_row_sched/zero_row[1]`` into ``u_part0/row_index_q[1]``,
whose path crosses the partition's input buffer and five hold buffers (262 ps after
the last spine buffer) and, before them, a BUFx2 of 212 ps on the spine. The hold misses are partition outputs
(``u_part1/u_close/part_out_data``) into the partial switch's entries, clocked
about 58 ps after the partition's registers. The tile's sign-off, which times the
partitions by their views, reads these paths 10 to 27 ps better.

Times
-----

==================================  ===============  ==========
stage                               threads          time
==================================  ===============  ==========
detailed route, double-width trunk  14               2 h 8 min, stopped
detailed route                      14               2 h 4 min
ECO extraction                      14               2 min
ECO (clock balance 2 min 48 s)      14               8 min
finish                              14               5 min
sign-off                            13               41 min
own checks                          2 to 4           25 min, and 5 min for scan_shift's second run
==================================  ===============  ==========

How this differs from ``make signoff``
--------------------------------------

The flow's stages ran as committed, but the run is not one from a clean checkout:
the tree and placement are run ``make_signoff_1``'s, the global route is run
``agg_tile_grt_1``'s, made with the trunk at double width and narrowed by the
script above before detailed route (a clean run builds the narrow rule at the
tree stage, so its guides would differ), and the partition is run
``make_signoff_1``'s.
