Tile second pass: taller spine, clock tree, routing
====================================================

The tile from synthesis with the RTL of commit 67799ee, state registers kept
as written (``flow/synth_canonicalize.tcl``) and the spine 72 um high
(commit cecd32c), against the partition of run ``agg_part_route_5``.
Placement 6 threads, clock tree and routing 10 threads.

Placement and global route
--------------------------

The die is 587.1 x 211.7 um. Placement ended with a worst setup slack of
+3.4 ps at SS (ideal clocks) at 72% utilization, the placer's final
weighted routing congestion 1.21 (1.48 in the 52 um spine). A global route
of the placed database (clock nets without their rule, 6 threads) overflowed
27 times, against 42,314 for the old tile at its clock tree:

.. code-block:: text

   M2             1245194        433362           34.80%             2 /  0 /  9
   M4             1240875        526584           42.44%             2 /  0 / 12
   M6              822958        335727           40.80%             1 /  0 /  6
   Total          6959505       1852304           26.62%             5 /  0 / 27

Early sign-off on the placed tile
---------------------------------

``signoff run signoff/agg_tile.toml --early build/agg_tile/7_place.odb``
failed ``constrained`` in ``func`` and ``bist``:

.. code-block:: text

   fail crossings/func: clk_core to clk_fabric: no bound on the paths to u_ahb_regs/out_low[11]$_SDFFE_PN0P_/SI

The spine's chains start on fabric registers, and the SDC gave the scan
inputs a full false path to ``clk_fabric``, which removes the bound. With a
``set_max_delay`` bound but the input delay still taken at clk_core's mean
arrival, the tree trial below missed that path by 92 ps: the bound left
about 250 ps for the wire from the west edge. The spine's four scan inputs
are now asynchronous outside shift (no input delay, a 1,176 ps bound, no
hold check); both early runs (synthesized and placed) then pass. The
partitions' sixteen scan inputs, timed the same way, then missed setup by
23.4 ps at global route (``scan_in[13]`` into ``u_part3``), so every scan
input is now asynchronous outside shift; the flow's own mode keeps their
shift timing for hold repair, without setup, as for ``scan_en``. The early
runs pass again on that SDC (commit after 0869e62).

First clock tree (stopped)
--------------------------

.. code-block:: text

   partition registers against spine registers: slow -23.2 ps, fast +23.0 ps
   setup slack at slow -255.4 ps, hold slack at fast -165.7 ps
   final |  1 |  696 |  66 |  10 | 138 | +0.0% | -56.510 | -14987.8 | -5146.0 | 299 | u_gather_queue/state[75]$_SDFF_PN0_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 11526 endpoints with hold violations.
        0 |  0 |  0 |  0 | +0.0% | -265.999 | -448406.688 | u_gather_queue/g_record[30].index[2]$_DFF_P_/SI

A separate run of the tree alone on the same placement (4 threads) gave the
registers' arrivals and the worst path:

.. code-block:: text

   slow registers 13680 min 401.2 p5 409.2 mean 516.2 p95 622.3 max 646.1
   fast registers 13680 min 242.6 p5 248.6 mean 313.5 p95 374.7 max 388.7

The worst setup path starts at a gather-queue record register behind its
clock gate, clocked at 661 ps, and ends at a free-running register clocked
at 562 ps. Eight delay buffers (``clk_core_delay_0`` to ``7``, 183 ps) stood
ahead of the root of the tree that the builder made for the clock gates, and
none ahead of the register tree: ``flow/agg_tile/cts.tcl`` took the last
``clkbuf_*`` load of the port's net as the register tree's root, and on this
database that was the gates' tree. Each buffer moved only the gated part of
the spine's mean, so the loop kept adding them.

Fix: the trunk-delay loop now puts each delay buffer ahead of every load of
the port's net but the trunk, so the spine's trees move together. The stage
was stopped during hold repair and run again (its make, though stopped,
left a tree and a global route running; see below).

Second clock tree
-----------------

With the delay buffers ahead of both spine roots (``delaybuf_49_clk_core/A``
and ``clkbuf_0_clk_core/A``):

.. code-block:: text

   partition registers against spine registers: slow +79.0 ps, fast +84.0 ps
   partition registers against spine registers: slow +49.9 ps, fast +67.6 ps
   partition registers against spine registers: slow +27.7 ps, fast +54.2 ps
   partition registers against spine registers: slow +5.5 ps, fast +40.8 ps
   partition registers against spine registers: slow -16.7 ps, fast +27.4 ps
   partition registers against spine registers: slow -38.9 ps, fast +14.0 ps
   partition registers against spine registers: slow -16.7 ps, fast +27.4 ps
   setup slack at slow -55.8 ps, hold slack at fast -53.7 ps
   [INFO RSZ-0046] Found 7192 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 12477 hold buffers.
   setup slack at slow 15.0 ps, hold slack at fast 8.9 ps, setup tns 0.0 ps
   Design area 89395 um^2 73% utilization.

The partitions start 80 ps after the spine's registers: the trunk (three
BUFx12 and about 280 um of wire from the clock port) is slower than the
spine's own tree, so four delay buffers (about 95 ps at SS) now stand ahead
of the spine, which adds to the tile's insertion delay.

Global route
------------

No overflow (28.6% of resources), 12 min 30 s on 10 threads:

.. code-block:: text

   before repair: setup slack at slow -135.2 ps, hold slack at fast -44.6 ps
   [INFO RSZ-0038] Inserted 726 buffers in 624 nets.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 4155 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 594 hold buffers.
   setup slack at slow -59.5 ps, hold slack at fast -9.2 ps, setup tns -233.5 ps

The worst setup path is an AXI read-data input (``m_axi_rdata[233]``, 530 ps
of external delay from the clock's mean arrival) into a read-entry register:
five hold buffers (two of them, ``hold19110`` and ``hold21137``, at 219 and
135 ps of slew on long wires) stand on it for the port's hold check at FF,
where the entry's gated branch is clocked later than the mean. The
remaining hold misses are of the same kind. The database was saved (setup
above the stage's -60 ps bound).

Detailed route (stopped)
------------------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 48060.
   [INFO DRT-0267] cpu time = 04:43:57, elapsed time = 00:40:12, memory = 19743.94 (MB), peak = 23548.27 (MB)
       Completing 50% with 32227 violations.   (second pass, 21 min 44 s)

The partition's first pass ends at about 15,500 violations. The run was
stopped in its second pass, with no routed tile database, because it could
not end, be finished to GDS and run through sign-off within the session.
A stray global-route process of the stopped first tree (from 17:31, still
repairing hold at -152 ps on scan inputs, its database never saved) had
shared the cores with it and was stopped too; ``9_global_route.odb`` and
``8_cts.odb`` are this run's: the stray run's own tree, saved at about
17:30, was overwritten by this run's at 17:46, before this run's global
route read it.
