Tile global route with the reroute on overflow (run agg_tile_grt_1)
===================================================================

The tile's global-route rule of commit b549b6c, which keeps the stage's
database and routes every net again when an incremental route ends with
overflow (``flow/reroute.tcl``), run on the tree database where run
``make_signoff_1`` had stopped. Nothing was routed in detail.

Run
---

A clone of commit b549b6c with ``build/`` linked to a folder that held run
``make_signoff_1``'s tile tree database (``build/agg_tile/8_cts.odb``) and its
partition's views, abstract and placed views. make was told to take those as
they were, and ran the committed rule, the shared stage and then the tile's
own step, on the thread counts of run ``make_signoff_1``::

   make -o build/agg_tile/8_cts.odb -o build/agg_part/views/agg_part_typical.lib \
     -o build/agg_part/views/agg_part_slow.lib -o build/agg_part/views/agg_part_fast.lib \
     build/agg_tile/9_global_route.odb NUM_CORES=7 BACKEND_CORES=14

A tree-stage trial on 4 threads and a CI run shared the machine for about half
of it.

===========  ===================================================================
time         step
===========  ===================================================================
17:35        pin access and global route: 11 min 21 s of routing, no overflow
17:56        repair of slew and capacitance: 707 buffers on 435 nets
17:57        setup repair, 197 endpoints
17:59        hold repair, 3,719 endpoints, to -1.7 ps at a scan input of the
             partial switch (RSZ-0064)
18:55        the incremental route after hold repair ends with overflow
             (GRT-0116), as in run ``make_signoff_1``: the database is saved as
             ``9_global_route_congested.odb`` and every net is routed again
19:07        every net routed again in 12 min 40 s, no overflow
19:08        the stage's judgement: setup -122.4 ps in func at SS (TNS
             -2,179 ps), hold -19.4 ps in func at FF, so it is saved as failed,
             which the tile's rule passes on to the tile's own step
19:08        the tile's own step: 385 buffers on the hold endpoints that repair
             left, setup repair, an incremental route without overflow
19:13        ``9_global_route.odb`` saved
===========  ===================================================================

The failure of run ``make_signoff_1`` recurs at the same point with the same
threads and inputs, and the new form passes it. The whole stage took 1 h 38
min, of which hold repair took 55 minutes and the second full route 13.

Result
------

Worst slack in each scene after the tile's own step (global route's
estimate, ps)::

   shift_slow    setup 189.3   hold 25.1
   shift_fast    setup 388.9   hold 10.4
   shift_typical setup 322.0   hold 19.1
   func_slow     setup  15.6   hold 12.1
   func_fast     setup 324.2   hold  9.5
   func_typical  setup 241.2   hold 15.6

Design area 90,555 um2 (74%) before the tile's own step. Setup is met with
its margin and hold lies 0.5 ps under the 10 ps of the fast scenes; the
database is ready for detailed route, which did not run in this session.

Clock tree on the guides
------------------------

``scripts/check_clocks agg_tile flow/agg_tile/config.mk
build/agg_tile/9_global_route.odb`` with the partition's final database of run
``make_signoff_1``, at SS and TT:

* clock slew at TT 49.2 ps on the spine (at most 60), 32.2 ps on clk_fabric;
* spine registers 443.9 / 480.6 / 569.7 ps (min / mean / max): spread 125.8 ps
  against 100 and insertion 569.7 ps against 540, both FAIL;
* the partitions +2.1 to +14.9 ps from the spine's mean (at most 60), with
  507.8 to 520.6 ps of insertion;
* the SRAMs -2.2 to +13.9 ps from the registers' mean.

This is the tree of trial 9 of run ``agg_tile_cts_5`` on the placement of run
``make_signoff_1``, after the global route's repairs; the spine's latest
registers are again behind the partial switch's gates.

Hold repair, read again
-----------------------

The stage's timestamped make log, read again after run ``agg_tile_route_8``:
hold repair started at 17:59 on 3,719 endpoints with TNS -12,656.5 ps. By 18:17
(iteration 860) TNS stood at -241.6 ps, worst -25.0 ps at the partial switch's
``g_source[0].g_entry[2].entry[70]`` scan input. From there to 18:50 (iteration
3,720) the worst stayed at -25.0 ps and the total between -241.6 and -240.2 ps,
while the passes inserted several hundred buffers each without moving either; in
its last passes (18:50 to 18:52) TNS fell to -1.7 ps, and 113 hold buffers
remained. About 33 of the 55 minutes of hold repair brought no gain.
