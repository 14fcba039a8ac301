Hand-off views, test integration and CI time
============================================

The hand-off views of both levels built by ``make handoff`` from the final databases
of runs ``agg_part_route_5`` and ``agg_tile_route_3``, the test-integration checks on
the final netlists, and two timed CI runs from a clean clone.

Views
-----

The final databases, GDS, netlists and SPEF of both runs were copied into a build
folder of their own, and ``make handoff NUM_CORES=2`` ran there with the finished
stages held by ``make -o``. It wrote the timing views of three corners (one session
each), the abstract and pin order, then in new sessions of ``flow/handoff.tcl`` the
netlist with supply pins, the SPEF of each corner and the SDC of each mode. Both levels
took 17 min (tile sessions about 1.5 to 2.5 min each).

.. list-table::
   :header-rows: 1

   * - File
     - ``agg_part``
     - ``agg_tile``
   * - ``final.gds``
     - 73.6 MB
     - 232.4 MB
   * - ``LEVEL.lef``
     - 136.728 x 137.16 um, 855 pins (853 signal, VDD, VSS), OBS
     - 587.088 x 211.68 um, 839 pins (837 signal, VDD, VSS), OBS
   * - ``LEVEL_slow/typical/fast.lib``
     - one cell at 0.63, 0.70 and 0.77 V
     - one cell at 0.63, 0.70 and 0.77 V
   * - ``final.v``, ``LEVEL_supply.v``
     - 51,186 instances each, VDD and VSS on every one in the second
     - 84,499 instances each, likewise
   * - ``LEVEL_slow/typical/fast.spef``
     - 50,980 nets
     - 85,413 nets
   * - ``LEVEL_func/shift/bist.sdc``
     - ``clk_core`` 1,176 ps (func, bist) and 10,000 ps (shift)
     - and ``clk_fabric`` 2,000 ps outside shift
   * - ``LEVEL.pins``
     - 853 lines
     - 837 lines

The make rule fails on any missing or empty file. The three SPEF files differ only in
their ``*DATE`` line, and from the tenth line on each equals the ``final.spef`` that
finish wrote, since ASAP7 has one extraction rule set. The func and bist SDC files are
the same, as the committed constraints make them. The SDC files written by OpenSTA keep
the exceptions but not the comments with their reasons, which stand in ``constraints/``.

After main was merged (timing views with a 320 ps transition limit on every input,
and the committed pin-order files and partition budget), ``make handoff`` ran again on
the same databases (15 min, all 14 sessions) and gathered 16 files for the partition
and 16 for the tile, none empty. The Liberty files now carry ``max_transition`` (533
lines in the partition's slow view, 366 in the tile's). Every other view kept its size.

In the tile's SDC sessions 28 STA-1648 and STA-1650 warnings name the two nets of the
cloned clock gate ``clone_1_u_gather_queue/u_fill_gate.u_cell``, the weakness already
listed. Their reference pins are chosen without those two nets' parasitics.

A second ``make handoff`` in the same folder ran all 14 sessions again. The copy holds
no stage database before ``final.odb``, and with ``final.odb`` held by ``-o`` and its
missing, secondary prerequisites, GNU make 4.4.1 remakes every target that also depends
on a content stamp (reproduced with a four-rule makefile). The views of the second call
equal the first (same sizes, SPEF bodies equal). In a full build folder this does not
arise.

Test integration
----------------

March C- over all 17 macros takes 41,429 cycles at 850 MHz in the bench run ``bist``
(RTL), which the tile's sign-off run ``agg_tile_route_3`` holds to its goal (at most
49,999), and the same bench run passes on the final tile netlist in that run's
gate-level check (``final/test=bist``, from three random starts and from all ones).

No sign-off check shows the read-data fan-out. ``equiv`` and ``rtl`` prove every macro
input of the final netlist equal to the synthesized netlist and the RTL (2,397 of
2,397 in run ``agg_tile_route_3``), so layout added no stage in front of a macro, but
neither looks at what the read data drives. ``scripts/bist_paths`` reads the final
netlists of both levels and, for each macro, traces every read-data bit through buffers
and inverters and fails on any load but the D pin of one capture register, and traces
every input pin back through buffers and inverters and fails unless it reaches a
register whose own D comes from logic (the BIST mux), not straight from another
register. On the final netlists (10 s):

