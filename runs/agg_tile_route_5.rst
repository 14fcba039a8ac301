Tile trial on the present RTL: balancing the gated branches
===========================================================

A trial of the tile on the present RTL in a build folder of its own, with
the stages called as the Makefile calls them. Its partition views were
stand-ins: the abstract was written from the present partition's placement
in the frozen outline, and the timing views of every corner from the routed
partition of run ``agg_part_route_6`` (the same RTL in a die 0.216 um wider).
The run judged the tree script at its own stage and at global route; it is
no release run, and its figures rest on those views.

Synthesis gave the spine 68,415 cells as in run ``agg_tile_throughput``. The
scan stage put 234 spine flops ahead of each partition chain (the
partition's chains grew to 2,528 flops), and placement took 14 minutes on 8
threads.

Clock tree
----------

Run ``agg_tile_route_4`` had hung every clock gate of an eighth on one gate
buffer driven by the tap, and then moved late gates one by one up the
tree. On the present netlist that first version left the gated registers
100 to 127 ps after the free ones, with 40 gates on one net. Four versions
of the script followed, each judged by its own stage (setup at SS, hold at
FF, estimated wires):

=======  ================================  =====================  ==========================
Version  Change                            Spine registers at SS  After repair
=======  ================================  =====================  ==========================
1        each eighth's gates move up the   free 376.6 to 436.7,   setup +16.8 ps, hold
         H-tree as a group                 gated 398.0 to 563.2   -87.9 ps (2,474 buffers)
2        the builder's clone of the fill   free 386.6 to 436.8,   setup +17.1 ps, hold
         gate joins its group; late gates  gated 363.6 to 491.0   +9.7 ps (7,874 buffers)
         move one by one, four to a net
3        tap delays, group moves and late  gated 363.6 to 484.1   setup +17.1 ps, hold
         gates repeat in passes; the                              +9.5 ps (11,584 buffers)
         clone's leaves behind a buffer
         beside the gate
4        a late group moves to the latest  free 383.2 to 437.0,   setup +16.1 ps, hold
         level that makes it early and     gated 365.4 to 485.8   +9.5 ps (6,887 buffers)
         takes delay buffers of about
         20 ps                                                    
=======  ================================  =====================  ==========================

In version 1 the 128 registers of the fill gate's clone came last (598 ps
at SS). The clone is an ICGx1, and a BUFx16f at its registers' centre took
101.6 ps from the gate at FF; the worst hold paths were all into those
registers. Version 3 puts that buffer beside the gate. Version 4 brings every
group's mean within -16.6 to +11.0 ps of the free registers' mean, and is
the committed script. Its remaining spread is between gates of one group,
whose trees differ in size (48 to 264 registers).

``scripts/check_clocks`` on the tree stage of version 3, with the routed
partition of run ``agg_part_route_6`` for the partitions' own insertion:

.. code-block:: text

   ok   TT clk_core register clock slew            51.1 ps at u_gather_queue/fill_out_half$_DFF_P_/CLK, at most 60 ps
   ok   SS clk_core registers                      14411 pins, 363.6 / 423.9 / 484.1 ps min / mean / max, 0 on the falling edge
   FAIL SS clk_core register arrival spread        120.5 ps, at most 100 ps
   FAIL SS clk_core register insertion             484.1 ps, at most 450 ps
   FAIL SS clk_core SRAM insertion                 5 pins, 452.4 / 459.8 / 467.7 ps, at most 450 ps
   ok   SS fabric registers in shift               387 pins, 433.2 / 436.6 / 438.5 ps, core registers 363.6 to 484.1 ps
   ok   SS u_part0 registers against the spine     188.6 + 281.0 ps against 423.9 ps, +45.7 ps, at most 60
   FAIL SS u_part0 register insertion              507.7 ps, at most 450 ps

The clock slew at TT is now within the limit (121.6 ps in run
``agg_tile_route_4``). The partitions' insertion fails for any tree on this
floorplan, as the specification derives. The SRAMs come 28 to 44 ps after
the registers' mean: each is fed from the level whose arrival plus an
assumed 30 ps is nearest the mean, and the measured delay of their buffers
is larger.

Global route
------------

The tree of version 2 went on to global route (version 4 was started too,
and stopped in its setup repair to free the cores, after reading -207.5 ps
at SS and -92.6 ps of hold at FF before repair). The first route had no
overflow (29.1% of resources). The slew repair added 1,034 buffers on 729
nets, and unlike run ``agg_tile_route_4`` the incremental route that
followed closed without overflow. Setup repair then reached -10.6 ps at
``scan_out[13]`` with one endpoint left, and hold repair began on 2,346
endpoints:

.. code-block:: text

   before repair: func_slow setup slack -151.1 ps, hold slack -48.2 ps
   before repair: func_fast setup slack 73.4 ps, hold slack -66.1 ps
   after repair: shift_slow setup slack 91.4 ps, hold slack 30.5 ps
   after repair: shift_fast setup slack 381.3 ps, hold slack 8.5 ps
   after repair: func_slow setup slack -43.8 ps, hold slack 17.9 ps
   after repair: func_fast setup slack 142.6 ps, hold slack -33.3 ps
   after repair: func_typical setup slack 87.7 ps, hold slack -14.9 ps

Three causes show in the paths:

