Tile clock tree, third design: spine H-tree and hung branches
=============================================================

The tile's clock-tree stage alone, on the placed tile of run
``agg_tile_route_2`` (``7_place.odb``, copied) and the routed partition's
views of run ``agg_part_route_5``, 4 threads,
``make build/agg_tile/8_cts.odb`` with the placement and the views held by
``make -o``. Figures are from placement-estimated wires (M5) and are
estimates. Nothing after the tree stage was run.

Cause
-----

In run ``agg_tile_route_3`` the tree builder made one tree for the whole
spine, balanced every clock gate and the test clock mux as sinks with delay
buffers, and four more delay buffers stood ahead of the spine to meet the
partitions. The routed tile read 629.6 ps of insertion and 338.5 ps of
spread at SS (``scripts/check_clocks``), 120 ps of clock slew at TT, and the
fabric registers came 0.6 ns late in shift, behind 17 delay buffers on the
mux leg.

Design
------

``flow/agg_tile/cts.tcl`` now places a root buffer at the port, an H-tree of
BUFx16f along the spine's middle line to eight taps, and a two-level SLVT
trunk to the partitions. The builder makes only the trees under the taps,
behind the clock gates and behind the mux (``-clk_nets``). The gates of each
eighth hang on a gate buffer driven by its tap. The SRAMs and the mux leg
take a buffer each, fed from the tree level whose arrival suits them. The
specification derives the levels in its section on the tile clock tree.

Trials
------

Each trial ran the tree alone and read the arrivals at SS.

1. Registers and gates on the taps, builder defaults. The builder put five
   stages under each tap (leaves of 9 registers) and split each tap into a
   register tree and a gate tree:

   .. code-block:: text

      free 6034 min 325.2 mean 405.0 max 428.2
      gated 7646 min 368.4 mean 451.3 max 556.0
      u_part0/clk_core 206.6 (LVT trunk)

2. Sink clusters of 24 within 40 um, and every gate moved up the tree to the
   level whose arrival suited it. The moved gates loaded the upper nets, and
   the mux leg, fed from the root over 266 um of bare wire, slowed the root:
   free 342.6 to 490.1, gated up to 614.4, partitions 234 ps. Moving gates
   onto shared nets was dropped.

3. A gate buffer for each tap, no moves. Gated 396.1 to 1033.2: the builder
   had cloned the fill gate and left the clone's 128 registers without a
   tree. A second builder call stops with CTS-0065, so the script splits such
   a net into leaf buffers of 32.

4. A gate buffer for each tap, with the clone split, the mux's AND gate
   moved to the mux output (which cut the leg's own delay from 440 to
   201 ps) and late gates moved to the tap's net. This was run as the whole
   stage (12 min 31 s), with the repair:

   .. code-block:: text

      free registers: 6034, mean 384.1 ps at SS
      mux leg: 201.1 ps behind its buffer, fed from clk_core_spine_2_1
      spine registers at SS: free 333.1 to 419.1, gated 356.4 to 539.2, mean 400.6 ps
      SRAM clock pins at SS: 400.9 to 409.8 ps
      u_part0 .. u_part3 at SS: 185.9 to 187.7 ps

      [INFO RSZ-0032] Inserted 13437 hold buffers.
      setup slack at slow 3.8 ps, hold slack at fast 8.8 ps, setup tns 0.0 ps
      Design area 89276 um^2 73% utilization.

   ``scripts/check_clocks agg_tile flow/agg_tile/config.mk
   build/agg_tile/8_cts.odb build/agg_part/final.odb`` (a copy of this
   database, 7 min 24 s) failed 6 items:

   .. code-block:: text

      ok   TT clk_core register clock slew            58.2 ps at u_gather_queue/fill_out_half$_DFF_P_/CLK, at most 60 ps
      FAIL SS clk_core register arrival spread        206.1 ps, at most 100 ps
      FAIL SS clk_core register insertion             539.2 ps, at most 450 ps
      --   SS clk_core SRAM offset                    +0.3 to +9.2 ps from the registers' mean
      ok   SS fabric registers in shift               387 pins, 413.2 / 416.4 / 419.0 ps, core registers 333.1 to 539.2 ps
      ok   SS u_part0 registers against the spine     187.7 + 267.0 ps against 400.6 ps, +54.1 ps, at most 60
      FAIL SS u_part0 register insertion              499.3 ps, at most 450 ps

   The free registers were close within each eighth (within 20 ps) but the
   eighths with few registers (0, 6 and 7) came 40 to 60 ps early, and the
   gates spread from 359 to 482 ps (the clone 533 ps), because a gate
   buffer driving up to 40 gates over its eighth was slow.

5. Delay buffers ahead of early taps, and a builder tree behind each gate
   buffer (tree only): spine 358.0 to 481.5 ps, mean 410.0 ps; gates moved
   103 and then 81 times in two rounds, each round undoing part of the last,
   because every move loads the new net. Moves now need a gain of 20 ps.

