Constraints: scan outputs, port reference and the tile's insertion bound
========================================================================

Three changes to the tile's constraints and own checks, judged on the final
layouts of runs ``agg_tile_trim_1`` and ``agg_part_route_7`` (read only). No
layout was made, and neither level's whole sign-off was run.

Causes
------

* The specification bounded the tile's clock insertion at 450 ps at SS, while
  its own clocking derivation puts the partitions' latest registers at
  186 + 288 = 474 ps for any tree on this floorplan. The 450 ps was the
  project's own figure, so ``check_clocks`` failed every tile on it.
* ``constraints/agg_tile.sdc`` and ``signoff/agg_tile.toml`` timed
  ``scan_out*`` in func and bist at 40% of the functional period, against the
  ports' reference. A scan output is driven by the last flop of its chain
  (chain 17 ends on ``u_axi_manager/m_axi_wdata[179]`` in the present layout, so
  ``scan_out[17]`` shows that write-data bit inverted), which outside shift
  holds functional state that nothing reads. In the RTL the pins are tied
  to 0. The 40% share made ``scan_out[15]`` miss by
  -14.4 ps in sign-off's ``slack`` (run ``agg_tile_trim_1``). The scan inputs
  already kept only a bound there.
* ``scripts/flat_timing`` sourced the SDC, whose ``at_mean_arrival`` counted
  every register of the flat view, the partitions' included. Sign-off reads the
  partitions as macros and takes a spine register. The partitions are clocked
  about 100 ps late, so flat timing moved every ``clk_core`` port budget by
  about 76 ps against sign-off.

Changes
-------

* The tile's bound is 540 ps at SS (474 ps with 12% for routing is 531 ps),
  and the specification says that it was restated and why. The partition keeps
  450 ps. ``check_clocks`` takes its bound by level.
* Outside shift the scan outputs keep a bound of 1,176 ps without clock latency
  and no hold relation, as the scan inputs do. In the flow's own mode they keep
  the shift timing for hold repair, without setup at the functional period.
  The sign-off configuration gives the scan pins no budget in func and bist.
  The interface document says that a scan output carries data only in shift.
* The SDC takes its port references through ``port_reference``, which calls
  ``at_mean_arrival`` unless a flat session defines ``spine_reference``.
  ``scripts/flat_timing`` defines it: the register nearest the mean over the
  spine's registers, with clock gates, SRAMs and partitions left out, ranked as
  sign-off ranks them. It fails when the SDC chose its reference another way,
  reports both references, and shows partition outputs whose worst path ends
  at a bare bound as untimed.

Clock check
-----------

``scripts/check_clocks agg_tile`` on the tile of run ``agg_tile_trim_1``, exit 1
in 9 min 26 s. The SRAMs (465.0 ps) now pass, and the tile still fails on its
spread, insertion and balance:

.. code-block:: text

   FAIL SS clk_core register arrival spread        149.9 ps, at most 100 ps
   FAIL SS clk_core register insertion             573.7 ps, at most 540 ps
   ok   SS clk_core SRAM insertion                 5 pins, 458.5 / 461.8 / 465.0 ps, at most 540 ps
   FAIL SS u_part1 registers against the spine     322.8 + 278.2 ps against 476.6 ps, +124.4 ps, at most 60
   FAIL SS u_part1 register insertion              625.5 ps, at most 540 ps
   check_clocks agg_tile: 15 failed

It read 16 failures with the 450 ps bound (run ``agg_tile_trim_1``).

Early sign-off
--------------

Each with its own ``--out`` under ``build/signoff``, sign-off 1.6d, one core:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``--early build/agg_tile/1_synth.v`` (the CI target), scan outputs changed
     - SIGNOFF PARTIAL, exceptions, constrained and sdc pass (3 min 17 s)
   * - ``--early build/agg_tile/7_place.odb``, chains stitched, scan outputs changed
     - SIGNOFF PARTIAL, placement, exceptions, constrained and sdc pass (5 min 35 s)
   * - ``--early build/agg_tile/1_synth.v``, with ``port_reference`` as well
     - SIGNOFF PARTIAL, exceptions, constrained and sdc pass (3 min 16 s)

On the placed tile every one of the 11 exceptions has its reason and matches a
path, no endpoint is unconstrained in any mode, and only the two reset pins are
noted as timed by a maximum delay alone.

