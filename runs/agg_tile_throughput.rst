Sustained throughput of the hit-only workload
=============================================

The bench run ``workload`` measures 13.37 multiply-accumulates a cycle on the
frozen RTL (67799ee) against the goal of 14: 20,564 edges, so 329,024 products,
in 24,612 cycles of the keep-cache run, from the start write to the done
interrupt. An earlier rework of the edge list took the figure from 13.12 to
13.38. This record accounts for the 2.63 products a cycle that are lost, and
gives the change that follows from it.

Where the cycles go
-------------------

We added a lane probe (``tb/agg_lane_probe.sv``) that is bound into the bench
only when it is compiled with ``+define+LANE_PROBE``. The signed-off bench
does not read inside the design, so the probe is built beside it:

.. code-block:: text

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MODDUP \
     --x-initial unique --x-assign unique --top-module agg_tile_tb -o bench \
     --Mdir build/probe/obj +define+LANE_PROBE \
     $(python3 -c "import json; print(*json.load(open('designs/agg_tile.json'))['files'])") \
     tb/models/*.v tb/tb_axi_memory.sv tb/tb_axi_checker.sv tb/tb_ahb_manager.sv \
     tb/tb_ahb_checker.sv tb/agg_tile_tb.sv tb/agg_lane_probe.sv
   build/probe/obj/bench +verilator+seed+1 +test=workload +period_ns=1.176

In every cycle the gather queue gives one word slot to each of the 16 lists,
one list of each bank, so each list (partition ``p``, bank ``q``) has exactly
one slot in four cycles, and that slot decides the next four cycles of lane
``q`` of ``u_partp``. The probe classifies each slot by the state of the
list's head entry, and when the queue holds no entry of the list, by where the
list's next record is. It then applies the class ten cycles later, the
distance from the issue register to the lane's first product. Over the
window, every lane cycle in which the lane issued a product was classed as an
issued edge word, and no other cycle was (0 mismatched cycles out of
393,792), so the classes line up with the lanes exactly. The window is the
bench's own: core clock edges from the start write to the rise of ``irq``.

The classes, in the order in which the probe tests them:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Class
     - The lane's slot
   * - busy
     - An edge word was issued, so the lane issues a product in each of the four cycles
   * - close marker
     - A close marker was issued: the lane writes its bank partial and takes no product
   * - fill beat, pinned by fill
     - A fill beat took the bank's slot, or the head hit is pinned by a waiting fill
   * - tag lookup, line miss
     - The head record is back from the edge list and in the tag lookup, or it missed
   * - record read
     - The head was popped and its record is on its way from the edge-list macro
       (the pop is out, the macro read or the next pointer is not back)
   * - pop to other list
     - A written record waits at the list head, and the single pop of the cycle
       went to another list
   * - free context
     - A record waits, and both contexts of the lane for that bank hold other chunks
   * - writer hint
     - A record is written but held back, because the writer needs the macro that
       its head is in
   * - record unwritten
     - The list's next record is in the edge writer's two-beat buffer
   * - edge fetch
     - The list is empty, and an edge burst of the partition's next chunk has been
       requested but not yet written
   * - chunk slots busy, list room
     - No chunk can go to the partition: its four chunk slots are held, or it has
       fewer than 68 free list words
   * - scheduler
     - The partition could take a chunk, and the row scheduler is on other work
       (waiting for row pointers, or dispatching to another partition)
   * - run start
     - Before the lane's first slot of the run
   * - run tail
     - After the lane's last slot, while a lane of the tile still has slots
   * - drain
     - After the last slot of every lane, until ``irq`` rises (row close,
       write-back, the done handshake to the fabric clock)

Split rows and their merge do not occur in this workload (degrees 16 to 64,
so every row is one chunk). The row-close unit delays a lane only through the
chunk slots and the contexts, which appear in those classes. A lane that
finishes its bank's edges of a chunk ahead of the other banks goes on to the
next chunk, since it has two contexts for its bank, so the loss at a chunk's
end for a bank with fewer edges shows up as a list that runs empty: edge
fetch, chunk slots busy and list room, and at the end of the run as run tail.

Each lane's classes add up to the 24,612 cycles of the window. Lane ``p.q`` is
lane ``q`` of ``u_partp``. The edge-record column is the sum of record read,
pop to other list, writer hint, record unwritten, edge fetch, list room and
scheduler, and the feature-data column is the tag lookup (no miss, pin or fill
in the keep-cache run).

===========  ======  ===========  ============  ============  ============  ================  =========  ========  =====  ======
Lane         busy    edge record  feature data  free context  close marker  chunk slots busy  run start  run tail  drain  sum
===========  ======  ===========  ============  ============  ============  ================  =========  ========  =====  ======
0.0          21,616  1,856        376           0             512           4                 99         0         149    24,612
0.1          22,048  1,012        368           0             512           0                 106        417       149    24,612
0.2          21,168  1,880        380           0             512           28                101        394       149    24,612
0.3          21,328  1,796        392           0             512           0                 104        331       149    24,612
1.0          20,144  2,832        460           16            524           12                176        299       149    24,612
1.1          20,992  2,104        340           8             524           44                171        280       149    24,612
1.2          21,328  1,756        428           0             524           0                 174        253       149    24,612
1.3          21,120  1,816        400           0             524           60                169        374       149    24,612
2.0          20,080  2,824        432           0             492           12                257        366       149    24,612
2.1          20,624  2,412        428           0             492           52                252        203       149    24,612
2.2          20,752  2,112        420           8             492           4                 255        420       149    24,612
2.3          20,112  2,916        424           0             492           20                274        225       149    24,612
3.0          19,232  3,568        428           0             520           0                 382        333       149    24,612
3.1          19,904  2,768        432           0             520           8                 381        450       149    24,612
3.2          18,880  3,720        464           4             520           76                384        415       149    24,612
3.3          19,696  3,036        380           0             520           0                 391        440       149    24,612
-----------  ------  -----------  ------------  ------------  ------------  ----------------  ---------  --------  -----  ------
MAC a cycle  13.368  1.561        0.266         0.001         0.333         0.013             0.149      0.211     0.097  16.000
===========  ======  ===========  ============  ============  ============  ================  =========  ========  =====  ======

The last row divides the sum over the lanes by the 24,612 cycles, so it gives
products a cycle issued (busy) or lost (every other column). The edge-record
loss splits as follows.

=====================  ==============
Edge-record class      MAC a cycle
=====================  ==============
edge fetch             0.896
record read            0.274
scheduler              0.125
pop to other list      0.107
writer hint            0.097
record unwritten       0.062
list room              0.000
=====================  ==============

Cause
-----

The largest loss is a lane whose list is empty while its partition's next
chunk is already requested. Of those 22,052 lane cycles, 18,780 had the
partition's burst queued behind another partition's burst, 1,280 waited for
the first beat, 1,372 had that beat held on R and 620 were in the burst
itself. The edge beats were held on R (``rvalid`` high, ``rready`` low) in
15,384 of the 24,612 cycles, because the writer drains one record a cycle into
whichever macro the reader leaves free.

The row pointers share the R channel and arrive in order behind the edge
bursts requested before them. The row scheduler asks for the next beat of
eight row pointers only when it reaches the last row of the current beat, and
then waits: it spent 10,287 cycles (42% of the run) in its pointer-data state.
Meanwhile no chunk is dispatched, the writer runs dry behind the queued bursts,
and once the pointers arrive the new chunks wait for the read latency again.
The bursts of every partition come back in one order, so a partition whose
lane runs empty waits for the bursts of the others ahead of its own.

The close marker takes one word slot of each bank list for every chunk, 4 of
each lane's roughly 164 cycles a chunk (0.333). Record read and tag lookup
(0.54 together) are the 9 to 10 cycles that a list needs to bring a new head
from the macro and through the tag lookup when both its entries are empty. A
list runs so low after it has run dry, but also in steady flow: the head entry
stays allocated for all four of its words, so the list's next record can be
popped only after the head's fourth word, and the pop (one a cycle for all 16
lists, busy 85% of cycles), the macro read and the lookup must then fit in the
other entry's 16 cycles. With the pointer read-ahead alone, 1,129 refills came
right after a busy slot. Run start, run tail and drain (0.46) are the ends of
the run: partition 3 gets its first chunk last, since chunks go to the lowest
partition that can take one.

Change
------

The change has four parts, each aimed at one of these causes.

* Row-pointer read-ahead (``agg_row_sched``). Every pointer beat lands in a
  second 256-bit register. When the scheduler takes a beat it at once requests
  the next one, if a row needs it, so the beat is there when the last row of the
  current one is reached.
* Dispatch to the partition with the most free list words (``agg_row_sched``),
  instead of the lowest one that can take the chunk. The bursts return in the
  order they were requested, so the emptiest lists should be served first.
* Issue registers (``agg_gather_queue``). A hit leaves its entry with its first
  word, and one register for each of the 16 lists sends its other three words.
  The entry takes the list's next record twelve cycles sooner. A waiting fill
  looks in the issue registers for hits in flight on its line.
* Folded close (``agg_gather_queue``, ``agg_bank``, ``agg_xbar``,
  ``agg_lane``). The fourth word of an edge that carries the folded close goes
  out with ``cmd_close``, which travels with the word to the lane, and the lane
  closes the context with that word's last product. A close record of its own
  still takes a slot. The partition gains three ports.

The parts were first tried on a scratch copy of the RTL, with the bench passing
bit for bit. The fifth row is the first commit, the sixth is that RTL with the
review's fixes and without the dispatch rule (never committed), and the last is
the change as committed:

==============================================  ========  ============================
RTL (bench run ``workload``)                    seed 1    seeds from 2 on
==============================================  ========  ============================
frozen, 67799ee                                 13.37     13.35, 13.35, 13.29
read-ahead                                      13.78
read-ahead, folded close                        13.99
read-ahead, issue registers                     14.04
read-ahead, issue registers, folded close       14.17     14.22, 14.20, 14.19
same, after the review's fixes                  14.29     13.97, 14.26, 14.30, 14.23, 14.23
all four parts (this change)                    14.26     14.35, 14.29, 14.22, 14.26, 14.33
==============================================  ========  ============================

The figure moves by up to 0.3 with the bench's seed and with one cycle more or
less in the read-ahead, because the order in which chunks reach the partitions
changes. The dispatch rule was added for that reason: with it the lowest figure
over seeds 1 to 6 is 14.22, against 13.97 without it.

We also tried, and dropped: reserving a chunk's own size in the lists instead
of 68 words (13.28 alone, 14.08 to 14.20 with the other parts, as more bursts
queue on R), and holding a close marker back until its list has an idle slot
instead of folding it (13.03 with read-ahead and issue registers, because
contexts and chunk slots stay held longer). A bypass of the macros for records
that enter an empty list would reach only 547 of 20,970 records.

Review
------

The review of the change (Design review, section Throughput change, rows T1
to T4) found four faults, which the second commit fixes:

* The read-ahead compare overflowed for NUM_ROWS near 2^32. It now compares a
  30-bit beat number with NUM_ROWS / 8, and an assertion checks that no
  read-ahead is in flight or unused when the run ends.
* A head pinned behind its list's issue register made a fill hold R for 30
  cycles. Such a head is no longer pinned. The fill waits at most 18 cycles
  again, which an assertion in the gather queue checks.
* With LANES of 2 or 3, a fill could hold R for hundreds of cycles, in the
  frozen RTL too. A list that the fill waits for now takes the lane first.
* The size figures below.

Longest wait of a fill (``gq_r_valid`` high and ``gq_r_ready`` low), from a
bound monitor outside the bench, seed 1:

==================  =======  ========  =====  ======
RTL                 misses   random    axi    split
==================  =======  ========  =====  ======
frozen              19       19        16     5
first commit        30       30        23     30
this change         19       17        10     5
LANES 2, frozen     279      382
LANES 2, change     21       21        18
LANES 3, change     21       22        19
==================  =======  ========  =====  ======

The first commit's and the frozen LANES 2 figures are the review's. Each new
assertion was seen to fail on its planted fault
(``tests/cases/read_ahead_bad.patch`` in ``workload`` and ``split``,
``tests/cases/fill_wait_bad.patch`` in ``misses`` and ``random``).

Result
------

The bench run ``workload`` now gives 14.26 (23,070 cycles, the CYCLES register
23,061). The probe counts 23,069 clock edges in the same window, one fewer than
the bench, which rounds the time down, and every lane's classes add up to them.

===========  ======  ===========  ============  ============  ============  ================  =========  ========  =====  ======
Lane         busy    edge record  feature data  free context  close marker  chunk slots busy  run start  run tail  drain  sum
===========  ======  ===========  ============  ============  ============  ================  =========  ========  =====  ======
0.0          20,640  1,748        268           0             84            4                 92         82        151    23,069
0.1          21,104  984          236           0             48            44                103        399       151    23,069
0.2          20,000  1,832        328           4             120           168               94         372       151    23,069
0.3          20,128  1,792        232           0             88            216               101        361       151    23,069
1.0          20,400  1,900        268           0             132           76                121        21        151    23,069
1.1          21,248  1,140        248           0             68            36                124        54        151    23,069
1.2          20,224  1,984        340           0             80            24                127        139       151    23,069
1.3          20,720  1,500        276           0             112           20                122        168       151    23,069
2.0          20,624  1,500        312           8             140           164               170        0         151    23,069
2.1          20,192  1,832        240           16            88            164               169        217       151    23,069
2.2          21,440  752          216           8             84            96                164        158       151    23,069
2.3          21,008  1,268        224           0             108           72                167        71        151    23,069
3.0          19,408  2,608        348           8             128           4                 227        187       151    23,069
3.1          21,024  1,240        236           8             88            4                 230        88        151    23,069
3.2          20,464  1,612        292           8             104           52                225        161       151    23,069
3.3          20,400  1,752        296           0             132           16                220        102       151    23,069
-----------  ------  -----------  ------------  ------------  ------------  ----------------  ---------  --------  -----  ------
MAC a cycle  14.263  1.103        0.189         0.003         0.070         0.050             0.106      0.112     0.105  16.000
===========  ======  ===========  ============  ============  ============  ================  =========  ========  =====  ======

The close marker now costs 0.070 (separate close records only), the run's
start and tail 0.22 together, and record read and tag lookup 0.42. The edge
fetch (0.515) is what remains: the edge-list macros are busy 1.82 accesses a
cycle of 2 (20,965 writes and as many reads), and the writer was idle in only
2,104 cycles, 1,122 of them with no edge beat on R, mostly at the ends of the
run. More would need fewer list accesses for each edge.

Cost
----

ORFS synthesis of both levels (``make build/agg_part/1_synth.v`` and
``make build/agg_tile/1_synth.v``), on this change and on the frozen RTL with
the same flow (commit 21c9bc6), from ``synth_stat.txt``. The tile's figure is
from the synthesis that read the changed partition's own view, written from its
placement.

==================  ================  ================  ==========
Level               frozen            this change       change
==================  ================  ================  ==========
agg_part cells      39,473            39,592            +119
agg_part flops      10,080            10,110            +30
agg_tile cells      63,989            68,415            +4,426
agg_tile flops      14,067            14,798            +731
==================  ================  ================  ==========

In the tile, the gather queue grows by 3,169 cells (436 flops: the sixteen
issue registers less the entries' word counters) and the row scheduler by
1,133 (287 flops, most of them the 256-bit pointer beat). Three syntheses of
nearly the same gather queue gave 16,340, 16,747 and 17,292 cells, so these
figures move by a few hundred cells with small edits. The spine already fails
its size check (57,077 cells counted at sign-off against 48,000), and this adds
about 7%. Its four scan chains grow from 3,514 and 3,515 flops to 3,697 each
(``6_scan``), against 2,527 and 2,528 in the partition: 46.3% apart against
10% (39.5% before).

Placement
---------

Both levels were taken through placement in this worktree (``make
build/agg_part/7_place_func.rpt`` and the same for ``agg_tile``, one or two
threads), the tile against the changed partition's placed view. Figures at SS
with ideal clocks, ``func`` mode:

=================================  =====================  ==================
Level                              frozen                 this change
=================================  =====================  ==================
partition setup, TNS               +193.9 ps, 0           +184.7 ps, 0
partition setup, flow mode         +0.4 ps                +0.3 ps
partition hold                     -8.7 ps                -8.3 ps
tile setup, TNS                    +5.9 ps, 0             +25.9 ps, 0
tile hold                          +1.9 ps                -5.7 ps (5 ports)
=================================  =====================  ==================

The frozen figures are those of runs ``agg_part_place_4`` and
``agg_tile_place_4``. The tile's worst setup paths run, as before, from the
waiting fill's index through the lookup compare into ``owner`` and
``need_address``. A first placement gave +5.8 ps, with the second worst path
(+6.1 ps) from the AXI R buffer's read pointer into the new match registers;
the last commit takes that match one cycle later and removes the path. The
five hold failures are ``m_axi_rdata`` inputs straight into the R buffer, which
the flow repairs after the clock tree. No clock tree, routing or sign-off run
was made, so the routed timing of either level is not known.

What was run
------------

* ``signoff run signoff/agg_tile.toml --only design,bench`` and the same for
  ``agg_part``: every run passes, ``bench_macs_per_cycle`` 14.26.
* ``scripts/xcheck.sh``: passes.
* Coverage and mutants at both levels (``--only coverage``, ``--only mutants``),
  against the last figures on the frozen RTL:

  ================================  ================  ================
  Check                             frozen            this change
  ================================  ================  ================
  tile lines, branches              99.85%, 99.72%    99.86%, 99.63%
  partition lines, branches         99.77%, 99.40%    99.77%, 99.40%
  tile mutants, all and control     27/30, 18/20      28/30, 18/20
  partition mutants, all, control   29/30, 18/20      28/30, 17/20
  ================================  ================  ================

  The tile's one new uncovered branch is the read-ahead waiting for the AR
  channel (``agg_row_sched.sv``, state PREFETCH with ``rs_ar_ready`` low): no
  bench run stalls AR while a pointer beat is requested ahead. The tile's
  survivors are the frozen run's less the pin mutant in the changed line. In
  the partition, the edits moved the draw, and two mutants drawn for the first
  time survive, in modules that did not change: ``u_recip.done`` stuck at 1
  (``agg_fp32_recip.sv``, line 36) and the inverted update of
  ``result_credit`` (``agg_row_close.sv``, line 554). A testbench of the
  partition now catches both, with the result credit held back and the mean
  scaling of a split row timed, and the partition scores 29 of 30 and 19 of
  20 with it (``signoff run signoff/agg_part.toml --only
  design,bench,coverage,mutants``, run ``agg_part_bench_1``).
* ``make model`` (both Murphi models, three threads): both pass, the message
  model in 264 s.
* The lane probe on the final RTL, seed 1, and the workload with seeds 2 to 6.

* Placement of both levels (above).

Not run: the clock tree, routing and sign-off of either level, and so their
routed timing, IR drop, DRC, LVS and scan shift; gate-level simulation; the
bench at LANES 2 and 3 beyond the runs in the table above; a proof of the
read-ahead bound for NUM_ROWS near 2^32. The partition's sign-off run
(``agg_part_route_5``) no longer holds for this RTL.
