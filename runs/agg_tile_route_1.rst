Tile clock tree with the partition trunk
========================================

The tile's first real pass past placement, from the placed tile of this
session (RTL of commit 67799ee, flow of commit 5bee4d7), with the routed
partition's views of run ``agg_part_route_4``, 8 threads. The clock tree
stage is ``flow/agg_tile/cts.tcl``.

Balance
-------

The register tree was built alone, and the trunk started with the partitions'
registers later than the spine's (positive) at both corners. Each delay
buffer went ahead of the register tree while the worse corner improved:

.. code-block:: text

   partition registers against spine registers: slow +16.1 ps, fast +47.2 ps
   partition registers against spine registers: slow +1.9 ps, fast +39.0 ps
   partition registers against spine registers: slow -10.5 ps, fast +31.5 ps
   partition registers against spine registers: slow -22.9 ps, fast +24.0 ps
   partition registers against spine registers: slow -35.2 ps, fast +16.5 ps
   partition registers against spine registers: slow -22.9 ps, fast +24.0 ps

The fifth buffer made the worse corner worse and came out again, leaving
-22.9 ps at SS and +24.0 ps at FF. The two corners pull apart because the
partition's insertion grows less from FF to SS than the spine's deeper tree.

Repair
------

.. code-block:: text

   setup slack at slow -111.1 ps, hold slack at fast -84.8 ps
   [INFO RSZ-0046] Found 6414 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11946 hold buffers.
   setup slack at slow 12.3 ps, hold slack at fast 9.7 ps, setup tns 0.0 ps
   Design area 89557 um^2 81% utilization.

Against the stock tree of run ``agg_tile_cts_trial_2`` (-152.7 ps setup and
-45.9 ps hold left after 13,821 hold buffers), the stage now closes in the
flow's own mode. Most hold buffers sit on scan hops, as in the partition. The
worst hold endpoint for most of the repair was a scan input in the gather
queue (``u_gather_queue/g_record[20].tag[2]``, -98.8 ps), whose chain
neighbour is on a gated branch clocked much earlier.

Register arrival still spreads widely at the tile: at SS the latest spine
register (``u_gather_queue/fill_out_index[4]``, behind a clock gate) is
clocked at 544.5 ps, and the builder's own balancing of gated against free
branches leaves the spread well over the specification's 100 ps. Not judged
yet on a routed database: ``scripts/check_clocks agg_tile`` needs the final
database and its SPEF.

Global route
------------

The flow's global route of this database (``flow/route.tcl``, 30 congestion
iterations) was still in its extra iterations after three hours: each round
gave up the double-spacing rule of a few more clock nets (``GRT-0273``) and
began again. It was stopped. A separate global route of the same database
(6 threads, clock nets' rules taken off, ``-allow_congestion``, 3 extra
iterations) took 2 min 23 s and shows where the overflow lies:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              932843        559810           60.01%             6 /  1 / 17476
   M3             1227576        501643           40.86%             1 /  6 / 672
   M4              937490        607350           64.78%             7 /  2 / 15784
   M5              934688        221187           23.66%             2 /  3 / 116
   M6              633722        392328           61.91%             5 /  0 / 8254
   M7              615931          8048            1.31%             1 /  3 / 12
   Total          5282250       2290366           43.36%            22 / 15 / 42314

Of the 42,314 overflow, 41,514 is on the horizontal layers (M2, M4, M6) and
only 800 on the vertical ones. Grouped by x, 19,083 lies between x = 250 and
450 um, under the third partition and the write-back end of the spine, and
about 8,000 more sits over the third partition itself, where the router had
no capacity and put wires anyway. The spine is a strip 52 um high under 586 um
of partitions: every east-west bus between the edge lists and tags at the
west end, the partitions and the write-back SRAM at the east end runs in it,
while M7 above the partitions is vertical and M8 and M9 carry power only.

Fix for the next run: the spine's height goes from 52 to 72 um
(``SPINE_HEIGHT``), 38% more horizontal tracks under the whole tile. The
outline grows from 588.8 x 192.2 to 587.1 x 211.7 um, further from the
specification's 486 x 167; that miss stands in ``signoff/pending``.
