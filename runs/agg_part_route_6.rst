Partition on the throughput change: synthesis to detailed route
===============================================================

The partition of the present RTL (the throughput change of run
``agg_tile_throughput``, which adds ``cmd_close``, ``xbar_out_close`` and
``xbar_in_close``), built in a separate build folder from synthesis with the
flow of this pass: ``make agg_part-place`` and ``make
build/agg_part/10_route.odb`` at 4 and 5 threads, beside the tile's trials.
The finish stage then ran once from the routed database
(``FINISH_INPUT=10_route.odb``) to read the extracted slack. No ECO, views
or sign-off run followed, so the partition is not signed off on this RTL.

The pin stage placed the three new ports by the pin-order file of the
present port list (856 pins on the south edge, 853 before).

The floorplan still sized the core from the cells at 52% utilization, so
the larger netlist gave a die of 136.944 x 137.160 um (18,783 um2) against
the frozen 136.728 x 137.160 um and the die-area goal of 18,760 um2. The
floorplan check of a CI run on the present RTL failed on it:

.. code-block:: text

   FAIL frozen outline                     136.9 x 137.2 um, 18783 um2, at most 18760 in signoff/agg_part.limits.toml

The flow now holds the frozen core (``FROZEN_CORE_WIDTH`` and
``FROZEN_CORE_HEIGHT``) and reports the utilization, 51.95% for this
netlist. This run's layout is therefore 0.216 um wider than the one the
flow now builds.

Figures
-------

===============  ==========================  ===========================
Stage            This run                    At 67799ee
===============  ==========================  ===========================
Synthesis        39,592 cells, 10,110 flops  39,473 cells, 10,080 flops
Placement        +184.7 ps, hold -8.3 ps     +193.9 ps, hold -8.7 ps
Clock tree       +1.8 ps, hold +9.9 ps       n/a
Global route     +22.3 ps, hold +9.8 ps      n/a
Detailed route   0 violations, 1 h 16 min    0 violations
Finish           +35.8 ps, hold +0.6 ps      +55.7 ps, hold -0.1 ps
===============  ==========================  ===========================

Placement is the functional mode at SS with ideal clocks. From the clock
tree on, the figures are the flow's own: setup at SS and hold at FF, with
estimated wires up to global route and the flow's extraction at finish.
The global route had no overflow (23.9% of resources) and added 191 hold
buffers. The detailed route converged in 8 iterations:

.. code-block:: text

   Completing 100% with 9901 violations.
   ...
   Completing 100% with 0 violations.
   [INFO DRT-0267] cpu time = 06:04:48, elapsed time = 01:15:57, memory = 14909.59 (MB), peak = 17547.15 (MB)
   detailed route: 0 violations, 0 antenna nets
   setup slack at slow 35.8 ps, hold slack at fast 0.6 ps, setup tns 0.0 ps
   Design area 10702 um^2 59% utilization.

The figures at 67799ee are those of runs ``agg_part_synthesis``,
``agg_part_place_4`` and, at finish, of the routed database of run
``agg_part_route_5`` before its ECO, as run ``eco_1`` read it.

Not run
-------

The ECO stage, the views and the whole sign-off run. Hold at FF stands at
+0.6 ps before the ECO, which in run ``eco_1`` took the old layout from
-0.1 to +7.2 ps by threshold-voltage swaps alone.
