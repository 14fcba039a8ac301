Tile clock tree, sixth design: leaves halved until they lie within LEAF_SPAN
===========================================================================

Four trials of the tile's clock-tree stage and one of make's global-route
stage, judged on the global route's guides before any detailed route. They
ran by hand, 4 threads each beside other runs, on copies of the placed tile
of trial 6 of run ``agg_tile_cts_4`` (its ``7_place.odb``), with the partition
views then in the main build (written from the final database of run
``agg_part_route_7`` by the present view scripts). ``scripts/check_clocks``
read each trial's global-route database by its guides, and
``scripts/clock_gate_arrivals.tcl`` and ``scripts/clock_net_delays.tcl`` read
both the tree stage's database (placement estimate, as the stage estimates)
and the global route's (guides); ``scripts/clock_compare.py`` joined them.
Every figure is an estimate at SS unless a corner is named. Nothing here was
routed in detail.

Trial 7: make's global-route stage on trial 6's tree
-----------------------------------------------------

``flow/route.tcl`` with ``ROUTE_STEP=global`` and ``HOLD_SLACK_MARGIN=15``, as
the tile's rule runs it, on trial 6's tree database; 1 h 30 min at 4 threads.

* Before repair: setup -69.5 ps in func at SS, hold -31.8 ps in func at FF.
* Setup repair: +15.8 ps in its last row.
* Hold repair: 4,075 endpoints from -38.3 ps, visited one an iteration,
  about one second each over six scenes. The worst endpoint,
  the scan input of ``u_partial_switch/g_source[0].g_entry[2].entry[70]``,
  a register behind one of the partial switch's late entry gates, driven by
  ``u_partial_switch/part_in_data[88]``, whose output also drives a pin of
  ``u_part0``, stood at -24.8 ps from about the 50th iteration, and the total
  at -121.6 ps from about the 700th, until the repair came back to it after
  the 4,075th; it then ended at -2.2 ps (RSZ-0064), after about 55 minutes
  and with 0.4% more area.
* After the last incremental route: setup -84.0 ps in func at SS, at
  ``scan_out[15]`` alone (1,260 ps from ``u_part3``'s clock pin to the west
  edge against the bound of 1,176 ps); hold -3.2 ps in func at FF. The stage
  saved ``9_global_route_failed.odb``.
* The tile's own step (``flow/agg_tile/hold.tcl``), which make runs next and
  which repairs setup once more, did not run: the trial's wrapper was
  stopped at that point.

Hold repair takes most of an hour of the stage, because the global route's
estimate and margin of 15 ps leave about 4,000 endpoints, most of them scan
hops, after the tree stage's repair to 10 ps on the placement estimate.

Estimate against guides, trial 6
--------------------------------

The clock gates with the latest registers on the guides, placement estimate
against guides (ps at SS; tree is the mean delay from the gate's output to
its registers)::

   gate                                          regs | estimate clk tree max | guides clk tree max  | difference clk tree
   u_partial_switch/g_source[0].g_entry[2].u_gate 128 |  392.6  113.2  542.9 |  424.6  118.8  593.5 |  +32.0   +5.6
   u_partial_switch/g_source[0].g_entry[3].u_gate 128 |  395.0  112.8  546.2 |  413.2  120.7  580.6 |  +18.2   +7.9
   clone_1_u_gather_queue/u_fill_gate            129 |  403.0   86.6  541.5 |  427.2   89.7  573.0 |  +24.2   +3.1
   u_partial_switch/g_source[0].g_entry[0].u_gate 128 |  385.2  115.8  533.5 |  411.0  121.2  566.6 |  +25.8   +5.4
   u_partial_switch/g_source[1].g_entry[2].u_gate 128 |  355.5  115.8  504.8 |  364.7  165.5  566.3 |   +9.2  +49.7
   u_partial_switch/g_source[2].g_entry[3].u_gate 128 |  391.6   99.0  525.4 |  420.7  104.5  566.2 |  +29.1   +5.5
   u_writeback/g_source[1].u_send_gate           64 |  397.0   97.1  529.1 |  419.6  100.9  559.6 |  +22.6   +3.8

Most of the late gates' error is ahead of the gate: the gate's clock comes
18 to 32 ps later on the guides. Clock nets, wire delay and slew, guides minus
estimate (ps)::

   leaf hpwl um  nets  mean wire   max wire  mean slew
   0    <15       250       +0.2       +0.9       +1.3
   0    15-30      34       +0.8       +1.6       +1.5
   0    30-60      94       +4.1      +35.4       +9.5
   0    60-120     55       +2.0      +17.7       +6.0
   0    >120        5       -1.8      +15.8       -1.8
   1    <15       548       +0.9       +4.8       +1.0
   1    15-30     681       +1.3      +10.9       +1.5
   1    30-60      44       +1.6      +32.8       +2.7
   1    60-120     12       +4.6      +20.4      +12.2

