Wire estimates against extraction (run wire_estimate_correlation)
=================================================================

We compared the flow's two wire estimates with the extraction of the routed
layout, net by net, on the final databases of run ``agg_part_route_7`` (the
partition, ``build/agg_part/final.odb`` and ``final.spef``) and run
``agg_tile_trim_1`` (the tile, ``build/agg_tile/final.odb`` and ``final.spef``,
with the partition's slow and fast views of run ``agg_part_route_7``). Both
SPEF files are the finish stage's OpenRCX extractions of the same netlists.
Nothing in the flow was changed. The figures are meant to set the wire model
(``set_wire_rc``, ``set_layer_rc``) and the repair margins of the clock-tree
and global-route stages, so that a repair made before detailed routing holds
after it.

Method
------

``scripts/wire_correlation.tcl`` (OpenROAD, 3 threads, one session a level)
reads the SS and FF NLDM libraries of LVT, RVT and SLVT with the macros'
Liberty, the final database and the level's SDC with ``SIGNOFF_MODE=func``,
propagates the clocks and sources the kit's ``setRC.tcl`` and
``fastroute.tcl``. It then times the same netlist with three parasitic
sources in turn:

* placement: ``estimate_parasitics -placement`` with the kit's ``set_wire_rc
  -signal`` and ``set_wire_rc -clock -layer M5``, as the clock-tree stages of
  both levels set it,
* global route: ``estimate_parasitics -global_routing`` on the guides that the
  database still holds,
* extracted: ``read_spef final.spef``.

Every driven net is measured, 50,914 in the partition and 93,097 in the tile,
so no sample was needed. For each net we take the total capacitance and the
sum of the resistances from the SPEF of each source (the estimates are written
with ``-spef_file``), the worst slew at its loads and the worst driver-to-load
wire delay at SS (difference of arrivals, worse of rise and fall), the routed
length by layer from the detailed wires and the guide length by layer. For
each source we also take the setup slack at SS and the hold slack at FF of
every endpoint in func (``report_checks -format end``) and the clock arrival
at SS of every register and macro clock pin. The nets are timed with
``scan_en`` and ``test_mode`` free, so that their trees have slews.
``scripts/wire_correlation.py`` makes the tables below from these files.

The classes are:

* clock leaf: clock nets with a register or macro clock pin among their loads
  (the tile's four partition clock pins count as macro pins),
* clock trunk: the other clock nets,
* signal nets by routed length (under 20 um, 20 to 100 um, over 100 um), the
  repeater and hold-buffer nets included,
* ``scan_en``, ``test_mode``: the buffer trees from those ports and from the
  clock gates' test enable,
* repeater-driven and hold-buffer-driven: signal nets driven by a buffer or
  inverter, the second by one of the hold buffers. These two rows overlap the
  length rows.

Ratios are extracted over estimate: the ratio of the class sums, then the
median and the 90th percentile of the per-net ratios. Nets under 5 ps of slew
or 0.5 ps of wire delay by the estimate are left out of those two ratios. Six
tile nets whose guides miss a pin of the final netlist (hold buffers added
after global routing, ``EST-0026``) are left out of the global-route figures.

Commands, with ``WIRE_DIR`` the level's build folder of the runs named above
(the main checkout's build, read only) and the partition's views taken from
the ``agg_part/views`` folder beside it or from ``WIRE_PART_VIEWS``. A session
took 2 minutes for the partition and 5 for the tile::

   WIRE_LEVEL=agg_tile WIRE_DIR=build/agg_tile WIRE_OUT=build/wire/agg_tile \
     openroad -no_init -no_splash -threads 3 -exit scripts/wire_correlation.tcl
   scripts/wire_correlation.py build/wire/agg_tile build/agg_tile/final.spef

``WIRE_RC`` names a file of ``set_wire_rc`` and ``set_layer_rc`` lines that
replaces the kit's values (the trial below), and ``WIRE_SAMPLE`` limits the
signal nets to a random sample. A second session of the partition from the
committed script wrote the same files byte for byte.

Layer mix
---------

Share of the routed length and of the guide length on M2 and M3 against M4 and
up (M1 carries no measurable length).

==================  =======  =======  =====  =============  ===========  =======  =======  =====  =============  ===========
class               part um  M2-M3 %  M4+ %  guide M2-M3 %  guide M4+ %  tile um  M2-M3 %  M4+ %  guide M2-M3 %  guide M4+ %
==================  =======  =======  =====  =============  ===========  =======  =======  =====  =============  ===========
clock leaf          17166    91       9      93             7            32484    86       14     87             12
clock trunk         7621     7        93     0              100          14561    6        94     3              97
signal < 20 um      127708   81       19     87             13           197921   76       24     83             17
signal 20-100 um    115943   67       33     71             29           466873   44       56     48             52
signal > 100 um     13005    46       54     48             52           435690   24       76     25             75
scan_en, test_mode  10431    84       16     97             3            24062    71       29     83             17
repeater-driven     95885    70       30     75             25           757458   35       65     37             63
hold-buffer-driven  17596    72       28     80             20           36166    62       38     70             30
==================  =======  =======  =====  =============  ===========  =======  =======  =====  =============  ===========

Leaf clock nets lie 86 to 91% on M2 and M3, in the guides as in the routed
wire, while the clock-tree stage times them as M5. Trunk nets lie 93 to 94% on
M4 and up. The tile's signal nets over 20 um run mostly on M4 and M6 (56 and
76% on M4 and up), the partition's on M3.

Placement estimate
------------------

Partition, kit's wire RC (sum / median / p90 of extracted over estimate):

==================  =====  ==================  ==================  ==================  ==================
class               nets   C                   R                   slew                delay
==================  =====  ==================  ==================  ==================  ==================
clock leaf          1278   0.98 / 0.99 / 1.12  1.60 / 1.63 / 1.91  1.02 / 1.01 / 1.05  1.71 / 1.67 / 2.42
clock trunk         533    0.74 / 0.73 / 0.87  1.04 / 1.02 / 1.14  0.96 / 0.96 / 0.99  1.01 / 0.98 / 1.24
signal < 20 um      45811  1.00 / 0.95 / 1.23  1.57 / 1.66 / 2.09  1.01 / 1.00 / 1.06  1.33 / 1.41 / 1.96
signal 20-100 um    2753   0.96 / 0.98 / 1.13  1.29 / 1.27 / 1.77  1.02 / 1.02 / 1.14  1.40 / 1.33 / 2.13
signal > 100 um     114    0.97 / 0.97 / 1.15  1.02 / 0.89 / 1.62  1.08 / 1.04 / 1.39  1.23 / 1.16 / 1.90
scan_en, test_mode  425    0.90 / 0.90 / 1.06  1.49 / 1.48 / 1.67  1.21 / 1.16 / 1.41  2.04 / 1.98 / 3.35
repeater-driven     7251   0.97 / 0.97 / 1.23  1.39 / 1.58 / 2.03  1.02 / 1.00 / 1.08  1.45 / 1.37 / 2.27
hold-buffer-driven  8294   1.03 / 0.91 / 1.23  1.43 / 1.41 / 1.89  1.01 / 0.99 / 1.06  1.31 / 1.32 / 1.71
==================  =====  ==================  ==================  ==================  ==================

Tile, kit's wire RC:

==================  =====  ==================  ==================  ==================  ==================
class               nets   C                   R                   slew                delay
==================  =====  ==================  ==================  ==================  ==================
clock leaf          1134   1.08 / 1.07 / 1.21  1.54 / 1.58 / 1.84  1.08 / 1.05 / 1.15  1.72 / 1.72 / 2.78
clock trunk         387    1.08 / 0.86 / 1.30  1.14 / 1.02 / 1.19  1.15 / 0.99 / 1.18  1.59 / 1.16 / 1.88
signal < 20 um      78200  1.11 / 1.02 / 1.35  1.62 / 1.74 / 2.21  1.05 / 1.02 / 1.12  1.48 / 1.52 / 2.14
signal 20-100 um    9422   1.24 / 1.22 / 1.55  1.19 / 1.15 / 1.84  1.22 / 1.17 / 1.53  1.44 / 1.38 / 2.48
signal > 100 um     3376   1.38 / 1.41 / 1.75  0.94 / 0.89 / 1.52  1.37 / 1.35 / 1.90  1.35 / 1.32 / 2.37
scan_en, test_mode  578    1.05 / 1.04 / 1.24  1.47 / 1.56 / 1.76  1.15 / 1.11 / 1.28  2.25 / 2.13 / 3.45
repeater-driven     19948  1.31 / 1.15 / 1.52  1.10 / 1.46 / 2.08  1.23 / 1.05 / 1.45  1.40 / 1.39 / 2.38
hold-buffer-driven  15848  1.19 / 0.95 / 1.35  1.52 / 1.57 / 2.08  1.05 / 1.00 / 1.08  2.03 / 1.39 / 3.93
==================  =====  ==================  ==================  ==================  ==================

In the partition the placement estimate's capacitance is within 4% of
extraction in every signal class, and the short-fall is in resistance (1.29 on
nets of 20 to 100 um) and wire delay (1.23 to 1.40). In the tile the estimate
misses capacitance on long nets too (1.24 and 1.38). The routed wire is 11% (20
to 100 um) and 21% (over 100 um) longer than the placement estimate's length in
the tile, against 3% and 2% in the partition, and the extracted capacitance per
routed micron is 0.194 to 0.198 fF in the tile against 0.161 to 0.164 fF in the
partition, because the spine's channel is crowded. The slew at the loads of
tile nets over 100 um is 45 ps worse than the estimate at the median and 145
ps worse at the 99th percentile.

Global route estimate
---------------------

Partition, kit's layer RC:

==================  =====  ==================  ==================  ==================  ==================
class               nets   C                   R                   slew                delay
==================  =====  ==================  ==================  ==================  ==================
clock leaf          1278   0.82 / 0.81 / 0.94  0.80 / 0.80 / 0.87  0.95 / 0.96 / 0.99  0.83 / 0.82 / 1.13
clock trunk         533    0.64 / 0.60 / 0.71  0.81 / 0.79 / 0.91  0.90 / 0.91 / 0.96  0.80 / 0.78 / 0.95
signal < 20 um      45811  0.77 / 0.64 / 1.00  0.76 / 0.71 / 0.95  0.95 / 0.95 / 1.00  1.00 / 0.98 / 1.26
signal 20-100 um    2753   0.92 / 0.93 / 1.08  0.94 / 0.94 / 1.03  0.97 / 0.98 / 1.08  1.09 / 1.07 / 1.31
signal > 100 um     114    0.96 / 0.96 / 1.16  0.95 / 0.95 / 1.01  1.06 / 1.04 / 1.31  1.18 / 1.13 / 1.51
scan_en, test_mode  425    0.52 / 0.51 / 0.68  0.58 / 0.57 / 0.69  0.93 / 0.92 / 1.03  0.97 / 0.94 / 1.25
repeater-driven     7251   0.89 / 0.76 / 1.04  0.89 / 0.79 / 0.98  0.96 / 0.95 / 1.02  1.09 / 1.02 / 1.28
hold-buffer-driven  8294   0.80 / 0.62 / 1.06  0.72 / 0.65 / 0.94  0.95 / 0.94 / 1.02  1.13 / 1.11 / 1.39
==================  =====  ==================  ==================  ==================  ==================

Tile, kit's layer RC:

==================  =====  ==================  ==================  ==================  ==================
class               nets   C                   R                   slew                delay
==================  =====  ==================  ==================  ==================  ==================
clock leaf          1134   0.93 / 0.92 / 1.05  0.82 / 0.81 / 0.89  0.97 / 0.97 / 1.01  0.93 / 0.92 / 1.18
clock trunk         387    0.87 / 0.75 / 1.06  0.87 / 0.83 / 0.95  0.93 / 0.92 / 1.01  0.94 / 0.90 / 1.08
signal < 20 um      78194  0.84 / 0.64 / 1.07  0.75 / 0.66 / 0.95  0.98 / 0.97 / 1.04  1.08 / 1.06 / 1.36
signal 20-100 um    9422   1.08 / 1.10 / 1.22  0.95 / 0.95 / 1.09  1.07 / 1.08 / 1.20  1.15 / 1.18 / 1.45
signal > 100 um     3376   1.11 / 1.14 / 1.27  0.96 / 0.97 / 1.07  1.14 / 1.16 / 1.33  1.17 / 1.21 / 1.50
scan_en, test_mode  578    0.71 / 0.66 / 1.12  0.67 / 0.66 / 1.00  0.97 / 0.97 / 1.09  1.14 / 1.11 / 1.40
repeater-driven     19948  1.09 / 0.96 / 1.20  0.93 / 0.86 / 1.04  1.08 / 1.00 / 1.20  1.17 / 1.16 / 1.43
hold-buffer-driven  15842  0.84 / 0.59 / 1.07  0.70 / 0.62 / 0.92  0.96 / 0.95 / 1.02  1.08 / 1.09 / 1.43
==================  =====  ==================  ==================  ==================  ==================

Slew and wire delay, extracted minus global-route estimate (ps):

=====  ============  ==================  ===========  =====  =====  =====  ============  ====  ====  =====
level  estimate      class               slew median  p90    p99    max    delay median  p90   p99   max
=====  ============  ==================  ===========  =====  =====  =====  ============  ====  ====  =====
part   global route  clock leaf          -0.8         -0.2   0.2    1.3    -0.2          0.1   0.6   1.5
part   global route  clock trunk         -1.9         -0.9   -0.2   2.5    -0.2          -0.0  0.3   1.4
part   global route  signal < 20 um      -1.2         0.1    2.7    13.4   -0.0          0.0   0.4   3.5
part   global route  signal 20-100 um    -2.2         7.4    21.3   70.0   0.4           2.9   9.1   31.4
part   global route  signal > 100 um     5.4          43.3   65.1   80.9   3.9           17.5  25.8  30.7
part   global route  scan_en, test_mode  -4.2         1.5    12.1   23.6   -0.5          2.4   7.2   12.2
part   global route  repeater-driven     -1.6         0.9    16.2   80.9   -0.0          0.6   8.8   31.4
part   global route  hold-buffer-driven  -0.8         0.3    2.6    5.9    -0.0          0.0   0.2   0.8
tile   global route  clock leaf          -0.9         0.3    2.7    11.3   -0.2          0.4   1.7   4.1
tile   global route  clock trunk         -2.2         0.1    4.7    38.4   -0.1          0.1   2.0   12.8
tile   global route  signal < 20 um      -0.7         1.1    5.8    18.0   -0.0          0.1   0.5   2.5
tile   global route  signal 20-100 um    6.2          21.7   42.7   78.2   1.0           5.3   12.4  30.1
tile   global route  signal > 100 um     23.5         48.4   67.0   91.0   7.1           15.7  22.8  33.9
tile   global route  scan_en, test_mode  -1.7         6.7    23.9   115.2  0.7           9.1   17.7  31.0
tile   global route  repeater-driven     -0.1         24.2   53.2   91.0   0.0           7.4   17.6  33.9
tile   global route  hold-buffer-driven  -0.7         0.3    5.1    59.1   -0.0          0.0   0.4   19.8
=====  ============  ==================  ===========  =====  =====  =====  ============  ====  ====  =====

The global-route estimate follows the routed length (guides within 4% of the
routed length in every signal class), but it gives each pin about 0.054 fF of
wire where extraction gives 0.011 fF (partition) and 0.027 fF (tile), by
least-squares fits of the total capacitance on guide length by layer plus a
term a pin. Short nets' extracted capacitance is therefore 0.77 (partition)
and 0.84 (tile) of the estimate, and that of the ``scan_en`` trees, with many
pins, 0.52 and 0.71. On nets over 20 um the capacitance and resistance are
within 8% in the partition, while in the tile the estimate reads capacitance
8 to 11% low. Wire delay on nets over 100 um reads 17 to 18% low at both
levels, and slew 6% (partition) and 14% (tile) low, with 65 and 67 ps more
slew after extraction at the 99th percentile.

Clock arrival
-------------

Clock arrival at SS, extracted minus estimate (ps), with the kit's wire RC and
with the trial values below:

===========  ===========  ============  =====  =============  ==============  ======  =====  =====  =====  =====
level        sinks        estimate      pins   mean estimate  mean extracted  median  p10    p90    min    max
===========  ===========  ============  =====  =============  ==============  ======  =====  =====  =====  =====
part         registers    placement     10110  330.9          298.8           -32.2   -35.3  -28.7  -40.1  -19.6
part         registers    global route  10110  341.0          298.8           -42.2   -45.5  -39.0  -50.5  -36.1
part         SRAM macros  placement     3      355.9          319.4           -37.5   -38.9  -33.2  -38.9  -33.2
part         SRAM macros  global route  3      366.8          319.4           -48.1   -49.1  -45.1  -49.1  -45.1
part, trial  registers    placement     10110  330.9          298.8           -32.2   -35.3  -28.7  -40.2  -19.6
part, trial  registers    global route  10110  342.0          298.8           -43.3   -46.4  -39.9  -51.5  -37.3
part, trial  SRAM macros  placement     3      356.2          319.4           -37.8   -39.2  -33.5  -39.2  -33.5
part, trial  SRAM macros  global route  3      368.1          319.4           -49.4   -50.3  -46.4  -50.3  -46.4
tile         registers    placement     14798  443.1          504.8           60.5    39.5   88.0   14.9   124.1
tile         registers    global route  14798  515.2          504.8           -16.0   -29.7  13.1   -42.3  21.0
tile         SRAM macros  placement     5      454.9          491.6           32.3    29.3   51.2   29.3   51.2
tile         SRAM macros  global route  5      503.2          491.6           -6.5    -37.1  -2.7   -37.1  -2.7
tile         partitions   placement     4      198.4          325.0           133.6   106.3  143.9  106.3  143.9
tile         partitions   global route  4      328.9          325.0           8.0     -20.1  9.1    -20.1  9.1
tile, trial  registers    placement     14798  475.4          504.8           26.7    11.3   54.1   -6.8   88.1
tile, trial  registers    global route  14798  546.9          504.8           -47.6   -59.4  -27.4  -68.8  -22.5
tile, trial  SRAM macros  placement     5      483.0          491.6           5.0     -0.3   24.5   -0.3   24.5
tile, trial  SRAM macros  global route  5      532.8          491.6           -38.9   -59.1  -32.3  -59.1  -32.3
tile, trial  partitions   placement     4      225.3          325.0           106.6   79.1   116.9  79.1   116.9
tile, trial  partitions   global route  4      353.8          325.0           -18.3   -43.1  -17.7  -43.1  -17.7
===========  ===========  ============  =====  =============  ==============  ======  =====  =====  =====  =====

In the partition the estimates read the whole tree 32 ps (placement) and 42 ps
(global route) slower than extraction, with a spread of 7 ps, so the skew
inside the partition is estimated well. In the tile the placement estimate
reads the spine's registers 61 ps early and the partitions' clock pins 134 ps
early, so the tree stage balanced the partitions 73 ps earlier than routing
delivers them. The cause is the branch net ``clk_core_partitions``: 474 um
routed (71 um of it on M2) against 293 um estimated, with 150.6 ps of wire
delay and 449.7 ps of slew at its loads after extraction against 38.1 and
121.9 ps at placement. The global-route estimate sees the detour (151.0 and
452.0 ps), so no wire RC at placement can show it.

Endpoint slack
--------------

Worst slack of each source (ps):

=====  =======  ============  ========  =======
level  wire RC  source        setup SS  hold FF
=====  =======  ============  ========  =======
part   kit      placement     103.6     8.7
part   kit      global route  101.2     7.9
part            extracted     99.3      2.8
part   trial    placement     104.8     8.4
part   trial    global route  101.5     7.9
tile   kit      placement     7.4       5.8
tile   kit      global route  -4.3      -8.9
tile            extracted     -40.3     11.9
tile   trial    placement     -108.2    -10.6
tile   trial    global route  -53.3     0.3
=====  =======  ============  ========  =======

The tile's extracted -40.3 ps at ``scan_out[15]`` is the flow's own timing, as
at the finish stage of run ``agg_tile_trim_1``. Sign-off times that port with
its own budget and reads -14.4 ps there.

Slack difference, estimate minus extracted (ps), over every endpoint under 150
ps of setup slack or 50 ps of hold slack by the estimate (positive means the
estimate is optimistic):

=====  =======  =====  ============  =========  ======  ====  =====  =====
level  wire RC  check  estimate      endpoints  median  p90   p99    max
=====  =======  =====  ============  =========  ======  ====  =====  =====
part   kit      setup  placement     112        -1.3    4.3   7.8    7.8
part   kit      setup  global route  130        -2.0    2.9   6.4    8.1
part   kit      hold   placement     15654      1.0     3.6   7.8    16.4
part   kit      hold   global route  15297      1.5     4.4   8.9    15.6
part   trial    setup  placement     112        -0.7    5.1   8.7    8.9
part   trial    setup  global route  126        -1.5    3.5   6.5    8.1
part   trial    hold   placement     15645      0.9     3.5   8.0    24.4
part   trial    hold   global route  15319      1.5     4.3   8.6    15.6
tile   kit      setup  placement     1144       44.1    74.6  122.7  134.8
tile   kit      setup  global route  1348       -3.4    48.1  91.2   123.6
tile   kit      hold   placement     19851      1.1     4.1   17.4   32.7
tile   kit      hold   global route  20147      1.7     4.2   21.8   35.1
tile   trial    setup  placement     1538       -22.0   10.8  81.9   118.4
tile   trial    setup  global route  1602       -23.1   18.3  64.1   84.3
tile   trial    hold   placement     19561      1.8     4.6   17.5   34.3
tile   trial    hold   global route  20006      1.9     4.2   24.0   32.7
=====  =======  =====  ============  =========  ======  ====  =====  =====

Among the 200 endpoints worst by extraction the global-route estimate is
optimistic by up to 8.1 ps (setup) and 11.2 ps (hold) in the partition, and by
up to 138.7 ps (setup) and 38.3 ps (hold) in the tile. The tile's largest hold
differences are at the partitions' inputs (``u_part2``, ``u_part3``, up to 35.1
ps) and the largest setup differences at the partial-row switch's inputs from
the partitions (123.6 ps), both behind the partition branch's late clock.
Without those endpoints the tile's hold difference is 8.8 ps at the 99th
percentile (33.4 ps at most) and its setup difference 85.7 ps (99.2 ps), the
latter from long spine nets.

Trial of fitted values
----------------------

From the tables above we fitted unit RC values per level and timed both levels
again with them (``WIRE_RC``):

* placement, signal: the extracted sums over the placement estimate's length on
  nets over 20 um, with the estimate's fixed pin resistance taken out,
* placement, clock: the tile's trunk nets (the partition keeps ``-layer M5``),
* global route: least-squares fits of extracted capacitance on guide length by
  layer (tile) and of resistance on M4 to M6 (both levels). M2 and M3
  resistance, M7 and the partition's capacitance keep the kit's values.

.. code-block:: tcl

   # partition
   set_wire_rc -signal -resistance 0.0419 -capacitance 0.1664
   set_layer_rc -layer M4 -resistance 0.0230 -capacitance 1.89434E-01
   set_layer_rc -layer M5 -resistance 0.0195 -capacitance 1.71593E-01
   set_layer_rc -layer M6 -resistance 0.0143 -capacitance 1.76146E-01

   # tile
   set_wire_rc -signal -resistance 0.0349 -capacitance 0.2267
   set_wire_rc -clock -resistance 0.0233 -capacitance 0.1860
   set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 0.1861
   set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 0.1939
   set_layer_rc -layer M4 -resistance 0.0213 -capacitance 0.1942
   set_layer_rc -layer M5 -resistance 0.0215 -capacitance 0.1776
   set_layer_rc -layer M6 -resistance 0.0134 -capacitance 0.2179

Ratio of sums, extracted over estimate, kit / trial:

=====  ============  ================  ===========  ===========  ===========  ===========
level  estimate      class             C            R            slew         delay
=====  ============  ================  ===========  ===========  ===========  ===========
part   placement     clock leaf        0.98 / 1.02  1.60 / 1.31  1.02 / 1.02  1.71 / 1.41
part   placement     clock trunk       0.74 / 0.74  1.04 / 1.04  0.96 / 0.96  1.01 / 1.01
part   placement     signal < 20 um    1.00 / 1.04  1.57 / 1.30  1.01 / 1.02  1.33 / 1.15
part   placement     signal 20-100 um  0.96 / 1.00  1.29 / 1.02  1.02 / 1.02  1.40 / 1.12
part   placement     signal > 100 um   0.97 / 1.01  1.02 / 0.80  1.08 / 1.00  1.23 / 1.00
part   global route  clock leaf        0.82 / 0.82  0.80 / 0.80  0.95 / 0.95  0.83 / 0.83
part   global route  clock trunk       0.64 / 0.64  0.81 / 0.79  0.90 / 0.90  0.80 / 0.78
part   global route  signal < 20 um    0.77 / 0.77  0.76 / 0.76  0.95 / 0.95  1.00 / 1.00
part   global route  signal 20-100 um  0.92 / 0.92  0.94 / 0.93  0.97 / 0.97  1.09 / 1.07
part   global route  signal > 100 um   0.96 / 0.96  0.95 / 0.94  1.06 / 1.05  1.18 / 1.16
tile   placement     clock leaf        1.08 / 0.83  1.54 / 1.45  1.08 / 0.99  1.72 / 1.41
tile   placement     clock trunk       1.08 / 1.00  1.14 / 1.00  1.15 / 1.08  1.59 / 1.32
tile   placement     signal < 20 um    1.11 / 0.85  1.62 / 1.53  1.05 / 0.99  1.48 / 1.22
tile   placement     signal 20-100 um  1.24 / 0.95  1.19 / 1.11  1.22 / 1.01  1.44 / 1.11
tile   placement     signal > 100 um   1.38 / 1.06  0.94 / 0.87  1.37 / 1.05  1.35 / 0.99
tile   global route  clock leaf        0.93 / 0.85  0.82 / 0.82  0.97 / 0.94  0.93 / 0.88
tile   global route  clock trunk       0.87 / 0.83  0.87 / 0.84  0.93 / 0.89  0.94 / 0.85
tile   global route  signal < 20 um    0.84 / 0.78  0.75 / 0.75  0.98 / 0.96  1.08 / 1.03
tile   global route  signal 20-100 um  1.08 / 0.99  0.95 / 0.93  1.07 / 1.01  1.15 / 1.07
tile   global route  signal > 100 um   1.11 / 0.99  0.96 / 0.92  1.14 / 1.02  1.17 / 1.02
=====  ============  ================  ===========  ===========  ===========  ===========

The trial brings the placement estimate of signal nets over 20 um within 6% of
extraction in capacitance and slew at both levels, and the tile's global-route
estimate within 1% in capacitance, 2% in slew and 7% in wire delay. The
partition's global-route figures moved by 2% at most. An earlier trial on the
partition with fitted capacitance per layer (M2 0.1827, M3 0.1598, M4 0.1740,
M5 0.1501, M6 0.1615) moved them by 5% at most and the wire delay of nets over
100 um from 1.18 to 1.22, so the partition's remaining global-route error lies
in the estimator rather than in the layer values. Short nets stay off at both
stages, through the estimators' fixed pin terms.

The tile's clock gains little. The registers' placement error falls from 61
to 27 ps, but the partitions stay 107 ps late, and the global-route estimate
now reads the registers 48 ps later than extraction, against 16 ps with the
kit's values, because the leaf nets share M3 with the signals. The placement
estimate with the trial values is pessimistic where the kit's was optimistic
(tile setup -108.2 against -40.3 ps extracted), because the short nets'
capacitance rises with the long nets'.

Recommendation
--------------

The margins are the amounts by which extraction was worse than the
global-route estimate, with the kit's wire RC unless marked.

=================================  ===================  ==================  ================================================
setting                            now                  partition           tile
=================================  ===================  ==================  ================================================
``set_wire_rc -signal``, R / C     0.0323 / 0.173       0.0419 / 0.166      0.0349 / 0.227
``set_wire_rc -clock``, R / C      M5, 0.0193 / 0.172   keep M5             0.0233 / 0.186, with the partition branch timed
                                                                            on its global route
``set_layer_rc``, global route     kit                  kit                 C: M2 0.186, M3 0.194, M4 0.194, M5 0.178,
                                                                            M6 0.218; R: M4 0.0213, M5 0.0215, M6 0.0134
``repair_design -slew_margin``     25%                  24% (p99), 39%      30% (p99), 42% (max); trial RC 21%, 33%
                                                        (max)
``repair_design -cap_margin``      20%                  20% (p99), 28%      27% (p99), 34% (max); trial RC 17%, 26%
                                                        (max)
``HOLD_SLACK_MARGIN``              10 ps                9 ps (p99), 16 ps   22 ps (p99), 35 ps (max); 9 ps (p99) without
                                                        (max)               the partitions' inputs
``SETUP_SLACK_MARGIN``             15 ps                6 ps (p99), 8 ps    91 ps (p99), 124 ps (max); trial RC 64, 84 ps
                                                        (max)
=================================  ===================  ==================  ================================================

Units are kohm/um and fF/um.

* The slew margin is the one that keeps a net at the 99th percentile (or the
  worst net) of extracted over estimated slew, among nets over 100 ps of
  global-route slew, under the 320 ps limit. Those ratios are 1.32 and 1.63 in
  the partition, and 1.43 and 1.71 in the tile (1.26 and 1.49 with the trial
  values). The cap margin is taken the same way from the wire capacitance of
  nets over 10 fF (1.25 and 1.38, 1.37 and 1.52, trial 1.21 and 1.35).
* The hold and setup margins are the 99th percentile and the largest difference
  over the endpoints near failing. The partition's present margins (10 and
  15 ps) cover its 99th percentile. The tile's hold margin is set by the
  partition branch, and its setup margin by the long spine nets as well. A
  margin of 91 ps is no practical setting, so the tile's setup gap should be
  closed through the wire model (the trial takes the 99th percentile to 64 ps)
  and the branch's estimate rather than by margin.
* The values differ by level because the two layouts differ in wire density
  and detour. Each rests on one database and should be measured again on the
  next routed database before it replaces a setting.

Not measured
------------

* The trial values were not run through the flow. No clock tree, global route
  or repair was made with them, so their effect on repair and on the routed
  result is not known.
* Only func was timed, at SS for setup and FF for hold. Shift, bist and the
  typical corner were not. The per-net arrivals and slews are the worse of SS
  and FF, which is SS.
* The tile was timed with the partitions' Liberty views, so no wire inside a
  partition enters the tile's figures.
* The extraction is the flow's own (OpenRCX with the kit's rules). Sign-off's
  own extraction and timing were not compared net by net.
* The resistance sums include each estimator's fixed pin resistance and the
  extraction's via resistance, so they compare totals, not the resistance on
  the path to a load.
* Coupling capacitance is counted as grounded, as the timer counts it.
