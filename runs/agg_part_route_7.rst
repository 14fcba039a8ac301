Partition on the present RTL in the frozen outline: to GDS and sign-off
=======================================================================

The partition of the present RTL (the throughput change), built by ``make
agg_part-views build/agg_part/agg_part.lef NUM_CORES=7`` in the main build
folder from synthesis, with the flow of this pass: the floorplan holds the
frozen core (``FROZEN_CORE_WIDTH`` and ``FROZEN_CORE_HEIGHT``), so the die is
136.728 x 137.160 um again, and the ECO stage and the views follow the
detailed route. The sign-off command then ran on the result.

Figures
-------

The flow's own figures, setup at SS and hold at FF, with estimated wires up
to global route and the flow's extraction after it:

===============  ===================================  ==========================
Stage            This run                             Run ``agg_part_route_6``
===============  ===================================  ==========================
Floorplan        52.0% of the frozen core             136.944 um wide (grown)
Placement        +9.9 ps after repair (own mode)      n/a
Clock tree       +18.2 ps, hold +9.9 ps, 3,204 bufs   +1.8 ps, hold +9.9 ps
Global route     +11.3 ps, hold +10.0 ps, 0 overflow  +22.3 ps, hold +9.8 ps
Detailed route   0 violations, 56 min on 7 threads    0 violations, 1 h 16 min
ECO              142 Vt swaps, 3 hold buffers         not run
Finish           +30.5 ps, hold +4.8 ps, 59%          +35.8 ps, hold +0.6 ps
===============  ===================================  ==========================

The global route used 24.1% of its resources with no overflow, and its
repair added 11 buffers on 8 nets for slew and 237 hold buffers. The
detailed route converged in seven iterations (9,560, 1,569, 934, 42, 4, 4
and 0 violations).

The ECO stage read the routed database's extraction and found hold at
-0.6 ps at FF. Threshold-voltage swaps on 142 cells took it to +8.5 ps,
under the 10 ps margin, and three hold buffers followed, so the stage
routed the whole design again, as it does for any pin change:

.. code-block:: text

   before the ECO: setup slack at slow 35.2 ps, hold slack at fast -0.6 ps
   after 142 threshold voltage swaps on 142 cells: setup slack at slow 28.4 ps, hold slack at fast 8.5 ps
   ECO: 142 threshold voltage swaps, 3 hold buffers, 145 new or changed cells, 6 nets with new or moved pins, 50908 nets routed again
   ECO detailed route: 0 violations, 0 antenna nets
   after the ECO: setup slack at slow 30.5 ps, hold slack at fast 4.8 ps

The second route took another 56 minutes and ended with hold at +4.8 ps,
not the +10 ps that the buffers were placed for, since the new wires move
every net a little.

Own checks on the final database
--------------------------------

* ``scripts/check_floorplan agg_part flow/agg_part/config.mk
  build/agg_part/final.odb``: passed. Utilization 58.5%, 136.7 x 137.2 um
  (18,754 um2 within the frozen 18,760), SLVT 12.6% of cells, 856 pins in
  the pin order, four chains of 2,527 and 2,528 flops.
* ``scripts/check_clocks agg_part``: passed. Registers at SS 234.9 / 278.2 /
  302.7 ps (min, mean, max), spread 67.8 ps, SRAM clock pins 297.2 to
  300.9 ps, clock slew 22.1 ps at TT.
* ``scripts/scan_shift --level agg_part``: all four chains shift through
  (63 s).

Sign-off
--------

The first sign-off run (``signoff run signoff/agg_part.toml -j 5``) failed
two checks. Gate-level simulation failed all 20 runs at 3 ns, before the
core reset had acted:

.. code-block:: text

   [3000] %Error: agg_gather_queue.sv:906: Assertion failed in agg_tile_tb.dut.u_gather_queue: 'assert' failed.

The fill-wait assertion that the throughput change added counts the cycles
of a waiting fill, and its count had no reset. Gate-level runs start every
register at random, so a core reset seen for one cycle could arm the check
while the count still held a random value. The count now clears in reset
(commit 75811e1), which changes no synthesized logic, since the count feeds
only the assertion. The gate-level check alone (``--only gatesim``) then
passed 20 of 20. The record check failed because ``runs/signoff.csv`` still
held the figures of the RTL at 67799ee (13.37 multiply-accumulates a cycle,
+123.9 ps setup).

The second run, ``signoff run signoff/agg_part.toml -j 4 --record``, gave
SIGNOFF PASS with 28 checks passed and wrote its figures to
``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 666 s
   PASS  gatesim      20 of 20 items passed, 1646 s
   PASS  mutants      2 of 2 items passed, 1872 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS agg_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ===============================================
Figure                          Sign-off
==============================  ===============================================
Setup at SS (func, bist)        +95.4 ps, ``fill_data[110]`` into its port flop
Hold at FF (every mode)         +4.8 ps, into the wide SRAM's write data
Hold at SS and TT               +22.3 ps and +13.7 ps, scan input of a lane
Clock                           mean 278.2 ps at SS, skew 67.8 ps, slew 22.1 ps
Port registers                  within 43.4 ps of the mean
Static IR drop                  0.27% VDD, 0.25% VSS (limit 0.5%)
Mutants                         29 of 30, control 19 of 20
Cells, die                      39,589 synthesized, 18,754 um2
Power                           31.8 mW
==============================  ===============================================

Timing through the SRAMs rests on their typical-only views, and power and
IR drop on the SRAMs' stated power, so those figures are estimates. The DRC
deck ran on 40 of the die's 196 windows, as sign-off draws them.

Not run
-------

Flat timing with the tile, which waits for a routed tile on the present RTL.
Hold at FF is +4.8 ps, inside the 4 to 6 ps by which flat timing has read a
block's hold worse than the block alone.