* Hold repair stayed at -56.2 ps on
  ``u_partial_switch/g_source[0].g_entry[1].entry[58]/SI`` for over 2,300
  iterations. The launching flop also drives a functional path with little
  setup slack, and the resizer judges a hold buffer by its driver's slack,
  although a buffer on the scan input alone costs that path nothing (its
  own setup slack is over 900 ps). A step that puts buffers on such scan
  inputs directly was written and tried on the tree stage of version 1: it
  took hold from -87.9 to -15.6 ps with 603 buffers, the rest being
  functional inputs. It is not yet in the flow, because the global-route
  script is shared with the partition, whose signed-off stages a change
  there would rebuild.
* The worst setup path runs from ``m_axi_rvalid`` into the enable of the
  clock gate of ``u_axi_manager/g_r_entry[1]``. Its input delay counts from
  the registers' mean arrival (563 ps with routed estimates), but the gate is
  clocked at 345 ps, since gates come ahead of their registers by design.
  Hold repair had put three buffers (about 150 ps) on the same input for
  the late gated registers that it also feeds.
* With the global router's wires, ``clk_core_spine_1_1_buffer`` takes
  200 ps at SS into 47 fF: the level-one nets of the H-tree now also carry
  the gate groups that moved up to them, and the stage's estimate on M5 had
  put that level near 80 ps.

The last incremental route, after hold repair, had taken the worst setup path
from -10.6 to -43.8 ps. A second setup repair on this global route, after the
scan-input buffers, brought it back to -6.6 ps (one endpoint, ``scan_out[13]``)
with 12 resized cells and left hold at FF at +4.3 ps in every mode. It became
the setup repair of the tile's own global-route step (commit 6e20950).

Detailed route
--------------

The detailed route of the version-2 global route (before the tile's own
hold and setup step existed) ran on 9 threads beside the other runs of this
pass, at about 24.5 GB. Its first three iterations left 34,257, 7,858 and
6,064 violations, taking 36, 48 and 34 minutes:

.. code-block:: text

   Completing 100% with 34257 violations.
   Completing 100% with 7858 violations.
   Completing 100% with 6064 violations.

The route converged to no violation in eight iterations (34,257, 7,858,
6,064, 261, 22, 9, 9 and 0) after 2 h 43 min, at a peak of 25.4 GB.

Finish from the routed database (no ECO), with the signed-off partition's
GDS and timing views of run ``agg_part_route_7`` in place of the stand-ins,
read with the flow's own extraction:

.. code-block:: text

   setup slack at slow -75.6 ps, hold slack at fast -30.0 ps, setup tns -3140.1 ps
   Design area 90412 um^2 74% utilization.

Setup came out 32 ps worse than at global route. The worst paths are of two
kinds:

* A partition's scan chain to the tile's ``scan_out`` in the functional mode
  (-75.6 ps at ``scan_out[10]``, -73.3 ps at ``scan_out[14]``): the
  partition's own clock-to-output on ``scan_out`` is 496 ps at SS and the
  tile's three buffers to the west edge add 290 ps, against the output delay
  of 40% of the period that this project's configuration asks of the scan
  ports outside shift. The specification asks 4 ns of the scan pins at the
  shift clock only.
* The write-back's ``take_row_q`` into ``send_data`` (-74.5 ps), behind
  ``clk_core_spine_1_1_buffer`` at 172.7 ps.

These were read from the finish stage's report; no path was repaired after
routing, since the global route here predates the tile's own hold and setup
step.

Sign-off's timing, clock, electrical and IR checks
--------------------------------------------------

``signoff run signoff/agg_tile.toml --only slack,clocks,electrical,ir --out
build/so_trial -j 6`` on the finished trial, with the signed-off partition's
GDS, abstract and timing views in the trial's build folder. It is a partial
run of a trial, so it signs nothing off:

=================================  ==================================================
Item                               Result
=================================  ==================================================
Setup at SS, func and bist         -74.5 ps, 188 endpoints (2.92 ns in all), worst the
                                   write-back's ``take_row_q`` into ``send_data``
Scan outputs at SS, func and bist  -45.9 ps, 3 endpoints (``u_part2/scan_out[2]`` to
                                   ``scan_out[10]``)
Setup at SS, shift                 -95.0 ps, 86 endpoints, ``scan_en`` into the
                                   write-back's scan enables
Hold at FF, every mode             -30.0 ps, 111 endpoints, worst the scan input that
                                   repair left (the tile's own step now buffers it)
Hold at TT                         -10.5 ps, one endpoint, the same scan input
Port skew, every mode and corner   passes (func at SS 39.9 ps against 58.8 ps)
Clock slew at TT                   100.7 ps at ``u_gather_queue/fill_out_half``, 4 pins
                                   over 60 ps (the fill gate's leaves, version 2)
Slew at SS                         273 pins over 320 ps, worst at the test clock mux's
                                   gates (931 ps) and the scan enables (524 ps at FF)
Capacitance                        passes
Static IR drop                     1.12% VDD, 1.76% VSS at the tag SRAM, against 2.5%
=================================  ==================================================

The new top grid meets the tile's IR limit on a routed tile, and sign-off
asked for the pending row to go. The port registers lie within the skew
window in every mode, which the old tree failed in shift by 574.7 ps.

The slowest slews are on the test clock mux's gates, whose clk_core leg is
fed from a level of the H-tree across the spine, so that wire reaches the mux
unbuffered, and on the scan enables, which the flow's own mode holds at 0.

Not run
-------

The ECO stage, the views and the whole sign-off run of this trial. The global
route of version 4.
