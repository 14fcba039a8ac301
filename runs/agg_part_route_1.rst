Partition clock tree, hold repair stalled on the ports
======================================================

The first pass of the partition's clock tree stage (``flow/cts.tcl``) on the
placed database of the fourth run (``build/agg_part/7_place.odb`` of 03:23),
on 8 threads, with the slow and fast corners loaded, a setup margin of 15 ps
and a hold margin of 15 ps.

The tree was built on M5 wire estimates with a BUFx12 root and BUFx4 to
BUFx12 in LVT. The three SRAM clock pins were taken off the clock net before
the tree and each was hung, through a buffer of the leaf type, on the net
that feeds the leaf buffer of its nearest free-running flop. The tree builder
put the 190 clock gates on a tree of their own:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk_core" for macros has 190 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 4092 sinks.

    310.14 source latency rst_n$_DFF_P_/CLK ^
   -144.71 target latency u_close/u_held_gate.u_cell/CLK ^
   setup slack at slow -48.4 ps, hold slack at fast -44.3 ps

The 200 ps of setup skew are to the clock pin of a clock gate, whose enable
paths are short. At the flops the slow corner spreads from 254 to 331 ps
(10% to 90% between 282 and 309 ps), gated and free flops alike.

Setup repair reached +2.9 ps. Its worst endpoints are the SE pins, which the
flow's own mode times from the clock edge at the functional period. Hold
repair then found 7,252 endpoints and stalled on the first one:

.. code-block:: text

   [INFO RSZ-0046] Found 7252 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -58.726 | -33634.605 | fill_data_q[64]$_DFF_P_/D
        3510 |       0 |       1 |            0 |    +2.7% | -32.976 | -14461.562 | fill_data_q[64]$_DFF_P_/D

Every input port drove its port register directly. The input budget counts
from the mean clock arrival, and a port register later than the mean misses
hold by its lateness, but the repair never buffers a port's own net. It kept
adding buffers elsewhere for 3,500 iterations while the worst endpoint stayed
at -33.0 ps (-18.0 ps without the margin), and the run was stopped. The same
unbuffered ports would also fail sign-off, which wants a buffer at every port
that switches.

The fix puts a buffer on every input and output (``buffer_ports``) ahead of
the tree, so that hold repair can lengthen the net behind it, and lowers the
hold margin to 10 ps. The next run (Partition routed to GDS) repaired hold
completely.

=================================  ================  ================
figure                             this run          next run
=================================  ================  ================
port buffers                       0                 502 in, 349 out
setup slack before repair (SS)     -48.4 ps          -91.6 ps
hold slack before repair (FF)      -44.3 ps          -35.4 ps
endpoints failing hold             7,252             5,744
hold repair                        stalled, stopped  3,375 buffers
setup slack at the end (SS)        +2.9 ps           +17.4 ps
hold slack at the end (FF)         -18.0 ps          +9.5 ps
=================================  ================  ================

The slacks are those of the flow's own mode (``scan_en`` free), on estimated
wires, with the SRAMs on their typical-only views. Nothing was routed.
