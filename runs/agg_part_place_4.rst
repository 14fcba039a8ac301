Partition placed with the result credit port
============================================

The RTL gave the partition a new input, ``res_credit``, after the third run,
and the tile no longer elaborated against the third run's views:

.. code-block:: text

   rtl/agg_tile.sv:413:6: error: port 'res_credit' does not exist in 'agg_part'

The partition was built again from synthesis. ``res_credit`` falls in the
``res_*`` group at the east end of the south edge.

.. code-block:: text

   die 137.160 x 137.160 um, core 135.000 x 135.000 um
   [INFO GPL-0042] Number of overflowed tiles: 336 (0.58%)
   Design area 9526 um^2 52% utilization.
   worst slack max 0.35
   tns max 0.00

In the functional mode the worst endpoint is the ``xbar_out_word[0]`` port
at +193.9 ps. The worst register endpoints are the first stage of the lanes'
multiply-add (``s1_exp_diff[8]`` in lane 2, +253.0 ps) and the row-close
adder (``s1_max_result[20]``, +263.5 ps).

=================================  ===============  ===============
figure                             third RTL        fourth RTL
=================================  ===============  ===============
cells after placement (taps)       40,771 (1,937)   40,660 (1,937)
flops                              10,083           10,084
die                                136.9 x 137.2    137.2 x 137.2
worst setup slack, functional      +169.6 ps        +193.9 ps
worst setup slack, flow mode       -2.4 ps          +0.4 ps
total negative slack               0                0
worst hold slack (ideal clocks)    -8.5 ps          -8.7 ps
SLVT share of cells                15.1%            14.7%
placement overflow estimate        0.77% of tiles   0.58% of tiles
=================================  ===============  ===============

The flow checks and ``scripts/check_floorplan agg_part`` (four chains of
2,521) passed.
