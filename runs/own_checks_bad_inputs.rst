Own checks on bad inputs
========================

Each of the project's own checks was run once on a planted bad input, on
the final layouts of runs ``agg_part_route_5`` and ``agg_tile_route_3``.

``scripts/scan_shift --bad`` (``tests/cases/scan_shift_bad.sed`` ties the
first scan input in the partition's netlist low; 88 s): the check failed as
it should, and the script exits 0 only because the failure was expected.

.. code-block:: text

   scan_shift: FAIL agg_part: 10040 of 10080 scan flops on a chain, off the chains: bist_active_q$_SDFF_PN0_, ...
   scan_shift: FAIL agg_part: lengths not compared, because a chain is broken
   scan_shift: FAIL agg_part chain 0: netlist broken, u_bank.xbar_out_word[1]$_DFF_P_ reaches no scan flop and no scan_out; simulation scan_out stuck at 0
   SCAN SHIFT FAIL

``scripts/check_clocks agg_part tests/cases/clocks_bad.mk`` (the
partition's SDC with a 400 ps source latency on clk_core), exit 1:

.. code-block:: text

   FAIL SS clk_core register insertion             711.6 ps, at most 450 ps
   FAIL SS clk_core SRAM insertion                 3 pins, 679.8 / 680.4 / 681.4 ps, at most 450 ps
   check_clocks agg_part: 2 failed

``scripts/flat_timing -tile_spef tests/cases/flat_stale.spef -modes func
-corners SS`` (a tile SPEF with no nets), exit 1 in 178 s:

.. code-block:: text

   flat_timing: func SS: 85413 driven nets lack parasitics (limit 32): _415_/Y, _416_/Y, ...
   FLAT TIMING FAIL

``scripts/check_floorplan`` fails on ``tests/cases/floorplan_bad.mk``, and
``scripts/xcheck.sh --bad`` on ``tests/cases/xcheck_bad.patch``; those two
runs belong to an earlier pass and were not repeated here. On the real
layouts ``check_floorplan`` and ``check_clocks`` also fail the tile, and
``flat_timing`` fails it (run ``agg_tile_route_3``).

Later checks and bad inputs
---------------------------

The frozen outline and the pin-order files joined ``scripts/check_floorplan``
(run ``agg_tile_scan_1``). Each fails on its planted input:

.. code-block:: text

   scripts/check_floorplan agg_part tests/cases/pin_order_bad.mk build/agg_part/7_place.odb
   FAIL south edge as pin_order_south_swapped.txt {xbar_in_data[31] out of order}
   check_floorplan agg_part: 1 failed
   scripts/check_floorplan agg_part tests/cases/outline_bad.mk build/agg_part/7_place.odb
   FAIL frozen outline                     136.7 x 137.2 um, 18754 um2, at most 18000 in tests/cases/outline_bad.toml
   check_floorplan agg_part: 1 failed

``scripts/flat_timing`` now fails on any driven net without parasitics, and
fails on ``tests/cases/flat_missing_net.awk`` (one partition net dropped from
its SPEF: "2 driven nets lack parasitics"), run ``flat_timing_1``.
``scripts/bist_paths --bad`` fails on the three faults planted by
``tests/cases/bist_paths_bad.sed`` (run ``handoff_1``). ``scripts/check_clocks``
still fails on ``tests/cases/clocks_bad.mk`` after it learned to read a
tree-stage database (run ``agg_tile_cts_3``). The throughput change's two new
bench assertions fail on the faults planted by ``tests/cases/read_ahead_bad.patch``
and ``tests/cases/fill_wait_bad.patch`` (run ``agg_tile_throughput``).

The tile's finish compares the placed partition's abstract with the routed
one before it runs (``cmp``, in the Makefile's rule for the tile's final
database). With both abstracts obstructing each occupied layer over the whole
block, the two abstracts of run ``agg_part_route_7`` are equal. A copy of the
placed abstract with one pin of ``fill_data[0]`` moved by 96 nm fails it:

.. code-block:: text

   p.lef bad.lef differ: byte 7653, line 417
   cmp exit 1

The timing views' checks, added with the views' shift model (commits 5307c99
and 68cd84c), each failed once on a bad input, by hand outside the flow:
``scripts/view_arcs`` on the flow's own model of the placed tile (scan_en
without arcs, ``scan_in[19:0]`` with hold only: 21 inputs missing), and
``scripts/merge_views`` on a pin pattern that matched nothing, an unclosed
group, an unreadable line inside a pin and a group missing from the source
model. ``make budget-check`` fails on the partition budget of 46440e4, whose
diff shows ``cmd_close``, ``xbar_in_close`` and ``xbar_out_close`` missing.
``scripts/scan_shift --bad tests/cases/scan_shift_gate_bad.sed`` (the shift
enable's gate fed ``scan_en`` on both inputs) fails the stretch with
``test_mode`` low on all four chains of the partition's scan-stage netlist,
from stretch cycle 2 or 4, while the shift itself passes (commit 8940b78).