.. code-block:: text

   bist_paths: agg_part \u_bank.g_macro[0].u_sram/u_macro (fakeram_256x64): 64 read-data bits into 64 capture registers (0 unloaded), 74 input bits from 74 pin registers (0 tied)
   bist_paths: agg_part \u_buffer/u_sram/u_macro (fakeram_256x128): 128 read-data bits into 128 capture registers (0 unloaded), 138 input bits from 138 pin registers (0 tied)
   bist_paths: agg_tile \u_edge_list/g_macro[0].u_sram/u_macro (fakeram_256x64): 64 read-data bits into 64 capture registers (0 unloaded), 74 input bits from 70 pin registers (0 tied)
   bist_paths: agg_tile \u_gather_queue/u_tags/g_macro[0].u_sram/u_macro (fakeram7_128x64): 64 read-data bits into 64 capture registers (0 unloaded), 73 input bits from 73 pin registers (0 tied)
   bist_paths: 17 macros: 3 in each of 4 partitions and 5 in the spine
   BIST PATHS PASS

Each edge-list macro takes 74 input bits from 70 registers, since synthesis merged
equal pin registers. ``scripts/bist_paths --bad`` applies
``tests/cases/bist_paths_bad.sed`` to a copy of the partition's netlist and exits 1:

.. code-block:: text

   bist_paths: FAIL agg_part \u_bank.g_macro[0].u_sram/u_macro/ce_in is driven by port bist_active, not by its pin register
   bist_paths: FAIL agg_part \u_bank.g_macro[0].u_sram/u_macro/rd_out[5] drives bist_active_q$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)
   bist_paths: FAIL agg_part \u_bank.g_macro[0].u_sram/u_macro/we_in: an extra register stage, \u_bank.macro_we[0]$_SDFF_PN0_ takes its D straight from \u_bank.xbar_out_valid$_SDFF_PN0_
   BIST PATHS FAIL

``scripts/scan_shift`` on the same two netlists shifted every chain of the partition and
all 20 of the tile through its full length (255 s): chains 0 to 15 take 2,520 cycles,
chains 16 to 18 take 3,514 and chain 19 takes 3,515 and inverts, as its netlist
predicts. SCAN SHIFT PASS.

CI time
-------

Each trial cloned the repository at a commit of this pass into a scratch folder and ran
``.ci/run`` there with an empty ``HOME``, ``NUM_CORES=4`` and ``MUTANTS=1``, on a
machine shared with other work (load average about 15 on 15 cores). The lock check
reads N/A in such a clone, which has no locked files beside it.

The first trial ran the two levels' checks side by side, each with two cores, and the
flow after them. The tile's checks, most of them its mutants, set the pace, and the
partition's two cores stood idle for 19 minutes. The second trial gives the tile's
checks half the cores beside the partition's checks and then the flow, which share the
other half. Both passed every step.

.. list-table::
   :header-rows: 1

   * - Part
     - First trial (commit c7a7801)
     - Second trial (commit ed00c22)
   * - Partition checks (design, bench, coverage, mutants)
     - 11.0 min
     - 10.0 min
   * - Tile checks (mutants 1,798 s and 1,826 s)
     - 30.0 min
     - 30.5 min
   * - Flow to placement, partition views, tile synthesis, early runs, floorplan check
     - 14.0 min, after the tile's checks
     - 16.5 min, after the partition's checks
   * - Whole run, wall clock
     - 44 min 0 s
     - 30 min 29 s (318% CPU)

At four cores the tile's mutant check alone takes about 30 minutes, so the 20-minute
aim is not reached at that size. CI's own default is eight cores, which gives the
tile's checks four. That run was not timed.

Not run or not checked
----------------------

* The views were read back only by the checks above. No tool outside this flow read
  the LEF, Liberty, SPEF or SDC, and LVS of the supply netlist against the GDS was not
  run.
* ``scripts/bist_paths`` names a capture register by the RTL's names (``capture``,
  and ``close_rdata`` where synthesis took the partial-row buffer's output name), so a
  renamed register fails it. It does not check that the logic in front of a pin
  register is the BIST mux, only that it is logic, and it does not look at macro clock
  pins.
