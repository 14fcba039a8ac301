Tile third pass: detailed route, finish and sign-off
====================================================

The tile of run ``agg_tile_route_2`` (RTL 67799ee, spine 72 um high, clock
tree with the four delay buffers ahead of the spine), restarted from its saved
global-route database (``9_global_route.odb``: no overflow, -59.5 ps setup at
SS and -9.2 ps hold at FF with estimated wires), against the signed-off
partition of run ``agg_part_route_5``.

Detailed route
--------------

``make build/agg_tile/10_route.odb`` with the finished stages held by
``make -o``, 10 threads, beside a partition sign-off run on 5 threads for
the first half hour. Violations after each iteration:

.. code-block:: text

   48060. 9653. 8022. 350. 27. 1. 1. 0.
   [INFO DRT-0267] cpu time = 19:50:12, elapsed time = 02:12:21, memory = 18637.45 (MB), peak = 24148.17 (MB)
   Total wire length = 1168121 um.
   detailed route: 0 violations, 0 antenna nets

The first three iterations took 34, 39 and 33 minutes; from the fourth on
the violations were few and local. Signals use M2 to M7 (7,703 um on M7).
