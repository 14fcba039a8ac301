Runs
====

===================  ========  =============  ========  ==========  =========  ========  =====  ==========
run                  level     stage reached  WNS (ps)  TNS (ps)    hold (ps)  overflow  DRC    area (um2)
===================  ========  =============  ========  ==========  =========  ========  =====  ==========
agg_part_synthesis   agg_part  synthesis      n/a       n/a         n/a        n/a       n/a    11,529
agg_part_place_1     agg_part  placement      +70.9     0           -9.4       0.34%     n/a    12,474
agg_part_place_2     agg_part  placement      +92.1     0           -9.6       0.63%     n/a    12,150
agg_part_place_3     agg_part  placement      +169.6    0           -8.5       0.77%     n/a    9,513
agg_part_place_4     agg_part  placement      +193.9    0           -8.7       0.58%     n/a    9,526
agg_part_route_1     agg_part  clock tree     +2.9      0           -18.0      n/a       n/a    n/a
agg_part_route_2     agg_part  GDS, sign-off  +131.1    0           +0.7       0         1      10,674
agg_part_route_3     agg_part  clock tree     n/a       n/a         n/a        n/a       n/a    n/a
agg_part_route_4     agg_part  GDS, sign-off  +90.1     0           +2.6       0         0      10,618
agg_part_route_5     agg_part  GDS, sign-off  +123.9    0           +5.4       0         0      10,688
agg_tile_route_1     agg_tile  clock tree     +12.3     0           +9.7       42,314    n/a    89,557
agg_tile_route_2     agg_tile  global route   -59.5     -233.5      -9.2       0         n/a    89,842
agg_tile_route_3     agg_tile  GDS, sign-off  -103.9    -3,404      -616.1     0         0      89,842
agg_tile_place_1     agg_tile  placement      -4,767    -8,186,730  -4,888     1.93%     n/a    111,353
agg_tile_place_2     agg_tile  placement      -83.5     -2,252      -6.0       1.00%     n/a    110,441
agg_tile_place_3     agg_tile  placement      -338.7    -84,856     -5.6       1.61%     n/a    88,171
agg_tile_place_4     agg_tile  placement      +5.9      0           +1.9       1.22%     n/a    88,337
agg_tile_scan_1      agg_tile  placement      +20.4     0           -4.9       0.95%     n/a    87,925
agg_tile_grid_1      agg_tile  placement      +4.4      0           -6.0       0         n/a    87,913
agg_tile_hold_1      agg_tile  global route   -37.7     -402.3      -475.0     4 gcells  n/a    89,882
eco_1                agg_part  ECO, stopped   +37.9     0           +10.0      n/a       1,271  n/a
agg_tile_cts_3       agg_tile  clock tree     +3.8      0           +8.8       n/a       n/a    89,276
agg_part_route_6     agg_part  routed         +35.8     0           +0.6       0         0      10,702
agg_tile_route_4     agg_tile  global route   -32.6     -9,787.7    -72.3      6 gcells  n/a    89,343
agg_part_route_7     agg_part  GDS, sign-off  +95.4     0           +4.8       0         0      10,690
agg_tile_route_5     agg_tile  finish, trial  -75.6     -3,140.1    -30.0      0         0      90,412
agg_tile_route_6     agg_tile  global route   -4.3      -4.3        +2.3       0         n/a    n/a
agg_tile_route_7     agg_tile  GDS, sign-off  -17.1     -33.5       -21.5      0         0      90,283
agg_tile_rebuffer_1  agg_tile  GDS, sign-off  -23.5     -29.8       +3.9       0         0      90,500
agg_tile_trim_1      agg_tile  GDS, sign-off  -14.4     -29.0       +13.1      0         0      90,570
agg_tile_cts_4       agg_tile  global route   +15.3     n/a         -75.7      0         n/a    90,022
agg_part_route_8     agg_part  ECO            +46.8     0           +10.4      0         0      10,905
agg_tile_cts_5       agg_tile  global route   -84.0     -84.0       -3.2       0         n/a    89,997
make_signoff_1       agg_part  GDS, sign-off  +84.7     0           +10.4      0         0      10,905
make_signoff_1       agg_tile  global route   n/a       n/a         -1.7       4 gcells  n/a    89,997
agg_tile_grt_1       agg_tile  global route   +15.6     0           +9.5       0         n/a    90,555
agg_tile_route_8     agg_tile  GDS, sign-off  +5.5      0           +3.1       0         0      90,584
agg_tile_grt_2       agg_tile  global route   n/a       n/a         n/a        0         n/a    n/a
agg_tile_route_9     agg_tile  GDS, sign-off  +23.8     0           +0.6       0         0      90,760
===================  ========  =============  ========  ==========  =========  ========  =====  ==========

