make signoff from a clean checkout (run make_signoff_1)
=====================================================

The whole flow of both levels and their sign-off, started by ``make`` in a
fresh clone of the repository with ``build/`` linked to an empty folder, on
this machine (15 cores, 47 GB), to measure the stage times and to see whether
it fits in a working session.

Checkout and commands
---------------------

A clone of commit c6fad01 at 14:10, ``build/`` a link to an empty folder::

   make -j2 signoff NUM_CORES=7 TILE_CORES=14 2>&1 | \
     while IFS= read -r l; do printf "%s %s\n" "$(date +%H:%M:%S)" "$l"; done

``TILE_CORES`` gave the tile's stages from the clock tree on 14 threads (its
successor ``BACKEND_CORES`` gives both levels' back ends the same). The run was
not one uninterrupted make:

1. 14:10 to 15:47, commit c6fad01: both levels' front ends, the partition's
   back end and views, and the first two minutes of the tile's tree stage and
   of the partition's sign-off. Trials of the tile's tree ran beside it with 8
   threads in all, so the machine was loaded to 13 to 18.
2. At 15:47 the make was stopped, the checkout moved to commit 07f4539 (the
   tile tree's leaf halving of run ``agg_tile_cts_5``, and the grouped target
   of the placed partition's views, which the first make had run twice at
   once), and ``make -j2 signoff`` started again. It reused every database
   before the tile's tree by content, reran the tile's tree stage on the new
   script, and ran the partition's sign-off, which read SIGNOFF FAIL on
   ``record`` alone: the cell area (8,039.6 um2) and wire length (300,261
   um) lay 2.7% and 2.9% from ``runs/signoff.csv``, which held run
   ``agg_part_route_7``'s. make stopped there after the tile's tree stage.
3. ``signoff run signoff/agg_part.toml --record`` (15:58 to 16:10) wrote the
   partition's figures into ``runs/signoff.csv`` (committed as 73b62fd) and
   read SIGNOFF PASS.
4. From 16:03, ``make -j2 agg_tile-gds NUM_CORES=7 TILE_CORES=14`` on the
   same checkout.

Stage times
-----------

``scripts/stage_times.py`` on the three make logs one after the other (each
stage's end is the last change of its flow log; a stage that a later make
started again is marked stopped)::

   level     stage                     start      end  minutes
   agg_part  1_2_yosys              14:10:04 14:11:14      1.2
   agg_part  1_synth                14:11:14 14:11:22      0.1
   agg_part  2_floorplan            14:11:22 14:11:28      0.1
   agg_part  3_macros               14:11:28 14:11:34      0.1
   agg_part  4_pins                 14:11:35 14:11:42      0.1
   agg_part  5_power                14:11:42 14:12:14      0.5
   agg_part  6_scan                 14:12:15 14:12:33      0.3
   agg_part  7_place                14:12:34 14:16:14      3.7
   agg_part  8_cts                  14:16:15 14:19:51      3.6
   agg_part  8_views                14:16:15 14:17:17      1.0
   agg_part  8_views                14:16:48 14:17:17      0.5
   agg_tile  1_2_yosys              14:17:17 14:19:07      1.8
   agg_tile  1_synth                14:19:07 14:19:15      0.1
   agg_tile  2_floorplan            14:19:15 14:19:22      0.1
   agg_tile  3_macros               14:19:22 14:19:28      0.1
   agg_tile  4_pins                 14:19:28 14:19:35      0.1
   agg_tile  5_power                14:19:35 14:21:28      1.9
   agg_part  9_global_route         14:19:52 14:33:15     13.4
   agg_tile  6_scan                 14:21:29 14:22:56      1.5
   agg_tile  7_place                14:22:57 14:40:33     17.6
   agg_part  10_route               14:33:18 15:36:26     63.1
   agg_tile  7_trees                14:40:35 14:40:55      0.3
   agg_part  10_eco_extract         15:36:29 15:37:08      0.7
   agg_part  10_eco                 15:37:08 15:38:51      1.7
   agg_part  11_finish              15:38:52 15:40:31      1.7
   agg_part  12_views_slow          15:40:32 15:43:01      2.5
   agg_part  12_views_typical       15:40:32 15:43:03      2.5
   agg_part  12_views_fast          15:43:04 15:45:05      2.0
   agg_part  signoff                15:45:05 15:47:18      2.2 stopped
   agg_tile  8_cts                  15:45:05 15:47:18      2.2 stopped
   agg_part  signoff                15:47:27 15:57:38     10.2
   agg_tile  8_cts                  15:47:27 16:03:27     16.0
   agg_tile  9_global_route         16:03:31 17:29:18     85.8

