Partition clock tree with a 20 ps hold margin
=============================================

The second pass of the partition from synthesis, after the fixes that its first
sign-off run called for (SRAMs a halo apart, the scan outputs' constants
dropped, slew margin at global route). The clock-tree stage raised the hold
margin from 10 to 20 ps, to leave room for the few picoseconds that a block
loses when it is timed flat in the tile. The stage stopped in hold repair:

.. code-block:: text

   setup slack at slow -79.5 ps, hold slack at fast -40.8 ps
   [INFO RSZ-0046] Found 9606 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8767 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

With 10 ps the same stage found 5,744 endpoints and inserted 3,375 buffers
(run ``agg_part_route_2``). Most endpoints are scan inputs, whose chains join
neighbouring flops on the same leaf with nothing between QN and SI, so the
slack of nearly every scan hop lies between 0 and 20 ps at FF, and each needs
a buffer once the margin passes it. The repair had added 8.4% to the cell area
when it stopped.

Fix: the hold margin goes back to 10 ps at both levels (``flow/backend.mk``).
The flat timing script across both levels shows whether the partition's hold
margin is enough at the tile.

=================  ======================  =====================
                   margin 10 ps (route_2)  margin 20 ps (route_3)
=================  ======================  =====================
hold endpoints     5,744                   9,606
hold buffers       3,375                   8,767, stopped
area added         n/a                     8.4%
=================  ======================  =====================
