Tile on the present RTL, routed through the committed flow
==========================================================

The tile of run ``agg_tile_route_6`` taken on from its global-route database
(``build/agg_tile/9_global_route.odb``: -4.3 ps of setup at SS and +2.3 ps of
hold at FF after the tile's own step) through detailed route, the tile's own
ECO stage and finish, in the main build folder, then judged by sign-off and the
project's own checks. The partition is that of run ``agg_part_route_7``
(signed off). Flow commits: ``make agg_tile-route`` at c0fe920, the ECO stage
of ca50aff.

Detailed route
--------------

``make agg_tile-route NUM_CORES=12``: 1 h 47 min 43 s, peak 26.8 GB, no
violation and no antenna net at the end.

.. code-block:: text

   iteration    0       1      2     3    4   5   6
   violations   46,281  9,054  6,990 283  16  1   0
   Design area 90283 um^2 74% utilization.
   detailed route: 0 violations, 0 antenna nets

The tile's own ECO stage
------------------------

The shared ECO stage times the flow's own mode only, extracts the routed
database in the names that the router left, and routes the whole design again
for any new buffer. The tile now has a stage of its own
(``flow/agg_tile/eco.tcl``, an explicit rule in the Makefile). It was worked
out on a copy of the routed trial of run ``agg_tile_route_5`` on 3 threads,
beside the detailed route above:

* The shared stage's extraction left the nets of the cloned clock gate
  (``clone_1_u_gather_queue/u_fill_gate.u_cell``, whose name has a slash that is
  no hierarchy) without parasitics, and the ECO session then read -128.9 ps of
  hold at FF where sign-off had read -30.0 ps on the same layout. The tile's
  stage renames as finish does before it extracts, and then read -30.0 ps.
* Slower threshold voltages along the hold paths (the shared stage's method,
  over the scenes of both sign-off modes named in ``REPAIR_MODES``) took hold at
  FF from -30.0 to -22.2 ps with 934 swaps in 12 minutes, and moved no pin.
* The buffered form (``ECO_BUFFERS=1``, run without the swaps): ``repair_design``
  with ``test_mode`` freed found only 27 nets (EST-0027: the resizer has no
  parasitics of its own once a SPEF is read, and falls back to wire-load
  models), and took the count of pins over the slew limit from 280 to 162; hold
  repair added 1,147 buffers for +10.0 ps. The detailed route of the 1,134 nets
  whose wires were destroyed, with every other wire standing, ran at a full
  route's pace (10% of the first pass in 7 min 29 s on 3 threads at 20.9 GB,
  against 1 min 1 s on 12 threads for the full route above), and the kernel
  stopped it there for memory. So the buffered form routes every net again, as
  the shared stage does, and is not the committed form.
* A buffer from the slew repair was left overlapping a locked cell
  (``wire29817`` on ``place12379``); the buffered form now frees the locked
  cells for a second legalization.

Read on the extracted routed tile, the 271 pins over the 320 ps limit at SS in
the functional mode are the same with ``test_mode`` held or freed: 142 are scan
enables (placement's buffer trees on ``scan_en``, a BUFx16f driving 24 to 33
enables at up to 510 ps), 53 are loads of one placement buffer in the
write-back (``place15957``, BUFx10, 98 pins), 49 are clock-gate test enables on
``test_mode`` trees (``place12378``, ``place12379``), and the worst is the test
clock mux's gate (``_823_/A1``, 932 ps, from an INVx1). The placement and
global-route repairs left these nets under the limit by their own estimates;
the extracted wires are slower.

The committed form swaps threshold voltages only, first faster ones on the
setup paths (RVT to LVT to SLVT, kept where the endpoint gains and no pin of the
cell falls below the hold margin or the setup target of 5 ps from where it
stood), then slower ones on the hold paths. On the main build's routed tile
(``NUM_CORES=8``, 7 minutes for the repair session):

.. code-block:: text

   before the ECO: shift_fast setup slack 374.8 ps, hold slack -21.2 ps
   before the ECO: func_slow setup slack -81.7 ps, hold slack 12.6 ps
   before the ECO: func_fast setup slack 116.7 ps, hold slack -21.2 ps
   faster threshold voltage round 1: 158 setup endpoints under 5 ps
   after 200 faster threshold voltage swaps: func_slow setup slack -53.1 ps, hold slack 12.6 ps
   threshold voltage round 1: 1114 hold endpoints under 10 ps
   after 756 slower threshold voltage swaps: func_fast setup slack 116.7 ps, hold slack -21.5 ps
   slew violations over all scenes, not repaired in this form: 241

The repair session ran in a folder of its own on a copy of the main build's
routed database, and its database was copied into the main build with a new
content stamp for the stage's script; finish then ran by ``make agg_tile-gds
NUM_CORES=12``:

.. code-block:: text

   setup slack at slow -53.1 ps, hold slack at fast -21.5 ps, setup tns -181.3 ps
   Design area 90283 um^2 74% utilization.

