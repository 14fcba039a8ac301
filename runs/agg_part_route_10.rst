Partition laid out with the far-load split (run agg_part_route_10)
===================================================================

A ``make signoff`` from a clean checkout of commit d4506e0 failed the
partition's electrical check, on items that the pending list does not cover:

.. code-block:: text

   agg_part:electrical:slew/func/SS: 45 pins over; worst g_lane[2].u_lane/g_context[0].g_feature[7].value[2]$_DFF_P_/SE 0.3758 ns (at most 0.32), ...
   agg_part:electrical:slew/func/TT: 44 pins over; worst ... 0.3685 ns (at most 0.32), ...
   agg_part:electrical:slew/func/FF: 45 pins over; worst ... 0.3813 ns (at most 0.32), ...
   agg_part:electrical: 6 more items fail

That make laid the partition out from synthesis with the constraints of
commit febd2e6 (``test_mode`` timed in the flow's own mode); run
``agg_part_route_9``, which passed, was laid out before that commit.

Cause
-----

The same make was repeated here on commit 3962063 (no change to the
partition's flow or RTL since d4506e0), ``make agg_part-gds agg_part-views``
with the Makefile's 8 threads. Its detailed route was stopped in its second
iteration to give the machine to the changed run below, so its final slews
were not measured here; the figures of the failure are the ones quoted above.
Its databases were read in OpenROAD sessions of their own (pin slews and
``report_checks``, with the global route run again in the session for the
global route's estimate; the probe scripts are not kept):

.. code-block:: text

   placement estimate:     net2409, driver place2409/Y BUFx10_ASAP7_75t_L, fanout 85,
                           box 61.9 110.6 70.4 121.4 um; the failing pin above at 157.5 ps (SS)
   global route estimate:  the failing pin at 213.8 ps (SS); at FF
                           place2409/Y  85 loads  125.4 fF  79.2 ps
                           g_lane[2]...value[2]$_DFF_P_/SE  167.5 ps
                           worst SE pin of the partition 232.8 ps (SS), none over 320 ps

So the repair at the global route, which judges a net's slew at its driver
with a margin of 25%, saw the net well within the limit, and its far loads
came out 1.8 times (SS) to 2.3 times (FF) slower once routed and extracted.
That FF reads worse than SS shows that the wire, not the driver, sets these
slews. The tile's global route met the same effect (``doc/specification.rst``,
Tile wire model and repair margins) and splits such nets; the partition's did
not.

Change
------

``flow/far_loads.tcl``, sourced by ``flow/route.tcl`` at the end of the
partition's global route (``FAR_LOAD_SLEW=130`` in ``flow/backend.mk``): after
the hold repair and its incremental route, every net with an input pin at
130 ps or more at FF on the last guides is split by location into groups of
at most 24 loads, each behind a BUFx4 at the group's centre, and the
incremental route is ended again. 130 ps times the factor 2.3 is under
300 ps. The tile's stage is unchanged.

Run
---

A worktree of commit 49d310d, with ``build/`` holding copies of the
reproduction's databases up to the clock tree (the same files, so the same
content stamps), ``make agg_part-gds agg_part-views`` with the Makefile's 8
threads. The change to ``flow/backend.mk`` reran the clock tree stage. The
make was stopped by mistake during the global route, whose OpenROAD process
ran on to its end and saved its database (05:53); a second make (06:17) went
on from the detailed route.

.. code-block:: text

   9_global_route: before repair: slow setup slack 117.0 ps, hold slack 14.6 ps
                   [INFO RSZ-0032] Inserted 2765 hold buffers.
                   far-load nets at 130 ps or more at fast, pass 1: 116
                   net2409: 85 loads in 4 groups
                   buffers on far loads, pass 1: 316
                   far-load nets left: 0
                   after repair: slow setup slack 93.8 ps, hold slack 27.4 ps
                   after repair: fast setup slack 247.0 ps, hold slack 14.8 ps
                   Design area 10829 um^2 60% utilization.
   10_route:       detailed route: 0 violations, 0 antenna nets
                   elapsed time = 01:45:43 on 8 threads
   10_eco:         threshold voltage round 1: 1 hold endpoints under 10 ps
                   ECO: 1 threshold voltage swaps on 1 cells
                   after the ECO: setup slack at slow 93.3 ps, hold slack at fast 11.1 ps
   views:          PASS agg_part_slow.lib.merged: 505 complete, 1 clock, 2 exempt, 0 missing
                   (the same at typical and fast)

Sign-off
--------

``signoff run signoff/agg_part.toml --only electrical,slack`` on the final
database, as soon as finish had ended (5 min):

.. code-block:: text

   slew/func/SS | 0 pins over; worst g_lane[0].u_lane/u_fma/_4121_/A 0.2152 ns (at most 0.32)
   slew/func/TT | 0 pins over; worst u_close/_8791_/A1 0.1649 ns (at most 0.32)
   slew/func/FF | 0 pins over; worst g_lane[1].u_lane/_2647_/B2 0.1526 ns (at most 0.32)
   (shift and bist the same; capacitance at most 16.1 fF against 23.04)
   PASS  electrical   19 of 19 items passed, 293 s
   PASS  slack        54 of 54 items passed, 295 s
   figures: period_ns=1.176 setup_slack_ns=0.096219 hold_slack_ns=0.011079

Whole run, ``signoff run signoff/agg_part.toml -j 12`` (08:34 to 09:06):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  lvs, drc (3 of 3), routing (6 of 6), ir, equiv, rtl, gatesim (24 of 24), mutants, bench, coverage, clocks ...
   FAIL  record       15 of 16 items passed, 0 s
           fail wire_length_um: 3.0728e+05, recorded as 3.0026e+05 (within 6.01e+03)
   figures: bench_macs_per_cycle=14.11 bench_mbist_cycles=41429 synth_cells=39725 die_area_um2=18754
            core_area_um2=18167 cell_area_um2=7963.3 wire_length_um=3.0728e+05 power_mw=31.995
            period_ns=1.176 setup_slack_ns=0.096219 hold_slack_ns=0.011079 timed_endpoints=73233
            exceptions=2 excepted_endpoints=0
   SIGNOFF FAIL agg_part (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The 316 far-load buffers and their wires add 2.3% of wire length over the
recorded figure (release 1.2's). ``signoff run signoff/agg_part.toml --record
--only routing,record`` renewed the recorded wire length in
``runs/signoff.csv`` (300,261 to 307,280 um); the other recorded figures are
still release 1.2's, each within 2% of this run.

Whole run after the renewal, on the same final database, in a worktree of
commit f5ffb40 (``signoff run signoff/agg_part.toml -j 6``, 15:33 to 16:34 on
the next day, beside the tile's tree stage and global route; a first start at
14:42 was stopped with the tile's make)::

   PASS  lvs 7/7, equiv 6/6, electrical 19/19, slack 54/54, routing 6/6, bench 15/15,
         rtl 7/7, coverage 3/3, power 3/3, ir 2/2, clocks 15/15, sdc 29/29,
         gatesim 24/24, drc 3/3 (40 of 196 windows), mutants 2/2, record 16/16, ...
   figures: ... wire_length_um=3.0728e+05 power_mw=31.995 setup_slack_ns=0.096219
            hold_slack_ns=0.011079 ir_drop_pct=0.269 (VDD 0.27%, VSS 0.27%)
   SIGNOFF PASS agg_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The partition of this run is signed off.

Own checks
----------

``scripts/check_floorplan agg_part flow/agg_part/config.mk
build/agg_part/final.odb`` and ``scripts/check_clocks agg_part`` pass:

.. code-block:: text

   ok   utilization                        59.3%, 50 to 62% (standard cells alone 51.9% of the core less macros)
   ok   frozen outline                     136.7 x 137.2 um, 18754 um2, at most 18760 in signoff/agg_part.limits.toml
   ok   SLVT share of cells                12.1% (6526 of 53869), at most 32%
   ok   chain lengths within 10%           2527 to 2528, 0.0% apart
   check_floorplan agg_part: passed
   ok   SS clk_core registers                      10110 pins, 226.8 / 266.6 / 293.9 ps min / mean / max, 0 on the falling edge
   ok   SS clk_core register arrival spread        67.1 ps, at most 100 ps
   ok   SS clk_core register insertion             293.9 ps, at most 450 ps
   ok   TT clk_core register clock slew            22.4 ps at g_slot[2].home$_DFF_P_/CLK, at most 60 ps
   check_clocks agg_part: passed

On the next day, ``scripts/bist_paths build/agg_part/final.v`` and
``scripts/scan_shift --level agg_part`` (368 s) passed on the same final
netlist::

   bist_paths: agg_part \u_buffer/u_sram/u_macro (fakeram_256x128): 128 read-data bits into 128 capture registers (0 unloaded), 138 input bits from 138 pin registers (0 tied)
   BIST PATHS PASS
   scan_shift: ok   agg_part: lengths 2527 to 2528, ratio 1.000 (at most 1.10)
   scan_shift: ok   agg_part chain 3: scan_en with test_mode low changed nothing in 64 cycles and the 2528-cycle unload
   SCAN SHIFT PASS

Not run on this layout: the tile (its routes, sign-off, ``flat_timing``),
``make handoff``, and a new layout picture.
