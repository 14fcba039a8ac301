Tile placed against a partition model without a clock tree
==========================================================

The first pass of the tile through its own stages, with the partition as a
hardened block read through an abstract and a timing model written from the
placed partition (second RTL).

The spine synthesized to 67,605 cells (6,837 buffers), 9,331 um2, with
15,578 flops, where the plan counted 16,000 cells. With four partitions of
155.5 um the die is 662.3 x 210.6 um (3.14:1) instead of about 486 x 167 um.
The partitions stand along the north with 10 um channels. The two edge-list
and two tag SRAMs stand at the west end, the write-back SRAM at the east end.
The 704 AXI pins take 105 um in the middle of the south edge, with clk_core
at the centre, and 130 pins enter from the west below the first partition.
The grid reaches M9, and every shape is connected.

Placement ended far from timing:

.. code-block:: text

   [INFO RSZ-0094] Found 15700 endpoints with setup violations.
   worst slack max -7354.50
   tns max -23289492.00

   1141.0 ^ u_part3/clk_core (agg_part)
   -4975.0 -3834.0   macro clock tree delay
   -47.7 -3881.7   library setup time

The cause was the partition's timing model. It was written from the placed
partition, whose clock net still drove all 12,369 flops with no tree, so the
model gave the clock pin 4,162 fF and a clock tree path of 4,975 to 7,709 ps.
Every path into or out of a partition then failed by several nanoseconds,
and repair added 5,700 buffers chasing them.

The fix builds a quick clock tree in the session that writes the views,
never saved. The model then has a clock pin of 22.6 fF and clock tree paths
of 254 to 344 ps.

The same run showed two faults that are not the model's:

- ``ahb_hreadyout`` and ``irq`` miss by 50 and 33 ps on the reset-forcing
  path. ``rst_fabric_n`` reaches them through one AND gate under the
  1,176 ps bound, less the 1,100 ps output budget, which leaves 76 ps.
- Chain 17 changed clock domain 162 times between clk_core flops and the
  383 flops behind the fabric clock mux. In shift each change from clk_core
  to the later fabric clock is a hold risk. The chains now take the flops
  behind the mux first, so only chain 16 changes domain, once, from the later
  clock to the earlier.

=============================  ===================  =====
figure                         this run             next
=============================  ===================  =====
partition clock pin            4,162 fF             22.6 fF
partition clock tree path      4,975 to 7,709 ps    254 to 344 ps
domain changes in the chains   162                  1
=============================  ===================  =====