Step 3's sign-off with ``--record`` took 11.4 minutes (15:58:51 to 16:10:16),
beside the tile's tree stage. The first make ran the placed partition's views
twice at once (the two ``8_views`` rows), since the abstract and the timing
view were two targets of one rule; they are one grouped target since commit
a50e240.

Where the time went:

* The partition's back end ran on 7 threads while the tile, placed at 14:41,
  waited for its views until 15:45: the partition's detailed route (63 minutes)
  set the tile's start. ``BACKEND_CORES`` (commit 6a9e1f7) now gives every back
  end stage the threads that both levels share before.
* The tile's global-route stage took 85.8 minutes and failed: pin access and
  the global route 16 minutes (10 min 45 s routing, no overflow), repair of
  slew and capacitance 5 minutes (707 buffers), setup repair 2 minutes
  (+15.4 ps), hold repair 60 minutes (3,719 endpoints, -46.1 ps at FF to
  -1.7 ps at a scan input of the partial switch, RSZ-0064). The incremental
  route after it ended with overflow on 4 gcells of one track each (GRT-0116),
  which stopped the stage with nothing saved.

Partition
---------

The partition routed once: global route with its 16 ps hold margin (3,191
hold buffers, setup +15.3 ps at SS, hold +12.8 ps at FF on the guides), one
detailed route of 59.5 minutes on 7 threads to 0 violations, and an ECO of 7
threshold-voltage swaps (setup +46.8 ps, hold from +4.2 to +10.4 ps by the
flow's extraction). The same figures as run ``agg_part_route_8``.

Sign-off (``build/signoff/agg_part/report.json`` of step 3): SIGNOFF PASS, 28
checks passed; setup +84.7 ps at SS and hold +10.4 ps at FF in every mode,
39,589 synthesized cells, cell area 8,039.6 um2, 31.93 mW at TT on the
workload, clock slew 22.7 ps, register clock skew 68.1 ps, insertion 278.6 ps
at SS, IR drop 0.27%, DRC 0.

Two of the own checks ran by hand on the partition's final database in the
same checkout, since make's own-check step comes after the tile:
``scripts/check_clocks agg_part`` passed (registers 235.6 / 278.6 / 303.7 ps
at SS, spread 68.1 ps, clock slew 22.7 ps at TT) and ``scripts/check_floorplan
agg_part flow/agg_part/config.mk build/agg_part/final.odb`` passed (SLVT 12.0%,
every one of the 10,110 flops on a chain).

Tile
----

Synthesis to placement took 23.6 minutes beside the partition (14:17 to
14:41), and the tree stage 16.0 minutes on 14 threads: 119 leaves halved with
189 twins, the partitions +1.6 ps from the spine's mean and the spine's
registers 445.4 to 511.4 ps at SS on the estimate, 10,118 hold buffers,
setup +15.1 ps and hold +9.6 ps.

The global-route stage failed as above (``flow/route.tcl`` line 149 of commit
07f4539). The tile was not routed in detail, and neither its sign-off nor the
own checks ran in this run. Commit b549b6c makes the stage keep its database
and route every net again when an incremental route ends with overflow
(``flow/reroute.tcl``); on this tree database that form passed the same
overflow and ended the stage with setup +15.6 ps and hold +9.5 ps (run
``agg_tile_grt_1``).

Verdict
-------

make signoff did not finish: the partition is signed off (after recording its
figures), and the tile stopped at its global route 3 h 19 min after the start.
