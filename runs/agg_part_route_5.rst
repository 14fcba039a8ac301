Partition third pass: state registers as written, hold ECO
==========================================================

The partition from synthesis to GDS with the RTL of commit 67799ee, the
flow of commit cecd32c (``flow/synth_canonicalize.tcl``: FSM extraction off)
and then the hold ECO stage of commit 0869e62 (``flow/eco.tcl``), 8 threads
to detailed routing, 5 for the ECO, 4 for finish and views.

Why: the rtl miss
-----------------

Run ``agg_part_route_4`` failed ``rtl`` on 135 registers of the reciprocal.
``flow/scripts/synth.tcl`` of the flow runs, with hierarchical synthesis,
``synth -run :fine`` without ``SYNTH_ARGS`` before the flattening pass, so
``-nofsm`` never reached the first FSM pass. A Yosys run of the flow's
canonical RTLIL with ``fsm_detect`` listed the state registers it would
recode (``u_close.u_recip.phase``, ``u_close.state`` in the partition, eight
in the spine); with ``fsm_encoding`` set to ``none`` on every wire it listed
none. The new netlist holds ``phase[0]`` and ``phase[1]`` only.

Flow
----

.. code-block:: text

   [INFO RSZ-0046] Found 5600 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6005 hold buffers.
   setup slack at slow 14.8 ps, hold slack at fast 9.8 ps, setup tns 0.0 ps
   before repair: setup slack at slow -475.2 ps, hold slack at fast 2.2 ps
   setup slack at slow 50.4 ps, hold slack at fast 10.0 ps, setup tns 0.0 ps
   [INFO DRT-0199]   Number of violations = 15532.   (then 2025, 1169, 65, 2, 2, 0)
   setup slack at slow 55.7 ps, hold slack at fast -0.1 ps, setup tns 0.0 ps

First sign-off run (before the ECO)
-----------------------------------

``signoff run signoff/agg_part.toml --record``: SIGNOFF FAIL on ``slack``
and on the stale pending row of ``rtl``, which now passes (10,115 of 10,127
next states proved equal to the RTL, 12 compare points over 20,000 random
cycles):

.. code-block:: text

   fail hold/func/FF: -6.8e-05 ns (at least 0), u_buffer/macro_we$_SDFF_PN0_/QN to u_buffer/u_sram/u_macro/we_in; 1 of 20631 endpoints miss
   fail pending/*: nothing fails under the pending row agg_part:rtl: remove the row

The SRAM's clock comes from a leaf-type buffer after the register tree's
last level, about 38 ps after its write-enable register at FF, and the
fakeram's 50 ps hold does the rest.

Hold ECO
--------

``flow/eco.tcl`` extracts the routed database, repairs hold at FF to 6 ps
with setup kept, and routes again. Its first form destroyed the wires of the
changed nets only; the detailed router then routed every net again from the
guides that the database keeps, over the standing wires, and reached
998,175 violations at 70% of its first pass. It was stopped. The stage now
destroys every signal wire and routes the design from its guides:

.. code-block:: text

   before the ECO: setup slack at slow 55.7 ps, hold slack at fast -0.1 ps
   [INFO RSZ-0046] Found 12 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10 hold buffers.
   ECO: 10 new or changed cells, 19 nets with new pins, 50961 nets routed again
   Number of violations = 15570 (then 2131, 1168, 29, 5, 5, 0)
   after the ECO: setup slack at slow 74.0 ps, hold slack at fast 5.4 ps

The full route took 1 h 37 min on 5 threads, sharing the machine with the
tile's runs. For a routed database with no hold path under the margin, the
stage now saves it unchanged.

Second sign-off run (after the ECO)
-----------------------------------

Finish and the three views from the ECO's database, then
``signoff run signoff/agg_part.toml --record``: SIGNOFF FAIL on ``lvs``,
``drc`` and ``routing``; ``slack`` (54 of 54) and ``rtl`` pass:

.. code-block:: text

   setup_slack_ns=0.1239 hold_slack_ns=0.005355 power_mw=31.587 cell_area_um2=7822.6
   fail gds/wires: 13 wires, vias or pins of the database are missing from the GDS: on M2 at 87.774 3.123 um, ...
   fail rule/V1.M2.EN.2: 10823 of 'enclosure of V1 by M2 on one side : 5nm' ...; stock blocks have none
   fail rules/Corner_Spacing/M3: 3080 in .../routing/violations.txt ...

The DEF written by finish held 858 ``RECT`` shapes, against 81,286 in the
partition of run ``agg_part_route_4``: the router's patches were gone. The
ECO stage had extracted the routed database in its own session and saved it
afterwards, and finish's own comment already records that extraction drops
the patches. The stage now saves the database before extracting (commit
d08d6f7), and the ECO runs again from the routed database.

Own checks on the final database
--------------------------------

``scripts/check_floorplan agg_part`` passed: utilization 58.5%, 136.7 x
137.2 um, SLVT 12.2% of cells, four chains of 2,520. ``scripts/check_clocks
agg_part`` passed: registers at SS 232.9 / 267.0 / 311.6 ps (min, mean,
max), spread 78.7 ps, SRAM clock pins at 279.8 to 281.4 ps.

``scripts/scan_shift --level agg_part`` on the final netlist after the
second ECO: all four chains shift 2,520 cycles, not inverting, 0 failed
(67 s).

Third sign-off run (after the fixed ECO)
----------------------------------------

The ECO again from ``10_route.odb`` with the database saved before
extraction (10 hold buffers, every signal net routed again from its guides,
violations 15570, 2131, 1168, 29, 5, 5, 0; after the ECO +74.0 ps setup,
+5.4 ps hold in the flow's extraction). The DEF now holds 81,436 ``RECT``
shapes. ``signoff run signoff/agg_part.toml --record``:

.. code-block:: text

   fail pending/*: nothing fails under the pending row agg_part:lvs: remove the row
   fail pending/*: nothing fails under the pending row agg_part:drc: remove the row
   fail pending/*: nothing fails under the pending row agg_part:routing: remove the row
   setup_slack_ns=0.1239 hold_slack_ns=0.005355 power_mw=31.587 cell_area_um2=7822.6
   SIGNOFF FAIL agg_part (not signed off): 24 passed; failed: routing, drc, lvs

Every check's own items pass (slack 54 of 54, rtl, lvs, drc on 40 of 196
windows, routing, IR 0.37% VDD, gate-level simulation, mutants); the verdict
is FAIL only because the three pending rows written after the second run
had nothing left under them. The rows are removed. A run without them, which
would give the verdict itself, has not run yet.

Fourth sign-off run: the verdict
--------------------------------

The same final database and views, with the three stale pending rows removed.
``signoff run signoff/agg_part.toml -j 5 --record`` (26 min, sharing the
machine with the tile's detailed route):

.. code-block:: text

   PASS  slack        54 of 54 items passed, 538 s
   PASS  lvs          7 of 7 items passed, 165 s
   PASS  routing      6 of 6 items passed, 1224 s
   PASS  rtl          7 of 7 items passed, 1235 s
   PASS  gatesim      20 of 20 items passed, 1522 s
   figures: ... power_mw=31.587 period_ns=1.176 setup_slack_ns=0.1239 hold_slack_ns=0.005355 ...
   SIGNOFF PASS agg_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The partition is signed off at this run. Its figures in ``runs/signoff.csv``
are unchanged from the third run. The drc check ran on 40 of the die's 196
windows, as the command draws them.
