Tile clock tree on the provisional partition views
==================================================

A trial of the clock-tree stage at the tile (``flow/cts.tcl``), on the placed
tile of run ``agg_tile_place_4`` and the partition views written from the
placed partition (one session, several corners, a provisional tree), on
4 threads, in a scratch folder. It was run to see how the tree builder
balances the spine's registers against the partitions' clock pins before the
partition was routed.

The builder put 15 BUFx12 delay buffers at the root of the register tree, so
that spine registers are clocked about 390 ps after the pin at FF, while the
partitions' clock pins are reached at about 223 ps. Hold into the partitions
then failed by up to 124 ps, on every input port:

.. code-block:: text

   389.8 ^ clkbuf_leaf_138_clk_core_regs/Y (BUFx8_ASAP7_75t_L)
   430.9 v u_part1/cmd_ctx (agg_part)
   222.9 ^ u_part1/clk_core (agg_part)
   323.7   library hold time
  -123.7   slack (VIOLATED)

The provisional view gives a hold time of 324 ps at FF on each input, the
partition's own insertion delay taken at the slow corner's value, while the
tree builder balanced to the view's clock-tree path of 240 to 370 ps. With
hold repair left to run, it had inserted 13,800 buffers and still stood at
-118.6 ps on the same kind of path (``u_xbar/xbar_in_data[32]`` and the port
registers behind it) when it was stopped.

Decision: the tile's tree and everything after it read the routed partition's
views, written one corner a session (``flow/abstract.tcl``), whose fast view
gives a clock-tree path of 121 to 159 ps. The tile's synthesis and placement
may still use the provisional views, since the partition's outline and pins do
not change.
