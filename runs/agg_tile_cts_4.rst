Tile clock tree, fifth design: the partition branch on the upper layers
=======================================================================

The tile's clock-tree stage and a global route of its result, judged on the
global route's guides with ``scripts/check_clocks``, before any detailed
route. Trials ran the stage by hand on copies of the placed tile of run
``agg_tile_route_7`` (``7_place.odb``) with the routed partition's views of
run ``agg_part_route_7``, 4 to 6 threads. The run itself is the stage as
``make build/agg_tile/9_global_route.odb`` ran it from the committed flow, on
the RTL with the read buffer's new gate enables (run
``rtl_read_buffer_enable``). Every figure is from estimated wires and is an
estimate.

Cause
-----

In run ``agg_tile_route_7`` the partitions' clock pins came 289 to 324 ps
after the clock port at SS where the tree stage had them at 187 ps, so the
partitions' registers sat 90 to 124 ps after the spine's mean. The net from
the partition branch's root buffer to its east and west buffers was routed
over 474 um, with 71 um on M2, where 293 um were planned. Its guides
already held that detour: a global route of the stage's database alone, with
the clock nets on M4 to M7, gave the net 28.5 um of M2 and 53.6 um of M3 and
sent it down to the spine's south edge and back. The branch ran 4 um under
the partitions' south edges, where the signals to their 856 M5 pins fill
the horizontal tracks (M4 at 58 to 63% of its raw tracks there, against 21 to
30% low in the spine).

Two more causes showed on the same guides:

* The global router takes a clock net that drives register clock pins as a
  signal net, so the builder's leaf nets lie on M2 and M3, while the stage
  estimated every clock wire as M5.
* A gated register's subtree (the gate and the builder's tree behind it) took
  115 to 145 ps at SS on the estimate and 130 to 200 ps on the guides. The
  writeback's entry gates could not move up the tree, at most four to a net,
  and stayed about 60 ps late.

Changes
-------

* The partition branch runs 4 um above the spine's macros: a root buffer at
  the middle, a repeater halfway to each pair of pins, a buffer between each
  pair and a buffer 3 um below each pin, all SLVT BUFx16f.
* A non-default rule of double width and spacing on M4 to M7 on the root,
  the H-tree and the branch.
* Leaf clock nets over 30 um of half perimeter halved onto a twin buffer.
  The builder's dummy loads (``clkload*``) sit on such nets and are taken with
  the registers; the first trial skipped every leaf that had one.
* Late gates fed from a BUFx8 of their own, hung on the net up the tree that
  suits their delay.
* A balance of the partitions against the spine after the passes, which
  adds delay buffers ahead of the branch or ahead of the spine's H-tree.
* The tile's stages use the wire values fitted to its extraction (run
  ``wire_estimate_correlation``), set in ``flow/agg_tile/wire_rc.tcl``, and
  the tree stage estimates clock wires with them instead of as M5.

Trials
------

Trial 1, the new branch and leaf splits on the kit's wire values. The
branch's nets took only M4 and M5 on the guides:

.. code-block:: text

   LEN clk_core_partitions M4 147.6 M5 94.1 M3 0.0 M2 0.0
   LEN clk_core_partitions_west M4 147.1 M5 117.4 M3 0.0 M2 0.0
   LEN clk_core_u_part0 M3 2.9 M4 0.0 M5 0.0 M2 1.1

``check_clocks`` on the guides (SS unless marked):

.. code-block:: text

   FAIL TT clk_core register clock slew            93.3 ps at u_gather_queue/g_record[20].index[5]$_DFF_P_/CLK, at most 60 ps
   ok   SS clk_core registers                      14411 pins, 398.3 / 435.6 / 586.3 ps min / mean / max
   FAIL SS clk_core register arrival spread        188.0 ps, at most 100 ps

The partitions' pins came at 227 to 240 ps, their registers about 75 ps
after the spine's mean. Every stage of the branch took 28 to 31 ps in its
buffer and 9 to 28 ps in its wire. The leaf at ``g_record[20]`` holds a dummy
load and was not split. The transition at the partitions' pins was 21.5 to
23.0 ps at SS, 16.9 to 18.3 ps at TT and 15.3 to 16.8 ps at FF, which the
partition's timing views now take (``flow/agg_part/view_clock.tcl``).

Trial 2, the clock nets' range raised to M5 to M7: the global router was
still removing overflow after 15 extra iterations, against 11 at M4, and was
stopped. The range stays at M4 to M7.

