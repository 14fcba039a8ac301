Integration notes
=================

``agg_tile`` is one tile of the accelerator's grid: the spine logic placed flat along
the south, with four copies of the hardened partition ``agg_part`` in a row along the
north. Both levels are routed to GDS. The tile is not signed off, and its open items are
listed at the end. The ports and registers are
described in the interface document and the design in the specification.

Every figure quoted here from a layout stands in the table of section Figures, with the
run that gave it. The layout will change (clock tree, power grid, chain balance), so the
text below gives rules and the table gives numbers.

Outline and pins
----------------

* The tile has pins on its south and west edges only. The router sits to the south.
* The AXI channels leave the middle of the south edge on M5, in the order AW, W, B, AR,
  R, each bus least significant bit first, matching the router's port list.
* ``clk_core`` enters at the centre of the south edge, between the AXI groups.
* The AHB-Lite port, ``irq``, ``clk_fabric``, both resets, ``scan_in``, ``scan_out``,
  ``scan_en`` and ``test_mode`` are on the west edge on M4.
* The partition has every pin on its south edge on M5, in the spine's order. Its pin
  order file gives each pin's place.

AXI4 port
---------

* The budget at the pins is 530 ps for inputs and outputs, counted from the mean clock
  arrival at the tile's port registers.
* Reads of different IDs may return out of order. Reads of one ID must return in
  order. The tile has at most 32 line fetches (IDs 32 to 63), at most 8 edge bursts
  (ID 1) and one row-pointer read (ID 0) outstanding.
* The router shares ``rst_core_n`` with the tile. A core reset abandons every AXI
  transfer in flight, so the router must be reset with it.

AHB-Lite port
-------------

The AHB-Lite budget is 1.1 ns at the pins, for a distant bridge. ``rst_fabric_n`` is
the AHB-Lite bus reset, so the bridge must share it, and a transfer in progress when it
falls is abandoned. ``ahb_hreadyout`` is low in reset, which departs from the AHB rule
that HREADYOUT is high in reset, and stays low for up to 8 ``clk_fabric`` cycles after
``rst_fabric_n`` rises, so the bridge must accept wait states in that window.

Clocks
------

* ``clk_core`` (850 MHz) drives the spine and the ``clk_core`` pin of each partition.
  The tile's tree is balanced so that the mean arrival at each partition's registers
  matches the mean arrival at the spine's registers. The
  partition's own tree adds its insertion delay behind its pin, and the tile's tree
  builder reads that delay from the partition's timing views.
* ``clk_fabric`` (500 MHz) clocks only the AHB-Lite register block and its ends of the
  synchronizers. It is asynchronous to ``clk_core``, and the tile synchronizes
  everything that crosses between them.
* In test mode a clock mux moves the fabric domain onto ``clk_core``.
* Port budgets count from the mean arrival at the port registers, so a new clock tree
  moves the reference. The hand-off SDC files carry the reference pins of this layout.

Resets
------

Both resets are asserted asynchronously and released through synchronizers inside the
tile. The minimum length of each, 20 ns with both clocks running, is derived in the
interface document (section Resets). ``rst_core_n`` reaches each partition through one
register in the spine, which the partition registers again.

Power
-----

* The tile is fed on M9 from bumps at a 50 um pitch on each rail, VDD and VSS staggered
  by 25 um. M8 and M9 carry power only, and the top grid also uses M7.
* A partition takes power on M6 pins from the top grid and routes its signals on M1 to
  M6. The tile routes signals on M1 to M7.
* The static IR drop budget of 3% is shared out as 0.5% inside a partition and 2.5% in
  the top grid, since the two drops add.
* Power and IR figures rest on the SRAM macros' typical-only models and on the
  specification's macro power estimates, so they are estimates.

Scan
----

* There are 20 chains. Chain ``4p + i`` is chain ``i`` of ``u_partp`` and chains 16 to
  19 run through the spine.
* ``test_mode`` must be tied low in functional use. With ``test_mode`` high the whole
  tile runs on ``clk_core``, and ``scan_en`` selects shift.
