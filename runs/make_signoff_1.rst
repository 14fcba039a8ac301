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

``scripts/stage_times.py`` on the three make logs one after the other; the
tile's stages were still running when this part was written.

Partition
---------

The partition routed once: global route with its 16 ps hold margin (3,191
hold buffers, setup +15.3 ps at SS, hold +12.8 ps at FF on the guides), one
detailed route of 59.5 minutes on 7 threads to 0 violations, and an ECO of 7
threshold-voltage swaps (setup +46.8 ps, hold +4.2 to +10.4 ps by the flow's
extraction). The same figures as run ``agg_part_route_8``.

Sign-off (``build/signoff/agg_part/report.json`` of step 3): SIGNOFF PASS, 28
checks passed; setup +84.7 ps at SS and hold +10.4 ps at FF in every mode,
39,589 synthesized cells, cell area 8,039.6 um2, 31.93 mW at TT on the
workload, clock slew 22.7 ps, register clock skew 68.1 ps, insertion 278.6 ps
at SS, IR drop 0.27%, DRC 0.

Tile
----

The tile's stages were still running when this part was written.
