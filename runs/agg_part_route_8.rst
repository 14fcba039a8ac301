Partition routed once: hold margin at global route, swaps after routing
=======================================================================

A trial of the partition's new back end on the clock-tree database of run
``agg_part_route_7`` (``8_cts.odb``, copied), 5 to 6 threads, stages run one
by one with the committed scripts: global route with hold repaired to 16 ps,
detailed route, and the ECO that keeps to threshold-voltage swaps.

Cause
-----

In run ``agg_part_route_7`` global route repaired hold to 10 ps with 237
buffers. Once routed and extracted hold read -0.6 ps at FF; 142 swaps took it
to +8.5 ps, under the ECO's 10 ps margin, so three hold buffers followed and
the ECO destroyed and routed all 50,908 signal nets again (another 56 minutes),
to end at +4.8 ps. The estimate-to-extraction step of a near-failing hold
endpoint in the partition is 8.9 ps at the 99th percentile and 15.6 ps at
most (run ``wire_estimate_correlation``), so global route now repairs hold to
16 ps and the ECO makes swaps only.

Global route
------------

The same route as before (24.14% of the resources, no overflow, 379,752 um),
with more hold buffers:

.. code-block:: text

   before repair: fast setup slack 68.0 ps, hold slack -3.9 ps
   [INFO RSZ-0032] Inserted 3191 hold buffers.
   after repair: slow setup slack 15.3 ps, hold slack 32.6 ps
   after repair: fast setup slack 246.7 ps, hold slack 12.8 ps

=====================  ==========================  ==========================
Global route           run ``agg_part_route_7``    this trial
=====================  ==========================  ==========================
hold margin            10 ps                       16 ps
hold buffers           237                         3,191
hold at FF             +10.0 ps                    +12.8 ps
setup at SS            +11.3 ps                    +15.3 ps
=====================  ==========================  ==========================

Repair stopped at +12.8 ps, short of the 16 ps asked, and added 13 times the
buffers for 2.8 ps more hold. Nearly every scan hop of the partition sits
near the margin, so each picosecond of margin costs many buffers.

Detailed route
--------------

The first detailed route of the trial was stopped by mistake in its fourth
iteration, together with another run, and was started again from the saved
global route. The second converged in seven iterations (16,170, 2,321,
1,410, and down to 4, then 0 violations) in 1 h 12 min on 6 threads, with no
antenna violation:

.. code-block:: text

   detailed route: 0 violations, 0 antenna nets
   Design area 10905 um^2 60% utilization.

The area is 10,905 um2 against 10,690 um2 of run ``agg_part_route_7``'s
final partition, the 3,191 hold buffers taking most of the difference, in
the same frozen outline.

ECO
---

The ECO read the routed database's extraction and made seven swaps, with no
new cell and no second route:

.. code-block:: text

   before the ECO: setup slack at slow 46.8 ps, hold slack at fast 4.2 ps
   threshold voltage round 1: 6 hold endpoints under 10 ps
   after 7 threshold voltage swaps on 7 cells: setup slack at slow 46.8 ps, hold slack at fast 10.4 ps
   ECO: 7 threshold voltage swaps on 7 cells

=====================  ==========================  ==========================
After routing          run ``agg_part_route_7``    this trial
=====================  ==========================  ==========================
routed                 twice (56 + 56 min)         once (72 min)
before the ECO         +35.2 ps setup, -0.6 hold   +46.8 ps setup, +4.2 hold
ECO                    142 swaps, 3 buffers        7 swaps
after the ECO          +30.5 ps setup, +4.8 hold   +46.8 ps setup, +10.4 hold
=====================  ==========================  ==========================

Not run: finish, the views and sign-off on this database, so it is not
signed off. The figures are the flow's own, from its extraction. A margin
between 10 and 16 ps at global route, which costs fewer buffers, was not
tried; run ``agg_part_route_7`` shows that swaps alone would have taken hold
from -0.6 to +8.5 ps there.
