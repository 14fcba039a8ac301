Release 1.1
===========

Version 1.1 of Noosa-AGG, made from the final databases of run
``agg_part_route_7`` (the partition, signed off) and run ``agg_tile_trim_1``
(the tile, not signed off). **The design is not signed off**: the tile stands
with the open items below, each in ``signoff/pending``. Against release 1.0 the
RTL, the partition and the tile's floorplan, tree and global route are the
same; the tile adds the ECO stages (rebuffering, hold buffers, the trim and
threshold-voltage swaps), and the equiv and rtl checks pass.

How it was run
--------------

From a clean clone of commit 9fcc32c, beside the project's locked limits
(``signoff lock``: LOCK PASS), with ``build`` linked to the build folder that
holds both levels' final databases (made by the committed flow, the tile's
through commit b457283):

.. code-block:: text

   signoff run signoff/agg_part.toml --release --out build/release_1_1/agg_part -j 6
   signoff run signoff/agg_tile.toml --release --out build/release_1_1/agg_tile -j 6
   scripts/check_floorplan agg_part flow/agg_part/config.mk build/agg_part/final.odb
   scripts/check_floorplan agg_tile flow/agg_tile/config.mk build/agg_tile/final.odb
   scripts/check_clocks agg_part
   scripts/check_clocks agg_tile
   scripts/scan_shift
   scripts/bist_paths
   scripts/flat_timing -threads 2 -jobs 2 -out build/release_1_1/flat
   scripts/xcheck.sh

The two sign-off runs ran side by side, and the own scripts one after another
beside them. ``make signoff`` was not run as such: its sign-off runs are the
same checks without the release bars, and the tile's had run on the same
databases just before (run ``agg_tile_trim_1``). A dry run of the Makefile on a
copy of the build folder's dates scheduled no stage of either level for
``make handoff``, which had built every view of both levels from these
databases.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS agg_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL agg_tile (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

.. code-block:: text

   check_floorplan agg_part: passed
   check_floorplan agg_tile: passed
   check_clocks agg_part: passed
   check_clocks agg_tile: 16 failed
   SCAN SHIFT PASS
   BIST PATHS PASS
   FLAT TIMING FAIL
   XCHECK PASS

The flat timing's table equals that of run ``agg_tile_trim_1`` line for line
(setup -89.5 ps at SS in func and bist, hold -26.8 ps at FF in func and bist,
-5.8 ps in shift).

Open at this release
--------------------

The release bars fail every item that the pending list holds open, so the
tile's three open checks read FAIL here. Without the bars, on the same databases
and pending list, the tile reads SIGNOFF OPEN with 26 checks passed (run
``agg_tile_trim_1``).

* ``slack``: setup -7.7 and -6.9 ps at SS in func and bist (``m_axi_rvalid``
  into two read-buffer clock gates' enables), and ``scan_out[15]`` -14.4 ps
  outside shift. Hold at FF is +13.1 ps and shift setup passes, in every mode.
* ``clocks``: clock slew at TT 78.5 ps on 13 register clock pins; port skew
  passes.
* ``electrical``: 10 pins over the 320 ps slew limit at SS, 3 at TT and FF;
  capacitance passes.
* ``check_clocks``: the partitions' registers +89.6 to +124.4 ps from the
  spine's mean at SS, with up to 625.5 ps of insertion.
* ``flat_timing``: as above. With sign-off's port reference, hold at FF misses
  by 5.8 ps at 68 partition inputs and nothing else misses at FF.
