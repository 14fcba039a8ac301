Integration notes
=================

These notes are for placing ``agg_tile`` in the accelerator's tile grid. The ports
and registers are described in the interface document.

Clocks and resets
-----------------

* ``clk_core`` (850 MHz) enters at the centre of the south edge, next to the router.
  ``clk_fabric`` (500 MHz) enters on the west edge. The two are asynchronous, and the
  tile synchronizes everything that crosses between them.
* The router shares ``rst_core_n`` with the tile. A core reset abandons every AXI
  transfer in flight, so the router must be reset with it.
* Each reset must be held low for at least 20 ns with both clocks running.
* After ``rst_fabric_n`` rises, ``ahb_hreadyout`` stays low for up to 8 ``clk_fabric``
  cycles. The bridge must accept wait states in that window.

AXI4 port
---------

* ``rst_core_n`` enters on the west edge.
* The AXI channels leave the south edge in the middle, in the order AW, W, B, AR, R,
  each bus least significant bit first, matching the router's port list.
* The budget at the pins is 530 ps for inputs and outputs, counted from the mean
  clock arrival at the tile's port registers.
* Reads of different IDs may return out of order. Reads of one ID must return in
  order. The tile has at most 32 line fetches (IDs 32 to 63), one edge stream (ID 1)
  and one row-pointer stream (ID 0) outstanding.

AHB-Lite port and test pins
---------------------------

* The AHB-Lite port, ``irq``, ``scan_*``, ``scan_en`` and ``test_mode`` are on the west
  edge. The AHB-Lite budget is 1.1 ns, for a distant bridge.
* ``test_mode`` must be tied low in functional use. In test mode both clock domains
  run on ``clk_core``. The 20 scan chains shift at up to 100 MHz.

Power
-----

* The partitions route signals on M1 to M6 and take power on M6. The tile routes
  signals on M1 to M7. M8 and M9 carry power only, and the tile is fed on M9 at a
  50 um bump pitch.
* The static IR drop budget is 0.5% inside a partition and 2.5% at the top.

Hand-off views
--------------

The hand-off views of ``agg_part`` and ``agg_tile`` are GDS, LEF, Liberty (one file
for each corner, each written in its own session), the netlist, SPEF, SDC, the
pin-order files and the partition's port budget. Neither level is routed yet, so the
Makefile does not build them yet. The partition's LEF and Liberty written today come
from the placed partition with a provisional clock tree, and serve only to place the
tile.

Partition port budget
---------------------

One budget serves all four partitions: 65% of the period outside (764.4 ps in the
functional and BIST modes, 6,500 ps in shift) and 35% inside, both counted from the
mean clock arrival at the partition's registers. The specification derives it.
