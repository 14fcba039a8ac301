Tile ECO with rebuffering and hold buffers (run agg_tile_rebuffer_1)
=====================================================================

The routed tile of run ``agg_tile_route_7`` (``build/agg_tile/10_route.odb``,
unchanged) taken through the tile's ECO in its two forms (flow of commit
8aae300: ``flow/agg_tile/eco.tcl``, ``flow/agg_tile/rebuffer.tcl`` and the
Makefile's rules for ``10_rebuffer.odb`` and ``10_eco.odb``), then finish and
sign-off. The partition is that of run ``agg_part_route_7`` (signed off).

Causes read before the run
--------------------------

Read on the routed tile of run ``agg_tile_route_7`` with sign-off's own
parasitics (``parasitics/SS.spef`` and ``TT.spef``) in analysis sessions:

* Shift setup (-141.9 ps, 198 endpoints): placement buffered ``scan_en`` as a
  chain. Each buffer drives some 50 scan enables and the next buffer; the
  worst path ran through 60 of them, and the last scan enables were reached
  about 6 ns after the port (arrival 10.47 ns against a 10 ns shift period
  with 4 ns of input delay).
* Slew at SS (241 pins): 90 scan enables and 6 scan inputs, most on the leaf
  nets of that chain and of the chain behind ``test_en`` (``scan_en`` or
  ``test_mode``, driving the clock gates' test enables through ``place13639`` to
  ``place13644``); high-fanout data nets (``u_edge_list/place13221``, BUFx10,
  60 loads; ``u_partial_switch/place17611``, 61 loads); flops and inverters
  driving a long wire to few loads; the test clock mux's gate ``_823_/A1`` at
  1,001 ps behind an INVx1 (``_821_``); and two clock pins, the inputs of the
  partitions' east and west buffers on ``clk_core_partitions``.
* Hold at FF (-21.5 ps, 49 endpoints): the partial-row switch's output
  registers straight into a partition's inputs. 2,367 endpoints into the
  partitions hold between 0 and 25 ps.
* Rerouting the partitions' clock branch on upper layers was weighed and
  dropped: it would clock the partitions about 100 ps earlier, and setup into
  the partitions has 22.5 ps at the worst endpoint (12 endpoints under 50 ps).
* Incremental detailed routing: with 300 hold buffers and their nets' wires
  gone, the router stopped 8 minutes in with DRT-1231 on a scan enable beside
  a new buffer (``u_writeback/capture[38]``, a net that was not touched); with
  that net's wire destroyed too, its first pass took 21 minutes on 12 threads
  and left 1,628 violations, where the full route's first pass takes about
  10. The buffered form therefore routes every signal net again from its
  guides.

The buffered form (10_route.odb to 10_rebuffer.odb)
---------------------------------------------------

Run in a folder of its own on a copy of the routed database with
``NUM_CORES=14``, reading the extraction of that database made by the stage's
extract session in the previous run (the same script and input). Its log:

.. code-block:: text

   before the ECO: func_slow setup slack -81.7 ps, hold slack 12.6 ps
   before the ECO: func_fast setup slack 116.7 ps, hold slack -21.2 ps
   after 200 faster threshold voltage swaps: func_slow setup slack -53.1 ps
   threshold voltage round 1: 5158 hold endpoints under 15 ps
   after 2394 slower threshold voltage swaps: func_fast hold slack -21.3 ps
   larger cells: 7 setup endpoints under 5 ps, 0 cells enlarged
   rebuffer: 840 pins over 272.0 ps on 208 nets
   rebuffer: scan_en network below net5188: 361 buffers, 361 with loads, 0 without
   rebuffer: test_mode network below test_mode_buffered19397: 7 buffers, 5 with loads, 2 without
   rebuffer: test_en network below test_en: 39 buffers, 23 with loads, 16 without
   rebuffering: 623 buffers added, 18 removed, 6 drivers enlarged
   [INFO RSZ-0046] Found 1566 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1869 hold buffers.
   ECO: ... 4990 new or changed cells, 2482 new or moved, 4696 nets with new or moved pins, 87626 nets routed again
   detailed route, 14 threads: 1 h 31 min, peak 32.7 GB
   iteration    0       1      2      3    4   5  6  7
   violations   34,524  7,749  6,428  267  21  3  3  0
   ECO detailed route: 0 violations, 0 antenna nets
   after the ECO: shift_fast setup slack 378.3 ps, hold slack 3.9 ps
   after the ECO: func_slow setup slack -46.7 ps, hold slack 19.3 ps
   slew violations over all scenes after the ECO: 48

Of the 208 nets mended, 144 got a buffer at their loads with repeaters on the
way, 39 had their buffer driver cloned over groups of loads, 13 were split
into groups behind new buffers, 5 drivers were enlarged and 3 got a buffer
halfway; 4 clock nets were left alone. The hold margin of 15 ps was chosen so
that hold into the partitions keeps the 14 ps by which flat timing read worse
than the views (run ``agg_tile_route_7``).

The session's last line failed (``invalid command name "file4"`` after the
report was written and the parasitics were deleted); the database and report
were complete. The committed script now ends with ``exit`` as the swap-only
form does; that ending has not yet run. The comment at the head of
``eco.tcl`` was also reworded after this session read it.

The swap-only form (10_rebuffer.odb to 10_eco.odb) and finish
-------------------------------------------------------------

.. code-block:: text

   after 48 faster threshold voltage swaps: func_slow setup slack -46.7 ps
   threshold voltage round 1: 91 hold endpoints under 10 ps
   after 17 slower threshold voltage swaps: func_fast setup slack 115.2 ps, hold slack 3.9 ps

