Partition bench for the credit and mean mutants
===============================================

After the throughput change two mutants of the partition's draw survived the
tile's bench (run ``agg_tile_throughput``): ``u_recip.done`` stuck at 1
(``agg_fp32_recip.sv``, line 36, mutant 30) and the inverted update of
``result_credit`` (``agg_row_close.sv``, line 554, mutant 109). Neither
module had changed. We worked out what each one changes at the partition's
ports, found that the tile's bench cannot see either, and added a testbench
of the partition itself that catches both.

What the mutants change
-----------------------

With ``done`` stuck at 1 the row close takes the reciprocal as ready from the
first cycle of every job. A merge of a mean split row reads its operands in
29 cycles, and the divider writes its result in cycle 30, so the mutant's
first multiply (issued in cycle 31) already reads the new reciprocal. Every
result stays exact and the row only leaves 2 cycles sooner. A single-chunk
mean row decides on streaming at its 32nd add, long after the divider is
done. The tile's bench checks values, and it cannot judge the cycle of one
row, which the merge search alone moves by up to 15 cycles.

With the credit update inverted, the credit toggles while the row close is
idle, so a finished row waits at most one cycle and never for the
write-back. A monitor bound outside the bench counted the cycles in which a
finished row waited for its credit on the RTL: none, in all ten tile runs.
The write-back's arbiter serves a partition at least every fifth cycle, 45
cycles for a row, and a partition finishes rows no closer than about 32
cycles apart. By our estimate a row sent early overflows the write-back's
8-word FIFO only if it leaves about 14 cycles early. We built congested
cases (groups of rows released at once by one late line, merges right behind
single rows, empty rows competing for the write-back) and reached 24 cycles
of waiting over 4 rows at best. The mutant passed all of them, its early
rows fitting in the FIFO. With the row close's own overlap assertion left
in, the same mutant applied by hand fails nine of the ten tile runs at
``agg_row_close.sv:711``, but the mutants check removes assertions.

Partition testbench
-------------------

``tb/agg_part_tb.sv`` drives the partition's ports as the port table of the
specification gives them: chunk descriptors, lane words at the crossbar's
rate of one word a lane in four cycles, chunk partials on ``part_in``, and
the two credits. Each chunk has one edge of weight 1.0 with small integer
features and a close marker on each other bank, so every expected feature
is exact. ``signoff/agg_part.toml`` runs it as an extra bench, which counts
for coverage and mutants.

* ``+test=credits``: three rows finish while the bench holds the first
  row's result credit for 300 cycles. Each row must start only while the
  partition holds a credit, and within 20 cycles of the credit's return,
  and its 16 features, row number and slot release are checked. Two chunk
  partials then go out with the partial credit held in the same way.
* ``+test=mean``: one split row of degree 128 homed in the partition, in sum
  and then in mean mode, each after a reset so that both see the same
  cycles. Chunk 0 comes through the lanes and chunk 1 as a partial on
  ``part_in``. The results are checked, and mean must add exactly 24 cycles
  between the last partial beat and the first result beat (41 and 65 on the
  RTL). The 24 cycles are the row close's schedule as built, not a rule of
  the specification. The check pins them so that a change shows.

Both runs take under 0.1 s. Both pass at ``LANES`` 2 and 3, set in a copy of
the package, with the same 24 cycles.

Results
-------

Planted faults, each applied with ``patch -p1`` to a copy of ``rtl/`` and
run with the partition testbench (Verilator 5.046):

.. code-block:: text

   tests/cases/recip_done_bad.patch, +test=mean
   split row result 41 cycles after its last partial in sum, 63 in mean
   MISMATCH: mean scaling took 22 cycles, expected 24 (cycle 831)
   BENCH FAIL

   tests/cases/result_credit_bad.patch, +test=credits
   MISMATCH: row 101 started without the result credit (cycle 218)
   MISMATCH: the second row started before its credit was returned (cycle 226)
   MISMATCH: row 102 started without the result credit (cycle 281)
   %Error: agg_row_close.sv:711: Assertion failed in agg_part_tb.dut.u_close: 'assert' failed.

On the RTL both runs pass, and also from random start states
(``+verilator+rand+reset+1`` and ``2``, three seeds each).

``signoff run signoff/agg_part.toml --only design,bench,coverage,mutants
--out build/so_part -j 2``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 572 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: survivor 1 (all): rtl/agg_clock_gate.sv:9: g_lane[0].u_lane.g_context[0].g_feature[0].u_gate.clk inverted at pin CLK of u_close.g_early[8].u_early_gate.u_cell
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
           note: survivor 108 (control): rtl/agg_lane.sv:350: '!rst_n' stuck at 0 in 'write | !rst_n', in the logic of g_lane[1].u_lane.g_context[0].g_feature[15].u_gate.en

================================  ============================  ========================
Check                             before (agg_tile_throughput)  with the partition bench
================================  ============================  ========================
mutants, all                      28 of 30                      29 of 30
mutants, control                  17 of 20                      19 of 20
mutants by the tile bench alone   28 of 30, 17 of 20            28 of 30, 17 of 20
lines, branches                   99.77%, 99.40%                99.77%, 99.70%
================================  ============================  ========================

The mutants check names ``agg_part_tb.test=mean`` as the run that caught
mutant 30 and ``agg_part_tb.test=credits`` for mutant 109. The credits run
also catches mutant 94, which had survived since the frozen RTL and which
the check describes as the value after ``if (!rst_n)`` stuck at 1 in the
logic of the ``res_credit`` port register. The two survivors left are the
frozen run's: a clock gate's clock pin and a lane's clock enable in reset.
The one branch left uncovered is the multiplier's overflow in
``agg_fp32_mul.sv``. The branch that the partition bench added is the row
close waiting for the partial credit.

Findings
--------

* The merge search does not hold on a hit, as its comment says it does.
  ``scan <= scan + 4'(~scan_hit)`` widens ``scan_hit`` before inverting it,
  so the pointer steps down by one each cycle and by two on a hit. Verilator
  and Yosys (read_slang) read it alike. A merge is taken only when the
  pointer is on its entry in an idle cycle, so it waits behind every ready
  combine. The results stay exact, because the chunk compare keeps the
  order, but a split row can finish later than it needs to. ``4'(!scan_hit)``
  would give the intended step.
* The reciprocal's ready flag comes 2 cycles after the divider has written
  its result, and the scaling of every mean split row waits for it.
* At a release only the tile's bench counts, so these two mutants would
  survive there again. The figures stay above the bars (26 of 30 and 14 of
  20).
* The partition bench drives one edge per chunk, weight 1.0 and integer
  features. It checks the credit rules and the mean schedule, not the
  arithmetic, which the tile's bench covers.

Not run: gate-level simulation, and the tile's bench, which shares no file
with this change.
