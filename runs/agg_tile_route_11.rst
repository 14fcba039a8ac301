Tile laid out again for the gather queue and the scan-enable gate (run agg_tile_route_11)
=======================================================================================

The tile's RTL changed in the gather queue (fetch addresses round robin,
pending list heads retried first) and in the test enable (the clock gates'
test enable is ``test_mode`` alone, and the scan stage's AND cell gives the
scan flops and the partitions' ``scan_en`` pins ``scan_en`` AND
``test_mode``). So the tile is laid out again from synthesis, on the
partition of run ``agg_part_route_9``. This record covers the stages that had
run when the session's work was committed; the run goes on from the global
route.

Checkout and commands
---------------------

The worktree of run ``agg_part_route_9`` at a1ddb95, then at main (f6c3a1a)
from the tree stage on::

   make build/agg_tile/7_place.odb NUM_CORES=7
   make build/agg_tile/9_global_route.odb NUM_CORES=7 BACKEND_CORES=14

A first synthesis and placement on 13c2552 was stopped during placement,
since bench run ``misses`` hung on that RTL with seeds 9 and 11 (commit
a1ddb95 mends it).

Stages
------

=================  ===========  ===========  ===============================================
stage              start        end          result
=================  ===========  ===========  ===============================================
synthesis          20:35        20:41
floorplan to scan  20:41        20:51        14,852 spine flops on chains 16 to 19 and in the
                                             segments, chains of about 2,765 flops
placement          20:51        21:29        ``worst slack max 4.83``, 88,826 um2, 72%
test trees         21:29        21:30        202 buffers; the shift enable's tree (540
                                             buffers with loads) below ``scan_shift``
tree               22:40        23:23        setup -74.1 ps at SS before repair, +15.5 ps
                                             after; hold +9.3 ps at FF
global route       23:23        running      no overflow (30.30% of the resources),
                                             1,386,781 um, 49 min 41 s of routing
=================  ===========  ===========  ===============================================

The tree stage waited from 21:30 for the partition's routed views (22:39).
It took 43 minutes, against 16 in run ``make_signoff_1``: repair_timing spent
most of it on the gather queue's ``need_address`` registers, whose round-robin
choice adds logic before the entry decode (``u_gather_queue/need_address[19]``
at -12 ps in the middle of the repair).

The global route's first timing, before its repairs::

   before repair: shift_slow setup slack 246.3 ps, hold slack -29.1 ps
   before repair: func_slow setup slack -80.5 ps, hold slack -27.7 ps
   before repair: func_fast setup slack 342.2 ps, hold slack -62.2 ps

Its slew repair was running over 86,808 nets (10,000 done in ten minutes)
when this record was written.

Not run yet
-----------

The global route's repairs and last step, detailed route, ECO, finish, the
tile's views, sign-off, the own checks and flat timing.
