Tile fourth pass: every flow fix together, to global route
==========================================================

The tile's netlist of RTL 67799ee (the one of run ``agg_tile_route_3``),
laid out again from synthesis with the flow of this pass: the routed
partition's abstract (run ``agg_part_route_5``), the partition views with a
320 ps limit on every input (run ``flat_timing_1``), the new power grid (run
``agg_tile_grid_1``), the chain segments (run ``agg_tile_scan_1``), the input
buffer on ``test_mode`` and hold repair in shift and func at global route
(run ``agg_tile_hold_1``), and the new clock tree (run ``agg_tile_cts_3``).
It ran in a build folder of its own at 8 threads, beside the partition's run
``agg_part_route_6``. Placement ran by ``make``; the tree and global-route
stages were called directly with the Makefile's settings, since ``make``
with held files began to rebuild the partition in that folder.

The aim was to judge the fixes together before any detailed route. Nothing
was routed in detail.

Placement
---------

.. code-block:: text

   worst slack max 13.33
   tns max 0.00
   worst slack min -5.36
   Design area 88030 um^2 72% utilization.

Clock tree
----------

The stage took 22 minutes. Before repair the tree read, at SS with
estimated wires:

.. code-block:: text

   free registers: 6034, mean 382.9 ps at SS
   mux leg: 195.4 ps behind its buffer, fed from clk_core_spine_2_1
   spine registers at SS: free 360.0 to 407.0, gated 377.0 to 527.0, mean 411.7 ps
   SRAM clock pins 412.0 to 424.2 ps, u_part0 .. u_part3 at 186.3 to 188.1 ps
   setup slack at slow -105.4 ps, hold slack at fast -107.6 ps

Hold repair found 8,051 endpoints, the worst at -94.5 ps on scan hops
(``u_gather_queue/g_record[26].tag[6]/SI``), and ended with RSZ-0064:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 1886 hold buffers.
   setup slack at slow 5.1 ps, hold slack at fast -72.3 ps, setup tns 0.0 ps
   Design area 89343 um^2 73% utilization.

``scripts/check_clocks agg_tile flow/agg_tile/config.mk
build/agg_tile/8_cts.odb build/agg_part/final.odb`` on the stage's database:

.. code-block:: text

   FAIL TT clk_core register clock slew            121.6 ps at u_gather_queue/fill_out_index[0]$_DFF_P_/CLK, at most 60 ps
   FAIL SS clk_core register arrival spread        167.0 ps, at most 100 ps
   FAIL SS clk_core register insertion             527.0 ps, at most 450 ps
   ok   SS clk_core SRAM insertion                 5 pins, 412.0 / 417.5 / 424.2 ps, at most 450 ps
   ok   SS clk_fabric register arrival spread      8.5 ps, at most 100 ps
   ok   SS fabric registers in shift               387 pins, 406.7 / 412.1 / 415.2 ps, core registers 360.0 to 527.0 ps
   ok   SS u_part0 registers against the spine     188.1 + 267.0 ps against 411.7 ps, +43.4 ps, at most 60
   FAIL SS u_part0 register insertion              499.7 ps, at most 450 ps

The mux leg's fix holds: in shift the fabric registers arrive inside the
core registers' spread, where the old tree put them 0.6 ns late. The spine's
free registers lie within 47 ps, but the gated branches reach 527 ps, and
the scan hops between gated and free registers are the hold misses. The
partitions cannot come under 450 ps on this floorplan: the trunk to their
pins is bound by wire (186 ps at best) and the partition adds up to 312 ps
(specification, section Tile clock tree).

Global route, first run
-----------------------

The first global route had no overflow after 10 extra iterations (29.0% of
resources, M7 at 1.0%). The scenes before repair, with routed estimates:

.. code-block:: text

   before repair: shift_slow setup slack -1482.8 ps, hold slack -17.1 ps
   before repair: shift_fast setup slack 417.9 ps, hold slack -68.7 ps
   before repair: shift_typical setup slack 133.5 ps, hold slack -30.9 ps
   before repair: func_slow setup slack -120.0 ps, hold slack -113.1 ps
   before repair: func_fast setup slack 130.9 ps, hold slack -133.1 ps
   before repair: func_typical setup slack 54.8 ps, hold slack -124.3 ps

The slew repair then buffered the partitions' long input wires under the
new input limit (``RSZ-0038 Inserted 946 buffers in 638 nets``), and the
incremental route that follows stopped:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion.

Six gcells were over by one horizontal track each, five of them in the
middle of the spine (x 309 to 334 um, y 23 to 50 um) among the write-back's
gated clock nets and the partial-row and crossbar wires, and one at x 115 um.

Global route, diagnostic run
----------------------------

To read the repair's reach, the stage ran again with ``-allow_congestion``
on its two incremental routes (a change to a scratch copy only; the
committed stage still stops on any overflow).

The first route and the slew repair repeated the first run exactly (946
buffers on 638 nets). The incremental route then left the same kind of
overflow (GRT-0115 with six gcells in its report), and setup repair began
over all six scenes:

.. code-block:: text

      Iter | ... |    WNS    |  StTNS   |   EnTNS   | Viol | Worst
        0* | ... | -1482.955 | -25056.6 | -121562.6 |  801 | u_part3/scan_en
      1170*| ... |   -35.357 | -10782.3 |   -2553.9 |  801 | u_gather_queue/state[17]/D
      1680*| ... |   -32.588 |  -9787.7 |   -1389.9 |  801 | scan_out[13]

The shift mode's setup miss at SS was ``scan_en`` into ``u_part3``: a long
wire to a partition pin under the new input limit, which resizing took from
-1,483 to under -40 ps in its first few hundred moves. After that the repair
ground on: about 1,700 iterations in 30 minutes for 3 ps, with all 801
endpoints still failing. It was stopped there, before hold repair began,
because the session's time ran out. The stage therefore gives no hold
figure after repair and no saved database.

Next
----

- The tree: balance the gated branches to the free registers' 47 ps band
  before anything else; the hold repair follows from it.
- Setup repair over six scenes is slow once the large misses are gone; the
  801 endpoints left near -33 ps should be read path by path after the new
  tree, before the next global route.
- The six overflowing gcells sit where the write-back's gated clock nets
  cross the spine's middle.
