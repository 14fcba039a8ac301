Partition views from the global route (run agg_part_early_views_1)
=================================================================

The tile's clock tree, global route and detailed route wait for the routed
partition's views. In run ``make_signoff_1`` the placed tile waited 64 minutes
for them, most of it the partition's detailed route (63 minutes on 7 threads;
the back ends now take 14). We measured whether
views written from the partition's global route, on the router's wire estimate,
could stand in for the final views up to the tile's ECO. They cannot yet, and
the flow still waits for the final views.

Run
---

The partition of run ``make_signoff_1`` (signed off): its
``9_global_route.odb`` on ``estimate_parasitics -global_routing`` against its
``final.odb`` with ``final.spef``. Early views were written by
``flow/abstract.tcl`` with a switch that read the global route's database and
the estimate in place of the final database and its extraction (one corner a
session, as the final views), then compared arc by arc with the final views
(first table entry of each arc). The switch was not committed.

Cause
-----

With the kit's wire values the estimate is heavy. Net by net against the
extraction (53,865 nets):

=======================  ======  ============  ============
nets                     count   C, est / ext  R, est / ext
=======================  ======  ============  ============
clock trunk              533     1.55          1.23
clock leaf               1,278   1.22          1.24
signal, under 2 fF       46,211  1.35          1.35
signal, 2 to 10 fF       5,057   1.11          1.14
signal, 10 fF and over   786     1.13          1.11
=======================  ======  ============  ============

Most of the excess is M2 that the estimate draws and the detailed route does
not (clock trunk 839 um estimated against 131 um routed, short signal nets
73,548 um against 34,029 um). The detailed route and the ECO's seven swaps
change none of the timing: the final SPEF read on the global route's database
gives the same clock arrivals and port figures to 0.1 ps.

Results
-------

Final view minus early view, ps (mean, worst in parentheses):

==========  =====================  ==================  ============  ============
corner      clock latency, max     clock to output     setup         hold
==========  =====================  ==================  ============  ============
SS, kit     -28.7                  -45.0 (-67.5)       +25.9         -31.0
SS, fitted  +3.2 to +6.2           -12.1 (-36.0)       +3.8 (+26.0)  -2.3 (-16.3)
TT, fitted  +7.0 to +10.1          -7.2 (-22.3)        +1.3          0.0
FF, kit     -14.0                  -25.7 (-36.2)       +15.8         -18.8
FF, fitted  +9.5 to +10.9          -4.5 (-15.0)        -0.2          +1.4
==========  =====================  ==================  ============  ============

"Fitted" is a wire model fitted net by net to this extraction, with separate
values for clock and signal nets (clock nets extract 20 to 33% lighter per um
on M4 and M5). The latest register still differs by up to 11 ps, a matter of
the tree's shape that layer values do not model, and clock-to-output at SS by
12 ps on average. A tile balanced and repaired on such views would meet the
final views with that much less hold on paths from the partitions than its
ECO's threshold-voltage swaps are sized for, so the early views were not taken
into the flow.

Not checked: other partition runs (the fit may suit this run only), the tile's
tree and routing on early views, and the cause of about 6 ps of the SS
clock-to-output gap that appears between the timing session and the written
Liberty file.