Flat timing
-----------

``scripts/flat_timing -threads 3 -jobs 1`` with both levels' ``final.v`` and
``final.spef``, 1,205 s. Before is run ``agg_tile_trim_1``'s record, slack in ps
with the violating endpoints:

=========================  ==================  ==================
Item                       Before              After
=========================  ==================  ==================
setup, func and bist, SS   -89.5 (4)           -7.7 (2)
setup, func and bist, FF   +201.3              +290.0
hold, func and bist, SS    +14.8               +14.8
hold, func and bist, FF    -26.8 (389)         -5.8 (68)
setup, shift, SS           +223.3              +223.3
hold, shift, FF            -5.8 (66)           -5.8 (66)
=========================  ==================  ==================

The setup miss at SS is now sign-off's own, ``m_axi_rvalid`` into the two
read-buffer clock gates (-7.7 ps worst, -14.5 ps in all). The hold misses at FF are the
partition inputs that run ``agg_tile_trim_1`` found with sign-off's register
(``u_part0/cmd_index_q[2]`` the worst). In shift the worst setup path runs from
``rst_core_n`` under its bound and the hold misses are partition inputs, which
no port reference moves. The func sessions were run once more (425 s) after
the untimed rows of the budget report got their reference column, for the
specification's table, and gave the same figures.

The two definitions, in ps:

======  ======  =====================================================  ==============  ===================
Mode    Corner  Spine register nearest the spine's mean                Spine mean      Mean over all
======  ======  =====================================================  ==============  ===================
func    SS      ``u_partial_switch/g_source[1].g_entry[3].entry[73]``  476.6 (14,411)  553.0 (54,851)
func    FF      ``u_gather_queue/state[13]``                           317.6 (14,411)  393.4 (54,851)
shift   SS      ``u_edge_list/macro_wdata[52]``                        480.5 (7,152)   551.5 (23,608)
shift   FF      ``u_partial_switch/part_in_data[141]``                 322.5 (7,152)   393.8 (23,608)
======  ======  =====================================================  ==============  ===================

bist reads as func, and ``clk_fabric`` takes the same register either way. In
func and bist the register is sign-off's at both corners (its ``effective.sdc``
of run ``agg_tile_trim_1``). In shift sign-off took
``u_partial_switch/g_source[2].g_entry[3].entry[21]`` and
``u_gather_queue/fetch_owner[23]``: there the timer gives the registers behind
the clock gates, whose test enable is held at 1, no clock, so flat timing's
mean covers the 7,152 other spine registers. The old definition took a
partition register (``u_part3/g_slot[2].chunk[0]`` at SS,
``u_part3/g_lane[3].u_lane/g_context[1].g_feature[1].value[18]`` at FF).

The partition budgets: the scan outputs are untimed in func and bist, and the
rest held as before (57 of 60 timed group instances at SS and 37 of 60 at FF,
against 58 and 39 of 64).

Bad input: ``sed -f tests/cases/flat_reference_bad.sed`` gives the SDC with
``at_mean_arrival`` in place of ``port_reference``. ``scripts/flat_timing -sdc
... -modes func -corners FF -budgets 0`` then exits 1 in 202 s:

.. code-block:: text

   flat_timing: func FF: the port budgets of clk_core count from u_part3/g_lane[3].u_lane/g_context[1].g_feature[1].value[18]$_DFF_P_/CLK, chosen by at_mean_arrival over every register
   flat_timing: func FF: the SDC took no port reference from spine_reference
   flat_timing: func FF: hold slack -26.8 ps at 389 endpoints
   FLAT TIMING FAIL

Not run
-------

* Neither level's whole sign-off, so sign-off's ``slack`` has not read the scan
  outputs' new bound on the routed tile. The rows of the pending list still
  name the old figures (``scan_out[15]`` in ``agg_tile:slack``, and flat
  timing's -89.5 and -26.8 ps).
* The flow. The tile's stages from placement on carry the SDC's checksum, so
  the next ``make`` of the tile reruns them, and ``make handoff`` rewrites the
  tile's SDC views. The flow's own mode now leaves scan-output setup alone.
* The rest of ``make ci`` (lock, design, bench, coverage, the partition's
  flow), which reads no tile constraints.
* Flat timing in shift leaves the registers behind the clock gates untimed, as
  run ``agg_tile_scan_1`` found for the placed tile. That stands.
