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

The slacks above are the flow's own mode, with ``scan_en`` free, and rest on
typical-only SRAM views, so they are estimates. The final netlist holds
50,720 standard cells besides 1,937 taps and the 3 SRAMs, 12.3% of them
SLVT. The clock tree, the sign-off's modes and its own extraction were
judged by the sign-off run, not here.