* ``scan_en`` acts only while ``test_mode`` is high, since the scan flops' shift enable
  is ``scan_en`` AND ``test_mode`` and the clock gates' test enable is ``test_mode``
  alone. With ``test_mode`` low, ``scan_en`` may be a test net shared with other
  blocks and may toggle.
* The chains shift at up to 100 MHz, with a 4 ns budget on the scan pins. A load takes
  as many cycles as the longest chain.

Memory BIST
-----------

One controller in the spine runs March C- at 850 MHz on one macro at a time. Software
starts it by writing BIST_CTRL with the macro number and START, waits for BIST_DONE
(or ``irq`` with IRQ_EN bit 1), and reads BIST_FAIL in STATUS and the cycle count in
BIST_CYCLES, all over AHB-Lite. The macro numbers are in the interface document. The 17
macros one after another take under 50,000 cycles.

The BIST mux sits ahead of the register that drives each macro pin, and each macro's
read data drives only its functional capture register. ``scripts/bist_paths`` checks
both on the final netlists of the two levels.

Throughput
----------

Peak is 16 multiply-accumulates a cycle. The sustained figure is the bench's hit-only
workload, measured on the RTL.

Hand-off views
--------------

``make handoff`` builds every view from the final databases into ``build/handoff/``,
one folder for each level, and checks that no file is empty. The timing views are
written one corner to a session.

The partition's timing models fold the internal clock and data paths into one check
value per input pin and one delay table per output. We write them with the transition
that the tile's tree gives the partition's clock pin at each corner (23, 18 and 17 ps
at SS, TT and FF, in ``flow/agg_part/view_clock.tcl``, read on the tile's global route),
because the model's check values grow with it (at ``part_in_data[45]`` at FF the hold
check grows by 6 ps for a 36 ps transition). ``write_timing_model`` leaves out the
SDC's derates. The tile's SDC derates the delay arcs of every cell, the model's included, which
covers the outputs, but not its setup and hold checks. So the view script times each
input with and without the derates and moves that input's checks by the slack that the
derates take. At FF the hold check at ``part_in_data[45]`` goes from 85.7 to 108.0 ps.
The largest move is 36.9 ps at SS, 27.1 ps at TT and 21.5 ps at FF, on the final
partition of run ``agg_part_route_7``. A parent that uses these views with another
clock transition at the pin should write them again with its own.

Two limits of the models remain, measured on the partition of run ``make_signoff_1``
at FF (run ``agg_tile_route_9``):

* Each output keeps one delay table, that of the late analysis. From ``clk_core`` to
  ``part_out_data[52]`` the late path takes 227.4 ps and the early one 218.4 ps, so a
  parent's hold check on a path launched in the partition reads about 9 ps
  optimistic. The tile's global route gives those endpoints 10 ps more hold margin
  than the rest (``VIEW_HOLD_MARGIN`` in ``flow/agg_tile/hold.tcl``).
* Each input's setup value is taken at an ideal transition. At ``row_index[1]`` the
  setup value is -72.5 ps at an ideal transition and -55.9 ps at 100 ps, so a
  parent reads setup into a slow pin optimistic by some picoseconds for each ten of
  transition. The tile repairs the transition at every partition pin with a 25%
  margin on the last global route, and flat timing (``scripts/flat_timing``) is the
  check of these paths.

.. list-table::
   :header-rows: 1

   * - File
     - Corner or mode
     - Contents
   * - ``final.gds``
     - 
     - Layout. The tile's stream holds the partition's. The SRAMs are empty cells
   * - ``LEVEL.lef``
     - 
     - Abstract, with the obstructions of the final layout
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - SS, TT, FF
     - Timing model
   * - ``final.v``
     - 
     - Netlist without supply pins, physical cells left out
   * - ``LEVEL_supply.v``
     - 
     - Netlist with supply pins, physical cells left out
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - SS, TT, FF
     - Parasitics. The kit has one extraction rule set, so the three are the same
       extraction
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_bist.sdc``
     - func, shift, bist
     - Constraints as read on the final layout, with the port budgets' reference pins
       resolved
   * - ``LEVEL.pins``
     - 
     - Pin order as laid out: edge, port, direction, layer and centre of each signal
       pin
   * - ``pin_order_south.txt``, ``pin_order_west.txt`` (tile)
     - 
     - Pin order of each edge as planned from the RTL's port lists, committed
   * - ``agg_part_budget.sdc``
     - 
     - The partition's port budget by port group, written by its generator with the
       reference pin of ``agg_part_func.sdc``