Trial 3, the full stage with the fitted wire values: the balancing on the
guides read the free registers' mean at 275 ps, against 441 ps on the
estimate. ``set_layer_rc`` had set the resistance of M2 to M6 to zero, since
each call gave it only one value. Each layer now takes both, and the global
route's estimate then read 230.3 ps at ``u_part0/clk_core`` and 480.7 ps at a
spine register, against 218.6 and 474.1 ps on the placement estimate.

Trial 4 took the balancing passes again on the global route's wires, with
an incremental route after each move. The first run from ``make`` stopped
on GRT-0116 when an incremental route ended with overflow. On the guides the
free registers' mean read 437.2 ps against 446.1 ps on the estimate, and the
partitions came 51.8 ps late, against +7.6 ps on the estimate. With
congestion allowed, the next run stopped on EST-0005 after the first pass on
the guides: once an incremental route ends with overflow the router gives no
routes to estimate from. The passes on the guides were dropped. With the
fitted values the placement estimate is within 12 ps of the guides at the
partition pins and 7 ps at the spine's registers (trial 3), so the stage
balances on it alone and is judged on the global route of the next stage.

Run
---

The stage from ``make`` (flow commit f75c01b) split 120 leaf nets, added two
delay buffers ahead of the spine's H-tree for partitions 47.6 ps late, and
repaired setup and hold at the tree (10,662 hold buffers). ``check_clocks``
on its database, with the stage's own estimate:

.. code-block:: text

   ok   TT clk_core register clock slew            41.1 ps at u_gather_queue/g_record[21].tag[22]$_DFF_P_/CLK, at most 60 ps
   ok   SS clk_core registers                      14411 pins, 438.5 / 475.7 / 571.5 ps min / mean / max, 0 on the falling edge
   FAIL SS clk_core register arrival spread        133.0 ps, at most 100 ps
   FAIL SS clk_core register insertion             571.5 ps, at most 540 ps
   ok   SS clk_core SRAM insertion                 5 pins, 477.6 / 487.3 / 498.9 ps, at most 540 ps
   ok   SS u_part0 registers against the spine     202.7 + 278.2 ps against 475.7 ps, +5.2 ps, at most 60
   ok   SS u_part3 register insertion              503.5 ps, at most 540 ps

The registers at 571.5 ps are the 129 behind the clone of the gather
queue's fill gate. The builder's clone lay 200 um from its original, whose
clock net it had been joined to, and its clock pin read 325.5 ps of slew:

.. code-block:: text

   clone_1_u_gather_queue/u_fill_gate.u_cell/CLK   ICGx1   arr 457.0 slew 325.5
   clone_1_u_gather_queue/u_fill_gate.u_cell/GCLK  ICGx1   arr 522.2 slew  44.7
   u_gather_queue/fill_out_data[124]$_DFF_P_/CLK           arr 613.9 slew  29.8

Trial 5 joined the clone to the clock net of the nearest gate of its own
eighth (flow commit 51edbd1), on the same placement:

=====================================  ==============  ==============
At SS, tree stage's estimate            run             trial 5
=====================================  ==============  ==============
spine free registers                    460.1 - 502.4   456.9 - 502.5
spine gated registers                   438.5 - 571.5   445.5 - 510.5
spine registers' mean                   475.7           477.1
partition clock pins                    200.8 - 202.7   200.8 - 202.7
partitions against the spine's mean     +3.3 to +5.2    +2.7
setup / hold after the stage's repair   +14.3 / +9.6    +8.6 / +9.6
=====================================  ==============  ==============

A global route of trial 5's tree alone (``pin_access`` and ``global_route``
as the flow's global-route stage runs them, no repair), judged by
``check_clocks`` on its guides:

.. code-block:: text

   FAIL TT clk_core register clock slew            109.7 ps at u_gather_queue/fill_out_data[18]$_DFF_P_/CLK, at most 60 ps
   ok   SS clk_core registers                      14411 pins, 441.5 / 482.8 / 573.7 ps min / mean / max, 0 on the falling edge
   FAIL SS clk_core register arrival spread        132.2 ps, at most 100 ps
   FAIL SS clk_core register insertion             573.7 ps, at most 540 ps
   ok   SS u_part0 registers against the spine     220.5 + 278.2 ps against 482.8 ps, +15.9 ps, at most 60
   ok   SS u_part2 registers against the spine     244.9 + 278.2 ps against 482.8 ps, +40.3 ps, at most 60
   FAIL SS u_part2 register insertion              547.6 ps, at most 540 ps
   --   FF setup and hold slack (func)             387.3 ps setup, -39.9 ps hold

