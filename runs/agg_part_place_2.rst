Partition placed, second RTL
============================

The second pass of the partition, after the lanes, the row-close unit and
the adders changed, and after the tie cells moved from the floorplan to the
placement stage. The tie cells had been split at the floorplan, when no cell
was placed, so each landed in the core's south-west corner. In the tile that
corner holds an SRAM, and the grid check failed:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance u_core_ctrl/_2545__64/VDD at location (1.161um, 1.350um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

Split after global placement, each tie lands beside its load.

The new netlist holds 62,249 cells (4,582 buffers) and 8,489 um2 of cells,
7% less than the first. The core is 153.4 um square and the die 155.5 um.
12,369 flops form four chains of 3,092 to 3,093.

.. code-block:: text

   [INFO GPL-0042] Number of overflowed tiles: 468 (0.63%)
   Design area 12150 um^2 52% utilization.
   worst slack max 92.09
   tns max 0.00

In the functional mode the worst paths all start at the row-close unit's
``data_count[1]``, which selects the operands of the four combining adders.
It fans out to about 90 loads through an inverter and two buffers (290 ps)
before a 20-cell compare in the adders' first stage (``s1_max_result``).
The next worst endpoints are the ``xbar_out_data`` ports at +152.6 ps. No
lane path is within 170 ps of failing.

=================================  ===============  ================
figure                             first RTL        second RTL
=================================  ===============  ================
cells after placement (taps)       67,423 (2,568)   62,811 (2,528)
flops                              12,119           12,369
standard-cell area                 9,665 um2        9,341 um2
die                                157.0 x 157.7    155.5 x 155.5
worst setup slack, functional      +70.9 ps         +92.1 ps
total negative slack               0                0
worst hold slack (ideal clocks)    -9.4 ps          -9.6 ps
SLVT share of cells                16.9%            18.7%
placement overflow estimate        0.34% of tiles   0.63% of tiles
=================================  ===============  ================

The flow checks, ``scripts/check_floorplan agg_part`` and the early sign-off
run passed on this database. Hold, the clock tree and routing were not run.