Partition port budget
---------------------

One budget serves all four partitions: 65% of the period outside (764.4 ps in the
functional and BIST modes, 6,500 ps in shift) and 35% inside, both counted from the
mean clock arrival at the partition's registers. Every partition input must also see a
transition of at most 320 ps. The specification derives the budget and gives it by port
group.

Figures
-------

The figures are those of the layouts that the hand-off files are built from: the
partition of run ``agg_part_route_9`` and the tile of run ``agg_tile_route_11``, which
holds that partition, read by sign-off and by the own scripts. The bench figures come
from the bench runs named. Clock figures are at SS. Timing, power and IR rest on the
SRAM macros' typical-only models, and the tile's on the partition's timing views, so
they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 26 18

   * - Figure
     - ``agg_part``
     - ``agg_tile``
     - Source
   * - Die
     - 136.7 x 137.2 um
     - 587.1 x 211.7 um, spine 72 um high, channels 10.01 um
     - ``scripts/check_floorplan``
   * - ``clk_core`` register insertion
     - latest 305.2 ps, spread 79.5 ps
     - spine 432.2 / 474.2 / 517.3 ps (min / mean / max), spread 85.1 ps
     - ``scripts/check_clocks``
   * - Partition registers against the spine's mean
     - 
     - +29.5 to +44.5 ps, latest partition register 557.1 ps (bound 540 ps, missed)
     - ``scripts/check_clocks``
   * - Clock slew at TT
     - 22.2 ps
     - 39.9 ps
     - ``scripts/check_clocks``
   * - Setup slack at SS, func and bist
     - +85.2 ps
     - +5.3 ps
     - sign-off ``slack``
   * - Hold slack at FF, every mode
     - +11.0 ps
     - +9.2 ps
     - sign-off ``slack``
   * - Pins over the 320 ps slew limit
     - none
     - none
     - sign-off ``electrical``
   * - Flat timing of both levels, func and bist / shift
     - 
     - setup +5.3 / +277.5 ps at SS, hold +9.2 / +10.0 ps at FF
     - ``scripts/flat_timing``
   * - Power on the workload, TT
     - 31.8 mW
     - 171.5 mW
     - sign-off ``power``
   * - Static IR drop, VDD / VSS
     - passes (figure not in the run's record)
     - 1.34% / 1.89%
     - sign-off ``ir``
   * - Scan chains
     - 4 chains of 2,527 and 2,528 flops
     - 20 chains of 2,764 and 2,765 flops
     - ``scripts/check_floorplan``
   * - Read data and pin registers of the 17 macros
     - 
     - all 17 pass on both levels' final netlists
     - ``scripts/bist_paths``
   * - March C- on all 17 macros
     - 
     - 41,429 cycles
     - bench run ``bist``
   * - Sustained throughput
     - 
     - 14.11 multiply-accumulates a cycle
     - bench run ``workload``

Limitations
-----------

* The tile is not signed off. Its last whole sign-off run failed only record, on a core
  area that its routing fix had reset; on the mended database only sign-off's
  placement and record checks have run.
* The tile misses its insertion bound: the partitions' latest registers are clocked
  542.1 to 557.1 ps after the port at SS, against 540 ps.
* The handed-off partition is not the one that the present flow builds, which is run
  ``agg_part_route_10`` (the partition constraints of commit febd2e6 and the global
  route's far-load split); no tile has been laid out on that partition yet.
* ``make signoff`` from a clean checkout has not yet carried both levels through in
  one run, since the measured stage times add up to more than six hours.
