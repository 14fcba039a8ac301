Tile global route with a cap on hold repair's iterations (run agg_tile_grt_2)
============================================================================

A trial of one way to cut the stall in the tile's global-route hold repair (run
``agg_tile_grt_1``: total negative slack flat for 33 of its 55 minutes). The
global-route stage (``flow/route.tcl``) ran from the tree database of run
``make_signoff_1`` with one change, ``-max_iterations 1000`` on its
``repair_timing -hold``. Nothing of this trial was committed.

Run
---

In the clone that holds run ``agg_tile_route_8`` (commit b549b6c with the later
tile scripts), with a build folder of its own that held only a copy of the tree
database, whose trunk rule was first narrowed to the layers' own width as the
present tree stage makes it (the script of run ``agg_tile_route_8``). The stage
ran on 3 threads at nice 10, beside the detailed route of run
``agg_tile_route_9`` on 12 threads and a CI run, from 02:27 to 04:04, when it
was stopped. Its results differ from those of run ``agg_tile_grt_1`` on 14
threads, since the router's result depends on the thread count.

Result
------

* Global route without overflow, 1,396,211 um of wire; before repair, setup
  -104.4 ps in func at SS and hold -57.1 ps in func at FF.
* Repair of slew and capacitance: 859 buffers on 519 nets (535 slew
  violations).
* Hold repair on 4,162 endpoints. Its total negative slack fell from
  -11,313.6 ps to -1,280.8 ps by iteration 930, worst -37.4 ps at
  ``u_partial_switch/g_source[1].g_entry[1].entry[35]`` (a scan input), and
  stood there to iteration 1,340, where the trial was stopped.

``-max_iterations 1000`` did not end the hold repair: the repair went on past
iteration 1,000 with the same total. The option does not bound this stall, so
it was not taken into the flow, and the stall stays open. In run
``agg_tile_grt_1`` the endpoint at which the stall stood was also a scan input
of the partial switch, behind a late gated branch, of the kind that
``flow/agg_tile/hold.tcl`` buffers on its own pin after the stage.