The trial folder's finish could not merge the GDS (it looks for the
partition's GDS beside the build folder). Both databases were copied into
the main build after new content stamps for ``eco.tcl`` and ``rebuffer.tcl``;
a dry run of ``make agg_tile-gds`` in a shadow of the build (empty files with
the same dates, ``orfs`` replaced by ``echo``) named only finish, and
``make agg_tile-gds NUM_CORES=14`` ran it:

.. code-block:: text

   setup slack at slow -46.7 ps, hold slack at fast 3.9 ps, setup tns -181.4 ps
   Design area 90500 um^2 74% utilization.

Sign-off
--------

``signoff run signoff/agg_tile.toml -j 12 --record`` (sign-off 1.6d) on the
final database, from the working tree of commit 8aae300 with the pending list
of this record's run:

.. code-block:: text

   PASS  lock, size, placement, design, bench, grid, structure, equiv,
         coverage, crossings, parasitics, corners, macros, power, gatesim,
         lvs, ir, exceptions, constrained, sdc, routing, mutants, rtl,
         drc, levels, goals
   OPEN  electrical   10 of 19 items passed
   OPEN  slack        59 of 63 items passed
   OPEN  clocks       18 of 21 items passed
   SIGNOFF OPEN agg_tile (not signed off): 26 passed; open: slack, clocks, electrical

Against run ``agg_tile_route_7``:

=================================  ========================  ========================
item                               agg_tile_route_7          agg_tile_rebuffer_1
=================================  ========================  ========================
setup at SS, func and bist         -17.1 ps (2 endpoints)    -23.5 ps (2 endpoints)
scan outputs outside shift         -26.3 ps                  -17.3 ps
setup in shift                     -141.9 ps (198)           passes
hold at FF, every mode             -21.5 ps (49)             +3.9 ps
pins over the slew limit at SS     241                       48
clock slew at TT                   74.6 ps (13 pins)         77.8 ps (15 pins)
equiv, rtl                         fail (scan_in pins)       pass
checks passed                      24 (25 with the rows)     26
=================================  ========================  ========================

The remaining misses:

* ``slack``: ``m_axi_rvalid`` into the enable of a read-buffer clock gate,
  behind five hold buffers (four at the port, one in the AXI manager) and an
  AO21x1 driving 11.2 fF at 126 ps of slew; the larger-cell pass tried the
  seven endpoints under 5 ps and kept no change. The scan outputs against this
  configuration's own 40% share outside shift (``u_part3/scan_out[3]`` to
  ``scan_out[15]``), whose partition clock arrives 90 to 127 ps late.
* ``electrical``: 48 pins at SS. Two clock pins that the ECO leaves alone
  (``clone_1_clk_core_gates_2_buffer/A`` at 496 ps; the partitions' east and
  west clock buffers' inputs at 456 and 400 ps on ``clk_core_partitions``); 40
  or so inputs of driver clones at 330 to 351 ps
  (``u_gather_queue/u_tags/rebuffer_clone*``, ``u_ahb_regs/rebuffer_clone*``):
  a clone hangs on its driver's input net, whose slew the rebuffering did not
  judge again, so a second pass over the changed nets is the next step; the
  test clock mux's inverter ``_821_`` at 401 ps (enlarged from INVx1 to
  INVx3, still with a long wire).
* ``clocks``: clock slew at TT on 15 leaf pins of the gather queue's gated
  clocks; the tree is that of run ``agg_tile_route_7``, rerouted.

Figures: 67,981 synthesized cells, die 124,270 um2, design area 90,500 um2
(74%), power 170.4 mW on the workload at TT, wire length 1.171 m.

The project's own checks
------------------------

On the final layouts, one after another (the exit codes that the wrapper
printed are those of ``date``, so each verdict is read from its log's last
line):

.. code-block:: text

   scripts/check_floorplan agg_tile ...   check_floorplan agg_tile: passed
   scripts/check_clocks agg_tile          check_clocks agg_tile: 16 failed
   scripts/bist_paths                     BIST PATHS PASS
   scripts/flat_timing -threads 2 -jobs 1 FLAT TIMING FAIL (1,137 s)
   scripts/scan_shift                     SCAN SHIFT PASS (20 chains)
   scripts/xcheck.sh                      XCHECK PASS

``check_clocks`` fails as in run ``agg_tile_route_7``: the partitions'
registers are clocked +90.1 to +127.3 ps after the spine's mean at SS, with up
to 629.5 ps of insertion.

Flat timing, both levels' netlists and extracted parasitics:

.. code-block:: text

   mode   corner  setup WNS    setup TNS  count   hold WNS     hold TNS  count
   func   SS         -106.1       -249.3      4       14.4          0.0      0
   func   FF          200.0          0.0      0      -30.1      -6926.7    600
   shift  SS          225.4          0.0      0       30.8          0.0      0
   shift  FF          378.3          0.0      0      -16.1      -1568.3    261
   bist   SS         -106.1       -249.3      4       14.4          0.0      0
   bist   FF          200.0          0.0      0      -30.1      -6926.7    600

The worst hold endpoint at FF is now an output port (``m_axi_wdata[38]``),
where run ``agg_tile_route_7`` had a partition register
(``u_part3/part_in_data_q[63]``, -35.6 ps); the port budgets' reference
register is the mean over all registers, which the flat netlist's partition
registers move (read, not measured apart). Partition budgets held in 58 of 64
groups at SS and 38 to 39 of 64 at FF.
