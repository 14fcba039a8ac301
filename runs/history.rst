From release 1.0 to release 1.1
===============================

Between the two releases the RTL, the partition and the tile's floorplan, clock
tree and global route stayed as they were. What changed is the tile's ECO stages,
its sign-off configuration, the Makefile and the records. Each run is told in its
own record.

Release 1.0
-----------

Version 1.0 was released from the best routed databases of both levels, made by
the committed flow from the RTL of this repository: run ``agg_part_route_7`` for
the partition and run ``agg_tile_route_7`` for the tile. The release run is
recorded in ``runs/release_1_0.rst``. It ran from commit 7934ea5, and the tag v1.0
is on 686f379, whose later changes are documents and records.

The partition is signed off (SIGNOFF PASS, also at the release bars). The tile is
not. At the release bars it read SIGNOFF FAIL with 25 checks passed, and every item
that failed stood under a row of the pending list. These were slack, clocks,
electrical, and the partitions' scan inputs in equiv and rtl, which the sign-off
command could not take as rewired. Without the release bars, on the same databases
and pending list, the tile read SIGNOFF OPEN with 25 passed and equiv, rtl, slack,
clocks and electrical open. That was a second run of commit 7934ea5's configuration,
after the release, recorded in commit 686f379.

CI took 15 min 15 s on 8 cores in a clean clone of 722a4a4 with an empty HOME,
beside the release's own checks.

Equiv and rtl
-------------

Commit 06337dc holds the partitions' ``scan_in`` pins at 0 with ``scan_en`` under
``[[inserted]]`` in the tile's sign-off configuration. Both checks then passed on
the routed tile of run ``agg_tile_route_7`` (``--only equiv,rtl``), and the two
'tool:' rows of the pending list were dropped. They passed again in the full
sign-off runs of ``agg_tile_rebuffer_1`` and ``agg_tile_trim_1``.

Rebuffering and hold buffers (run agg_tile_rebuffer_1)
------------------------------------------------------

The tile's ECO of flow commit 8aae300 rebuilds placement's buffer chains on
``scan_en``, ``test_mode`` and the clock gates' test enable as trees, splits the
nets over the slew limit, adds hold buffers and routes the tile again. It ran on
the routed database of run ``agg_tile_route_7``. Sign-off read SIGNOFF OPEN on it
with 26 passed, and hold and shift setup passed in every mode. Open were:

* slack: setup -23.5 ps at SS on two endpoints, scan outputs -17.3 ps outside shift
* clocks: clock slew 77.8 ps at TT on 15 pins
* electrical: 48 pins over the slew limit at SS, against 241 before the
  rebuffering

The buffered form ran in a trial folder and was copied into the build. That
session failed on its own last line after saving. The committed script's last line
(``exit``) was added after it and has not run since.

``make handoff`` then built both levels' views from this tile (commit 0438316), and
CI took 16 min 43 s on 8 cores in a clean clone of 0943f13, beside ``make
handoff``.

Trim (run agg_tile_trim_1)
--------------------------

The trim stage of flow commit b457283 repairs setup with the resizer, mends the nets
over the slew limit once more (judging again the nets that new clones and split
buffers hang on), adds hold buffers and routes the tile again, and the swap-only
form follows. Sign-off read SIGNOFF OPEN on it with 26 passed, and hold at FF was
+13.1 ps in every mode. Open were:

* slack: setup -7.7 ps at SS on two endpoints, one scan output -14.4 ps outside
  shift, where the resizer found no move on either
* clocks: clock slew 78.5 ps at TT on 13 pins
* electrical: 10 pins over the slew limit at SS, 48 before the trim

The ten slow pins are three clock pins that the ECO stages leave alone, the test
clock mux's inverter, an INVx1 with the four buffers that the trim split onto it,
and one repeater's input. The trim's splits never enlarge their driver, so that
INVx1 made a new setup path and six of the ten slow pins.

The routed tree clocks the partitions 90 to 124 ps after the spine's registers,
where the tree stage's estimate had them matched. ``check_clocks`` fails on it
(partitions +89.6 to +124.4 ps against the spine, insertion up to 625.5 ps).

Flat timing read setup -89.5 ps, hold -26.8 ps (389 endpoints, worst at an output
port) and -5.8 ps in shift, its fourth recorded attempt. With sign-off's port
reference, hold at FF is -5.8 ps at 68 partition inputs and nothing else misses at
FF. The partition's timing models are written with no transition on ``clk_core``
and without derates, so the tile's sign-off reads hold into the partitions better
than flat timing (22.6 ps apart at ``u_part2/part_in_data[45]``, about 6 ps from the
transition and 11 ps from the derates; ``doc/integration.rst``, run
``agg_tile_trim_1``). The tile's own hold at the partitions' inputs therefore rests
on a margin of a few picoseconds more than sign-off shows.

The same commit declares no target of the Makefile intermediate
(``.NOTINTERMEDIATE``). The rebuilds of early stages that make had shown came from
``.SECONDARY`` under GNU make 4.4, which remade the tile's clock tree with every
prerequisite older. Trial runs had called the stages directly. Dry runs in a copy
of the build now name only the stages that changed.

This tile was released as version 1.1, and ``make handoff`` wrote its views into
``build/handoff``.

Release 1.1
-----------

Version 1.1 (tag v1.1) is released from the final databases of runs
``agg_part_route_7`` and ``agg_tile_trim_1``, made by the committed flow from the
RTL of this repository. The release run (``runs/release_1_1.rst``) ran from a clean
clone of commit 9fcc32c. The partition reads SIGNOFF PASS at the release bars (29
passed) and the tile SIGNOFF FAIL with 27 passed, failing only slack, clocks and
electrical, each under a row of the pending list. CI took 17 min 4 s on 8 cores in
a clean clone of 9fcc32c with an empty HOME.

=================================  ========================  ========================  ========================
item                               agg_tile_route_7          agg_tile_rebuffer_1       agg_tile_trim_1
=================================  ========================  ========================  ========================
flow commit                        c0fe920, ECO ca50aff      8aae300                   b457283
setup at SS, func and bist         -17.1 ps (2 endpoints)    -23.5 ps (2 endpoints)    -7.7 ps (2 endpoints)
scan outputs outside shift         -26.3 ps                  -17.3 ps                  -14.4 ps
setup in shift                     -141.9 ps (198)           passes                    passes
hold at FF, every mode             -21.5 ps (49)             +3.9 ps                   +13.1 ps
pins over the slew limit at SS     241                       48                        10
clock slew at TT                   74.6 ps (13 pins)         77.8 ps (15 pins)         78.5 ps (13 pins)
equiv, rtl                         fail (scan_in pins)       pass                      pass
checks passed, without the bars    24 (25 with the rows)     26                        26
checks passed, release bars        25 (release 1.0)          not run                   27 (release 1.1)
=================================  ========================  ========================  ========================

The figures are those of the three runs' records, which list more. Run
``agg_tile_route_7`` read 24 passed with rtl failing, since the row
``agg_tile:rtl`` was added after it.
