Tile scan chains balanced with spine segments
=============================================

The tile's 20 chains were far apart. The 16 partition chains are the
partition's own, 2,520 flops each, and the spine's four took every other
flop, so ``scripts/check_floorplan`` failed the routed tile of run
``agg_tile_route_3``:

.. code-block:: text

   FAIL chain lengths within 10%           2520 to 3515, 39.5% apart

The tester shifts all 20 chains together, so the longest sets the shift
length of every pattern.

Fix
---

The partition is signed off, so its chains stay as they are. At the tile
each partition chain now starts with a segment of spine flops ahead of the
partition's ``scan_in`` pin:

- ``flow/scan.tcl`` counts the scan flops in the partition's placed database
  (10,080 in 4 chains, so 2,520 a chain) and aims every tile chain at
  round((14,057 + 16 x 2,520) / 20) = 2,719 flops. Each of the 16 segments
  takes 199 spine flops, and the spine's own four chains take the 10,873
  left.
- A segment takes the flops nearest the partition's four ``scan_in`` pins,
  cut by x into one strip a pin. Only flops clocked from the ``clk_core``
  pin qualify, as in the partition, so a tile chain never changes clock
  domain. No synchronizer's first stage goes into a segment.
- Each strip is walked in an odd number of columns, so its last flop lies
  at the spine's north edge near the pin. The last flop's output drives the
  partition pin directly, 4.4 to 22.2 um away, except on ``u_part3``
  ``scan_in[0]``, where placement buffered the 68 um net.
- The spine's chains are cut and ordered as before, so no chain ends on a
  synchronizer's first stage.

The same script run on a copy of the partition's power-grid database gives a
database equal to the partition's ``6_scan.odb`` instance by instance
(names, masters, locations and every pin's net), so the partition's chains
do not change.

Trial
-----

The tile's power-grid database (``5_power.odb`` of the layout of run
``agg_tile_route_3``) was copied and run through the scan and placement
stages with 3 threads, against the partition's placement abstract. The scan
stage reports:

.. code-block:: text

   partition chains of 2520 flops, segments of 199 spine flops, chains of about 2719
   chain 0: 199 flops ahead of u_part0/scan_in[0], u_gather_queue/u_tags/capture\[94\]$_DFF_P_ to u_xbar/source_data\[1\]$_DFF_P_
   chain 16: 2718 flops, u_ahb_regs/out_low\[11\]$_SDFFE_PN0P_ to u_edge_list/word_free\[241\]$_SDFF_PN1_
   chain 19: 2719 flops, u_axi_manager/g_r_entry\[0\].data\[174\]$_DFF_P_ to u_writeback/sram_wdata\[3\]$_DFF_P_

The placed tile timed in the functional mode (``flow/report.tcl``):

.. code-block:: text

   worst slack max 20.35
   tns max 0.00
   worst slack min -4.93

The placed database that the routed tile came from was timed the same way
for the comparison below.

========================================  ======================  ======================
figure                                    before                  this run
========================================  ======================  ======================
chains 0 to 15                            2,520 flops             2,719 flops
chains 16 to 19                           3,514 to 3,515 flops    2,718 to 2,719 flops
spread of the 20 chains                   39.5%                   0.04%
shift cycles a pattern                    3,515                   2,719
worst setup slack, functional             +3.4 ps                 +20.4 ps
total negative slack, functional          0 ps                    0 ps
worst hold slack (ideal clocks)           -5.5 ps                 -4.9 ps
placement overflow estimate               1.08% of tiles          0.95% of tiles
design area                               87,899 um2              87,925 um2
scan connections, driver to SI            41,763 um               44,095 um
========================================  ======================  ======================

The scan connections are summed as the Manhattan distance from each scan
flop's SI pin to the driver of its net. The 16 segment ends into the
partitions have setup slack of +1,044.7 ps or more and hold slack of
+69.1 ps or more in the functional mode, with ideal clocks. Timing through
the SRAMs rests on typical-only views, so these figures are estimates.

Checks on the placed tile
-------------------------

- ``scripts/check_floorplan agg_tile`` on the placed database, with the
  signed-off partition's final database: passed, chains 2,718 to 2,719 flops,
  14,057 of 14,057 spine scan flops on a chain, no chain ending on a first
  stage.
- ``scripts/scan_shift --level agg_tile`` on a netlist written from the
  placed database (the tile has no final netlist of these chains yet), with
  the partition's final netlist: every chain shifts its full length, 3,231
  cycles in all. SCAN SHIFT PASS in 189 s. The script now also holds all 20
  chains within 10%, where it held only the spine's four.
- ``flow/checks.tcl``: flow checks passed.
- ``signoff run signoff/agg_tile.toml --early`` on the placed database, with
  the routed partition's views (4 min): SIGNOFF PARTIAL, with sdc,
  constrained, exceptions and the tap rule passing in every mode.

.. code-block:: text

   scan_shift: ok   agg_tile all 20 chains: lengths 2718 to 2719, ratio 1.000 (at most 1.10)
   scan_shift: ok   agg_tile chain 12: netlist 2719 flops, inverting; simulation 2719 cycles, inverting; ends on u_part3/xbar_in_data_q[16]$_DFF_P_
   scan_shift: ok   agg_tile chain 16: netlist 2718 flops, not inverting; simulation 2718 cycles, not inverting; ends on u_edge_list/word_free[241]$_SDFF_PN1_

Pin-order files
---------------

``scripts/pin_order`` (``make pin-order``) writes the three files from the
RTL's port lists: the partition's south edge (853 pins, west to east), the
tile's south edge (704 AXI pins in the order AW, W, B, AR, R, each bus least
significant bit first, with ``clk_core`` between the two halves) and the
tile's west edge (132 pins, south to north). Both levels' pin stages now
place from these files. On copies of each level's macro database they give
pin shapes equal to those of the present layouts, and
``scripts/check_floorplan`` finds the placed pins of both final layouts in
the files' order. The placed order nowhere differs from the stated one.

``scripts/check_floorplan`` now reads the outline from the level's limits
(die area at most 18,760 um2 for the partition and 124,300 um2 for the tile)
and compares the placed pins with the files. On bad inputs, with the
partition's placed database:

.. code-block:: text

   scripts/check_floorplan agg_part tests/cases/pin_order_bad.mk build/agg_part/7_place.odb
   FAIL south edge as pin_order_south_swapped.txt {xbar_in_data[31] out of order}
   check_floorplan agg_part: 1 failed

   scripts/check_floorplan agg_part tests/cases/outline_bad.mk build/agg_part/7_place.odb
   FAIL frozen outline                     136.7 x 137.2 um, 18754 um2, at most 18000 in tests/cases/outline_bad.toml
   check_floorplan agg_part: 1 failed

Not run and open
----------------

- Clock tree, routing and sign-off of the re-stitched tile were not run,
  nor the crossing check, whose entry for ``scan_in`` into the partitions'
  ``scan_in`` pins no longer has a path under it.
  The 16 segment ends into the partitions get their hold repair from the
  clock tree stage on.
- In the shift mode 7,642 SI pins and 488 D pins of the placed tile have no
  timing check, before and after this change alike. Flops behind a clock
  gate receive no rising clock edge there: with ``SE`` held at 1, only the
  gate's conditional falling arc from ``CLK`` to ``GCLK`` stays enabled in
  the timer. Two segment ends (``u_part3`` ``scan_in[0]`` and ``[3]``)
  start at such flops and are untimed in shift.
- In the functional mode the 20 SI pins at the chain starts are
  unconstrained endpoints, as the 4 spine chain starts and 16 partition
  ``scan_in`` pins were before.