The worst are nets of 45 to 67 um: the builder's first net behind a
partial switch or writeback entry gate (8 loads, 4.0 to 6.5 ps of wire
delay estimated, 23 to 42 ps on the guides, whose M4 and M5 boxes add up to
about three times the half perimeter) and the nets from the gate groups'
trees to two or three gates (``clknet_1_1__leaf_clk_core_gates_3``: 9.7 to
42.5 ps, slew 42.5 to 135.1 ps). Run ``wire_estimate_correlation`` found the
guides 10% slower than extraction on the tile's trunk nets at the median and
the tile's register arrivals 47.6 ps later than extraction at the median (on
that run's tree and with the present wire values), so the guides' figures
below are pessimistic by an unknown part of that.

The clock slew miss at TT (73.1 ps at ``u_gather_queue/g_record[21].weight[0]``)
is a leaf that a single halving left at 70.7 um: its buffer drove three
registers 60 um apart and a dummy load.

Trial 8: every leaf halved until within LEAF_SPAN, nets into clock gates too
-----------------------------------------------------------------------------

Leaves whose loads are registers, dummy loads or clock gates halved by place
until each group lies within 30 um: 130 nets, 206 twin buffers. On the
guides: clock slew at TT 46.6 ps, registers 424.3 / 490.9 / 614.1 ps (min /
mean / max), spread 189.8 ps. The balancing passes did not settle (26 moves
in the fourth); the latest registers sat behind partial switch gates that
the fourth pass had hung on new feeders (clock at the gate 442 to 478 ps on
the guides). Rejected.

Trial 9: register leaves halved until within LEAF_SPAN
------------------------------------------------------

As trial 8, but a net that drives a clock gate is left whole: 119 nets, 189
twin buffers. The balancing passes settled (4 moves in the fourth), the
stage's hold repair took 10,131 buffers to +10.0 ps (9,919 in trial 6), and
the stage ended at +15.1 ps setup, +9.6 ps hold. On the guides:

==================================  =============  =============
check (guides)                      trial 6        trial 9
==================================  =============  =============
clock slew at TT, spine             73.1 ps        47.5 ps
clock slew at FF, spine             70.4 ps        44.8 ps
spine registers min / mean / max    449.9 / 489.8  458.8 / 496.4
                                    / 555.5 ps     / 588.8 ps
spine spread (at most 100 ps)       105.6 ps       130.0 ps
partitions against the spine mean   +9.1 to +10.6  -11.1 to +2.6
setup, func, SS                     -85.1 ps       -101.9 ps
==================================  =============  =============

The halving fixes the leaf slew. The gates' clocks come 10 to 40 ps later
than in trial 6, since the twins load the nets above them, and the same
partial switch gates set the latest registers.

Trial 12: a buffer at each clock gate's clock pin
-------------------------------------------------

Trial 9's script with a BUFx4 beside each of the 104 clock gates' clock pins
after the builder, so that the nets above the gates drive buffers only; the
balance then moves the buffers' inputs. On the estimate the gated registers
reached 406.8 to 516.6 ps at SS and the passes did not settle (11 moves in
the fourth). On the guides: clock slew at TT 47.8 ps, spine registers 448.0 /
489.9 / 591.3 ps, spread 143.3 ps, partitions +7.9 to +10.7 ps. The partial
switch's gates, which the balance had hung higher up the tree, received their
clock 32 to 84 ps later on the guides than on the estimate (75 to 84 ps for
six of the eight). Rejected: the further up a gate is fed, the longer its
feed net and the larger the estimate's error on it.

Choice
------

Trial 9's tree is committed (``flow/agg_tile/cts.tcl``, commit 07f4539) and
is the tree of the clean ``make signoff`` of run ``make_signoff_1``. Clock
slew at TT is a sign-off bar that trial 6 misses on the guides by 13 ps and
trial 9 meets by 12 ps. The insertion bound of 540 ps and the spread of 100
ps are the specification's own and ``check_clocks`` holds them; both trials
miss them on the guides, trial 9 by more.

Open
----

* The gated subtrees are timed 20 to 50 ps early by the tree stage's
  placement estimate, at the nets ahead of the gate and the first net behind
  it, and the balance makes it worse by feeding late gates over longer nets
  (trial 12). The class means are small (+4.1 ps of wire delay on trunk nets
  of 30 to 60 um); the error sits on single nets of 45 to 150 um, so no wire
  value at placement removes it. A balance of the gates on the global route's wires failed in the
  router's incremental mode before (EST-0005, run ``agg_tile_cts_4``).
* Global-route hold repair takes about an hour on the tile (4,075 endpoints
  here, 3,719 in run ``make_signoff_1``).
