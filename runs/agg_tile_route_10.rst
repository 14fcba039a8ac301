Far loads split at the global route, detailed route, ECO and sign-off (run agg_tile_route_10)
============================================================================================

Release 1.2's tile (run ``agg_tile_route_9``) failed only electrical: 14 loads
of one gather-queue net over the 320 ps slew limit at FF, up to 328.7 ps. This
run finds why the global route's slew repair left that net, changes the global
route's last step (``flow/agg_tile/hold.tcl``, commits 059444e and 68cecba), and
routes the tile once more from the same repaired database.

Cause
-----

The net (``u_gather_queue/net18400``, 89 loads within 25 x 13 um behind one
``BUFx10_ASAP7_75t_L``) read these slews at FF in func, in scratch sessions on
run ``agg_tile_route_9``'s databases:

===========================================  =========  ============
where                                         estimate   extraction
===========================================  =========  ============
driver ``place18404/Y``                       44 ps      15 ps
far load ``_28933_/C``                        213 ps     329 ps
wire capacitance                              26.2 fF    25.3 fF
===========================================  =========  ============

The wire sets the slew at the far loads, through the resistance of M2 and M3
branches, and ``repair_design`` judges a net at its driver, so the 25% slew
margin never applied to it. The capacitance was estimated well; the routed
tree's resistance to the far loads was not. Of the other nets whose loads read
220 ps or more on the estimate, four grew by factors of 1.08 to 1.32 once
extracted, against 1.54 for this one.

Change
------

After its slew repair, the global route's last step reads every load's slew at
FF with the limit set to 180 ps. Each net with a load over it is split by
location (halved along its longer side until a group has at most 24 loads),
and each group goes behind a ``BUFx4_ASAP7_75t_R`` at the group's centre, or
halfway from the driver for a group of fewer than four loads. The split is made
again after the step's last incremental route, on the final guides. A first
form judged the loads over all corners and required the wire to add 90 ps to
the driver's slew, which at SS excluded nets whose drivers are slow there; it
left 39 nets at 180 ps or more at FF on its final guides, and was replaced
before its detailed route had ended its first iteration.

Global route's last step
------------------------

On run ``agg_tile_grt_1``'s repaired database, as in run ``agg_tile_route_9``,
with 1 thread in a scratch folder (08:58 to 09:22):

* slew and capacitance repair as before: 247 violations, 345 buffers;
* far loads, first pass: 230 buffers on 168 nets, none left at 180 ps;
* hold buffers on endpoints' own pins: 1,642, as before;
* setup repair: 207 endpoints, 13 buffers, 43 cells resized;
* far loads, second pass: 7 buffers on 3 nets, none left.

Worst slack in each scene at the end, on the estimate (ps), the same as run
``agg_tile_route_9``'s but for func at FF (314.9 against 312.8) and TT::

   shift_slow    setup 189.3   hold 30.4
   shift_fast    setup 388.9   hold 10.0
   shift_typical setup 322.0   hold 19.8
   func_slow     setup  15.0   hold 18.9
   func_fast     setup 314.9   hold  9.4
   func_typical  setup 235.5   hold 15.7

Loads over a slew at FF on the final guides' estimate (scratch session, func):

==========  ======================  ======================
limit       run agg_tile_route_9    this run
==========  ======================  ======================
240 ps      12 pins on 2 nets       0
200 ps      552 pins on 50 nets     0
160 ps      2,475 pins on 422 nets  826 pins on 251 nets
==========  ======================  ======================

Detailed route
--------------

``flow/route.tcl`` as the Makefile runs it, on 11 threads, 09:23 to 13:10, beside
the partition's sign-off at the release bars (3 threads, to 10:07), CI (8 threads
at the lowest priority, to 11:01) and run ``agg_tile_grt_4`` (2 threads, to 12:19):

=========  ==========  =======  ==========================
iteration  violations  minutes  run agg_tile_route_9
=========  ==========  =======  ==========================
0          61,960      39.9     59,416
1          13,334      60.9     12,405
2          10,040      53.6     9,947
3             823      33.8     960
4             327       8.8     388
5             173       4.0     249
6 to 11    112 to 2    16.8     162 to 2
12              0       4.0     0 (iteration 13)
=========  ==========  =======  ==========================

Clean after 3 h 42 min of routing (3 h 47 min for the stage). Against run
``agg_tile_route_9`` the first iteration left 4% more violations, with 237
more buffers, and the first three iterations took 34 minutes longer on one
thread fewer and a busier machine.

ECO
---

On the routed tile's extraction, by the Makefile's rule (14 threads, 13:10 to
13:22):

* before: setup +17.3 ps in func at SS, hold -10.7 ps in func and shift at FF;
  no pin over the slew limit in any scene (run ``agg_tile_route_9``: 14);
* clock balance: the spine's registers from 427.4-565.7 ps (spread 138.3 ps) to
  427.4-517.1 ps (spread 89.7 ps) in 9 swaps, on the same branch of the partial
  switch's gates as in run ``agg_tile_route_9``;
* no setup endpoint under the 5 ps target;
* 58 slower threshold-voltage swaps for hold;
* after: setup +17.2 ps in func at SS, hold +0.6 ps in func and shift at FF, no
  pin over the slew limit.

Finish ended at 13:28; design area 90,784 um2 (74%), against 90,760 um2 in run
``agg_tile_route_9``.

Sign-off
--------

In a clean clone of commit 68cecba with the tile's final files and release 1.2's
partition, sign-off's electrical and slack checks alone (13:29 to 13:38, 14
threads)::

   signoff run signoff/agg_tile.toml --only electrical,slack --out build/route_10/agg_tile -j 14

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 552 s
   PASS  slack        63 of 63 items passed, 554 s
   figures: period_ns=1.176 setup_slack_ns=0.017162 hold_slack_ns=0.000603
   SIGNOFF PARTIAL agg_tile (not signed off): 2 passed; ...

No pin is over the slew limit in any mode and corner; setup is +17.2 ps at SS
and hold +0.6 ps at FF, as the ECO read them. The run is no sign-off: the other
checks (clocks, drc, lvs, routing, ir, equiv, record and the rest) and the own
checks, flat timing among them, were not run on these databases in this
session.

The partition's sign-off at the release bars ran in the same clone on release
1.2's partition (09:23 to 10:07, 3 threads) and read SIGNOFF PASS with 29
checks passed, under sign-off 1.6d.

Stage times
-----------

=================================  =======  ==================================
stage                              threads  time
=================================  =======  ==================================
global route's last step           1        24 min (11 min on 14 threads in
                                            run agg_tile_route_9)
detailed route                     11       3 h 47 min, beside other work
ECO extraction and ECO             14       12 min
finish                             14       6 min
=================================  =======  ==================================

What remains
------------

* Sign-off of this tile at the release bars, with the own checks (flat timing
  above all, since the split adds a buffer stage on the split nets' paths).
* ``make signoff`` from a clean checkout within a session. The detailed route
  alone takes two to four hours on this machine.
