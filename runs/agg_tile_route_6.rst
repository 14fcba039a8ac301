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

SECOND_PLACEHOLDER
