Tile trim ECO (run agg_tile_trim_1)
===================================

The tile of run ``agg_tile_rebuffer_1`` (``build/agg_tile/10_eco.odb``,
unchanged) taken through the trim stage and the swap-only form once more
(flow of commit b457283: ``flow/agg_tile/trim.tcl`` and the Makefile's rules
for ``10_trim.odb`` and ``10_trim_swap.odb``), then finish and sign-off. The
stages ran in the main build by the Makefile's recipes on 14 threads; a dry
run of make in a shadow of the build (empty files with the same dates, the
flow replaced by ``echo``) names no stage after them. The partition is that of
run ``agg_part_route_7`` (signed off).

Causes read before the run
--------------------------

On sign-off's reports of run ``agg_tile_rebuffer_1``:

* Setup at SS in func and bist: ``m_axi_rvalid`` into two read-buffer clock
  gates' enables (-23.5 and -6.3 ps) behind the buffered form's hold buffers
  and an AO21x1 driving 11.2 fF. The buffered form's larger-cell pass ran
  before its hold buffers, when these endpoints still had slack.
* Scan outputs outside shift (-17.3 ps at ``scan_out[15]``): the path runs
  from ``u_part3``'s south edge at x = 490 um to the port on the west edge,
  over five repeaters, with the partition's clock 100 ps late.
* 48 pins over the slew limit at SS: 40 of them are inputs of clones and split
  buffers that the rebuffering hung on a net without judging that net again
  (in ``u_gather_queue/u_tags``, ``u_ahb_regs`` and ``u_xbar``).

The trim (10_eco.odb to 10_trim.odb)
------------------------------------

.. code-block:: text

   before the trim: func_slow setup slack -46.7 ps, hold slack 24.8 ps
   before the trim: func_fast setup slack 115.2 ps, hold slack 3.9 ps
   [INFO RSZ-0094] Found 7 endpoints with setup violations.
   [INFO RSZ-0051] Resized 37 instances: 25 up, 0 up match, 0 down, 12 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   rebuffer: 397 pins over 272.0 ps on 58 nets
   trim: round 1: 23 nets with new cells hung on them, 13 crowded
   trim: round 2: 13 nets with new cells hung on them, 5 crowded
   rebuffering: 76 mends, 252 buffers added, 0 drivers enlarged
   [INFO RSZ-0032] Inserted 525 hold buffers.
   trim: 777 cells more than before, 91702 nets routed again
   detailed route, 14 threads: 1 h 45 min, peak 31.8 GB
   iteration    0       1      2      3    4   5   6  7  8
   violations   46,481  8,550  6,641  334  26  12  3  3  0
   trim detailed route: 0 violations, 0 antenna nets
   after the trim: func_slow setup slack -84.8 ps, hold slack 23.6 ps
   after the trim: func_fast setup slack 120.3 ps, hold slack 13.1 ps
   slew violations over all scenes after the trim: 10

Of the 76 mends, 31 put a buffer at the loads with repeaters on the way, 26
split a net into groups, 15 cloned a buffer driver, and 4 clock nets were left
alone. The stage's own timer reads setup about 23 ps worse than sign-off (-46.7
against -23.5 ps on the same database). Its worst path after routing,
``engine_rst_n`` into a partial-row switch clock gate's enable at -84.8 ps, is
new: a second-round split hung four buffers on an INVx1
(``u_partial_switch/_15054_``, 269 ps), since a split never enlarges its
driver.

The swap-only form (10_trim.odb to 10_trim_swap.odb) and finish
---------------------------------------------------------------

.. code-block:: text

   faster threshold voltage round 1: 17 setup endpoints under 5 ps
   after 21 faster threshold voltage swaps: func_slow setup slack -40.3 ps
   threshold voltage round 1: 0 hold endpoints under 10 ps
   finish: setup slack at slow -40.3 ps, hold slack at fast 8.8 ps, setup tns -70.2 ps
   Design area 90570 um^2 74% utilization.

Sign-off
--------

``signoff run signoff/agg_tile.toml -j 12 --record`` (sign-off 1.6d) on the
final database, from the working tree of commit b457283 with the pending list
of run ``agg_tile_rebuffer_1``:

.. code-block:: text

   PASS  lock, size, placement, design, bench, grid, structure, equiv,
         coverage, crossings, parasitics, corners, macros, power, gatesim,
         lvs, ir, exceptions, constrained, sdc, routing, mutants, rtl,
         drc, levels, goals
   OPEN  electrical   10 of 19 items passed
   OPEN  slack        59 of 63 items passed
   OPEN  clocks       18 of 21 items passed
   SIGNOFF OPEN agg_tile (not signed off): 26 passed; open: slack, clocks, electrical

=================================  ========================  ========================
item                               agg_tile_rebuffer_1       agg_tile_trim_1
=================================  ========================  ========================
setup at SS, func and bist         -23.5 ps (2 endpoints)    -7.7 ps (2 endpoints)
scan outputs outside shift         -17.3 ps (3)              -14.4 ps (1)
setup in shift                     passes                    passes
hold at FF, every mode             +3.9 ps                   +13.1 ps
pins over the slew limit at SS     48                        10
pins over the slew limit, TT, FF   3                         3
clock slew at TT                   77.8 ps (15 pins)         78.5 ps (13 pins)
checks passed                      26                        26
=================================  ========================  ========================