6. The same with a gain of 20 ps for a move, run as the whole stage. Its
   tree was that of trial 5:

   .. code-block:: text

      clock gates moved in round 1: 103
      clock gates moved in round 2: 60
      clock gates moved in round 3: 5
      spine registers at SS: free 358.0 to 420.1, gated 366.9 to 481.5, mean 410.7 ps
      setup slack at slow -100.7 ps, hold slack at fast -105.4 ps
      final | 0 | 107 | 27 | 1 | 4 | +0.0% | 15.483 | -7240.9 | 0.0 | 0 | u_gather_queue/state\[30\]$_SDFF_PN0_/D
      [INFO RSZ-0046] Found 7818 endpoints with hold violations.
      4430 | 0 | 4599 | 0 | +0.4% | -91.386 | -32255.973 | u_gather_queue/g_record[24].slot[0]$_DFF_P_/SI

   Hold repair stalled at -91.4 ps on scan inputs of the latest gated
   registers and was stopped after 28 minutes, with no database saved. The
   tree alone was saved and checked: ``scripts/check_clocks`` counted only
   13,552 of the 13,680 spine registers. The builder had cloned the gate
   buffer of the fourth eighth (``clone_1_clk_core_gates_2_buffer``) and
   left the clone's input open, so the fill gate's 128 registers had no
   clock. ``check_clocks`` does not compare the count with the netlist, so
   it passed that item (a weakness). The script now joins every clone's
   open inputs to its original's nets.

7. The committed script, tree only (4 min 21 s), then
   ``scripts/check_clocks agg_tile flow/agg_tile/config.mk
   build/agg_tile/8_cts.odb build/agg_part/final.odb`` on it (5 min 54 s),
   exit 1 with 6 failed:

   .. code-block:: text

      clone_1_clk_core_gates_2_buffer/A joined to clknet_1_0__leaf_clk_core_spine_3_2
      ok   TT clk_core register clock slew            58.2 ps at u_gather_queue/fill_out_half$_DFF_P_/CLK, at most 60 ps
      --   SS setup and hold slack (func)             -100.7 ps setup, -270.1 ps hold
      ok   SS clk_core registers                      13680 pins, 358.0 / 412.6 / 620.7 ps min / mean / max, 0 on the falling edge
      FAIL SS clk_core register arrival spread        262.7 ps, at most 100 ps
      FAIL SS clk_core register insertion             620.7 ps, at most 450 ps
      --   SS clk_core SRAM offset                    +7.0 to +15.9 ps from the registers' mean
      ok   SS fabric registers in shift               387 pins, 413.2 / 416.4 / 419.0 ps, core registers 358.0 to 620.7 ps
      ok   SS u_part0 registers against the spine     187.7 + 267.0 ps against 412.6 ps, +42.1 ps, at most 60
      FAIL SS u_part0 register insertion              499.3 ps, at most 450 ps

   With its clock restored, the clone's 128 registers come at about 620 ps,
   200 ps after the free registers: the clone's input now hangs on a leaf
   net of the tap's own tree, below the place that the gate moves assume.
   The slack lines are before any repair.

Results
-------

Arrivals at SS in ps. Run ``agg_tile_route_3`` is the routed tile with
extracted wires; the others are tree-stage estimates.

========================================  ================  ================  ================
Figure                                    route_3           trial 4           trial 7
========================================  ================  ================  ================
spine registers, min to max               291.1 to 629.6    333.1 to 539.2    358.0 to 620.7
spine spread                              338.5             206.1             262.7
spine mean                                544.9             400.6             412.6
SRAM clock pins                           541.9 to 574.9    400.9 to 409.8    419.6 to 428.5
partition registers against the spine     -19.3 to +4.4     +52.3 to +54.1    +40.3 to +42.1
partition registers, latest               593.9             499.3             499.3
fabric registers in shift                 about 1,210       413.2 to 419.0    413.2 to 419.0
clock slew at TT, worst                   120.4             58.2              58.2
========================================  ================  ================  ================

The route_3 spine figures count the 387 fabric registers under clk_core (the
old ``check_clocks`` read every register that clk_core reaches), so their
minimum is a fabric register's. After its repair, trial 4 read 3.8 ps of setup
slack at SS and 8.8 ps of hold slack at FF, 13,437 hold buffers and
89,276 um2 (73%).

What failed or was not checked
------------------------------

- The spine's spread and insertion miss their limits in every trial. The
  free registers meet them (358 to 420 ps in trial 7); the gated branches
  do not, and the builder's clones upset the hung branches.
- The partitions' registers cannot meet the 450 ps insertion limit on this
  floorplan: the partition branch, wire-bound over 316 um, reaches the pins
  at 186 ps and the partition adds up to 312 ps (its own routed maximum).
- The committed script's whole stage (trial 6, without the clone fix) was
  stopped in hold repair. The committed script was not run through its
  repair, global route, routing or sign-off. No figure here comes from
  extracted wires, and the slew after routing is unknown (58.2 ps at TT at
  the tree stage leaves 1.8 ps).
- ``check_clocks`` does not compare its register count with the netlist, and
  takes the partitions' mean from ``build/agg_part/final.odb`` with its SPEF.
- Shift hold across the domains was not repaired or timed in this stage.
