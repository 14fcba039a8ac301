Partition laid out again for the scan-enable gate (run agg_part_route_9)
=====================================================================

The partition's RTL and flow changed in two ways that reach its netlist: the
clock gates' test enable is ``test_mode`` alone, and the scan stage adds one
AND cell, ``scan_shift_gate``, so that every scan flop's SE is ``scan_en`` AND
``test_mode``. The flow's own mode now leaves ``test_mode`` free, so that the
tree from ``scan_en`` through the gate keeps its hold repair at the functional
clock. The partition was laid out again from synthesis with these changes,
then signed off, and the own checks were run on it.

Checkout and commands
---------------------

A worktree of commit 13c2552, ``build/`` linked to an empty folder, with the
environment of CI::

   make -j2 build/agg_part/final.gds build/agg_tile/7_place.odb NUM_CORES=7 BACKEND_CORES=14

The run was not one uninterrupted make:

1. 19:46 to 20:42: synthesis to global route, on 13c2552 with the partition
   constraints of 996b3be (``test_mode`` free in the flow's own mode). The
   tile's stages beside it were stopped, since its RTL changed again.
2. During the tree stage and the global route the worktree moved to 5307c99
   (the timing views' rules in ``flow/backend.mk``) and to a1ddb95 (the gather
   queue, outside the partition); the running make had read its rules and
   stamps already. The new ``flow/backend.mk`` changed the back-end stages'
   content stamp, so a second make (20:43) began the tree stage again. It was
   stopped after two minutes, and the databases of the tree stage and the
   global route were touched in stage order, since the stage rules themselves
   had not changed. The tree stage's log is the stopped run's, so its figures
   are not quoted here.
3. 20:47 to 22:31: detailed route, ECO and finish (make of
   ``build/agg_part/final.gds`` on a1ddb95).
4. 22:31 to 22:39: the views, on main (f6c3a1a), after the same touch for the
   move of the views' rules to ``flow/views.mk``.
5. ``signoff run signoff/agg_part.toml -j 3`` (22:39 to 23:52) and the own
   checks after it.

Commit febd2e6, made after this layout, gives ``test_mode`` an input delay
in the flow's own mode (the placement check failed CI on the clock gates'
test enables as unconstrained endpoints). A make on that commit lays the
partition out again from placement. On this run's final database that line is
met by ``test_mode``'s paths with 417.8 ps of setup and 51.1 ps of hold slack
(``report_checks -from test_mode`` with the final SPEF).

Results
-------

.. code-block:: text

   6_scan: 10110 flops replaced by scan flops, 4 chains of 2527 and 2528
   9_global_route: before repair: fast setup slack 255.6 ps, hold slack 1.6 ps
                   [INFO RSZ-0032] Inserted 2982 hold buffers.
                   after repair: slow setup slack 89.6 ps, hold slack 29.3 ps
                   after repair: fast setup slack 241.3 ps, hold slack 14.6 ps
                   Total  2082408  511674  24.57%  0 / 0 / 0
   10_route:       iterations 16403, 2176, 1375, 38, 13, 4, 4, 0 violations;
                   elapsed time = 01:32:13 on 14 threads beside other runs
   10_eco:         after the ECO: setup slack at slow 88.5 ps, hold slack at fast 11.0 ps
                   (0 threshold voltage swaps)
   views:          PASS agg_part_slow.lib.merged: 505 complete, 1 clock, 2 exempt, 0 missing
                   (the same at typical and fast)

=============================  ===========================  ===========================
Figure                         release 1.2 (make_signoff_1)  this run
=============================  ===========================  ===========================
synthesized cells              39,589                       39,725
cell area (sign-off)           8,039.6 um2                  7,953.3 um2
wire length                    300,261 um                   302,070 um
setup at SS (sign-off)         +84.7 ps                     +85.2 ps
hold at FF (sign-off)          +10.4 ps                     +11.0 ps
power on the workload, TT      31.9 mW                      31.8 mW
clock spread / insertion, SS   68.1 / 303.7 ps              79.5 / 305.2 ps
SLVT share                     12.0%                        12.1%
=============================  ===========================  ===========================

Sign-off
--------

``signoff run signoff/agg_part.toml -j 3`` (sign-off 1.6d, 73 minutes beside
the tile's tree and global route) read SIGNOFF FAIL, with 28 checks passed and
one failed::

   FAIL  record       15 of 16 items passed, 0 s
           fail exceptions: 2, recorded as 3 (within 0.02)

The count of the SDC's exceptions fell from 3 to 2 because the func and bist
modes no longer hold ``scan_en`` at 0. Every other check passed, among them
slack (54 items), electrical, clocks, equiv (compared with ``scan_en`` = 0),
lvs, drc, ir, routing, gatesim (24 items), bench and mutants. The figure was
renewed with ``signoff run signoff/agg_part.toml --only exceptions --record``
into ``runs/signoff.csv``. A second full run after the renewal
(``signoff run signoff/agg_part.toml -j 4``, 00:26 to 01:21) read SIGNOFF PASS with
29 checks passed.

At the release bars, ``signoff run signoff/agg_part.toml --release -j 4 --out
build/signoff/agg_part_release`` (sign-off 1.6d, 02:07 to 03:05 on the next
day, beside the tile's global route) read::

   SIGNOFF PASS agg_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the same figures as the second run (setup +85.2 ps, hold +11.0 ps,
14.11 multiply-accumulates a cycle, 41,429 BIST cycles, 2 exceptions).

Own checks
----------

All four passed on this run's final database (``build/agg_part/final.odb``
and ``final.v``):

* ``scripts/check_floorplan agg_part``: outline 136.7 x 137.2 um, utilization
  59.2%, SLVT 12.1%, 4 chains of 2527 and 2528.
* ``scripts/check_clocks agg_part``: register spread 79.5 ps and insertion
  305.2 ps at SS, clock slew 22.2 ps at TT.
* ``scripts/scan_shift --level agg_part``: every chain shifts, and with
  ``test_mode`` low and ``scan_en`` high for 64 cycles no chain and no flop
  differs from a run with ``scan_en`` low.
* ``scripts/bist_paths build/agg_part/final.v``: every read-data bit of the
  three macros goes to its capture register.

Hand-off files
--------------

The partition's hand-off files were built from this run's final database by
the Makefile's rules (``make -j2`` of the func, shift and bist SDC, the
supply netlist with the three SPEF files, and the budget, 02:04 to 02:07 on
the next day). The handed-off budget, ``agg_part_budget.sdc`` from
``scripts/part_budget -resolve``, names 16 port groups, ``cmd_close``,
``xbar_in_close`` and ``xbar_out_close`` among them, and takes its reference
from the pin that ``agg_part_func.sdc`` resolved
(``g_lane[1].u_lane/g_context[0].g_feature[10].value[19]$_DFF_P_/CLK``); it
sources no file of the sign-off tool. The tile's hand-off files wait for the
routed tile, so ``make handoff`` as a whole has not run.

Not run
-------

* Flat timing with the tile, which needs the routed tile.
