Tile hold in every mode at global route
=======================================

The flow's own mode takes clk_core and clk_fabric as asynchronous, so it
never timed the shift mode's paths from core registers into fabric
registers, where both domains run on the scan clock through the test clock
mux. Run ``agg_tile_route_3`` signed off with hold at -616.1 ps in shift
(338 endpoints) and -12.7 ps at FF in func and bist. The tile's global-route
stage now times each sign-off mode (shift, func, bist) at SS, TT and FF, nine
scenes in one session, and runs its repairs against all of them before
detailed routing.

Changes
-------

- ``flow/route.tcl``: with ``REPAIR_MODES`` set, the global-route step
  defines a scene for each mode and corner and reads the SDC once per mode
  under ``SIGNOFF_MODE``, as sign-off does. Without it the step is as before
  (the partition).
- ``Makefile``: the tile's ``9_global_route.odb`` sets
  ``REPAIR_MODES='shift func bist'`` and the typical libraries, with the
  partition's typical view.
- ``flow/place.tcl``: an input held by case analysis in the flow's own mode
  (``test_mode``) with more than one load gets a buffer at its pin, and is
  freed from case analysis while ``repair_design`` runs.
- ``flow/finish.tcl``: a slash that is not hierarchy in an instance or net
  name becomes an underscore.

Three traps of this OpenROAD build came up on the way, each worked around in
the stage:

- ``set_mode`` selects a mode only on its first call, and ``read_sdc -mode``
  uses it, so a first trial read the shift SDC into the wrong mode. A scene
  of the mode is made current instead (``sta::set_cmd_scene``).
- The port budgets' helper looks up the clocks of every scene by name. Read
  after func, the shift SDC stopped with ``invalid command name "NULL"``,
  since shift has no clk_fabric. Shift is read first.
- The helper keeps one record of ports with a reference pin per session,
  and refused the AHB-Lite inputs in func after shift had given them
  clk_core. The record is emptied before each mode.

With shift loaded first, the helper chose the same reference registers for
func as a func-only session does on this tree
(``u_writeback/g_assemble[0].word[11]`` for clk_core,
``u_ahb_regs/ahb_hrdata[22]`` for clk_fabric), checked with estimated
placement wires.

Run
---

``make -o build/agg_tile/8_cts.odb build/agg_tile/9_global_route.odb`` on a
copy of the clock-tree database of run ``agg_tile_route_3``, 4 threads, on a
machine loaded to about 17 on 15 cores. The stage took 1 h 56 min, where the
single-mode stage took 12 to 15 minutes at 10 threads. Hold repair alone
took about an hour and 4,370 iterations.

.. code-block:: text

   [INFO RSZ-0038] Inserted 698 buffers in 613 nets.
   [INFO RSZ-0094] Found 400 endpoints with setup violations.
       final |  1 | 184 | 38 | 3 | 11 | +0.0% |   15.216 | -8823.9 |  0.0 |  0 | u_edge_list/macro_wdata\[45\]$_DFF_P_/D
   [INFO RSZ-0046] Found 3693 endpoints with hold violations.
           0 |  0 |   0 |  0 | +0.0% | -617.662 | -132545.312 | u_ahb_regs/u_status_sync.stage1[4]$_DFF_P_/D
       final |  0 |  28 |  0 | +0.4% | -476.734 |  -42519.926 | u_ahb_regs/u_status_sync.stage1[4]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   setup slack -37.7 ps, hold slack -475.0 ps, setup tns -402.3 ps
   Design area 89882 um^2 73% utilization.

Worst slack in each scene, in ps, with global-route parasitics:

=======  ======  ============  ===========  ===========  ==========
mode     corner  setup before  setup after  hold before  hold after
=======  ======  ============  ===========  ===========  ==========
func     SS      -115.3        -37.7        -61.4        +9.0
func     TT      +117.4        +134.4       -38.1        +4.7
func     FF      +186.3        +195.2       -40.9        -6.3
bist     SS      -115.3        -37.7        -61.4        +9.0
bist     TT      +117.4        +134.4       -38.1        +4.7
bist     FF      +186.3        +195.2       -40.9        -6.3
shift    SS      +223.6        +202.3       -618.0       -475.0
shift    TT      +342.0        +304.7       -466.7       -373.1
shift    FF      +398.2        +365.7       -387.7       -318.8
=======  ======  ============  ===========  ===========  ==========

The database went from 83,714 to 89,024 instances. Hold buffers went from
11,349 to 14,981 (3,632 added here), against 594 in the single-mode stage of
run ``agg_tile_route_2``. The first global route had no overflow. After the
last incremental route the congestion report lists four gcells over by one
track each.

Diagnosis
---------

- Shift: the worst endpoint, ``u_core_ctrl/done_toggle`` into
  ``u_ahb_regs/u_status_sync.stage1[4]``, stayed at -569.7 ps for 3,700
  iterations and ended at -476.7 ps. The fabric register's clock arrives at
  1,193 ps at SS and the core register's at 494 ps (estimated placement
  wires, in a scratch session), so the data path would need about 630 ps
  more. The functional bound on that crossing is not what
  stops the repair, since a scratch session gave it 1,055 ps of slack. Why
  repair gives up on this endpoint was not settled. The skew comes from the
  17 delay buffers on the mux's clk_core leg. Until the tree is fixed, shift
  cannot close by data delay at a reasonable cost.
- Func and bist: hold is met at SS and TT. At FF it is -6.3 ps from
  ``u_partial_switch/part_in_data[474]`` into a partial-row entry, and
  -4.4 ps into ``u_gather_queue/fill_out_half``. Sign-off's -12.7 ps
  endpoint (the write-back SRAM's address) is not among the ten worst paths
  in the stage's report.
- Setup reached its 15 ps margin at the end of setup repair, and was -37.7 ps
  (402 ps in all) after hold repair and the incremental route. That misses the
  aim of about 20 ps, though it is better than the -59.5 ps of run
  ``agg_tile_route_2``. Which hold buffers cost the setup was not traced.

Held inputs and names
---------------------

The place-stage change was tried in a scratch session on the same
clock-tree database, in func mode at SS with estimated placement wires. The
buffer alone left 2,072 ps of slew at ``_801_/B`` (2,226 ps before). Repair
with the case analysis on did not touch the net. With it freed, repair added
a wire buffer and the loads read 69 to 72 ps. No other port qualified. The
partition's ``test_mode`` drives one ``OR2x2`` (``_3140_``) directly from
6_scan to the routed database, so the partition has the same gap. It keeps
it, because the change only buffers ports with more than one load.

The renaming in ``flow/finish.tcl`` was run alone on the tile's final
database of run ``agg_tile_route_3``. It renamed
``clone_1_u_gather_queue/u_fill_gate.u_cell`` and
``clonenet_1_u_gather_queue/fill_out_clock``, and nothing else.

Not run
-------

- Detailed route, finish and sign-off on this database.
- The place stage with the held-input change. Only the scratch session above
  ran.
- The partition through the changed global-route step (its path without
  ``REPAIR_MODES`` is unchanged in content, apart from the reports).
