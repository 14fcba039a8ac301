Hold ECO on the routed database, routing only the changed nets
===============================================================

The hold ECO stage (``flow/eco.tcl``) was reworked on copies of the
partition's routed database of run ``agg_part_route_5`` (setup +55.7 ps at
SS, hold -0.1 ps at FF in the flow's extraction), on 4 threads, sharing the
machine with other runs. The aim was a stage that repairs the last hold
paths and routes only what changed, in minutes. It does not yet: the stage
as committed routes the whole design again whenever a pin changes, and
skips routing when the repair only swapped cells.

Stage as committed
------------------

- The routed database is extracted in a session of its own
  (``ECO_STEP=extract``), and the repair session reads that SPEF.
- Nets that share their names with instances (the tile's trunk buffers)
  take the suffix ``_net`` before extraction, as at finish.
- Hold at FF is repaired to ``ECO_HOLD_MARGIN`` (now 10 ps, was 6) first by
  threshold-voltage swaps on the same footprint (SLVT to LVT to RVT), then
  by ``repair_timing -hold`` for what is left. A swap is kept only if the
  endpoint gains and no pin of the cell falls below 15 ps of setup or below
  the margin in hold.
- If no pin moved, the wires stand and nothing is routed. Otherwise every
  signal wire goes and the design is routed again from its guides, which is
  the form that routed clean in run ``agg_part_route_5``.

Cause of the earlier failure
----------------------------

The earlier record describes the failed form as keeping every other net's
wires and losing their guides. The router's log of that run
(``make_eco_r5.log``) shows the opposite: every net kept its guides.

.. code-block:: text

   ECO: 10 new or changed cells, 19 nets routed again
   [INFO DRT-0157] Number of guides:     488321
   [INFO DRT-0184] Done with 219365 vertical wires in 5 frboxes and 160556 horizontal wires in 5 frboxes.
       Completing 30% with 629113 violations.

The full reroute of the same database read the same 488,321 guides and
assigned tracks to the same 219,365 vertical wires. So the router took
every net that has guides as a net to route, over its standing wires. The
629,113 and the 998,175 violations of the two records come from this one
run, at 30% and 60% of its first pass.

Three more causes were found on the way:

- Extraction in the same session rewrites every wire and drops the router's
  patches. The partition's DEF held 81,536 ``RECT`` shapes before
  ``extract_parasitics`` and 858 after (1,166,354 lines against 362,633).
  The failed form extracted before routing, so its standing wires had lost
  their patches too.
- ``global_route -end_incremental`` destroys the wires of every net on a
  cell whose master changed. One swap inside ``-start_incremental`` left 2
  nets without wires, and 191 swaps left 798. The swaps are now made
  before ``-start_incremental``.
- ``replace_cell`` leaves the required times stale. After the swaps
  ``sta::worst_slack`` read -1239.0 ps at ``part_in_data_q[64]$_DFF_P_/D``,
  whose worst path had +126.5 ps. After ``sta::find_requireds`` it read
  +37.9 ps, the figure of the worst reported path. The stage calls it before
  every slack it reads.

Trials
------

======================================================  ===========================================================
form                                                    result
======================================================  ===========================================================
wires kept, all guides kept, no change                  stopped at 10% of the first pass, 12.9 GB on 2 threads
17 nets cleared, the others' guides cleared             97 guides, 78 track wires; 1,120 violations at 80% of the
                                                        first pass after 35.6 min on 2 threads, 16.4 GB; stopped
17 nets cleared, the others special, no pin access      first pass 1 min 8 s, 0 violations, but 42 of the 58 new
                                                        segments overlap other nets' wires, and the router deleted
                                                        the wires of all 50,953 special nets
the stage with guides only on nets without wires        see below (run ``eco_1``)
======================================================  ===========================================================

The overlaps were found by a short comparison of the new segments in the
routed DEF with every other net's segments in the DEF before the ECO. That
script was used for the trial only and is not in the repository.

Run eco_1: the partition, routing only the changed nets
-------------------------------------------------------

The stage in the form of commit f688dd4, on 4 threads:

.. code-block:: text

   before the ECO: setup slack at slow 55.7 ps, hold slack at fast -0.1 ps
   threshold voltage round 1: 246 hold endpoints under 10 ps
   after 191 threshold voltage swaps on 191 cells: setup slack at slow 37.9 ps, hold slack at fast 7.2 ps
       final |       0 |       2 |            0 |    +0.0% |  10.005 |   0.000 | g_lane[3].u_lane/...value[22]$_DFF_P_/SI
   ECO: 191 threshold voltage swaps, 2 hold buffers, 193 new or changed cells, 4 nets routed again
   [INFO DRT-0267] cpu time = 00:21:36, elapsed time = 00:05:37, memory = 2795.77 (MB), peak = 2814.61 (MB)
   [INFO DRT-0199]   Number of violations = 1271.
   Viol/Layer          M1     M2     M3
   Metal Spacing      494    775      1
   Short                0      0      1
   [INFO DRT-0267] cpu time = 01:30:00, elapsed time = 00:24:30, memory = 17371.98 (MB), peak = 18363.65 (MB)
       Completing 60% with 1270 violations.

Of the swaps, 188 moved scan flops (``SDFHx1``) from LVT to RVT, which
slows the clock-to-output of a scan hop by about 8 ps at FF. Setup fell
from +55.7 to +37.9 ps at SS, through the RVT flops' setup time on
``scan_en``.

Only 4 nets had guides, yet the first pass went over the whole die in
24.5 min and 1 h 30 min of processor time, against 25.7 min on 5 threads
for the full reroute of run ``agg_part_route_5``. It found 1,271 spacing
violations on M1 and M2 in wires that it had not been given, and its
second pass had reduced them by one at 60%. A check of a 20 x 20 um window
of the routed database with ``drt::check_drc`` found no violation there.
Where the router's 1,271 come from is not settled.

The run was then ended by the kernel's out-of-memory killer at 19.1 GB,
when a whole-die ``drt::check_drc`` of the routed database, started beside
it on one thread, grew to 25 GB. So this run has no routed result and no
slack after routing. The hold of +10.0 ps after the buffers is the
resizer's, on the SPEF from before the ECO with estimated wires for the
two new nets.

Partition: swaps alone, end to end
----------------------------------

The stage as committed, run whole on the partition's routed database with
``ECO_HOLD_MARGIN=7`` in place of the rule's 10, on 4 threads, 2 min 54 s
for both sessions:

.. code-block:: text

   before the ECO: setup slack at slow 55.7 ps, hold slack at fast -0.1 ps
   threshold voltage round 1: 25 hold endpoints under 7 ps
   after 18 threshold voltage swaps on 18 cells: setup slack at slow 55.8 ps, hold slack at fast 7.2 ps
   [INFO RSZ-0033] No hold violations found.
   ECO: 18 threshold voltage swaps, 0 hold buffers, 18 new or changed cells, 0 nets with new or moved pins, 0 nets routed again
   after the ECO: setup slack at slow 55.8 ps, hold slack at fast 7.2 ps

The slack after the ECO is the flow's own extraction of the saved database.
Swaps reach 7.2 ps on the partition and no further: the last endpoints
are scan hops whose only cell is the launching flop, already RVT. A margin
of 10 ps takes the 2 buffers and the full reroute. Sign-off was not run on
this database.

Tile trial: repair without the route
------------------------------------

The stage as committed, on a copy of the tile's routed database
(``agg_tile/10_route.odb`` of run ``agg_tile_route_3``), stopped before its
detailed route, 4 threads, 7 min 34 s and 4.6 GB for the repair session:

.. code-block:: text

   before the ECO: setup slack at slow -76.0 ps, hold slack at fast -12.7 ps
   threshold voltage round 1: 929 hold endpoints under 10 ps
   after 901 threshold voltage swaps on 891 cells: setup slack at slow -75.9 ps, hold slack at fast 0.4 ps
   [INFO RSZ-0032] Inserted 240 hold buffers.
   ECO: 901 threshold voltage swaps, 240 hold buffers, 1131 new or changed cells, 480 nets with new or moved pins, 85173 nets routed again

Before the nets were renamed apart from the trunk buffers, the same session
read -48.9 ps of hold and 3,931 endpoints under the margin. With the names
apart it reads -12.7 ps, the figure of sign-off's run.

Swaps alone bring the tile's hold from -12.7 to +0.4 ps at FF without a
route. The 10 ps margin then takes 240 buffers on 480 nets, and so a full
reroute of 85,173 nets (about 2 h 15 min and 24 GB, as in run
``agg_tile_route_3``). That route was not run.

What this means
---------------

On this build the detailed router spends about the time of a full route's
first pass on an ECO of any size, and reports violations in the wires that
it keeps. We take that as the tool's, with this line as its message:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1271.

The stage therefore keeps the full reroute for any change of pins. A hold
repair that needs only swaps now costs two sessions and no route.

Not run or not checked
----------------------

- The stage as committed, at its margin of 10 ps, was not run to its end on
  either level. Its full reroute is the form of run ``agg_part_route_5``
  (1 h 37 min on 5 threads), now with 2 buffers in place of 10 and 191 swaps
  on the partition, and 240 buffers and 901 swaps on the tile.
- No sign-off run was made on any database from this work.
- The swaps' effect at the tile's flat timing was not measured.
- Leakage falls with the RVT flops, and the SLVT share does not rise. Neither
  was measured.