The worst setup path before the swaps (-81.7 ps, ``u_edge_list/tail[97]`` to
``u_edge_list/macro_wdata[47]``) was launched at 521.6 ps through the level-two
buffer ``clk_core_spine_2_1_buffer`` (97.3 ps) and captured at 456.3 ps through
``clk_core_spine_2_2_buffer`` (65.9 ps): 65 ps of the miss is the H-tree's
imbalance with routed wires, the rest four placement buffers (120 and 104 ps
stages) on the path across the spine.

The hold paths that swaps cannot mend run from the partial-row switch's output
registers straight into a partition's inputs (``u_partial_switch/part_in_data``
to ``u_part3/part_in_data``): the launching flop is the path's only cell, and
the partitions' registers are clocked 90 to 125 ps after the spine's mean (see
the clock tree below).

Sign-off
--------

``signoff run signoff/agg_tile.toml -j 10 --record`` on the final database
(run made from the working tree of ca50aff with the pending list of this
record):

.. code-block:: text

   PASS  lock, size, placement, structure, bench, grid, design, coverage,
         crossings, macros, parasitics, corners, power, gatesim, lvs, ir,
         exceptions, constrained, sdc, routing, mutants, drc, levels, goals
   OPEN  electrical   10 of 19 items passed
   OPEN  slack        55 of 63 items passed
   OPEN  equiv        5 of 6 items passed
   OPEN  clocks       18 of 21 items passed
   FAIL  rtl          4 of 6 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL agg_tile (not signed off): 24 passed; failed: rtl; open: equiv, slack, clocks, electrical

The open and failed items:

