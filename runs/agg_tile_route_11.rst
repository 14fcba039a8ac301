Tile laid out again for the gather queue and the scan-enable gate (run agg_tile_route_11)
=======================================================================================

The tile's RTL changed in the gather queue (fetch addresses round robin,
pending list heads retried first) and in the test enable (the clock gates'
test enable is ``test_mode`` alone, and the scan stage's AND cell gives the
scan flops and the partitions' ``scan_en`` pins ``scan_en`` AND
``test_mode``). So the tile is laid out again from synthesis, on the
partition of run ``agg_part_route_9``.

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

Sign-off, first run
-------------------

``signoff run signoff/agg_tile.toml -j 8`` on that finish (15:58 to 17:58)::

   FAIL  routing      5 of 7 items passed
         fail rules/Lef58EolKeepOut/M4: 1 ... VDD and net25302 at 563.120 62.925 um
         fail rules/Metal_Spacing/M4: 1 ... VDD and net25302 at 563.120 62.925 um
   FAIL  rtl          4 of 6 items passed
         fail registers: 792 of 14891 registers' next states differ from the RTL: u_mbist.address[0], ...
         fail macros: 10 of 2405 macro inputs differ from the RTL: u_part1/cmd_dest[0], u_part0/cmd_dest[0], ...
   FAIL  drc          3 of 4 items passed
         fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (563.12, 62.92) in agg_tile, (563.12, 62.93) in agg_tile
   FAIL  record       16 of 17 items passed
         fail exceptions: 10, recorded as 11 (within 0.02)
   SIGNOFF FAIL agg_tile (not signed off): 26 passed; failed: rtl, routing, drc, record

Every timing, electrical, clock, power, IR, LVS, equivalence and bench check
passed: setup +5.3 ps at SS, hold +9.2 ps at FF, 171.47 mW on the workload.

* ``routing`` and ``drc`` mark one place. The detailed route ended net25302's
  M4 wire at y 62.940 um in a via down to M3 at x 563.049 um, and two patches
  carried the M4 on to 563.121 um, 6 nm above the M4 pad of a VDD via stack
  (M2 rail to the M5 strap at x 563.11 to 563.23 um). The router counted no
  violation there; ``drt::check_drc`` on the routed database reports the
  same two as sign-off.
* ``record``: the func and bist modes no longer hold ``scan_en`` at 0, so
  the tile has one exception fewer, as the partition had (3 to 2).
* ``rtl`` left 792 registers and 10 macro inputs unmatched:
  ``u_mbist.state``, ``u_mbist.address``, ``u_mbist.last_address[5:0]``,
  the write-back's read pointers and ``take_row_q``, four partial-switch
  source bits and the edge-list SRAMs' write data bits 60 to 63, with
  ``u_mbist.state`` listed both as only in the RTL and only in the netlist.
  The second run below passed it on the same netlist (the routing fix
  changes wires only), with 7 items against 6 here. The cause of the
  difference is not found. This run shared the machine with the views, the
  own checks and, during its ``rtl`` check, the detailed-route trial below.

Routing fix
-----------

A first try removed the net's wires and ran ``detailed_route`` on the ECO's
database with an M4 obstruction over the pad. The router does not route
incrementally here: it assigned tracks for every net and its iteration 0 was
at 30% with 346 violations after 26 minutes, so it was stopped.

The stage ``flow/agg_tile/route_fix.tcl`` (``10_fix``) now edits the route:
it writes the ECO database's DEF, moves the net's M3 jog between its M4
tracks at y 62.940 and 62.796 um from x 563.049 to 562.509 um (15 M3 tracks
west), drops the two patches, reads the net back and runs
``drt::check_drc`` on the box (558, 61) to (568, 64.5) um, stopping on any
marker. Each of the jog's 74 positions from 560.385 to 563.013 um was read
back and checked in this way first: 40 were clean, and 562.509 um lies
inside the clean stretch of eight tracks from 562.329 to 562.581 um. The same check
on the unedited route reports the two markers that sign-off reported, so the
stage's check is seen to fail on the bad route::

   routing fix: net25302 routed again, 0 violations in (558000 61000 568000 64500) nm

