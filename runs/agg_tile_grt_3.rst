Global-route layer adjustments for a shorter detailed route (run agg_tile_grt_3)
===============================================================================

The tile's detailed route takes two to three hours, most of it in the first
three iterations. Run ``agg_tile_route_9``'s first iteration left 59,416
violations, most of them on M2:

============  ======  =====  =====  =====
type          M2      M3     M4     M5
============  ======  =====  =====  =====
eolKeepOut    14,877  3,151  3,488  258
Short         7,497   1,945  1,963  234
Recheck       5,464   3,814  1,437  385
EOL           3,336   855    731    54
Spacing       1,607   3,024  1,793  272
============  ======  =====  =====  =====

The global route used the kit's adjustment of 0.25 on every layer and put 42%
of M2's derated capacity to use, 46% of M4's and 43% of M6's, against 27% of
M3's, 16% of M5's and 1.4% of M7's. We tried to move wire off M2 and M3 by
raising their adjustments, to count the detailed route's first-iteration
violations against run ``agg_tile_route_9``'s on the same database.

Run
---

Scratch sessions on run ``agg_tile_route_9``'s final global-route database, 12
threads: ``pin_access``, then ``global_route -congestion_iterations 30`` with
the adjustments below, then ``detailed_route -droute_end_iter 1``.

=================  ==================  =====================================
M2, M3             derated M2, M3      result
=================  ==================  =====================================
0.25, 0.25 (kit)   1,219,247 / 1.60 M  no overflow (run agg_tile_route_9)
0.65, 0.50         528,049 / 1.06 M    overflow; stopped in the 12th of 30
                                       congestion iterations
0.45, 0.35         872,973 / 1.33 M    overflow; stopped in the 14th of 30
                                       congestion iterations (24 minutes
                                       from the start)
=================  ==================  =====================================

Neither reached the detailed route, and each congestion iteration took one to
two minutes. The runs printed no overflow figures and were stopped before the
router's report, so where the overflow lay was not read; the crossing of about a
thousand signals at the spine's centre is the likely place. The flow keeps the
kit's 0.25. An adjustment confined to part of the tile, or a padding of cells,
was not tried.
