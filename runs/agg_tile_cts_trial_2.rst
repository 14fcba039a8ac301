Tile clock tree on the routed partition's views
===============================================

A second trial of the stock clock-tree stage (``flow/cts.tcl``) at the tile,
now with per-corner views written from a routed partition (the first pass,
run ``agg_part_route_2``), on the tile placed in this session, 6 threads, in a
scratch folder. The tree builder again balanced each partition's clock pin
against the registers with the view's insertion delay, and overshot:

.. code-block:: text

   setup slack at slow -175.2 ps, hold slack at fast -84.8 ps
    161.05 source latency u_part0/clk_core ^
   -425.07 target latency u_xbar/source_data[44]$_DFF_P_/CLK ^
   -272.02 hold skew
   [INFO RSZ-0046] Found 8245 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 13821 hold buffers.
   setup slack at slow -152.7 ps, hold slack at fast -45.9 ps, setup tns -162.1 ps

At FF the partitions' registers are clocked at about 161 + 140 = 300 ps, the
crossbar's source registers at 425 ps: the builder had put chains of up to 15
delay buffers ahead of the register tree. Hold repair could not close the
125 ps from the partitions into the spine. The worst setup path ran from
``scan_in[16]`` into a fabric register, a path that the flow's own mode timed
against the clock-domain crossing bound.

Fixes for the real run:

* ``flow/agg_tile/cts.tcl`` takes the partitions off the clock net, builds
  the register tree alone, drives the four partition clock pins from a trunk
  of three BUFx12 at the clock port, and adds delay buffers ahead of the trunk
  or the register tree while that brings the partitions' mean register
  arrival (pin arrival plus the view's mean insertion) closer to the spine's
  at the worse corner.
* The tile SDC has no path from the scan inputs to fabric registers outside
  shift, where the scan input is never selected and the clocks are
  asynchronous.
