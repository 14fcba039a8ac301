Tile on the present partition, clock layers from M5 (run agg_tile_route_12, stopped)
===================================================================================

The tile laid out on the partition of run ``agg_part_route_10`` (signed off),
with its tree's upper clock nets routed from M5 up, so that the partition
branch would take M6 between its straps. In run ``agg_tile_route_11`` the
branch ran on M4 and the detailed router took it down to M2 and back at each
M5 strap's via stack, which put the partitions' latest registers at 542.1 to
557.1 ps against the 540 ps bound. The global route did not converge, and the
setting was taken back (commit 698eae5).

Checkout and commands
---------------------

A worktree of commit b9d2a76 (``MIN_CLK_ROUTING_LAYER = M5`` in
``flow/agg_tile/config.mk``), with ``build/`` holding run
``agg_part_route_10``'s partition, whose content stamps matched::

   make build/agg_tile/7_place.odb                         (14:45 to 15:22)
   make build/agg_tile/9_trim.odb NUM_CORES=8 BACKEND_CORES=14   (from 15:22)

The first make also wrote the partition's placement views
(``agg_part.lef``, ``agg_part.lib``), whose stamp the build folder lacked; the
LEF equals the routed partition's.

Stages
------

=================  ===========  ===========  ===============================================
stage              start        end          result
=================  ===========  ===========  ===============================================
synthesis          14:45        14:49        4 min 22 s
floorplan to scan  14:49        14:58        14,852 spine flops, partition chains of 2,528
                                             flops and segments of 237 spine flops
placement          14:58        15:22        88,824 um2 (72%); 202 test tree buffers
tree               15:22        16:06        setup -73.0 ps at SS and hold -56.4 ps at FF
                                             before repair, +15.4 and +9.7 ps after (the
                                             placement estimate); partition pins 201.6 to
                                             203.3 ps at SS, partition registers +2.6 ps
                                             from the spine's mean of 477.9 ps
global route       16:06        18:38        stopped, overflow not removed (below)
=================  ===========  ===========  ===============================================

Global route
------------

Pin access took 5 min 3 s. The router then ran its 29 extra iterations to
remove overflow (route ``agg_tile_route_11`` needed 29 too and ended with
none), gave up the non-default rule of ``clk_core_partitions_west_repeat``
(``GRT-0273``) and began another 30; at 18:38 it was in the 21st, 2 h 33 min
into the stage, and was stopped. It prints no overflow count between
iterations, so two shorter global routes of the tree's database were run
beside it to see where the overflow lay, each with 8 extra iterations and
``-allow_congestion`` on 6 threads, with the clock layers from M4 (the
platform's setting, as in run ``agg_tile_route_11``) and from M5::

   from M4: M2 4, M4 9, M6 12 overflows, 25 in all; 1,448,450 um
   from M5: M2 4, M4 4, M5 12, M6 1,664, M7 3 overflows, 1,687 in all; 1,577,975 um

From M5, 708 gcells overflow, every one in the spine, and their nets are
clock nets with a non-default rule: the root nets of the trees behind the
partial switch's, the write-back's and the gather queue's clock gates
(``clknet_0_*``, which the tree builder gives its own rule), the H-tree and
the partition branch. Single gcells read a usage of about 200 against an M6
capacity of 16 to 23. From M4, 17 gcells overflow by one track each. The
partition branch took M5 and M6 from M5 as meant (``clk_core_partitions_west``
with 142 M5 and 47 M6 guide boxes, a detour), and M4 and M5 from M4.

So the layer setting, which applies to every clock net that drives only tree
cells (the router has no layer range for one net), moves too many
ruled nets onto M6 in the spine, and was taken back.

Raising the branch alone
------------------------

Three sessions on the tree's database tried to route only the branch's nets
from M6: a global route with the platform's clock layers, then an incremental
route with ``set_routing_layers -clock M6-M7`` (scripts outside the
repository):

* Disconnecting and connecting again each branch buffer's output pin, after a
  route of 8 extra iterations with ``-allow_congestion``: the incremental
  route rerouted no net and stopped on the overflow left by the first route
  (``GRT-0116``).
* Moving each branch buffer one site and back, after a route of 2 extra
  iterations, ending with ``-allow_congestion``: no net was rerouted; every
  branch net kept its M4 and M5 guides.
* Moving each branch buffer two sites and legalizing: the nets whose pins had
  moved were routed again, and the router put them on M6 and M7
  (``clk_core_partitions_west_repeat``: 14 M6 and 5 M7 guide boxes, with M2
  to M5 only at its pins; ``clk_core_partitions_east_repeat``: 17 and 6),
  while ``clk_core_partitions``, ``clk_core_partitions_west`` and
  ``clk_core_partitions_east``, whose pins ended where they were, kept M4.

So an incremental route with the clock layers from M6 does keep a branch net
off M4 once the router takes the net as changed. How to mark a net changed
without moving its cells (the router's ``addDirtyNet`` is not a Tcl command
here), the detailed route of such a net, and its delay were not tried. The
branch's mend is still open: the pending row ``check_clocks:agg_tile:insertion``
stands.

The tile was laid out again from synthesis on commit 698eae5, with the
platform's clock layers (``make build/agg_tile/8_cts.odb NUM_CORES=8
BACKEND_CORES=14``, 18:40 on); its tree stage (19:15 on) gave the same figures
at its balance and before its repair as above, and ended at 20:00 with the
same slack (setup +15.4 ps at SS, hold +9.7 ps at FF on the estimate). Its
global route has not run.

Not run
-------

The tile's detailed route, ECO, finish, sign-off, own checks, flat timing and
hand-off on this partition.