Judged on the guides, the tree meets the balance of the partitions to the
spine (16 to 40 ps against 60) and no longer takes the partition branch
onto M2, but three misses remain:

* The fill gate clone's 129 registers, split into leaves of 16 in order
  along the spine, read 110 ps of clock slew at TT and come latest. Their
  leaves need building by place, as the leaf splits build the builder's own.
* The branch to ``u_part2`` reads 24 ps more than its neighbours on the
  guides, which puts that partition's latest register at 547.6 ps against
  the specification's 540.
* The estimate still reads the partitions 14 to 38 ps earlier against the
  spine than the guides do.

Trial 6 groups the clone's registers by place (halved along the longer side
until each leaf holds at most 16 within 30 um of half perimeter) in place of
groups of 16 in order along the spine. Its tree and a global route of it,
judged the same way:

.. code-block:: text

   FAIL TT clk_core register clock slew            73.1 ps at u_gather_queue/g_record[21].weight[0]$_DFF_P_/CLK, at most 60 ps
   ok   SS clk_core registers                      14411 pins, 449.9 / 489.8 / 555.5 ps min / mean / max, 0 on the falling edge
   FAIL SS clk_core register arrival spread        105.6 ps, at most 100 ps
   FAIL SS clk_core register insertion             555.5 ps, at most 540 ps
   ok   SS u_part0 registers against the spine     221.6 + 278.2 ps against 489.8 ps, +10.0 ps, at most 60
   ok   SS u_part2 registers against the spine     222.2 + 278.2 ps against 489.8 ps, +10.6 ps, at most 60
   ok   SS u_part2 register insertion              524.9 ps, at most 540 ps
   --   FF clk_core register arrival spread        79.4 ps

=====================================  ==============  ==============  ==============
At SS                                   trim_1, routed  trial 5         trial 6
=====================================  ==============  ==============  ==============
spine registers                         423.8 - 573.7   441.5 - 573.7   449.9 - 555.5
spine spread                            149.9           132.2           105.6
partitions against the spine's mean     +89.6 - +124.4  +15.9 - +40.3   +9.1 - +10.6
latest partition register               625.5           547.6           524.9
clock slew at TT, worst pin             78.5            109.7           73.1
=====================================  ==============  ==============  ==============

The first column is the extracted tile of run ``agg_tile_trim_1`` (the tree
of run ``agg_tile_route_7``), for comparison; the trials are read on their
global route's guides. Three misses remain on trial 6's guides, each small: the spread
(105.6 ps against 100), the spine's latest register (555.5 ps against 540)
and clock slew at TT (73.1 ps against 60) on a gather queue record's leaf.
On trial 6's guides the latest registers sit behind the partial switch's
entry gates (128 registers each): the gates' clock pins at 401 to 413 ps and
their registers 140 to 160 ps later, against 115 to 145 ps on the estimate.
Each is an ICGx1 driving a tree of the builder. The next step is the gates'
drive (a larger ICG on gates of over 64 registers, with its cell model for
the gate-level runs) or feeding those gates by their delay on the guides.

Nothing here was routed in detail. The global-route stage of ``make`` on the
run's tree (without trials 5 and 6) is recorded below.

Global-route stage of the run
-----------------------------

``make`` went on to the global-route stage on the run's tree (the fill gate
clone still on its original's net). Global routing left no overflow (29.95%
of the resources used, 1,390,426 um of wire). The scan_en tree built at
placement took shift timing from -2,137.6 ps (run ``agg_tile_route_7``) to
+210.4 ps before repair:

.. code-block:: text

   before repair: shift_slow setup slack 210.4 ps, hold slack -4.5 ps
   before repair: func_slow setup slack -101.5 ps, hold slack -72.8 ps
   before repair: func_fast setup slack 352.1 ps, hold slack -105.7 ps
   [INFO RSZ-0038] Inserted 702 buffers in 445 nets.
   final |  3 |  82 | 21 | 1 | 6 | +0.0% | 15.329 | -7873.1 | 0.0 | 0 | u_part0/fill_data[54]
   [INFO RSZ-0046] Found 4676 endpoints with hold violations.

Setup repair met every scene (+15.3 ps, 272 endpoints, 82 cells resized and
21 buffers). Hold repair stood at -75.7 ps at
``u_gather_queue/fill_out_data[18]``, a register behind the fill gate's clone,
for over 1,600 iterations and was stopped; nothing was saved from the stage.
The clone's change (trial 5) moves that clock, and the next run takes it.