Finish ran again from ``10_fix.odb`` (18:31 to 18:38), with the flow's
extracted timing unchanged: setup +5.3 ps at SS, hold +9.2 ps at FF.

Sign-off, second run
--------------------

``signoff run signoff/agg_tile.toml -j 8`` on the finish of ``10_fix.odb``
(19:02 to 20:36), with the exception count renewed in ``runs/signoff.csv``
by ``signoff run signoff/agg_tile.toml --only exceptions --record`` (11 to
10) while it ran::

   PASS  slack        63 of 63 items passed, 1264 s
   PASS  ir           2 of 2 items passed, 1679 s
   PASS  lvs          7 of 7 items passed, 1710 s
   PASS  routing      6 of 6 items passed, 2741 s
   PASS  rtl          7 of 7 items passed, 4760 s
         note: not a full proof: 28 of 47581 compare points rest on 20000 random cycles (u_axi_manager.ar_skid_addr[0], ...)
   PASS  drc          3 of 3 items passed, 5133 s
   FAIL  record       16 of 17 items passed, 0 s
         fail core_area_um2: 41062, recorded as 1.2255e+05 (within 2.45e+03)
   SIGNOFF FAIL agg_tile (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Figures: setup +5.3 ps at SS, hold +9.2 ps at FF, 68,045 synthesized cells
(sign-off's count), 171.47 mW on the workload at TT, static IR drop 1.34% on
VDD and 1.89% on VSS, wire length 1.196 m; the ``drc`` deck ran on 260 of
the die's 1,298 windows.

``record`` failed on the core area. Reading the net's DEF into the floorplan
(``read_def -floorplan_initialize``) had set the block's core area from the
rows, which lie in the spine alone: (1.08, 1.08) to (586.008, 71.28) um in
``10_fix.odb`` against (1.08, 1.08) to (586.008, 210.6) um in ``10_eco.odb``.
``check_floorplan``, which reads the die outline, passed on it. The stage
now keeps the core area, restores it after the read and stops if the
instance, net and row counts, the core or the die differ from before; it
and finish ran again (20:37), and ``10_fix.odb`` and ``final.odb`` have the
floorplan's core area. The whole sign-off has not run on that database.
``signoff run signoff/agg_tile.toml --only placement,record`` on the mended
database (20:40 to 20:44) passed both, with ``core_area_um2=1.2255e+05``;
that run is no sign-off::

   PASS  record       4 of 4 items passed, 0 s
   SIGNOFF PARTIAL agg_tile (not signed off): 2 passed; not run: ...

Views
-----

The tile's views are written from the final database, one corner a session,
in the flow's own mode (``implement``) and in ``shift``, and merged so that
the scan pins take the shift model's arcs (``make agg_tile-views``).
``scripts/view_arcs`` lists every input pin's checks; from
``agg_tile_slow.arcs``, with the last line of each corner::

     complete scan_en                  hold_rising(clk_core) setup_rising(clk_core)
     complete scan_in[0]               hold_rising(clk_core) setup_rising(clk_core)
     complete scan_in[19]              hold_rising(clk_core) setup_rising(clk_core)
     complete ahb_hwrite               hold_rising(clk_fabric) setup_rising(clk_fabric)
     exempt   test_mode                none  [held by case analysis in every mode]
     exempt   rst_core_n               setup_rising(clk_core) setup_rising(clk_fabric)  [asynchronous reset with no hold relation in any mode]
   PASS build/agg_tile/views/agg_tile_slow.lib.merged: 344 complete, 2 clock, 12 exempt, 0 missing
   PASS build/agg_tile/views/agg_tile_typical.lib.merged: 344 complete, 2 clock, 12 exempt, 0 missing
   PASS build/agg_tile/views/agg_tile_fast.lib.merged: 344 complete, 2 clock, 12 exempt, 0 missing

Every input of each view, the 20 ``scan_in`` pins and ``scan_en`` among
them, has a setup and a hold arc; the 12 exempt pins are the two supplies,
``test_mode``, the two asynchronous resets, ``ahb_htrans[0]`` and the six
``m_axi_bid`` bits, which no logic reads. The views were written again on
each finish, the last time on the mended core area, with the same counts.

Own checks
----------

``check_floorplan``, ``check_clocks``, ``bist_paths``, ``scan_shift`` and
``xcheck.sh`` ran first on the finish before the routing fix (15:59 to
16:39), and ``flat_timing`` (``-jobs 2 -threads 2``) after the views.
``check_floorplan``, ``check_clocks``, ``bist_paths``, ``scan_shift`` and
``flat_timing`` ran again on the fixed finish (19:44 on), with the same
figures, and ``check_floorplan`` passed once more on the last finish, whose
netlist and wires are those of the fixed finish with the core area mended:

=========================  ===========  ==========================================
script                     verdict      figures
=========================  ===========  ==========================================
``check_floorplan``        passed       outline 587.1 x 211.7 um, SLVT 9.9%,
                                        channels 10.01 um, 20 chains of 2,764
                                        and 2,765 flops
``check_clocks agg_tile``  4 failed     spine 432.2 / 474.2 / 517.3 ps at SS,
                                        spread 85.1 ps; partitions +29.5 to
                                        +44.5 ps; partitions' latest registers
                                        at 542.1 to 557.1 ps against 540 ps
``bist_paths``             BIST PATHS   17 macros
                           PASS
``scan_shift``             SCAN SHIFT   20 chains; scan_en with test_mode low
                           PASS         changed nothing in any chain
``xcheck.sh``              XCHECK PASS  317 samples after reset, no unknown
                                        control output
``flat_timing``            FLAT TIMING  setup +5.3 ps at SS (func and bist, at
                           PASS         ``u_writeback/send_data[17]``), hold
                                        +9.2 ps at FF (func and bist), shift
                                        +277.5 / +10.0 ps
=========================  ===========  ==========================================

``check_clocks`` fails the tile's insertion bound of 540 ps at SS (the
specification's Tile clock tree) at the partitions' registers: each
partition pin's arrival plus the routed partition's latest register (305.2
ps)::

   FAIL SS u_part0 register insertion              544.6 ps, at most 540 ps
   FAIL SS u_part1 register insertion              557.1 ps, at most 540 ps
   FAIL SS u_part2 register insertion              546.5 ps, at most 540 ps
   FAIL SS u_part3 register insertion              542.1 ps, at most 540 ps

The partition branch is all ``BUFx16f_ASAP7_75t_SL``, so no threshold-voltage
swap can speed it. Its wires are slow: ``clk_core_partitions_west`` runs on
M4 (145 um) and M5 (140 um, where about 40 um would reach its two loads),
and jogs down to M2 and back 33 times, once at every M5 strap of the grid,
whose via stacks from the M2 rails fill M4 there. At SS the stage from
``clk_core_partitions_west_buffer`` to ``clk_core_u_part1_buffer`` takes 58.6
ps of wire delay with 176 ps of slew at its end. Release 1.2's tile passed
with 529.2 ps. A mend needs the branch kept on M6 or without the trunk rule's
double spacing on M4, and the tree and route again; it stands in
``signoff/pending`` as ``agg_tile:check_clocks:insertion``.

Hand-off and picture
--------------------

``make -j2 handoff`` on each finish, the last on the mended core area, built
the tile's SDC of each mode, supply netlist and SPEF of each corner, and
copied both levels' files into ``build/handoff``: for the tile its GDS,
netlist, LEF, pin list, Liberty and SPEF of three corners, the SDC of func,
shift and bist and the two pin-order files; for the partition the same with
its budget SDC (the ``*_close`` ports included). ``make
runs/agg_tile_layout.png`` drew the picture in the README from the last GDS.