The remaining misses:

* ``slack``: ``m_axi_rvalid`` into the two read-buffer clock gates (-7.7 and
  -6.9 ps), and ``scan_out[15]`` from ``u_part3`` (-14.4 ps). The resizer
  found no move on either (RSZ-0062).
* ``electrical``: 10 pins at SS. The three clock pins that the ECO leaves
  alone (``clone_1_clk_core_gates_2_buffer/A`` at 497 ps, the partitions' east
  and west clock buffers at 450 and 399 ps), which are also the 3 at TT and FF,
  the test clock mux's inverter ``_821_`` at 410 ps, and six pins that the trim
  made: the INVx1 ``u_partial_switch/_15054_`` and its four split buffers (392 to
  412 ps), and ``rebuffer_repeat_repeater40637/A`` at 417 ps.
* ``clocks``: clock slew at TT on 13 leaf pins of the gather queue's gated
  clocks; the tree is that of run ``agg_tile_route_7``, rerouted.

The project's own checks
------------------------

On the final layouts, one after another (each verdict
read from its log's last line and its exit code):

.. code-block:: text

   scripts/check_floorplan agg_tile ...   check_floorplan agg_tile: passed
   scripts/check_clocks agg_tile          check_clocks agg_tile: 16 failed
   scripts/bist_paths                     BIST PATHS PASS
   scripts/flat_timing -threads 2 -jobs 1 FLAT TIMING FAIL (1,091 s)
   scripts/scan_shift                     SCAN SHIFT PASS
   scripts/xcheck.sh                      XCHECK PASS

``check_clocks`` fails as before: the partitions' registers are clocked +89.6
to +124.4 ps after the spine's mean at SS (476.6 ps), with up to 625.5 ps of
insertion; clock slew 78.5 ps at TT.

Flat timing, both levels' netlists and extracted parasitics:

.. code-block:: text

   mode   corner  setup WNS    setup TNS  count   hold WNS     hold TNS  count
   func   SS          -89.5       -224.6      4       14.8          0.0      0
   func   FF          201.3          0.0      0      -26.8      -4339.4    389
   shift  SS          223.3          0.0      0       30.8          0.0      0
   shift  FF          375.5          0.0      0       -5.8       -120.2     66
   bist   SS          -89.5       -224.6      4       14.8          0.0      0
   bist   FF          201.3          0.0      0      -26.8      -4339.4    389

Partition budgets held in 58 of 64 groups at SS and 39 of 64 at FF.

Why flat timing reads worse than sign-off
-----------------------------------------

Two causes were measured, on the tile of run ``agg_tile_rebuffer_1`` and again
on this run's:

* The port budgets' reference register. Both take it at the mean clock arrival
  over the registers, but flat timing counts the partitions' registers too, so
  its reference for ``clk_core`` is a partition register
  (``u_part3/g_lane[3].u_lane/g_context[1].g_feature[1].value[16]``, 370.0 ps at
  FF in run ``agg_tile_rebuffer_1``) where sign-off's is a spine register. On
  ``m_axi_wdata[38]`` sign-off read +42.0 ps of output hold and flat timing
  -30.1 ps. With the reference set to sign-off's register (``scripts/flat_timing
  -sdc`` on a copy of ``constraints/agg_tile.sdc`` that names it, func at FF),
  flat timing read -16.1 ps at 264 endpoints on run ``agg_tile_rebuffer_1``, all
  of them partition input registers. The partitions' late clock is thus most of
  the flat misses at the ports, and the setup misses on ``m_axi_rvalid``.
* The partition's timing model. At ``u_part2/part_in_data[45]`` sign-off read
  +6.5 ps and flat timing -16.1 ps (22.6 ps apart). The model is written with no
  transition on ``clk_core`` and without the derates: in an analysis session on
  the final partition, its hold value there was 85.7 ps with or without the 5%
  derates, 91.6 ps with a 36 ps transition on ``clk_core`` (the tile's at FF) and
  98.7 ps with 120 ps. The derates on the partition's own clock and data paths
  add about 11 ps (capture clock 157.6 to 165.4 ps, data 3.5 ps faster). The rest
  is the partition alone against inside the tile.

On this run's tile, with the reference set to sign-off's register
(``u_gather_queue/state[13]``) in the same way, flat timing at FF reads -5.8 ps
of hold at 68 endpoints in func and 66 in shift, all partition input registers
(``u_part2`` 33, ``u_part0`` 20, ``u_part3`` 13, ``u_part1`` 2), and no setup
miss at FF. The trim's hold margin of 15 ps took these from -16.1 ps at 264
endpoints; about 6 ps more at the partitions' inputs, or views that carry the
clock transition and a derate, would close them. Neither the reference nor the
views were changed in this run.

Figures: 67,981 synthesized cells, die 124,275 um2, design area 90,570 um2
(74%), power 170.4 mW on the workload at TT, wire length 1.172 m.

Not run: the tile's views and ``make handoff`` on this database; ``make
signoff`` as a whole (the stages were called as its recipes, and sign-off and
the own checks directly).
