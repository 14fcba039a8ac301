Tile third pass: detailed route, finish and sign-off
====================================================

The tile of run ``agg_tile_route_2`` (RTL 67799ee, spine 72 um high, clock
tree with the four delay buffers ahead of the spine), restarted from its saved
global-route database (``9_global_route.odb``: no overflow, -59.5 ps setup at
SS and -9.2 ps hold at FF with estimated wires), against the signed-off
partition of run ``agg_part_route_5``.

Detailed route
--------------

``make build/agg_tile/10_route.odb`` with the finished stages held by
``make -o``, 10 threads, beside a partition sign-off run on 5 threads for
the first half hour. Violations after each iteration:

.. code-block:: text

   48060. 9653. 8022. 350. 27. 1. 1. 0.
   [INFO DRT-0267] cpu time = 19:50:12, elapsed time = 02:12:21, memory = 18637.45 (MB), peak = 24148.17 (MB)
   Total wire length = 1168121 um.
   detailed route: 0 violations, 0 antenna nets

The first three iterations took 34, 39 and 33 minutes; from the fourth on
the violations were few and local. Signals use M2 to M7 (7,703 um on M7).

Hold ECO not run
----------------

The ECO stage (``flow/eco.tcl``) routes the whole design again from its
guides, which would take about as long as this detailed route. It was not
run on the tile in this pass: the finish stage ran on ``10_route.odb``
directly (``FINISH_INPUT=10_route.odb``), so the tile's final database
carries no ECO. ``make`` as committed runs the ECO stage ahead of finish.

A faster ECO form was tried on the partition's routed database (outside the
committed flow): the 10 hold buffers' 19 nets lost their wires, and every
other net kept its wires and lost its guides. The detailed router read
only 3,860 pins for pin access, but its first pass reached 629,113
violations at 30% and was stopped, as the first form of the stage had
(998,175). The router does not take a routed net's standing wires as its
own on this build, so the committed stage keeps its full reroute.

A later reading of that run's log (run ``eco_1``) corrects this account: the
guides were kept (``DRT-0157 Number of guides: 488321``), and both violation
counts come from one run, at 30% and 60% of its first pass. The router
routed every net with guides on top of the standing wires, and the
extraction in the same session had already rewritten the kept wires.

Finish
------

The first finish (10 threads, 6 min) read ``setup slack at slow -76.0 ps,
hold slack at fast -48.9 ps``, and the sign-off run started on it stopped
at once in four checks:

