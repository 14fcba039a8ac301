Tile with the partition branch routed again on M6 and M7 (run agg_tile_route_13, in progress)
=============================================================================================

The tile laid out on the signed-off partition of run ``agg_part_route_10``,
with the partition branch of its tree (the nets driven by the
``clk_core_partitions*`` cells) routed again on M6 and M7 right after the
first global route, ahead of the repairs, so that the detailed router does
not take it down to M2 at each M5 strap's via stack as in run
``agg_tile_route_11``. This record covers the session that wrote the step;
the repairs of the global route, the detailed route and sign-off have not run.

Checkout
--------

A worktree of the commits named below, with ``build/`` holding run
``agg_part_route_10``'s partition and the tile up to its tree stage
(``8_cts.odb`` of run ``agg_tile_route_12``'s record, made with the platform's
clock layers; setup +15.4 ps at SS and hold +9.7 ps at FF on the estimate,
partition clock pins at 201.6 to 203.3 ps at SS).

Probes
------

Outside the build, on a global route of the tree stage's database with 2
extra iterations and ``-allow_congestion`` (1 thread), the step was run in a
session of its own that read that database (its incremental routes with
``-allow_congestion`` too, since that route kept overflow). Branch guides
(um of guide boxes by layer) and the clock at the partition pins at SS on the
global route's estimate::

   before  clk_core_partitions_west   M4 179.0, M5 98.6   71 boxes below M6 away from its pins
           (the five nets: M4 77.5 to 179.0, M5 25.6 to 113.4, 120 such boxes)
           u_part0..3/clk_core        266.3, 269.8, 281.3, 277.4 ps
   after   every branch net           M6 75.2 to 152.2, M7 2.3 to 20.5, M1 to M5 only at its pins
           u_part0..3/clk_core        199.8, 199.7, 200.3, 199.6 ps

With the two reroute calls taken out of a copy of the step of commit 2d0ed04
(a planted bad input), the step stopped as meant::

   Error: ... partition branch: 120 guide boxes below M6 meet none of their nets' pins

Step inside the first route's session (commit 2d0ed04)
------------------------------------------------------

The step was first sourced by ``flow/route.tcl`` right after its global route
(``AFTER_GLOBAL_ROUTE_TCL``), in the same session::

   make -o build/agg_part/views/agg_part_slow.lib -o build/agg_part/views/agg_part_typical.lib \
        -o build/agg_part/views/agg_part_fast.lib build/agg_tile/9_global_route.odb NUM_CORES=8 BACKEND_CORES=7

(21:59 to 22:43; the ``-o`` options are explained below). The global route
ended with no overflow after its extra iterations (1,381,650 um; M6 42.5%,
M7 1.6% of their resources). The step then read::

   before  five nets on M4 80.4 to 175.6 um and M5 27.4 to 137.4 um, 166 boxes away from the pins
           u_part0..3/clk_core  270.9, 287.3, 245.8, 255.1 ps
   after   the same nets on M2 to M7 (clk_core_partitions_west: M2 41.6, M3 74.1, M4 123.7,
           M5 19.4, M6 13.1, M7 5.7), 265 boxes away from the pins
           u_part0..3/clk_core  247.2, 258.7, 254.9, 241.0 ps

