Tile power grid: static drop from 6.0% to 1.9%
==============================================

The routed tile of run ``agg_tile_route_3`` missed the top's 2.5% share of the
static drop on both rails:

.. code-block:: text

   OPEN  ir  drop/VDD: 4.5231 % (at most 2.5), 31.7 mV at u_part0 (73.452, 140.217)
             drop/VSS: 6.0086 % (at most 2.5), 42.1 mV at u_gather_queue/u_tags/g_macro[0].u_sram/u_macro (62.88, 11.52)

Method
------

Each trial rebuilt the grid on a copy of that run's ``final.odb``: ``pdngen
-ripup``, then the commands of ``flow/power.tcl``. ``analyze_power_grid``
then solved each rail with every instance's power from the sign-off run of
``agg_tile_route_3`` (170.4 mW, partitions at their own run's 31.6 mW), the
sign-off analysis' resistance per square and per cut, and each bump of
``[power] sources`` as a 1.6 um square on M9. On the unchanged layout this
gave 4.52% and 6.01%, the sign-off figures to the digit. A trial took about
five minutes a rail at one or two threads.

Diagnosis
---------

The drop map of the sign-off run had its worst cells in the south-west corner
of the spine, between the edge-list and tag SRAMs, and at the middle of each
partition. We then made one group of layers ideal at a time (0.001 ohm a
square or per cut):

.. code-block:: text

   ideal layers          VDD %   VSS %   worst VSS place
   none                   4.52    6.01   tag SRAM (62.9, 11.5)
   M8, M9, V7, V8         1.44    4.49   spine cells (368, 71)
   M9, V8                   -     4.57   spine cells (368, 71)
   M1 to M4, V1 to V3       -     4.51   partition, then SRAMs
   M1 to M6, V1 to V6     1.89    1.90   partition

Three causes followed:

- M8 and M9 had one 1.6 um strap of each rail every 25 um (6.3 ohm a square
  for a rail on each layer). The current of a bump, 5 to 7 mA, spread through
  them from a 1.6 um feed point. This was most of the drop at the partitions
  and at the SRAMs.
- The top spine row's VSS rail (y = 71.28) had no vias to M5. Its via fell
  inside the partitions' 2.16 um grid halo, so pdngen trimmed every M5 strap
  back to the rail below, and that rail was fed only from the 10 um channels.
  This showed as 5.8% under the middle of ``u_part2`` (cells at x = 368,
  y = 71) once the mesh above was fixed.
- The analysis places each M6 pin's share of a partition's current at the
  middle of the pin. With M7 at 10.8 um per rail, that current ran up to
  5.4 um along the pin to a strap of its rail.

Trials
------

.. code-block:: text

   trial  change                                                   VDD %   VSS %   worst VSS place
   base   route_3 grid                                              4.52    6.01   tag SRAM
   a      M8 2.0 um / 10 um, M9 1.6 um / 10 um per rail             2.05    4.78   top spine row (368, 71)
   b      a, partition grid halo 1.08 um                            2.05    2.66   tag SRAM
   c2     b, M8 1.5 um / 5 um, M9 1.4 um / 5 um per rail            1.74    1.99   tag SRAM
   c      c2, M7 0.544 um / 5.4 um per rail over the partitions     1.28    1.99   tag SRAM
   d      c, M5 0.12 um / 2.7 um per rail over the tile's SRAMs     1.28    1.85   tag SRAM
   e      d, partition grid halo 1.89 um                            1.28    1.85   tag SRAM

``e`` is committed in ``flow/power.tcl``. The halo of 1.08 um in ``b`` to
``d`` also put a VSS M6 strap along the whole spine at y = 71.65 to 71.94,
1.5 um below the partitions' pin edge, which the deck window under
``u_part2`` showed crossing the old routing there. At 1.89 um the top row's
rails keep their vias and that strap is gone, for the same drop. The worst
points are ``u_part0`` on VDD (1.28%) and the south tag SRAM on VSS (1.85%),
with spine cells at (47, 5) next at 1.75%. The specification's section Tile
power grid derives the same two points by hand (1.0% and 1.9%). Three more
sensitivities on ``c`` and ``d`` set what was left:

- M7 to M9 ideal took ``c``'s VSS to 0.59%, and M5, M6 and V5 ideal to
  0.76%. The rest of the south-west corner is the distance from the first VSS
  bump row (y = 50) down to the SRAMs, since the bump plan has no VSS row
  below it.
- V4 and V5 ideal took ``d``'s VSS only from 1.85% to 1.78%, so wider M5
  straps over the SRAMs were not tried.
- M7 in the spine was left at 10.8 um per rail. A denser spine M7 would cost
  the spine's signals tracks for at most a few tenths of a percent.

Sign-off check
--------------

``e``'s database was put in place of ``build/agg_tile/final.odb``, with the
partition's ``final.gds`` and its sign-off ``report.json`` copied into the
build folder, and judged by
``signoff run signoff/agg_tile.toml --only ir -j 2 --out build/signoff_ir``
(734 s). The run simulated the workload on the layout's netlist for the
power (170.3 mW) and then analysed both rails:

.. code-block:: text

   drop/VDD   pass  1.3246 % (at most 2.5), 9.27 mV at u_part0 (73.452, 140.217)
   drop/VSS   pass  1.9061 % (at most 2.5), 13.3 mV at u_gather_queue/u_tags/g_macro[0].u_sram/u_macro (62.88, 11.52)
   pending/*  fail  nothing fails under the pending row agg_tile:ir: remove the row

The same run on ``d`` had read 1.3253% and 1.9056%.

The sign-off analysis feeds each bump over a square of the strap's width
(1.4 um, against 1.6 um in the trials), which explains most of the 0.05%
between its figures and the trials'. The pending row stays until a tile
routed with this grid passes.

Before and after
----------------

.. code-block:: text

                                   route_3 grid        new grid
   static drop VDD (sign-off)      4.52% at u_part0    1.32% at u_part0
   static drop VSS (sign-off)      6.01% at tag SRAM   1.91% at tag SRAM
   M8 / M9 straps per rail          9 / 24             42 / 117
   V8 cuts per rail                 42,336             about 766,000
   V7 cuts per rail                 74,088             about 485,000
   V6 arrays per rail (4 x 7 cuts)  about 2,060        about 3,360
   PDN-0110 at SRAM edges           55                 0
   global route, M7 demand          7,863 (0.98%)      10,704 (1.33%)
   global route, total overflow     0 after 19 extra   0 after 11 extra iterations
   placement, setup (ideal clocks)  +3.36 ps           +4.41 ps
   placement, hold (ideal clocks)   -5.53 ps           -6.03 ps

The partition's grid is unchanged. Its power stage, run with the new script
on the partition's own ``4_pins.odb``, gave exactly the 45,342 supply shapes,
vias and pins of its signed-off ``5_power.odb``.

Flow checks on the new grid. The placement, global routing and deck
windows below ran with ``d``, whose 1.08 um halo brings the core grid nearer
the partitions than ``e`` does. The power stage alone ran again with ``e``,
and both ``check_power_grid`` calls passed.

- ``flow/power.tcl``, ``flow/scan.tcl`` and ``flow/place.tcl`` ran from the
  tile's ``4_pins.odb`` (2 threads, about 18 minutes). Both ``check_power_grid``
  calls passed. The placer ended at a weighted congestion of 1.227, against
  1.209 with the old grid, and the stage report gives ``worst slack max 4.41``
  and ``Design area 87913 um^2 72% utilization``. The placement report
  (``flow/report.tcl``) ran on both placements for the table above.
  ``scripts/check_floorplan`` on the new placement passed the top supply
  layer (M9) and the macro keep-outs (2.16 um, no cell inside). Its other
  failures were the outline, which stands as before, and the chain checks,
  which need the partition's placement, not copied for this run.
- Global routing, as the route stage starts it (``pin_access``, then
  ``global_route -congestion_iterations 30`` on M2 to M7 with the platform's
  0.25 adjustment), ran on the tree-stage database of ``agg_tile_route_3``
  with its grid rebuilt. It ended with no overflow on any layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6              818514        350840           42.86%             0 /  0 /  0
   M7              807013         10704            1.33%             0 /  0 /  0
   Total          6956400       1985194           28.54%             0 /  0 /  0

- The cut pitches meet the deck's rules by construction. V8 cuts at 0.114 um
  stand 74 nm apart (57 nm needed) with 46 to 53 nm of M8 and M9 around them
  (20 nm needed), and V6 and V7 cuts at 0.078 um stand 46 nm apart (45 nm
  needed). M8 and M9 straps stand at least 1.0 um apart, which the deck asks
  of edges longer than 1 um. The old grid's 0.8 um gaps gave the 9 M8.S.8 and
  22 M9.S.8 markers among the stock classes of run ``agg_tile_route_3``.
- The platform's KLayout deck (at one thread) read six windows of a GDS
  streamed from ``d``'s database, and the same windows of the route_3 GDS:
  a bump over ``u_part0``, the south-west SRAMs, the top spine row under
  ``u_part2``, the east edge, the south edge and the channel between
  ``u_part0`` and ``u_part1``. On M5 to M9 and V4 to V8 the new grid gave no
  spacing, enclosure or width marker between supply shapes. The old windows
  each had one to four M8.S.8 and M9.S.8 markers, the new ones none. The
  stock AUX.2 classes of V4 to V7, and the M5.S.5 and M6.W.5 markers of the
  south-west window, appear in both. The other new markers are of the
  method: V6.W.1 and V7.W.1 where a window's edge cuts a via array, and one
  M5.AUX.3 where a signal wire of the old routing runs into the end of a new
  SRAM strap. Under ``u_part2`` the old routing met ``d``'s new shapes at
  the top row: M4.S.1 at the new via stacks on the rail at y = 71.28,
  M5.AUX.3 at the M5 straps' new ends (y = 71.94) and M6.S.1 along the new
  M6 strap. That strap is what ``e`` removed. The window of the old GDS
  there was stopped unfinished, and ``e`` was not streamed.

Not run, and open
-----------------

- The clock tree, detailed route and finish were not run with the new grid.
  The sign-off ``ir`` figures are on the routed layout of
  ``agg_tile_route_3`` with its grid rebuilt, whose signal wires were routed
  around the old grid, and the deck read six windows of it, not the whole
  tile. The new straps over the SRAMs and under the partitions meet wires of
  the old routing there, which only a new route settles.
- SRAM power adds the specification's estimates to typical-only views, so
  every figure here is an estimate.
- The analysis lumps each macro pin's current at the pin's middle. The
  partition's and the SRAMs' figures depend on where the straps cross their
  pins, and would be lower with the current spread along the pins.
- The bump plan gives VSS one row fewer than VDD and none south of y = 50, so
  the south-west spine stays the worst VSS point whatever the mesh.
- The VSS M9 strap at the east edge of the core is clipped to 0.73 um, and the
  lowest VDD M8 strap (y = 0.5 to 2.0 um) lies below the core, inside the die.
- The new grid holds about 1.5 million V8 cuts. The streamed GDS grew by
  only 1.2 MB (233.6 against 232.4 MB), since each array is one reference,
  but the deck's run on the whole tile was not timed.
- The trials' regrid and analysis scripts were scratch files and are not
  kept. The method above describes them.
