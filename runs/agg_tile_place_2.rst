Tile placed against a partition model with a clock tree
=======================================================

The second pass of the tile, from scan insertion on, with the partition's
timing model written after a quick clock tree (see the first tile run) and
with the chains ordered by clock domain.

.. code-block:: text

   [INFO RSZ-0094] Found 13511 endpoints with setup violations.
   [INFO GPL-0042] Number of overflowed tiles: 4280 (1.00%)
   Design area 110441 um^2 80% utilization.

The flow's own mode times ``scan_en`` at the functional clock from the clock
edge, and its worst path, -324 ps, is the scan enable into ``u_part3``. Shift
runs at 10 ns, so that path is no fault. Timed again in the functional mode:

.. code-block:: text

   worst slack max -83.46
   tns max -2252.17
   worst slack min -5.98

Only two places fail, on 36 endpoints:

- ``u_writeback/sram_wdata`` (34 endpoints, worst -83.5 ps). The path runs
  from ``g_source[0].write_ptr[1]`` through the FIFO compare and the
  source select into the write data register beside the write-back SRAM at
  the east end. It has only nine logic cells, but nine buffers carry it
  about 600 um across the tile, 600 ps in all. The result FIFO of
  ``u_part0`` sits at the west end and its data must reach the SRAM at the
  east end in one cycle.
- ``ahb_hreadyout`` (-51.0 ps) and ``irq`` (-19.1 ps). ``rst_fabric_n``
  forces them low through one AND gate, and the bound of 1,176 ps less the
  1,100 ps output budget leaves 76 ps. The pins stood 30 um apart. The west
  pin order now puts ``rst_fabric_n`` between ``irq`` and
  ``ahb_hreadyout``, which this run does not include.

Every other unit has slack: the gather queue +42.3 ps, the row scheduler
+149.7 ps, the partition inputs +178.5 ps, the partial switch +256.5 ps and
the crossbar +272.6 ps.

==================================  =================  ===============
figure                              first tile run     this run
==================================  =================  ===============
cells after placement (taps)        76,490 (3,205)     71,378 (3,205)
buffers                             12,396             7,284
standard-cell area                  11,778 um2         10,866 um2
worst setup slack, functional       -4,767 ps          -83.5 ps
total negative slack, functional    -8,186,730 ps      -2,252 ps
worst hold slack (ideal clocks)     -4,888 ps          -6.0 ps
placement overflow estimate         1.93% of tiles     1.00% of tiles
SLVT share of cells                 13.0%              13.1%
domain changes in the chains        162                1
==================================  =================  ===============

The flow checks passed. ``scripts/check_floorplan agg_tile`` passed every
item but the outline (662.3 x 210.6 um against about 486 x 167 um). The
partition's timing model rests on estimated wires and a tree that was never
legalized, and the SRAMs on typical-only views, so these slacks are
estimates. Nothing was routed.
