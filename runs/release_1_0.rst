Release 1.0
===========

Version 1.0 of Noosa-AGG, made from the final databases of run
``agg_part_route_7`` (the partition, signed off) and run ``agg_tile_route_7``
(the tile, not signed off). **The design is not signed off**: the tile stands
with the open items below, each in ``signoff/pending``.

How it was run
--------------

From a clean clone of commit 7934ea5, beside the project's locked limits, with
``build`` linked to the build folder that holds both levels' final databases
(made by the committed flow, the tile's through commit ca50aff):

.. code-block:: text

   signoff run signoff/agg_part.toml --release --out build/release/agg_part -j 7
   signoff run signoff/agg_tile.toml --release --out build/release/agg_tile -j 7
   scripts/check_floorplan agg_part flow/agg_part/config.mk build/agg_part/final.odb
   scripts/check_floorplan agg_tile flow/agg_tile/config.mk build/agg_tile/final.odb
   scripts/check_clocks agg_part
   scripts/check_clocks agg_tile
   scripts/scan_shift
   scripts/bist_paths
   scripts/flat_timing -threads 1 -jobs 2 -out build/release/flat
   scripts/xcheck.sh

The two sign-off runs ran side by side, and the own scripts one after another
beside them. ``make signoff`` was not run as such: its two sign-off runs are
the same checks as the release runs without the release bars, and they had
run on the same databases and commit's flow just before (run
``agg_tile_route_7``; run ``agg_part_route_7`` for the partition). A dry run
of the Makefile on a copy of the build folder's dates scheduled no stage of
either level for ``make agg_tile-gds``, and ``make handoff`` had built every
view of both levels from these databases (run ``agg_tile_route_7``).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS agg_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL agg_tile (not signed off): 25 passed; failed: equiv, rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

.. code-block:: text

   check_floorplan agg_part: passed
   check_floorplan agg_tile: passed
   check_clocks agg_part: passed
   check_clocks agg_tile: 16 failed
   SCAN SHIFT PASS
   BIST PATHS PASS
   FLAT TIMING FAIL
   XCHECK PASS

The flat timing's table equals that of run ``agg_tile_route_7`` line for line
(setup -95.7 ps at SS in func and bist, hold -35.6 ps at FF in every mode).

Open at this release
--------------------

The release bars fail every item that the pending list holds open, so the
tile's five open checks read FAIL here. Run again after the release without the
bars (``signoff run signoff/agg_tile.toml -j 12``, same databases and pending
list), the tile reads:

.. code-block:: text

   SIGNOFF OPEN agg_tile (not signed off): 25 passed; open: equiv, rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults
 Every other check of the tile passed,
``record`` included (its figures equal those recorded at commit 7934ea5).

* ``slack``: setup -17.1 ps at SS in func and bist (2 endpoints), -141.9 ps in
  shift (``scan_en``, 198 endpoints), the scan outputs -26.3 ps outside shift,
  hold -21.5 ps at FF in every mode (49 endpoints into the partitions' inputs).
* ``clocks``: clock slew at TT 74.6 ps on 13 register clock pins; port skew
  passes.
* ``electrical``: 241 pins over the 320 ps slew limit at SS, 151 at TT, 139 at
  FF; capacitance passes.
* ``equiv`` and ``rtl``: the partitions' 16 ``scan_in`` pins, fed from the
  chain-balance segments, which ``[[inserted]]`` cannot name; ``rtl`` leaves 34
  registers undecided while they differ. Both rows start with 'tool:'.
* Own checks: ``check_clocks agg_tile`` (spread 151.9 ps, insertion up to
  577.3 ps in the spine and 626.7 ps in the partitions) and ``flat_timing``
  (setup -95.7 ps, hold -35.6 ps).

The partition passes every check at the release bars, including the mutant
check without its extra testbench, which does not count at a release.

Files
-----

``make handoff`` gathers the views of both levels in ``build/handoff`` (never
committed); ``doc/integration.rst`` lists each file with its corner or mode.