.. code-block:: text

   ERROR: Cannot add cell `\clk_core_trunk_east' because a signal with the same name was already created

``flow/agg_tile/cts.tcl`` names each trunk buffer after the net that it
drives. Verilog keeps both in one name space, and the SPEF's name map
mixed them too: the trunk buffer read 111 ps at FF. ``flow/finish.tcl``
now gives such a net the suffix ``_net`` (2 nets renamed) and the finish
ran again:

.. code-block:: text

   nets renamed apart from instances: 2
   setup slack at slow -76.0 ps, hold slack at fast -12.7 ps, setup tns -3249.5 ps
   Design area 89842 um^2 73% utilization.

Still open here: repair_timing's gate cloning named one clock gate
``clone_1_u_gather_queue/u_fill_gate.u_cell``. Readers of the SPEF take the
slash as hierarchy, so that gate's two nets have no parasitics in the views
session (42 STA-1648/1650 warnings) and in ``scripts/check_clocks`` (listed
as a failure there). Sign-off extracts the layout itself.

Sign-off run (whole)
--------------------

``signoff run signoff/agg_tile.toml -j 8 --record``, 55 min (drc 3,278 s
on 260 of the die's 1,298 windows):

.. code-block:: text

   PASS  design, bench, coverage, exceptions, constrained, sdc, mutants, lock
   pass under stale pending rows: placement, grid, equiv, parasitics, corners, power,
         lvs, gatesim, routing, rtl, drc, levels, record
   OPEN  size         fail cells: 57077 cells (at most 48000), buffers and ties aside
   OPEN  structure    70 constant outputs, 7 unread inputs not listed under [[allow]]
   OPEN  crossings    16 crossings with no [[crossing]] entry: scan_in[15] (asynchronous) to u_part3.scan_in[3]
   OPEN  electrical   slew/func/SS: 129 pins over; worst _801_/B 2.752 ns (at most 0.32)
   OPEN  slack        setup/func/SS: -0.10393 ns, m_axi_rdata[233] to u_axi_manager/g_r_entry[0].data[233]; 163 of 30592 endpoints miss
                      hold/func/FF: -0.012699 ns, u_writeback/sram_addr[4] to u_writeback/u_sram/u_macro/addr_in[4]; 110 endpoints
                      hold/shift/SS: -0.61612 ns, u_core_ctrl/done_toggle to u_ahb_regs/u_status_sync.stage1[4]/D; 338 endpoints
   OPEN  macros       lef/agg_part: 12 differences from the LEF that the layout was made with
   OPEN  clocks       slew/func/TT: 120.44 ps (at most 60); port_skew/shift/SS/clk_core: 0.5747 ns (at most 0.5)
   OPEN  ir           drop/VDD: 4.5231 % (at most 2.5); drop/VSS: 6.0086 % (at most 2.5)
   OPEN  goals        bench_macs_per_cycle: 13.37 (at least 14)
   figures: synth_cells=63980 power_mw=170.35 setup_slack_ns=-0.10393 hold_slack_ns=-0.61612 wire_length_um=1.1681e+06
   SIGNOFF FAIL agg_tile (not signed off): 8 passed; failed: gatesim, equiv, rtl, placement, grid, routing, power, drc, lvs, corners, parasitics, levels, record

Every FAIL was a pending row written before the tile was routed, with
nothing left under it: lvs, drc, routing, rtl, equiv and gate-level
simulation of the routed tile pass. Those rows are removed.

Structure and crossings: the constant outputs are the AXI fields that the
interface specification fixes (burst, size, cache, protection, write ID,
write length, byte strobes), and the unread inputs are ``m_axi_bid`` and
``ahb_htrans[0]``; each now has an ``[[allow]]`` entry. The scan inputs
reach the partitions' ``scan_in`` pins, which no register reads outside
shift; they have a ``[[crossing]]`` entry for func and bist. A run of these
two checks alone (``--only structure,crossings``) then passed every item
(failing only on the two rows, since removed).

Diagnosis of the open items
---------------------------

- Shift hold (-616 ps, 338 endpoints): the clock tree builder balanced the
  clk_core leg of the fabric domain's test clock mux as a sink and put 17
  delay buffers on it (``delaybuf_25`` to ``41``), so in shift the fabric
  registers are clocked at about 1.21 ns against the core registers' 0.29 to
  0.63 ns at SS. The flow's own mode treats the domains as asynchronous and
  repaired none of the core-to-fabric paths. Fix for the next pass: keep the
  mux leg out of the balancing and repair hold in the shift configuration too.
- Spine clock insertion and spread (``scripts/check_clocks``): 629.6 ps
  and 338.5 ps at SS. The four delay buffers ahead of the spine (about
  95 ps) and the builder's delay buffers in the gated branches make the
  spine's tree deep; the partitions meet the spine's mean (+4.4 to -19.3 ps).
- Setup (-103.9 ps at SS): the AXI read-data inputs pass through hold
  buffers on long wires (slews of 235 ps), and some spine paths drive long
  wires with BUFx2 (305 ps slew into ``u_writeback/send_data[32]``).
- Slew: ``test_mode`` has no input buffer (the flow's port buffering skips
  inputs under case analysis) and reaches 2.75 ns.
- IR drop 4.5% and 6.0%: the top's grid; not studied in this pass.

Own checks on the final layouts
-------------------------------

``scripts/check_floorplan agg_tile`` on ``final.odb``: 2 failed, the
outline (587.1 x 211.7 um against about 486 x 167) and chain lengths
(2,520 to 3,515, 39.5% apart); SLVT 11.0% of cells, channels 10.01 um,
pin sides and orders, 20 chains with 4k+i mapping and no chain ending on a
first stage pass.

``scripts/check_clocks agg_tile``: clk_fabric registers 291.1 / 294.9 /
299.1 ps (spread 8.0 ps) pass; clk_core spine registers 291.1 / 544.9 /
629.6 ps (spread 338.5, insertion 629.6), SRAM clock pins up to 574.9 ps and
partition registers up to 593.9 ps fail the 100 ps and 450 ps targets; the
partitions' register means stand +4.4, +3.2, -3.9 and -19.3 ps from the
spine's (at most 60 ps). Two clock drivers without parasitics (the cloned
gate above) fail the annotation item.

``scripts/scan_shift`` (both levels, 182 s): every chain of the partition
and all 20 of the tile shift their full length; chain 19 (3,515 flops)
inverts, as its netlist predicts. SCAN SHIFT PASS.

``scripts/flat_timing -threads 4 -jobs 1`` (both netlists, each
partition's SPEF by ``read_spef -path``, 1,036 s):

.. code-block:: text

   mode   corner  setup WNS    setup TNS  count   hold WNS     hold TNS  count    no RC
   func   SS         -240.3      -5306.1    186        9.9          0.0      0        0
   func   FF          136.3          0.0      0      -12.7       -269.8    119        0
   shift  SS          143.7          0.0      0     -616.1    -140473.5    338        0
   shift  FF          325.6          0.0      0     -388.3     -78556.7    341        0
   bist   SS         -240.3      -5306.1    186        9.9          0.0      0        0
   bist   FF          136.3          0.0      0      -12.7       -269.8    119        0
   FLAT TIMING FAIL

Hold agrees with sign-off's view-based timing (-12.7 ps at FF, the same
write-back SRAM path); in func at SS the worst hold endpoint is a partition
register at +9.9 ps. Setup reads 136 ps worse flat: the worst path,
``u_row_sched/zero_row[2]`` into ``u_part0/row_index_q[2]``, shows 861 ps
on the first stage inside the partition (a hold buffer at the partition's
input, 76 ps slew), after a BUFx5 driving 103.9 fF. The top net (``net13634``,
101.2 fF, 232 resistor segments, three partition pins) and the partition's
own net behind ``row_index[2]`` (0.39 fF, 132 ohm) read normal in their
SPEFs, and sign-off's view-based run gives the same endpoint +11.1 ps with
no slew over the limit at the partition's pins. Whether the 861 ps comes
from the stitch of the two SPEFs at the partition's pin in the flat session
or from the views' model of the input has not been settled; it is listed as
a weakness.

Hand-off views
--------------

``make agg_tile-views`` wrote ``agg_tile_slow.lib``, ``_typical.lib``,
``_fast.lib`` (one corner a session, each with the partition's view of the
same corner, after the change to ``flow/abstract.tcl``), ``agg_tile.lef``
and ``agg_tile.pins``.

Second sign-off run (whole): the verdict
----------------------------------------

The same layout, with the stale rows removed, the structure and crossing
entries added and every open row carrying this run's figures.
``signoff run signoff/agg_tile.toml -j 12 --record``, 45 min:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 888 s
   PASS  gatesim      20 of 20 items passed, 1009 s
   PASS  mutants      2 of 2 items passed, 1864 s
   PASS  rtl          7 of 7 items passed, 2217 s
   PASS  drc          3 of 3 items passed, 2306 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... power_mw=170.35 period_ns=1.176 setup_slack_ns=-0.10393 hold_slack_ns=-0.61612 ...
   SIGNOFF OPEN agg_tile (not signed off): 22 passed; open: size, macros, ir, slack, clocks, electrical, goals

The open items are those of the first run, with the same figures; slack
also holds one hold endpoint at TT in func and bist at -0.009 ps. The
figures in ``runs/signoff.csv`` are this run's.