and stopped the stage (``partition branch: 265 guide boxes below M6 meet none
of their nets' pins``, database ``9_branch_failed.odb``). In that session the
incremental routes rerouted the branch, but not within the clock layers that
the step had set. The same step, in a session of its own that read
``9_branch_failed.odb`` (a probe on 1 thread, with the step as committed),
put every branch net on M6 and M7 with M1 to M5 at its pins only (0 boxes
away from them) and the partition pins at 200.6, 199.9, 200.8 and 200.5 ps.
The router's cause was not looked into further. Commit 7379417 therefore
runs the first route and the reroute as two stages of their own
(``9_first_route``, ``9_branch``), and ``flow/route.tcl`` starts its repairs
from their guides (``GLOBAL_ROUTE_INPUT``).

Partition rebuilt
-----------------

The change to ``flow/route.tcl`` in commit 2d0ed04 reran the partition from
its global route (``make agg_part-views NUM_CORES=8``, 21:44 to 01:25, beside
the tile's runs). Its figures equal run ``agg_part_route_10``'s: before repair
setup +117.0 ps and hold +14.6 ps, 2,765 hold buffers, after repair +93.8 /
+27.4 ps at slow and +247.0 / +14.8 ps at fast, design area 10,829 um2; the
detailed route ended with 0 violations, 307,279 um and 541,678 vias; the ECO
made one swap and read setup +93.3 ps and hold +11.1 ps; every stage
database has the byte size of run ``agg_part_route_10``'s, and the three
timing views have the same MD5 sums as its views. The tile's global route
reads the views by content from commit 2d0ed04 on, but the tile's tree stage still
follows their dates (``flow/backend.mk``), so the tile's makes here name the
three views with ``-o``.

The whole sign-off run on that rebuild, ``signoff run signoff/agg_part.toml
-j 8`` (sign-off 1.6d, 01:31 to 02:10, beside the tile's first route)::

   PASS  record       16 of 16 items passed, 0 s
   figures: ... wire_length_um=3.0728e+05 power_mw=31.995 setup_slack_ns=0.096219 hold_slack_ns=0.011079 ...
   SIGNOFF PASS agg_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Commit 7379417 changed ``flow/route.tcl`` again, which reruns the partition
once more under make; that rerun has not been made.

Present stages
--------------

::

   make -o build/agg_part/views/agg_part_slow.lib -o build/agg_part/views/agg_part_typical.lib \
        -o build/agg_part/views/agg_part_fast.lib build/agg_tile/9_branch.odb NUM_CORES=8 BACKEND_CORES=7

First route (``9_first_route``, 7 threads, 01:44 to 02:04): global routing
11 min 2 s, no overflow, 1,383,086 um. Branch (``9_branch``, 02:04 to
02:07), from its log::

   before  clk_core_partitions       M4 115.1, M5 98.6, M6 47.9   33 boxes below M6 away from its pins
           clk_core_partitions_east  M4 158.5, M5 124.8           23
           ..._east_repeat           M4 87.2, M5 31.4             33
           clk_core_partitions_west  M4 157.3, M5 137.4           19
           ..._west_repeat           M4 80.4, M5 26.2             11
           u_part0..3/clk_core       270.0, 286.5, 274.2, 260.4 ps at SS
   after   clk_core_partitions       M6 152.2, M7 4.0             0 (M1 to M5 at its pins only)
           clk_core_partitions_east  M6 148.8, M7 20.5            0
           ..._east_repeat           M6 74.7, M7 2.3              0
           clk_core_partitions_west  M6 148.8, M7 20.5            0
           ..._west_repeat           M6 77.0, M7 2.3              0
           u_part0..3/clk_core       200.4, 199.9, 201.2, 200.2 ps at SS

So on the global route's estimate the partitions' clock pins come back to
where the tree stage balanced them (201.6 to 203.3 ps), 60 to 87 ps earlier
than on the first route. Each net keeps its non-default rule in the database.

The repairs (``make -o ... build/agg_tile/9_global_route.odb NUM_CORES=8
BACKEND_CORES=14``, from 02:20) were started on ``9_branch.odb`` and read,
before repair::

   global route: the guides of 9_branch.odb
   before repair: shift_slow setup slack 196.9 ps, hold slack -76.5 ps
   before repair: shift_fast setup slack 375.6 ps, hold slack -69.0 ps
   before repair: shift_typical setup slack 312.3 ps, hold slack -69.5 ps
   before repair: func_slow setup slack -143.9 ps, hold slack -81.4 ps
   before repair: func_fast setup slack 298.3 ps, hold slack -79.4 ps
   before repair: func_typical setup slack 137.5 ps, hold slack -79.1 ps
   tns max -4261.53

against func_slow setup -168.0 ps and hold -82.2 ps at FF, and shift hold
-21.7 to -28.9 ps, on a first route of the same tree without the branch's
reroute (started at 21:01 and stopped at 21:42, once the step was to come
ahead of the repairs). The stage was stopped by the end of the session, in
its repairs, and restarts from ``9_branch.odb``.

Not run
-------

The repairs of the tile's global route on the branch's database
(``9_global_route``, ``9_hold``), the detailed route, ECO, finish, sign-off,
the own checks, flat timing and hand-off.
