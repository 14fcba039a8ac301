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

Global route
------------

The stage was stopped by the end of the session that began it, in its slew
repair, and was run again whole in the next session (01:55 to 05:54, 14
threads, in the same worktree with the build folder kept)::

   make build/agg_tile/final.gds NUM_CORES=7 BACKEND_CORES=14

From its log (``9_global_route.log`` and ``9_hold.log``):

* Pin access 5 min 16 s; routing 55 min 57 s, with 29 of the router's extra
  iterations to remove overflow, ending with none (30.30% of the resources,
  1,386,781 um).
* Slew and capacitance: 609 and 3 violations, 969 buffers on 587 nets, 44
  cells resized.
* Setup: 176 endpoints from -79.0 ps (``u_gather_queue/u_tags`` macro
  address); 48 buffers, 220 cells resized (167 by threshold voltage), 37 pin
  swaps, 5 clones; +15.1 ps. The repair stood at -22.9 ps from about its 80th
  to its 400th iteration.
* Hold: 4,133 endpoints, 329 buffers; the worst stood at -35.5 ps
  (``u_writeback/g_source[1].read_ptr[1]``, a scan input) for most of the
  repair, and the total at -650.1 ps from about its 1,350th iteration to its
  end. It ended at -23.3 ps at FF.
* The tile's own last step (``flow/agg_tile/hold.tcl``): 26 slew violations,
  40 buffers; 244 buffers on far loads; 51 buffers on hold endpoints that
  repair left; setup repair on 22 endpoints (12 buffers, 40 resized).

Worst slack in each scene at the end (global route's estimate, ps)::

   shift_slow    setup 237.1   hold 31.3
   shift_fast    setup 392.0   hold 12.4
   shift_typical setup 334.6   hold 23.3
   func_slow     setup  15.2   hold 19.2
   func_fast     setup 296.8   hold 10.1
   func_typical  setup 220.9   hold 19.5

Design area 90,661 um2 (74%) after the repairs.

One pin stayed over the slew limit, in the step's report after its slew
repair: ``clone_1_clk_core_gates_2_buffer/A`` at 449.5 ps against 320 ps.
Read in the databases, that cell is the tree builder's clone of the gates'
buffer ``clk_core_gates_2_buffer``. Its output net reaches no pin, and the
tree stage had joined its input to a leaf net of the spine's tap
``clk_core_spine_3_2``, which two BUFx8 tree buffers drove for it alone, 212
um from the last of them. It was so already in the tree stage's database.
``repair_design`` does not repair clock nets. A stage after the global route,
``flow/agg_tile/trim.tcl`` (``9_trim``), now removes clock cells whose output
clock net reaches no pin, again until none is left: here the clone and the
two tree buffers (06:05). The tree stage's handling of clones is unchanged.
The same search found three cells of the netlist whose signal nets reach no
pin (``u_axi_manager/_3571_``, ``u_edge_list/_21241_``,
``u_gather_queue/_28409_``); they are left as they are.

Detailed route
--------------

The detailed route was run in two stages that each save their database
(``flow/agg_tile/route_split.tcl`` of commits eb850fe to 543bd84): the first routes every net and stops after
the router's iteration 0, the second reads those wires and repairs from them.
On the flow's gcd example the second stage kept the first stage's wires (the
same wire length and via count through its iterations 0 to 2) and ended with
no violation from its iteration 3.

A first start of the route (05:55, 15 threads) was stopped at 06:02, in its
iteration 0, once the clone above was found. The two-stage route started at
06:05 on 15 threads::

   make build/agg_tile/10_route.odb NUM_CORES=7 BACKEND_CORES=15

The first stage (``10_route_first``): pin access 5 min 17 s, track
assignment, then the router's iteration 0 from 06:11 to 07:07 (its last tenth
took 17 minutes), 54,359 violations and 1,198,253 um of wire
(run ``agg_tile_route_9``'s iteration 0: 59,416 in 33.9 minutes on 12
threads of the earlier machine). Its database is saved.

The second stage (``10_route``) did not get past its start. Its iteration 0
stopped at once with::

   [ERROR DRT-1231] Pin u_writeback/g_source\[0\].g_entry\[0\].entry\[6\]$_DFF_P_/SI does not have access point

A second start with ``-no_pin_access`` (the access points that the first
stage kept in the database), run with ``make -o
build/agg_tile/10_route_first.odb`` so that the first stage stood, stopped
with the same message; that change is not committed. A session on the first
stage's database read a preferred access point on every one of the 302,904
signal pins of the tile's cells, so the message does not come from a pin
that lacks one in the database. On the gcd example neither form failed. A
scripted retry, meant to destroy the wires of the net named in the message
and start the route again in the same session (``catch`` around
``detailed_route``), could not: after the message the route went on to about
a tenth of its workers, and the command then failed with ``DRT-1231`` alone,
without the pin's name, after a second pin had met it
(``u_xbar/xbar_in_data\[68\]$_DFF_P_/D``). Each try costs about ten minutes,
so the retry was not taken further.

The two-stage route does not work on the tile, and the Makefile went back to
one stage, ``flow/agg_tile/route_detailed.tcl`` from the trimmed database
(commit 87dcc04), which has not run. On this machine the whole route
would take several hours: iteration 0 alone took 56 minutes here, against
33.9 minutes in run ``agg_tile_route_9``, whose whole route took 3 h 1 min.
The first stage's database is kept in the build folder, outside the flow.

Detailed route, ECO and finish
------------------------------

The one-stage route of commit 87dcc04 ran in the next session, in the same
worktree with the build folder kept (flow files as at 905bee7), from the
trimmed database, on 15 threads alone on the machine::

   make build/agg_tile/final.gds NUM_CORES=7 BACKEND_CORES=15

From ``10_route.log``, ``10_eco.log``, ``10_eco.rpt`` and ``final.rpt``:

=========  ==========
iteration  violations
=========  ==========
0          54,359 (56 min 37 s, the same count as the first stage above)
1          11,109 (1 h 17 min 7 s)
2           8,891 (61 min 44 s)
3             523 (40 min 28 s)
4              79 (18 min 13 s)
5               6 (8 min 47 s)
6               4 (3 min 27 s)
7               4 (3 min 45 s)
8               0 (19 min 3 s)
=========  ==========

* Detailed route: 4 h 49 min 22 s in all, peak memory 28.4 GB, no violation,
  no antenna net (the kit's LEF has no antenna rules); design area 90,699 um2
  (74%). Saved at 13:56.
* ECO (13:56 to 14:17): clock balance by 10 threshold-voltage swaps of tree
  cells, spine registers 432.2 to 517.3 ps at SS (spread 108.2 to 85.0 ps);
  21 faster swaps (func_slow setup -19.1 to +5.3 ps); 72 slower swaps (hold at
  FF +1.3 to +9.2 ps in func, +1.7 to +8.3 ps in shift); no slew violation in
  any scene.
* Finish (14:17 to 14:23): fill, GDS, extraction. Extracted timing in the
  flow: setup +5.3 ps at slow, hold +9.2 ps at fast, setup TNS 0.

Not run yet
-----------

Sign-off, the tile's views, the own checks, flat timing, the hand-off files
and the layout picture, on this layout.
