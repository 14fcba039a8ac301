Tile on the present RTL through the committed flow
==================================================

The tile built by ``make build/agg_tile/9_global_route.odb`` in the main build
folder, with the routed partition of run ``agg_part_route_7`` (its abstract by
content, its timing views of each corner), to judge the committed tree and
global route before any detailed routing.

First attempt
-------------

The first attempt (``NUM_CORES=6``) started from synthesis before commit
75811e1, whose change to the fill-wait assertion of the gather queue later
changed the synthesized spine (68,415 cells before, 67,990 after, with the same
14,798 flops), so it was stopped at global route and its databases are not the
present RTL's.

* Placement: 88,592 um2 (72%), +32.5 ps after the placement stage's repair.
  ``scripts/check_floorplan agg_tile flow/agg_tile/config.mk
  build/agg_tile/7_place.odb`` passed every item, with 20 chains of 2,761 and
  2,762 flops and the frozen outline (124,275 um2).
* Tree stage (committed tree of run ``agg_tile_route_5``): the balancing passes
  left the gate groups within -13.4 to +11.0 ps of the free registers' mean,
  and the spine's registers at 360.0 to 523.7 ps at SS (mean 416.6 ps). The
  SRAMs came at 416.6 to 465.5 ps. Repair took setup from -54.7 to +16.4 ps
  and hold at FF from -106.4 to +9.8 ps with 12,782 hold buffers.
* Global route: no overflow; before repair -225.2 ps of setup at SS and
  -126.3 ps of hold at FF. Setup repair had reached -64.7 ps after 180
  iterations (758 endpoints, the worst at ``u_edge_list/macro_addr[10]``, whose
  path starts at the edge list's SRAM, clocked 49 ps after the mean) when the
  run was stopped.

The late SRAMs came from the tree script's assumption of 30 ps for an SRAM's
buffer and pin. The script now chooses each SRAM's feed again from the
measured delay (commit 2cad55a); on this attempt's placement the SRAMs then
came at 412.1 to 432.2 ps against a mean of 416.8 ps.

Second attempt
--------------

The second attempt (``NUM_CORES=5``) started from synthesis of the present
RTL (67,990 cells), with the SRAM feeds chosen from their measured delay and
the global-route stage of the Makefile that ends with the tile's own step
(``flow/agg_tile/hold.tcl``).

* Tree stage: the balancing passes converged (the fourth moved nothing) and
  ``scripts/check_clocks agg_tile flow/agg_tile/config.mk
  build/agg_tile/8_cts.odb build/agg_part/final.odb`` read, at SS with the
  stage's estimated wires:

  .. code-block:: text

     ok   TT clk_core register clock slew            47.6 ps at u_gather_queue/g_record[20].slot[0]$_DFF_P_/CLK, at most 60 ps
     ok   SS clk_core registers                      14411 pins, 383.6 / 416.9 / 506.3 ps min / mean / max, 0 on the falling edge
     FAIL SS clk_core register arrival spread        122.7 ps, at most 100 ps
     FAIL SS clk_core register insertion             506.3 ps, at most 450 ps
     ok   SS clk_core SRAM insertion                 5 pins, 415.7 / 426.7 / 436.7 ps, at most 450 ps
     ok   SS fabric registers in shift               387 pins, 441.0 / 444.6 / 446.7 ps, core registers 383.6 to 506.3 ps
     ok   SS u_part0 registers against the spine     187.3 + 278.2 ps against 416.9 ps, +48.6 ps, at most 60
     FAIL SS u_part0 register insertion              490.0 ps, at most 450 ps

  Repair took setup from -266.2 to +16.6 ps and hold at FF from -104.0 to
  +9.8 ps with 11,103 hold buffers.
* Global route: no overflow on the first route; before repair -169.3 ps of
  setup at SS in func, -2,137.6 ps in shift (``scan_en`` into a partition, as
  in run ``agg_tile_route_4``) and -86.3 ps of hold at FF. The slew repair
  added 1,064 buffers on 740 nets.

Setup repair at global route reached -5.3 ps (``scan_out[8]``) after 1,200
iterations. Hold repair then added 366 buffers and stopped short of its
margin (RSZ-0064), and the incremental route after it moved setup far back:

.. code-block:: text

   after repair: shift_fast setup slack 370.5 ps, hold slack -32.0 ps
   after repair: func_slow setup slack -124.0 ps, hold slack 6.8 ps
   after repair: func_fast setup slack 151.0 ps, hold slack -32.0 ps
   after repair: func_typical setup slack 95.8 ps, hold slack -7.7 ps
   Error: route.tcl, 150 setup slack at global route is -123.97216636171673 ps: read /work/main/build/agg_tile/9_global_route.rpt before detailed routing

The stage's own judgement stopped it there and saved
``9_global_route_failed.odb``, so the tile's own step did not run. The worst
path runs from ``u_axi_manager/r_read_ptr`` into an address register of the
tag SRAM, and most of its miss is clock skew between the two halves of the
H-tree:

.. code-block:: text

     5   58.1   65.2  170.4  247.3 ^ clk_core_spine_1_1_buffer/Y (BUFx16f_ASAP7_75t_L)
     ...
    24   18.6   38.7   55.3  539.0 ^ clkbuf_leaf_49_clk_core_spine_3_4_regs/Y (BUFx8_ASAP7_75t_L)
     ...
     5   64.8   58.9  108.6 1351.3 ^ clk_core_spine_1_0_buffer/Y (BUFx16f_ASAP7_75t_L)
     2   15.9   24.5   53.0 1404.2 ^ clk_core_spine_2_0_buffer/Y (BUFx16f_ASAP7_75t_L)
     1    2.1    9.5   26.3 1430.5 ^ clk_core_spine_delay_0_1_buffer/Y (BUFx16f_ASAP7_75t_L)
     1    2.1    8.8   17.9 1448.4 ^ clk_core_spine_delay_0_2_buffer/Y (BUFx16f_ASAP7_75t_L)
     1    2.2    8.8   17.7 1466.1 ^ clk_core_spine_delay_0_3_buffer/Y (BUFx16f_ASAP7_75t_L)
     ...
    24   13.4   31.1   48.1 1602.4 ^ clkbuf_leaf_8_clk_core_spine_3_0/Y (BUFx8_ASAP7_75t_L)

With the global router's wires the east level-one buffer takes 170.4 ps at
SS and the west one 108.6 ps. The tree stage had balanced the eighths on the
placement estimate, by which both were near 80 ps, and had put three delay
buffers ahead of the west end's tap. The launching register is then clocked
at 539 ps and the capturing one at 426 ps. The east level-one net runs from
the spine's centre through its most congested gcells (x 309 to 335 um, where
run ``agg_tile_route_4`` overflowed), and it carries the gate groups that the
balancing moved up to it.