* ``slack``: setup -17.1 ps at SS in func and bist (2 endpoints:
  ``m_axi_rvalid`` into the enable of a read-buffer clock gate), the scan
  outputs -26.3 ps outside shift (``u_part3/scan_out[0]`` to ``scan_out[12]``,
  against this configuration's 40% share of the period), setup -141.9 ps in
  shift (``scan_en`` into the write-back's scan enables, 198 endpoints), and
  hold -21.5 ps at FF in every mode (49 endpoints,
  ``u_partial_switch/part_in_data[447]`` into ``u_part3/part_in_data[63]``).
* ``electrical``: 241 pins over the 320 ps slew limit at SS, 151 at TT and
  139 at FF, in every mode; worst ``_823_/A1`` (1,001 ps at SS) and
  ``u_xbar/_2577_/A``. Capacitance passes.
* ``clocks``: clock slew at TT 74.6 ps at
  ``u_gather_queue/g_record[20].index[3]`` (13 of 14,798 register clock pins
  over 60 ps). Port skew passes in every mode and corner.
* ``equiv`` and ``rtl``: the partitions' 16 ``scan_in`` pins (below). ``rtl``
  also leaves 34 registers undecided (low address bits of the AXI, row-pointer
  and write-back request registers, edge-list hints) "with differences
  elsewhere", which by its help it would otherwise settle by random runs. The
  row ``agg_tile:rtl`` was added after this run, so this run reads FAIL where
  the next reads OPEN.

Figures: 67,981 synthesized cells (sign-off's count), die 124,270 um2, power
170.3 mW on the workload at TT, static IR drop 1.33% on VDD and 1.90% on VSS
(VDD.log and VSS.log of the ``ir`` check), wire length 1.17 m. The ``drc``
check ran its deck on 260 of the die's 1,298 windows.

The first sign-off run, on the database of the ECO's swap form without the
setup swaps (stopped after lvs and power), read setup -81.7 ps at SS in func
and bist (115 endpoints), and its ``macros`` check passed every item, so the
pending row ``agg_tile:macros`` is dropped: the tile links the routed
partition's abstract.

The ``equiv`` check fails on 16 of 2,405 macro inputs: the four ``scan_in``
pins of each partition. The flow puts a segment of spine scan flops ahead of
each partition chain (chain balance), so in the layout those pins are driven
from the segment's last flop, and in the RTL from the tile's ``scan_in``
ports. ``[[inserted]]`` takes only the tile's own ports as rewired
(``u_part*/scan_in*`` was refused: "matches no port of the final netlist").
This stands as a pending row whose reason starts with ``tool:``, and
``scripts/scan_shift``, which shifts all 20 chains through the segments and
partitions of the final netlists, stands in.

Own checks
----------

Run from the main build on the final databases (logs kept outside the
repository):

.. code-block:: text

   check_floorplan agg_tile: passed (20 chains of 2,761 and 2,762 flops, 0.0% apart;
       SLVT share 10.9%; frozen outline 124,275 um2; pins as the pin-order files)
   check_clocks agg_tile: 16 failed
   BIST PATHS PASS (17 macros: 3 in each of 4 partitions and 5 in the spine)
   FLAT TIMING FAIL
   SCAN SHIFT PASS (20 chains of the tile and 4 of the partition)
   XCHECK PASS

``scripts/check_clocks agg_tile`` at SS with the extracted wires:

.. code-block:: text

   FAIL TT clk_core register clock slew            74.6 ps at u_gather_queue/g_record[20].index[3]$_DFF_P_/CLK, at most 60 ps
   ok   SS clk_core registers                      14411 pins, 425.4 / 477.2 / 577.3 ps min / mean / max, 0 on the falling edge
   FAIL SS clk_core register arrival spread        151.9 ps, at most 100 ps
   FAIL SS clk_core register insertion             577.3 ps, at most 450 ps
   FAIL SS clk_core SRAM insertion                 5 pins, 458.1 / 461.4 / 465.1 ps, at most 450 ps
   ok   SS fabric registers in shift               387 pins, 500.7 / 505.2 / 509.0 ps, core registers 425.4 to 577.3 ps
   FAIL SS u_part0 registers against the spine     288.7 + 278.2 ps against 477.2 ps, +89.7 ps, at most 60
   FAIL SS u_part1 registers against the spine     324.0 + 278.2 ps against 477.2 ps, +125.0 ps, at most 60
   FAIL SS u_part2 registers against the spine     309.3 + 278.2 ps against 477.2 ps, +110.3 ps, at most 60
   FAIL SS u_part3 registers against the spine     297.7 + 278.2 ps against 477.2 ps, +98.7 ps, at most 60
   FAIL SS u_part3 register insertion              600.4 ps, at most 450 ps

The tree stage had put the partitions' clock pins at 187 ps and the spine's
registers at 383.6 to 506.3 ps (run ``agg_tile_route_6``). With the routed
wires the pins come at 289 to 324 ps: the partition branch is 100 to 137 ps
slower than its estimate, where the spine's registers moved by about 60 ps.
This is the cause of the hold misses into the partitions and of the flat
timing's hold below. In sign-off's hold report at FF the stage that ends at the east branch's
buffer (``clk_core_partitions_east_buffer``, an SLVT BUFx16f) takes 170.0 ps
(197.6 ps at SS), against 41.4 ps for the partitions' root buffer before it.
That stage's delay includes the wire between them, not read apart: the net
``clk_core_partitions`` runs from the root buffer above the spine's centre to
the east and west buffers, 147 um either way, and the router laid it as
338 um of wire, 70 um of it on M2, 27 um on M3 and 76 um on M4, with the rest
on M5 to M7 (final DEF). At global route the flow read 452 ps of
slew at the east buffer's input (run ``agg_tile_route_6``). The tree stage had
estimated every clock wire at M5's resistance. Holding this net and the
H-tree's trunk to the top signal layers with a wider rule, or shortening it
with a buffer at each end, are the remedies that follow; neither was tried.

``scripts/flat_timing`` (both levels' netlists and extracted parasitics, 10 min):

.. code-block:: text

   mode   corner  setup WNS    setup TNS  count   hold WNS     hold TNS  count
   func   SS          -95.7       -234.7      4       14.7          0.0      0
   func   FF          197.4          0.0      0      -35.6      -7407.2    627
   shift  SS           46.1          0.0      0       20.6          0.0      0
   shift  FF          374.8          0.0      0      -35.6      -3483.0    300
   bist   SS          -95.7       -234.7      4       14.7          0.0      0
   bist   FF          197.4          0.0      0      -35.6      -7407.2    627

The worst setup endpoint is that of sign-off (``m_axi_rvalid`` into
``u_axi_manager/g_r_entry[0].u_gate.u_cell/ENA``), 78.6 ps worse flat. The
port budgets count from the mean clock arrival at the registers, and the flat
netlist adds the partitions' 10,110 registers, clocked about 100 ps after the
spine's, to that mean; this reason was read from the setup and the SDC and was
not measured apart. The worst hold endpoint is ``u_part3/part_in_data_q[63]``,
14.1 ps worse flat than the view-based -21.5 ps. The partition budgets held in
51 of 64 groups at SS and 40 of 64 at FF in func (``budgets.txt`` of each
mode and corner).

Hand-off views
--------------

``make handoff NUM_CORES=3`` in the main build folder wrote the tile's views of
this layout (Liberty of each corner in a session of its own, the abstract,
SDC of each mode, SPEF of each corner and the netlist with supply pins) in
about 9 minutes, and gathered both levels' files in ``build/handoff``; none is
empty. The partition's are those of run ``agg_part_route_7``.

Not run or not checked
----------------------

* The buffered form of the ECO stage has not run to its end on either
  routed tile.
* The slew of the extracted routed tile was read in the functional mode at SS
  only, outside sign-off.

Accident in the main build
--------------------------

A ``make agg_tile-gds`` started after the detailed route rebuilt the
partition's floorplan, macro, pin, power and scan stages (2 to 6) before it was
stopped, 7 minutes in; its cause was not found. The partition's
placement stage was then run again from the rebuilt scan database in a folder of
its own (7 threads, as the partition's run) and gave a database equal byte for
byte to the main build's ``7_place.odb``, so the rebuilt databases were given
dates between their content stamps and the placement, and nothing after them
was rebuilt. A dry run of the Makefile on a copy of the build folder's dates
then scheduled only the tile's stages.
