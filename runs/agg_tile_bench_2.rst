Tile bench for a partial that waits at the partial switch (run agg_tile_bench_2)
================================================================================

A one-line fault in the spine's partial switch passed every bench run:
``rtl/agg_partial_switch.sv``, line 83, ``if (first_beat)`` inverted to
``if (!(first_beat))`` (``tests/cases/partial_switch_first_beat_bad.patch``).
The switch then loads a held partial's home, home slot, chunk and source slot
in every cycle except that of the partial's first beat. This record says why
the bench could not see it, what was added, and what was run.

What the fault changes
----------------------

The switch holds a partial from the cycle after its beat 0 and forwards it as
soon as its home is free. A partition's ``part_out`` fields are registered
from its present job in every cycle (``agg_row_close.sv``, output registers),
and they stay those of the sending job from the job's start until the row
close goes back to idle, a few cycles after beat 3. With the fault, the
switch takes the fields of the cycle before beat 0 (the same job) and then of
each later cycle, so the held fields stay right as long as the partial leaves
within about two cycles of its beat 3. In the idle state the row close loads
``job_slot`` from its merge search in every cycle, so after that the port
shows other slots' fields.

In every run of the bench before this change, a held partial waited for its
home in one cycle at most (a probe of the switch on the RTL printed one
waiting cycle in the whole ``split`` run): the chunks of a split row close
tens of cycles apart, since their edges arrive one chunk after another. So
the fault changed nothing that the bench could see.

Test added
----------

Run ``split`` now has two more jobs (``tests/cases/gen_cases.py``,
``case_split``, and ``tb/agg_tile_tb.sv``, ``test_split``), in sum and max
mode: a row of four 64-edge chunks whose last edges all read node 901, whose
line is answered 3,000 cycles late, and a five-edge row. The four chunks go
to the four partitions and all wait for that one line, so they close within
a few cycles of each other and three partials reach the home's side of the
switch together. The bench checks that the line was fetched and that each
job took at least 3,000 cycles. On the RTL the probe then showed partials
waiting up to 6 cycles, with the source's port already showing another
slot's fields in the last of them.

Results
-------

The bench built with Verilator 5.046 as sign-off builds it
(``--binary --timing``), on a copy of ``rtl/`` with and without the patch,
``+test=split +period_ns=1.176``:

.. code-block:: text

   RTL:           job 4 (mode 0, 2 rows, 261 edges, keep 0): 6578 cycles, 200 line fetches
                  job 5 (mode 1, 2 rows, 261 edges, keep 0): 6481 cycles, 200 line fetches
                  test split finished at core cycle 70104
                  BENCH PASS
   planted fault: MISMATCH: job 4: no done interrupt within 41740 cycles (core cycle 98681)
                  MISMATCH: job 4 row 0 feature 0: expected 47b15708, got bad00000 (core cycle 98681)
                  ...
                  MISMATCH: job 4: 16 result words wrong (core cycle 98681)
                  ...
                  test split: 37 errors
                  BENCH FAIL

Job 4's done interrupt never comes, and the bench reads the row unwritten.

Before the change the same fault passed ``split`` (and every other run). The
run ``split`` now ends at 82 us of simulated time against 67 us before; its
wall time on this machine beside layout runs was 4.8 s before and 5.6 to
8.3 s after, which the load moves.

``signoff run signoff/agg_tile.toml --only lock,design,bench,coverage,mutants
-j 4`` on commit 5ef1285, whose check of each job's length was 600 cycles in
place of 3,000 (16 min 8 s, beside a layout run on 8 threads):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 183 s
           note: the runs took 56 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 965 s

and lock, design and coverage passed. The survivors that it names are the
four of the README's list, in unchanged modules. The bench's total of 56 s is
over sign-off's 40 s guide; the total before this change was not measured in
the same conditions.

What was not run: gate-level simulation of the new jobs on the final
netlists (sign-off's ``gatesim``, in a whole run), and the mutant check with
another seed.
