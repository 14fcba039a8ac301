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
