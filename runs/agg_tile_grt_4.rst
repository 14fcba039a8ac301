Hold at the tile's global route by buffers on the endpoints' pins (run agg_tile_grt_4)
=====================================================================================

The tile's global route spends 35 to 60 minutes in ``repair_timing -hold``,
which handles one endpoint an iteration with a timing update of all six scenes
in between (about 4,000 iterations in run ``agg_tile_grt_1``). The last step of
the global route already mends the endpoints that repair leaves by buffers on
their own pins, counted from the slack at about 12 ps a ``BUFx2_ASAP7_75t_R`` at
FF, with no timing update between endpoints. We tried that form for every hold
endpoint ahead of ``repair_timing -hold``, to see whether it is faster.

Run
---

A scratch copy of ``flow/route.tcl``'s global step on run ``agg_tile_grt_1``'s
tree database (``8_cts.odb``), 2 threads, beside the detailed route of run
``agg_tile_route_10``. The stage ran as committed up to its hold repair (the same
figures as run ``agg_tile_grt_1``: 707 slew buffers, setup repair to +15.4 ps),
then:

* 4,140 hold endpoints under 15 ps, with their setup slacks read once (3 s);
* 5,163 buffers on their pins, at most as many as each endpoint's setup slack
  allowed at 40 ps a buffer above 100 ps: 56 minutes, nearly all of it in
  ``insert_buffer`` itself;
* worst hold after them, on the estimate: func -34.2 ps at FF, -24.5 ps at TT,
  -8.3 ps at SS; shift +14.5 ps at FF; 389 endpoints left for
  ``repair_timing -hold``.

The pin buffers took as long as the repair they were to replace, and about as
many buffers: ``repair_timing -hold`` added 5,517 in run ``agg_tile_grt_1``
(instances named ``hold*`` in its tree and global-route databases, 10,118 and
15,635). They also left the endpoints whose setup slack bounds the count. The
flow keeps ``repair_timing -hold``.