Slacks are at the SS corner in the functional mode, with ideal clocks (placement runs), 5%
OCV and the specification's uncertainty. Overflow is the placer's routing
estimate, as a share of tiles. Area counts standard cells, SRAMs and, in the
tile, the partitions. Timing through the SRAMs rests on typical-only views
and is an estimate.

The routed partition's and tile's rows give the sign-off run's own figures (functional
mode, its own extraction, setup at SS, hold at FF over every mode); DRC counts
the router's markers. The clock-tree and global-route rows are the flow's own
mode with estimated wires; their overflow is the global router's (for
``agg_tile_route_1`` from a separate global route of its tree's database).

For ``agg_tile_route_3`` the hold figure is the shift mode's at SS (core
registers into fabric registers); in func and bist hold is -12.7 ps at FF.

For ``agg_tile_grid_1`` the overflow is the global router's on the tree-stage
database with the new grid. For ``agg_tile_hold_1`` the hold figure is the
shift mode's at SS; func is -6.3 ps at FF. The figures of ``eco_1`` are the
resizer's before routing, and its DRC count is the router's after its first
pass, when the run was stopped.

For ``agg_tile_cts_3`` the row is its fourth trial, the whole tree stage; the
committed tree is the seventh, whose stage ran in ``agg_tile_route_4``. The row
of ``agg_part_route_6`` is the flow's own extraction at finish, before any ECO,
on the present RTL.

The row of ``agg_tile_route_4`` was stopped in setup repair at global route:
setup is the worst over its six scenes there, hold the tree stage's at FF,
and area the tree stage's.

The row of ``agg_tile_route_5`` is a trial with stand-in partition views up to
detailed route, finished with the signed-off partition's views; its figures are
the flow's own extraction at finish, with no ECO, and its global route predates
the tile's own hold and setup step.

The row of ``agg_tile_route_6`` is its second attempt, on the present RTL
through the committed flow, after the tile's own step at the end of global
route (-124.0 ps of setup and -32.0 ps of hold before it); setup and hold are
the worst over its six scenes.

The row of ``agg_tile_route_7`` is the committed flow's tile routed and
finished after the tile's own ECO stage (threshold-voltage swaps only); its
slacks are sign-off's, in func (setup at SS, TNS over the 2 missing
endpoints) and at FF in every mode (hold), and its area is finish's design
area. In shift sign-off reads -141.9 ps of setup.


The row of ``agg_tile_rebuffer_1`` is the routed tile of ``agg_tile_route_7``
after the tile's ECO in both forms (rebuffering, hold buffers and a new
detailed route, then threshold-voltage swaps) and finish; its slacks are
sign-off's as in the row above. Shift setup passes.

The row of ``agg_tile_trim_1`` is that tile after the trim stage (setup repair,
a second rebuffering, hold buffers and a new detailed route) and the swap-only
form; its WNS and TNS count all three endpoints that miss in func at SS, the
worst being the scan output ``scan_out[15]`` (the two clock gate enables read
-7.7 and -6.9 ps).

The row of ``agg_tile_cts_4`` is the global-route stage of the present flow on
the tree of that run, stopped in its hold repair: setup after repair over the
six scenes, hold where the repair stood still (the fill gate clone's
registers), area at the tree stage.

The row of ``agg_tile_cts_5`` is trial 7 of that run: make's global-route
stage on trial 6's tree (of run ``agg_tile_cts_4``) after the last incremental
route, before the tile's own step: setup and hold are the worst over the six
scenes (``scan_out[15]`` alone in func at SS; func at FF), and the area is trial
9's at the tree stage.

The rows of ``make_signoff_1`` are the clean ``make -j2 signoff``: the
partition's sign-off (setup at SS, hold at FF, every mode; finish's design
area), and the tile's global-route stage, which stopped on the overflow of
its last incremental route after hold repair (hold where the repair ended,
on the guides; area at the tree stage).

The row of ``agg_tile_grt_1`` is the tile's global-route stage with the
reroute on overflow, on run ``make_signoff_1``'s tree database, after the
tile's own step: setup and hold are the worst over the six scenes on the
guides; the area is the shared stage's, before the tile's own step.

The row of ``agg_tile_route_8`` is the tile's detailed route on run
``agg_tile_grt_1``'s global route (the trunk rule narrowed to the layers' width),
the ECO with the clock balance, and finish: slacks are sign-off's over every mode
(setup at SS, hold at FF); DRC counts the router's markers at the end.

The row of ``agg_tile_grt_2`` is a trial of the tile's global-route stage with
a cap on hold repair's iterations, stopped in its hold repair; nothing of it
was kept.

The row of ``agg_tile_route_9`` is the global route's last step again on run
``agg_tile_grt_1``'s repaired database, the detailed route, the ECO and finish
(release 1.2's tile): slacks are sign-off's over every mode (setup at SS, hold at
FF); DRC counts the router's markers at the end.
