Flat timing: the slow partition input and the port budgets
===========================================================

Flat timing of the final tile of run ``agg_tile_route_3`` with the signed-off
partition of run ``agg_part_route_5`` (``final.v`` and ``final.spef`` of both
levels, read only) had read setup 136 ps worse than sign-off. Its worst path,
``u_row_sched/zero_row[2]`` into ``u_part0/row_index_q[2]``, shows 861 ps on the
port buffer at the partition's input, where sign-off, which times the tile with
the partition's slow view, gives the same endpoint +11.1 ps. We looked at the
stitch of the two levels' parasitics, the partition's view and the net itself.

The stage, three ways
---------------------

Three sta sessions at SS in ``func``, run by hand with ``report_net``,
``report_dcalc`` and ``report_checks`` on the stage: the flat session as
``scripts/flat_timing`` builds it, the tile alone with the partition's slow view
(as sign-off reads it), and the partition alone with its own SDC.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flat
     - Tile alone
     - Partition alone
   * - Wire capacitance of the net
     - 102.4 fF
     - 101.2 fF
     - 0.39 fF
   * - Driver's pi model (``place13637``, BUFx5)
     - 18.6 fF, 7.6 ohm, 85.3 fF
     - 18.6 fF, 7.6 ohm, 85.3 fF
     - ``BUFx4_ASAP7_75t_R`` driving cell
   * - Wire delay to the port buffer (or pin)
     - 596.8 ps
     - 596.7 ps
     - 1.9 ps
   * - Transition there
     - 1,789.9 ps
     - 1,789.7 ps
     - 15.6 ps
   * - Port buffer ``hold10597`` (fall)
     - 264.2 ps
     - not modelled (setup arc -80.5 ps)
     - 31.4 ps
   * - Slack at ``row_index_q[2]``
     - -240.3 ps
     - +11.1 ps (at the pin)
     - +174.5 ps

The flat net is the tile's net plus the three partitions' own nets behind
``row_index[2]`` (0.39 fF and 132 ohm each), so the stitch adds what it should.
The tile's SPEF gives the net 230 resistors and 13,994 ohm in all. The
driver sits at ``u_part2`` (426 ohm away), and ``u_part0`` is 12,670 ohm away.
An Elmore sum over the tile's SPEF, with the coupling capacitance grounded,
gives 734 ps to ``u_part0``'s pin, so the 597 ps is a real wire.

The stitch holds for every boundary net. Over all 2,016 input pins of the
four partitions, the flat arrival at the first load inside equals the
tile-alone arrival at the pin within 0.63 ps (median 0.24 ps). The clock pin
of ``u_part0`` is the one exception, at 8.8 ps, for its own net inside. The
order of reading matters, though. With the partitions' SPEFs read before the
tile's, the tile's networks replace the joined ones:

.. code-block:: text

   tile first:       Found 5001 unannotated drivers.  Found 0 partially unannotated drivers.
   partitions first: Found 5001 unannotated drivers.  Found 3100 partially unannotated drivers.

Cause
-----

The figure of flat timing is right and the script is not at fault. The
partition's slow view, written by ``write_timing_model`` in
``flow/abstract.tcl``, gives each input a single setup and a single hold value,
taken with an ideal transition at the pin, and no ``max_transition``. The tile
therefore never learns that a slow pin slows the port buffer behind it. Its
flow did not repair the transition, and sign-off's electrical check of the tile
sees no limit at a partition pin. The 1.8 ns transition lies far beyond the
buffer's tables, which end at 320 ps, so the 264 ps is an extrapolation.

The miss is wide. In the flat session and in the tile-alone session alike,
775 of the 2,016 partition input pins see more than 320 ps, up to 2.76 ns
(``u_part3/test_mode``) and 1.82 ns (``u_part0/row_index[2]``). The tile's
electrical item in sign-off, which counts 129 pins over 320 ps, does not
include them.

