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
iterations. Hold repair followed and stood at -66.8 ps at
``u_part1/xbar_in_word[1]`` (a partition input) after 1,100 iterations when
this record was written; the tile's own step and the detailed route had not
run yet.