The fix belongs in the tree: the H-tree's trunk nets must be timed, or
routed, as the global router will route them (a non-default rule and a
layer range for the trunk, or balancing the eighths again with the global
router's wires before detailed routing). Until then the tree stage's
balance does not hold at global route.

The tile's own step after the global route
------------------------------------------

The shared stage's judgement had stopped the run before the tile's own step.
That step ran on the saved database, first as committed then (scan inputs
only), and again with every hold endpoint that repair left, within its own
setup slack (``flow/agg_tile/hold.tcl`` of commit 0efbf89, in a folder of its
own on 8 threads):

.. code-block:: text

   before: setup slack -124.0 ps, hold slack -32.0 ps
   buffers on hold endpoints that repair left: 585
   after the pin buffers and setup repair: shift_fast setup slack 370.5 ps, hold slack 10.0 ps
   after the pin buffers and setup repair: func_slow setup slack -4.3 ps, hold slack 15.7 ps
   after the pin buffers and setup repair: func_fast setup slack 141.8 ps, hold slack 2.3 ps
   after the pin buffers and setup repair: func_typical setup slack 91.9 ps, hold slack 13.4 ps

A second setup repair of 26 buffers and one resized cell took setup from
-124.0 to -4.3 ps (``scan_out[15]``, three endpoints), so most of the skew's
cost was in paths that repair can still fix once the last incremental route
has run. With scan inputs alone, hold stayed at -32.0 ps on the crossbar's
inputs of ``u_part1``; buffers on every endpoint took it to +2.3 ps. The
Makefile now lets a database that the shared stage saved as failed go on to
this step and takes the setup judgement at its end. This step's database is
the main build folder's ``9_global_route.odb``, and the flow's next stage,
the detailed route, has not run on it.

Slew at the end of global route
-------------------------------

The step's database, read in the functional mode at SS with the global
router's wires (``report_check_types -max_slew -max_capacitance
-violators``), has 190 pins over the 320 ps slew limit and none over its
capacitance limit:

.. code-block:: text

   _823_/A1                              320.0  868.7 -548.7 (VIOLATED)
   _821_/Y                               320.0  827.1 -507.1 (VIOLATED)
   u_xbar/_2577_/A                       320.0  689.7 -369.7 (VIOLATED)
   clone_1_u_gather_queue/u_fill_gate.u_cell/SE  320.0  598.6 -278.6 (VIOLATED)
   clone_1_clk_core_gates_2_buffer/A     320.0  539.2 -219.2 (VIOLATED)
   clk_core_partitions_east_buffer/A     320.0  452.0 -132.0 (VIOLATED)

79 of them are the clock gates' test enables, driven by ``test_mode``,
which the flow's own mode holds at 0, so the global route's slew repair
leaves them; placement frees such inputs for its repair, and the global
route's step does not yet. The worst are the test clock mux's gates, whose
clk_core leg is fed from an H-tree level across the spine, and two clock
nets of the tree itself (the east partition branch and a clone of a gate
buffer). These must be repaired before detailed routing.

A further version of the step, not committed, freed ``test_mode`` in both
modes while ``repair_design`` ran on the global router's wires, as placement
does. It found 88 slew violations and added 146 buffers on 87 nets, and the
rest of the step then ended at -4.3 ps of setup and -12.3 ps of hold at FF
(``u_xbar/source_close[2]`` into ``u_xbar/source_data[251]``), against
+2.3 ps without it. It was left out of the flow for that hold miss, and the
slew of the held inputs stays open.

