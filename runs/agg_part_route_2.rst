Partition routed to GDS
=======================

The partition's first pass through clock tree, global route, detailed route
and finish (``flow/cts.tcl``, ``flow/route.tcl``, ``flow/finish.tcl``), from
the placed database of the fourth placement run (``build/agg_part/7_place.odb``
of 03:23), on 8 threads. The slow and fast corners are loaded from the tree
on, with a setup margin of 15 ps and a hold margin of 10 ps. Every input and
output now has a buffer ahead of the tree (see Partition clock tree, hold
repair stalled on the ports).

Clock tree
----------

.. code-block:: text

   [INFO RSZ-0027] Inserted 502 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 349 BUFx2_ASAP7_75t_L output buffers.
   [INFO CTS-0102]  Path depth 4 - 5
   setup slack at slow -91.6 ps, hold slack at fast -35.4 ps
   [INFO RSZ-0046] Found 5744 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3375 hold buffers.
   setup slack at slow 17.4 ps, hold slack at fast 9.5 ps, setup tns 0.0 ps

Most hold endpoints are scan inputs (SI), whose chains join neighbouring
flops with no logic between them. The SRAMs hang on the register tree, each
through a BUFx8 fed from the net above the leaf buffer of its nearest
free-running flop. At the fast corner they are clocked about 45 ps after
their address and data registers, which the hold repair covered.

Global route
------------

Nothing overflowed, and the routing layers end at M6:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              377865        148860           39.40%             0 /  0 /  0
   M3              550139        235252           42.76%             0 /  0 /  0
   M6              305063          2570            0.84%             0 /  0 /  0
   Total          2092908        505509           24.15%             0 /  0 /  0
   before repair: setup slack at slow -261.2 ps, hold slack at fast -1.5 ps
   setup slack at slow 17.1 ps, hold slack at fast 10.0 ps, setup tns 0.0 ps

The -261 ps before repair were the ``scan_en`` tree to the SE pins on routed
wires. The flow's own mode times that net from the clock edge at the
functional period, and 25 buffers and 9 clones repaired it. Every other
endpoint had more slack, so detailed routing went ahead.

Detailed route
--------------

The router went from 15,351 violations after its first pass to 1,870, 1,179
and 37, then held one from the sixth pass to the last:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:u_bank.macro_rdata\[0\] inst:u_bank.g_macro\[1\].u_sram/u_macro
           bbox = (17.7760, 94.0800) - (17.8000, 94.1280) on Layer M4

The two cache SRAMs stand flush, one on top of the other. The upper one's
``rd_out[0]`` pin lies 48 nm above its bottom edge, and so above the lower
one's M4 obstruction, so its wire cannot keep the spacing. A gap between the
two macros (the macro halo of 2.16 um would serve) removes it. That belongs
to the macro placement, which this run did not change. The kit has no
antenna rules, and ``check_antennas`` found nothing.

Finish
------

Fill took every gap (61,585 cells), the taps stayed, and the GDS was
streamed with the platform's layer map. Timing on extracted parasitics, each
corner reading them:

.. code-block:: text

   setup slack at slow 43.4 ps, hold slack at fast 5.0 ps, setup tns 0.0 ps
   clone11703/A                          320.00  368.93  -48.93 (VIOLATED)

Setup came out 26 ps better than at global route. The 35 slew misses at the
slow corner are all on the ``scan_en`` tree (clones of its buffers and SE
pins), which the repair at global route left with no slew margin.

==============================  =========  =========  =========  =========
figure                          tree       global     detailed   final
==============================  =========  =========  =========  =========
setup slack, SS (ps)            +17.4      +17.1      n/a        +43.4
setup tns, SS (ps)              0          0          n/a        0
hold slack, FF (ps)             +9.5       +10.0      n/a        +5.0
global route overflow           n/a        0          n/a        n/a
router violations               n/a        n/a        1          1
area with SRAMs (um2)           10,654     10,674     10,674     10,674
utilization                     58%        59%        59%        59%
run time                        3 min 55   5 min 17   70 min     2 min 8
==============================  =========  =========  =========  =========

Sign-off
--------

``signoff run`` on this database and GDS (the synthesized netlist of 03:18)
gave SIGNOFF FAIL. Most failing checks passed every item of their own and
fail only because their rows in the pending list now cover nothing. The
items that failed:

.. code-block:: text

   fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: inst:u_bank.g_macro[1].u_sram/u_macro and u_bank.macro_rdata[0] at 17.788 94.104 um
   fail slew/func/FF: 35 pins over; worst clone11703/A 0.3689 ns (at most 0.32)
   fail drivers: 4 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   fail registers: 135 of 10125 registers' next states differ from the RTL: u_close.u_recip.busy, ...
   fail synth/test=workload: ... agg_xbar.sv:76: Assertion failed in agg_tile_tb.dut.u_xbar.g_destination[1]

- The spacing marker is the one that the router left (above).
- The slew misses are those of the final report, 24 to 35 pins in every mode
  and corner.
- The scan stitching leaves the RTL's tie buffer on each ``scan_out`` bit
  driving a net of the port's own name, so the written netlist drives the
  port twice.
- The partition's row-close unit changed after this run's synthesis, so the
  equivalence with the RTL and the gate simulations of both netlists fail
  alike. They say nothing about the layout.

Timing, clocks, DRC, LVS, placement, grid, IR drop and power passed:

==============================  ==================
figure                          sign-off
==============================  ==================
setup slack, func, SS           +131.1 ps
hold slack, every mode, FF      +0.7 ps
clock skew                      55.6 ps
clock slew                      26.9 ps
port skew                       29.1 ps
IR drop                         0.27%
power                           31.6 mW
DRC (deck, beyond stock)        0
router violations               1
wire length                     291,641 um
==============================  ==================

The worst hold path runs from ``u_bank.macro_wdata[81]`` into the cache SRAM
``g_macro[1]``, which its clock buffer places about 45 ps after its
registers. Flat timing with the tile reads hold a few picoseconds worse, so
this margin is too thin for the tile.

The slacks in the first table are the flow's own mode, with ``scan_en`` free, and rest on
typical-only SRAM views, so they are estimates. The final netlist holds
50,720 standard cells besides 1,937 taps and the 3 SRAMs, 12.3% of them
SLVT. The clock tree, the sign-off's modes and its own extraction were
judged by the sign-off run, not here.

Sign-off
--------

``signoff run`` on this layout (files repointed to the back-end build) gave
SIGNOFF FAIL. Timing closes: setup +131.1 ps at SS in the functional mode and
hold +0.7 ps at FF in every mode. Clock skew is 55.6 ps, clock slew 26.9 ps,
port skew 29.1 ps, static IR drop 0.27% and power 31.6 mW. DRC shows no marker
beyond those that stock blocks have, and LVS, placement, grid, antennas,
crossings and equivalence pass. Five items fail and stand in
``signoff/pending``:

- routing: the one M4 spacing marker above, between the flush-stacked cache
  SRAMs.
- electrical: 24 to 35 pins over the 320 ps slew limit, all on the
  ``scan_en`` tree.
- structure: the scan outputs keep the RTL's tie as a second driver.
- rtl: 135 registers of the reciprocal differ from the current RTL.
- gatesim: the crossbar's assertion fires at 1 ns, before the random start
  state is reset.

Hold at +0.7 ps is on the write data into a cache SRAM, which is clocked
about 45 ps after its registers. Flat timing with the tile will read a few ps
worse, so the next pass should raise the hold margin or clock the SRAMs
earlier. The routed partition's timing views were not written.
