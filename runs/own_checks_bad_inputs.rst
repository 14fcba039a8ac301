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