Two fixes are open, neither made here. The view could carry a 320 ps
``max_transition`` on every input pin (a change to ``flow/abstract.tcl``, and
so to the signed-off partition's views), or the tile's SDC could set that
limit on the partition pins. Either lets the tile's repair buffer these nets
and lets sign-off see them. The next tile layout needs one of them. Note that
``write_timing_model`` does not carry a ``set_max_transition`` on the ports into
the view. A partition-alone session with the budget fragment below wrote a view
without any ``max_transition``, so the first fix means adding the attribute to
the written Liberty.

Changes to the script
---------------------

* A driven net without parasitics now fails the run. The limit of 32 such
  nets is gone.
* The session already read the tile's SPEF first. A comment now says why the
  order matters.
* A budget report (``-budgets 1``, the default) splits the worst path through
  each port group of each instance at the partition pin. It writes
  ``MODE/CORNER/budgets.txt`` and a summary line per session. The groups and
  shares come from ``scripts/part_budget -list``.

Flat timing after the change
----------------------------

``scripts/flat_timing -threads 3 -jobs 1`` on the same databases
(``build/flat_1``, 1,228 s):

.. code-block:: text

   mode   corner  setup WNS    setup TNS  count   hold WNS     hold TNS  count    no RC
   func   SS         -240.3      -5306.1    186        9.9          0.0      0        0
   func   FF          136.3          0.0      0      -12.7       -269.8    119        0
   shift  SS          143.7          0.0      0     -616.1    -140473.5    338        0
   shift  FF          325.6          0.0      0     -388.3     -78556.7    341        0
   bist   SS         -240.3      -5306.1    186        9.9          0.0      0        0
   bist   FF          136.3          0.0      0      -12.7       -269.8    119        0
   FLAT TIMING FAIL

After a last rename in the script, a run of ``func`` at SS alone
(``build/flat_check``, 203 s) gave the same line and the same budget report.
The figures are those of run ``agg_tile_route_3``, since no figure was wrong.
Setup at SS in ``func`` and ``bist`` is the tile's slow pins above, so it stays
at -240.3 ps until the tile is laid out again. Hold at FF in ``func`` and
``bist`` (-12.7 ps, the write-back SRAM's address) is left to the next layout.
The shift hold (-616.1 ps) belongs to the tile's clock tree.

Partition budgets
-----------------

``scripts/part_budget`` reads the port list in ``rtl/agg_part.sv`` and writes
``constraints/agg_part_budget.sdc``. It has 16 groups, one per direction of each
port block. ``constraints/agg_part.sdc``, with which the partition was signed
off, sets the same budget on every data port at once. We sourced the fragment
in place of that file's driver, load and port-delay lines in a partition-alone
session in ``func`` and compared the two with ``write_sdc``. Every delay, driver
and load is the same. The fragment adds 502 ``set_max_transition 320`` lines on
the inputs, and setup and hold slack are unchanged (0 TNS, hold +18.1 ps at SS).
In the flow's own mode ``agg_part.sdc`` times ``scan_en`` from the clock edge,
and the fragment does not. The signed-off SDC was not changed. Whether the
fragment should replace its port section is left to a later decision.

Two lines of the same run's budget report (``func/SS/budgets.txt``):

.. code-block:: text

   group               dir    instance reference    setup  outside   inside     hold  outside   inside    slew budget
   chunk descriptor    input  u_part0     545.8   -240.3   -166.8    -73.5    381.8    236.1    145.7  1822.1 missed
   line fill           input  u_part3     525.5   -224.0   -157.9    -66.2    235.9    123.2    112.6  1783.4 missed

Taking setup at SS and hold at FF in ``func``, 26 of the 60 group instances
that carry a clocked path held the budget. 24 saw a pin over 320 ps. Setup took more than the outside share at 9
and more than the inside share at 7, and each of those 7 has a slow pin. Hold
missed on the outside at 12, where the tile's data reaches an input before
the partition's mean clock arrival or a tile register that captures an output
is clocked after it, and never on the inside. Flat setup is negative for ``fill_*`` (``u_part0``, ``u_part1``,
``u_part3``), ``row_*`` (``u_part0``, ``u_part1``) and ``scan_out`` of
``u_part3`` (-3.5 ps, timed at the functional period). The scan inputs carry
no clocked path outside shift. In ``shift`` their paths have slack, but
``scan_en`` arrives up to 2.0 ns after its outside share at ``u_part2`` and
``u_part3``. The tile gives that port a 4 ns input delay of its own, and its
tree into the partitions takes the rest. The table by
group and instance is in the specification.

Bad inputs
----------

``scripts/flat_timing -tile_spef tests/cases/flat_stale.spef -modes func
-corners SS`` (a tile SPEF with no nets), exit 1 in 162 s:

.. code-block:: text

   flat_timing: func SS: 85413 driven nets lack parasitics: _415_/Y, _416_/Y, ...
   FLAT TIMING FAIL

``tests/cases/flat_missing_net.awk`` drops the partition's net behind
``row_index[2]`` from its SPEF. The run on that copy (``-part_spef``, ``func``
at SS) fails on two nets, which the old limit of 32 would have passed, exit 1
in 205 s:

.. code-block:: text

   flat_timing: func SS: 2 driven nets lack parasitics: place13637/Y, place13638/Y
   FLAT TIMING FAIL

Not run or not checked
----------------------

* The hand-off views were not rewritten. The view fix above is proposed only.
* The budget report takes a path's launch clock from its tag only. A path from
  ``clk_core`` into a crossing's bound at the far end would count against the
  budget. The worst pins were not traced to their endpoints.
* The equivalence of the fragment was checked in ``func`` only.
* The budget report has no verdict of its own, and its splits were checked by
  hand for one path only (``u_part0/row_index[2]``).
