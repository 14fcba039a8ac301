Tile global route's last step again, detailed route, ECO and sign-off (run agg_tile_route_9)
==========================================================================================

The second tile routed in detail on the flow that routes once. Run
``agg_tile_route_8`` left 102 pins over the slew limit at SS and failed flat
timing (setup -21.3 ps into ``u_part0``, hold -6.2 ps at 38 partial-switch
entries fed by partition outputs). This run acts on the causes found below: the
global route's last step (``flow/agg_tile/hold.tcl``, commit 851d035) runs again
on run ``agg_tile_grt_1``'s repaired database, then the detailed route, the ECO
(with the slew guard of commit 194e189), finish, sign-off and the own checks.
The partition is that of run ``make_signoff_1`` (signed off).

Causes
------

Slew. A session with the tile's global-route scenes on run
``agg_tile_grt_1``'s saved databases read 107 pins over the 320 ps limit on
the global route's own estimate, in ``9_global_route_repaired.odb`` (the
stage's end) and ``9_global_route.odb`` (after the tile's own step): the same
pins that sign-off found over it after detailed route in run
``agg_tile_route_8`` (``_823_/A1`` at 1,062.7 ps on the estimate, 822.9 ps in
sign-off; the partial switch's entries at 508.7 ps, 422.5 ps in sign-off). The
stage repairs slew before its hold repair, which adds buffers on thousands of
endpoints, and before the full route that follows an overflow; nothing repairs
slew after them. Of the 107, the worst lie on ``test_mode`` (the test clock
mux's inputs, from a buffer at x = 20 um to the mux at x = 296 um), on the
clock gates' test enable behind it and on ``scan_en``. ``repair_design`` skips
a net that case analysis holds constant in the mode that it times, and
``test_mode`` is constant in every mode, ``scan_en`` outside shift. With their
case analysis lifted in a scratch session, ``repair_design`` left none.

Hold from partition outputs. The partition's timing view gives each output
one delay table, that of the late analysis: in a session of the partition's
view script at FF (the final database of run ``make_signoff_1``),
``clk_core`` to ``part_out_data[52]`` took 227.4 ps late and 218.4 ps early,
without derates. Flat timing's hold miss at that output's entry (-6.2 ps)
read 9.3 ps worse than sign-off on the view (+3.1 ps). The same session wrote
the model with and without the SDC's derates; the two Liberty files were
equal, so ``write_timing_model`` leaves the derates out, as the view script
assumes.

Setup into a partition. The setup value of an input is taken at an ideal
transition: at ``row_index[1]`` at FF it is -72.5 ps, and -55.9 ps with a
100 ps transition at the pin. Flat timing's setup miss at
``u_part0/row_index_q[1]`` ran through four placement buffers on the spine with
90 to 183 ps of slew at their outputs (``place20474/A`` 367 ps in sign-off, one of the slew
pins above) and reached the partition pin at 98 ps. At the tile's sign-off of
run ``agg_tile_route_8``, 1,073 of the 2,032 partition input pins were over
100 ps at SS, 399 over 150 ps and 72 over 200 ps.

Changes
-------

* ``flow/agg_tile/hold.tcl`` (commit 851d035): slew and capacitance are
  repaired again on the last guides with the stage's margins (25% and 20%),
  with the case analysis of ``test_mode`` and ``scan_en`` lifted for the
  repair and set again to each mode's values; then the hold endpoints that
  repair left take buffers on their own pins, to 10 ps, and to 20 ps where the
  path is launched in a partition (``VIEW_HOLD_MARGIN``).
* ``flow/agg_tile/eco.tcl`` (commit 194e189): a threshold-voltage swap that
  adds a pin over the slew limit is undone.

Run
---

In the clone that held run ``agg_tile_route_8`` (commit b549b6c with the later
tile scripts and Makefile copied in, equal to those of commit 194e189), with its
build folder. The databases of run ``agg_tile_route_8`` were kept aside.

1. The trunk rule of run ``agg_tile_grt_1``'s repaired database
   (``9_global_route_repaired.odb``, routed with the double-width rule) was
   narrowed to the layers' own width by run ``agg_tile_route_8``'s script.
2. The tile's own step of the global route (``flow/agg_tile/hold.tcl``) ran on
   it, as the Makefile's rule runs it, on 14 threads (02:27 to 02:38).
3. The detailed route (``flow/route.tcl``, as the Makefile runs it) on 12
   threads, from 02:38. Run ``agg_tile_grt_2`` (3 threads) and a CI run shared
   the machine until 04:04.
4. ECO and finish by make, with the global route and the detailed route taken
   as they were::

      make -o build/agg_tile/8_cts.odb -o build/agg_part/views/agg_part_typical.lib \
        -o build/agg_part/views/agg_part_slow.lib -o build/agg_part/views/agg_part_fast.lib \
        -o build/agg_tile/9_global_route.odb -o build/agg_tile/10_route.odb \
        -o build/agg_part/final.gds -o build/agg_part/views/agg_part.lef \
        build/agg_tile/final.odb NUM_CORES=7 BACKEND_CORES=14

5. Sign-off at the release bars and the own checks in a clean clone of commit
   7b05f10 (release 1.2, ``runs/release_1_2.rst``).

Global route's last step
------------------------

Before it, on the narrowed rule: setup -134.2 ps, hold -25.5 ps (worst over
the scenes).

* Slew and capacitance: 247 slew violations found at the 25% margin, 345
  buffers on 246 nets and 4 cells resized; case analysis set again on
  ``test_mode`` in shift (1) and func (0) and on ``scan_en`` in func (0). No
  pin over the limit after it.
* Hold on the endpoints' own pins: 1,642 buffers on 1,078 endpoints, 992 of
  them on 516 endpoints of paths launched in a partition (to 20 ps). Run
  ``agg_tile_grt_1``'s own step had put 385.
* Setup repair: 186 endpoints, 13 buffers, 33 cells resized (27 by threshold
  voltage), 9 pin swaps. The incremental route ended without overflow.

Worst slack in each scene at the end (global route's estimate, ps)::

   shift_slow    setup 189.3   hold 30.4
   shift_fast    setup 388.9   hold 10.0
   shift_typical setup 322.0   hold 19.8
   func_slow     setup  15.0   hold 18.9
   func_fast     setup 312.8   hold  9.4
   func_typical  setup 229.9   hold 15.7

A session with the stage's scenes on the saved database read no pin over the
slew limit (107 on run ``agg_tile_grt_1``'s).

A first form of the step repaired slew after the pin buffers and setup repair,
without lifting the case analysis: it left the ``test_mode``, test-enable and
``scan_en`` pins over the limit and ended with hold -15.5 ps in func at FF.
The committed form repairs slew first.

Detailed route
--------------

=========  ==========  =======
iteration  violations  minutes
=========  ==========  =======
0          59,416      33.9
1          12,405      48.6
2           9,947      41.2
3             960      25.8
4             388       8.8
5             249       4.9
6             162       2.5
7              75       1.8
8 to 12    11 to 2     10.1
13              0       3.4
=========  ==========  =======

Clean at 05:43 after 3 h 1 min on 12 threads (run ``agg_tile_route_8``: 50,572
violations after iteration 0, clean after 7, 2 h 4 min on 14 threads).
Iteration 0 left 17% more violations than there; the last step of the global
route added 1,987 buffers here against 385 there. The first hour ran beside
other work, so the times are not a measure of the route alone.

ECO
---

On the routed tile's extraction (make's rule, 14 threads, 05:44 to 05:56):

* before: setup +23.7 ps in func at SS, hold -10.7 ps in func and shift at FF;
  14 pins over the slew limit over all scenes (run ``agg_tile_route_8``: setup
  -6.6 ps, hold -11.1 ps, 102 pins);
* clock balance: the spine's registers from 427.9-566.3 ps (spread 138.4 ps) to
  427.9-513.0 ps (spread 85.1 ps) in 10 swaps in 10 trials, all toward faster
  threshold voltages on the branch of the partial switch's two late gates
  (``clk_core_gates_3_buffer`` and its three buffers, the two gates
  ``g_source[0].g_entry[2]`` and ``[3]`` to SLVT, and the buffers behind them);
* no setup endpoint under the 5 ps target, so no faster swap;
* 67 slower threshold-voltage swaps for hold, in three rounds (79, 4 and 4
  endpoints under 10 ps);
* after: setup +23.8 ps in func at SS, hold +0.6 ps in func and shift at FF;
  still 14 pins over the slew limit: the count did not change through the
  swaps.

Finish ended at 06:02; design area 90,760 um2 (74%).

Sign-off
--------

Sign-off at the release bars in a clean clone of commit 7b05f10
(``runs/release_1_2.rst``), whose pending list had no row for electrical::

   SIGNOFF FAIL agg_tile (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

Only electrical fails: 14 pins over 320 ps at FF in every mode, none at SS or
TT (the same pin reads 315.2 ps at SS), worst ``u_gather_queue/_28933_/C`` at
328.7 ps. All 14 are loads of one net
in the gather queue, driven by ``u_gather_queue/place18404``
(``BUFx10_ASAP7_75t_L``); the ECO's count (14 over all scenes) was the same
before and after its swaps. Slack passes 63 of 63 items (setup +23.8 ps at SS,
hold +0.6 ps at FF, as the ECO read them) and clocks 21 of 21.

A scratch session on the final database and its SPEF (``flow/agg_tile/eco.tcl``
with a slew step in place of its repairs) swapped that driver to
``BUFx10_ASAP7_75t_SL``: 11 pins stayed over the limit. A faster threshold
voltage does not mend this net; it needs a split at global route, which the
repair there did not make because its estimate of the net was under the limit.

Own checks
----------

In the same clone, one after another beside the sign-off run:

=================================  ==========  =================================
script                             verdict     figures
=================================  ==========  =================================
``check_floorplan agg_tile``       passed      outline 587.1 x 211.7 um, SLVT
                                               10.1%, channels 10.01 um
``check_floorplan agg_part``       passed      SLVT 12.0%
``check_clocks agg_tile``          passed      spine 427.9 / 467.3 / 513.0 ps at
                                               SS, spread 85.1 ps; partitions
                                               +21.0 to +36.8 ps; clock slew
                                               43.1 ps at TT
``check_clocks agg_part``          passed      spread 68.1 ps, insertion
                                               303.7 ps
``bist_paths``                     BIST PATHS  17 macros
                                   PASS
``xcheck.sh``                      XCHECK      317 samples after reset, no
                                   PASS        unknown control output
``scan_shift``                     SCAN SHIFT  20 chains, 297 s
                                   PASS
``flat_timing``                    FLAT        setup +10.7 ps at SS, hold
                                   TIMING      +0.6 ps at FF; no violating
                                   PASS        endpoint in any mode
=================================  ==========  =================================

Flat timing's worst setup endpoint is still ``u_part0/row_index_q[1]``: the
slew repair of the global route's last step put two buffers
(``wire44414``, ``wire44413``) on the long net from ``place20475``, and the path
arrives 32 ps sooner. The worst hold endpoint in func at FF is now an SRAM
address pin in the writeback (+0.6 ps); the partial switch's entries fed by
partition outputs are above it.

Flat timing's port reference (the spine register nearest the spine's mean
arrival) and the mean over every register, the partitions' included, differ
by 1.9 ps at SS (467.3 and 469.2 ps) and 11.8 ps at FF (302.3 and 314.1 ps) in
func.

Stage times
-----------

=================================  =======  ==================================
stage                              threads  time
=================================  =======  ==================================
global route's last step           14       11 min
detailed route                     12       3 h 1 min (the first 1 h 26 min
                                            beside run agg_tile_grt_2 and CI)
ECO extraction                     14       2 min
ECO (clock balance included)       14       10 min
finish                             14       6 min
sign-off at the release bars       11       54 min
own checks                         1 to 4   about 45 min, beside sign-off
=================================  =======  ==================================

What remains
------------

* electrical: the net above, at global route (a larger slew margin on nets of
  its kind, or a split of it).
* The global route's hold repair still stalls (run ``agg_tile_grt_2``), and the
  detailed route takes 2 to 3 hours: a clean ``make signoff`` does not yet fit a
  session.
