Release 1.2
===========

Version 1.2 of Noosa-AGG, made from the final databases of run
``make_signoff_1`` (the partition, signed off) and run ``agg_tile_route_9``
(the tile). **The design is not signed off**: the partition reads SIGNOFF PASS at the
release bars, and the tile SIGNOFF FAIL with one failing check, electrical (14
pins over the slew limit at FF, on one net), under its row in
``signoff/pending``. Every own script passes on both levels.

Against release 1.1 the read buffer's clock-gate enables come from registers,
the scan outputs are bounded outside shift, the partition's views carry the
tile's clock transition and derated checks, and the tile has the flow that
routes each level once: a tree with a routed trunk and partition branch, a
global route whose last step repairs slew on the final guides and buffers the
hold endpoints that repair leaves, one detailed route, and an ECO of
threshold-voltage swaps only (clock balance, setup, hold).

How it was run
--------------

From a clean clone of commit 7b05f10, beside the project's locked limits
(``signoff lock``: LOCK PASS), with ``build`` linked to a folder holding both
levels' final databases: the partition's of run ``make_signoff_1`` (a clean
``make -j2 signoff`` of commits c6fad01 and 07f4539; no later commit changes
the partition's stages except ``flow/reroute.tcl``, whose new branch runs only
after an overflow) and the tile's of run ``agg_tile_route_9``:

.. code-block:: text

   signoff run signoff/agg_part.toml --release --out build/release_1_2/agg_part -j 3
   signoff run signoff/agg_tile.toml --release --out build/release_1_2/agg_tile -j 11
   scripts/check_floorplan agg_tile flow/agg_tile/config.mk build/agg_tile/final.odb
   scripts/check_floorplan agg_part flow/agg_part/config.mk build/agg_part/final.odb
   scripts/check_clocks agg_tile
   scripts/check_clocks agg_part
   scripts/bist_paths
   scripts/xcheck.sh
   scripts/scan_shift
   scripts/flat_timing -threads 2 -jobs 2 -out build/release_1_2/flat

The partition's run went first, beside the tile's detailed route; the tile's
ran beside the own scripts, which ran one after another. ``make signoff`` from
a clean checkout was not run for this release (see Open below).

A first start of the tile's run with ``--record`` as well was refused
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a
run of your own``) and ran nothing; the run above followed at once. The
tile's ``record`` check compared this run's figures with those of run
``agg_tile_route_8`` in ``runs/signoff.csv`` and passed (17 of 17 within 2%).
After the release run, the same clone renewed the tile's figures in
``runs/signoff.csv`` on the same databases (SIGNOFF PARTIAL, 4 passed)::

   signoff run signoff/agg_tile.toml --only placement,routing,power,slack --record \
     --out build/record_1_2/agg_tile -j 6

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS agg_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL agg_tile (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

.. code-block:: text

   check_floorplan agg_tile: passed
   check_floorplan agg_part: passed
   check_clocks agg_tile: passed
   check_clocks agg_part: passed
   BIST PATHS PASS
   XCHECK PASS
   SCAN SHIFT PASS
   FLAT TIMING PASS

The partition's run took 48 min on 3 threads (04:22 to 05:10), the tile's 54 min
on 11 (06:03 to 06:57).

Figures
-------

=====================================  ===================  ===================
figure                                 agg_part             agg_tile
=====================================  ===================  ===================
setup slack, SS (func, bist)           +84.7 ps             +23.8 ps
setup slack, SS (shift)                +2,367.6 ps          +196.9 ps
hold slack, FF (every mode)            +10.4 ps             +0.6 ps
power on the workload, TT              31.9 mW              171.4 mW
static IR drop (VDD / VSS)             0.27% / 0.25%        1.34% / 1.90%
drc, lvs, routing                      pass                 pass
flat timing (both levels)              setup +10.7 ps at SS, hold +0.6 ps at FF
=====================================  ===================  ===================

Open at this release
--------------------

* ``electrical`` (tile): 14 pins over 320 ps at FF in every mode, up to
  328.7 ps, all loads of one net in the gather queue driven by
  ``u_gather_queue/place18404`` (``BUFx10_ASAP7_75t_L``); SS and TT pass. A
  faster threshold voltage on the driver leaves 11 (run ``agg_tile_route_9``);
  the net needs a split at global route.
* ``make signoff`` from a clean checkout within a session: not run for this
  release, since the measured stage times add up to more than six hours (runs
  ``make_signoff_1``, ``agg_tile_grt_1``, ``agg_tile_grt_2``,
  ``agg_tile_route_9``).
* ``make handoff`` was not rebuilt for these databases.
