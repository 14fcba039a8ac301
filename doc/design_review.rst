Design review
=============

The plan was reviewed against the requirements before design work, by reading it
through concrete cases: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own
hazards. Each fault below was shown with a failing case. A second reading of the plan
later gave five more cases (S1 to S5). The plan was fixed as stated, and the
specification describes the fixed design. Bench runs are named by their ``+test``
argument.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - A pinned line's fill held R while the pin's release waited on a miss queued
       behind it on R, so a chunk never closed
     - serious
     - An edge enters the gather queue only when its chunk holds a context. A pin lasts
       at most one edge time. A fill to a pinned index waits in a one-line bank fill
       buffer, so R never waits on R
     - Murphi message model; ``misses``
   * - R2
     - A 64-edge chunk with every neighbor in one bank filled a per-bank ring while
       misses were outstanding, and the writer held R
     - serious
     - Per-partition linked lists over 128 words, and a chunk's edges are requested only
       when 68 words are free
     - ``misses``
   * - R3
     - A reset of one domain replayed or invented a handshake command (restarted run,
       spurious ``irq``, AHB access waiting forever)
     - serious
     - Each reset is synchronized into the other domain and clears both ends of every
       handshake. A core reset clears a pending start. AHB accesses that need the core
       get ERROR during core reset
     - ``resets``
   * - R4
     - With fewer than four lanes, one lane summed two banks, so the result depended on
       hit order
     - serious
     - One partial per bank whatever ``LANES``, combined in bank order
     - Reference-model self-test at ``LANES`` 2, 3 and 4; ``misses`` and ``random``
       with varied AXI timing
   * - R5
     - BIST on one cache macro left a warm cache valid, and BIST could start mid-run
     - serious
     - BIST start only when idle, run start only when BIST is idle, REFUSED on refusal,
       and BIST on a cache data or tag macro clears CACHE_VALID
     - ``bist_cache``
   * - R6
     - Bank and index taken from the line address put a whole pass in one bank
     - serious
     - The cache is indexed by node number
     - ``workload`` (stride 128 bytes, measured rate)
   * - R7
     - A fixed home partition per row missed 14 multiply-accumulates a cycle
     - serious
     - Each chunk goes to the first free chunk slot, and lanes free a context as soon
       as their bank partial is written
     - ``workload``, FIGURE macs_per_cycle
   * - R8
     - Two fills to one tag word raced through the read, modify and write, and one
       was lost
     - serious
     - Fills to one tag macro are serialized, and lookups and fills compare against
       every tag write in flight
     - Murphi tag-pipeline model; ``misses``
   * - R9
     - A clock gate that was off in reset kept its flops from seeing the synchronous
       reset
     - serious
     - Every clock gate is held enabled while its domain is in reset
     - Four-state simulation after reset (``scripts/xcheck.sh``)
   * - R10
     - The kit's SRAM models OR writes or are empty
     - serious
     - Each wrapper's macro has the project's own behavioural model
     - ``bist``, and every run on RTL and netlists
   * - R11
     - Tag macros on the spine's centre cut left too few tracks for the crossing nets
     - serious
     - No macro on the centre. Edge-list and tag macros at the west end, write-back at
       the east end
     - Global-route congestion map and cut count, recorded in the runs
   * - R12
     - The hit path left out the SRAM access cycle
     - minor
     - Hit path of 9 cycles, equal on every route
     - Assertion on the crossbar; ``workload``
   * - R13
     - AXI valids stayed high for several cycles after reset was asserted
     - minor
     - AXI valid and ready outputs forced low by the reset pin after their flops. The
       port flops of ``irq`` and ``ahb_hreadyout`` are cleared by the reset pin itself
     - ``resets``
   * - R14
     - Max mode could not represent an out-of-range product
     - minor
     - Max compares the rounded product, with overflow to infinity
     - ``modes``
   * - R15
     - The edge-list macros run near their access limit
     - minor
     - Reads win the macro and the writer uses the other one
     - ``workload``
   * - S1
     - A fill overwrote a line while an issued hit was still reading its four words, so
       a lane got one word of the old line and three of the new
     - serious
     - A fill waits until every issued hit on its index has read its fourth word, and no
       new hit on the index issues meanwhile. The model reads the four words separately
     - Murphi message model; ``misses``
   * - S2
     - Sixteen chunks in flight did not bound the early partials of a long split row
       with one late fetch
     - serious
     - A chunk's slot is freed only after its home merges it, and early partials are
       stored by source partition and slot
     - ``split`` (2,560-edge row, one fetch 4,000 cycles late)
   * - S3
     - After a core reset, a keep-cache start trusted tags left over wrong data
     - serious
     - CACHE_VALID, cleared by core reset, BIST on a cache or tag macro and AXI errors,
       set when a clean run ends. Without it a start invalidates
     - ``bist_cache``
   * - S4
     - A synchronizer's output, asserted asynchronously, reached synchronous-reset logic
       at any point in the cycle, so two flops of a handshake could disagree
     - serious
     - Two ordinary flops after each reset synchronizer, and only their output resets
       logic. Minimum reset lengths cover them
     - ``resets``
   * - S5
     - The AHB-Lite port could complete a write while the registers were still in reset
     - serious
     - ``hreadyout`` is low during the fabric reset and until the registers leave it
     - ``resets``

Changes made during implementation
----------------------------------

These change sizes that the plan gave. They have not had a review of their own yet.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Change
     - Reason
     - Test or run
   * - A chunk writes one close record into each of its partition's four lists, so it
       needs 68 free words rather than 64
     - A lane must learn where its share of a chunk ends, also when the chunk has no
       edge in its bank
     - ``split``, ``misses``
   * - The edge writer buffers two beats, not a whole burst
     - A burst buffer would cost 4 Kbit of flops. Two beats cover the writer's wait for
       a free macro
     - ``workload``, ``misses``

Throughput change
-----------------

The throughput change (run ``agg_tile_throughput``: read-ahead of row pointers, issue
registers in the gather queue, close folded into the last word) was reviewed in the
same way before it landed, against the frozen RTL and a scratch copy of the change.
The choice of the partition with the most free list words was added after the review,
to widen the margin over the goal. It was then reviewed on its own (rows T5 to T13).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - T1
     - With NUM_ROWS of at least 0xFFFFFFF8, the read-ahead's beat compare overflowed
       and requested a beat beyond the row pointers, which could be left in flight at
       DONE and taken by the next run
     - low
     - The beat number has 30 bits and is compared with NUM_ROWS / 8, so no beat beyond
       the rows is read. An assertion checks that no read-ahead is in flight or unused
       when the run ends
     - Assertion in ``agg_row_sched``, seen to fail on
       ``tests/cases/read_ahead_bad.patch``. No bench run reaches 2^32 rows, and no
       proof was run
   * - T2
     - A head pinned behind its list's issue register waited for that register's three
       words on another index, so a fill held R for 30 cycles instead of 19
     - low
     - A head behind an issue register is not pinned and becomes a miss at the commit.
       With four lanes a fill waits at most 18 cycles, which an assertion in
       ``agg_gather_queue`` checks
     - ``misses``, ``random`` (18 cycles); the assertion fails on
       ``tests/cases/fill_wait_bad.patch``; message model cover of a hit queued behind
       an issuing hit
   * - T3
     - With LANES of 2 or 3, a list that issued in every slot kept the other list of
       its lane out, so a pinned head held a fill, and R, for up to 785 cycles. The
       frozen RTL has the same fault
     - medium
     - While a fill waits, a list that it waits for (pinned head, or a hit in flight on
       its line) takes the lane ahead of the lane's other list. The assertion's bound
       is 40 cycles below four lanes
     - ``misses`` and ``random`` built at LANES 2 and 3 outside the bench: 21 to 22
       cycles. The bench runs at LANES 4 only
   * - T4
     - The change adds cells and flops to a spine that already fails its size check,
       and to scan chains that are already 39.5% apart
     - low
     - Recorded as worsened misses with the flow's own synthesis figures
     - ORFS synthesis of both levels, run ``agg_tile_throughput``
   * - T5
     - Ties. At a run's start every partition has 124 free words, so chunk 0 goes to
       ``u_part0``. A 64-edge chunk leaves it 56, so the next three chunks go to
       ``u_part1``, ``u_part2`` and ``u_part3`` in turn. The RTL scans upward with a
       strict compare, which keeps the lowest partition on a tie as the specification
       states. No fault
     - none
     - None needed
     - Dispatch check, which compares every dispatch with the rule worked from the
       slots and counts: 19,767 chunks at ``LANES`` 4, 3,102 of them on a tie and 4,873
       placed where the lowest-partition rule would differ, no error. Fails on
       ``tests/cases/dispatch_rule_bad.patch`` (``workload``, core cycle 148)
   * - T6
     - Free words at the next dispatch. A chunk dispatched in cycle D reserves its words
       with ``el_chunk_valid`` in D + 2, and ``el_free_words`` shows them in D + 3, the
       first cycle in which the next dispatch can happen. The count is exact with no
       cycle to spare. A stale count would admit a 68-word chunk to a partition with
       fewer words, and the writer would then hold R (R2). ``part_open`` is the same as
       in the earlier rule. No fault
     - none
     - None needed. A register stage added on ``el_chunk_valid`` or on the count must
       add a cycle to the dispatch loop
     - Dispatch check: the count never above 124 (an over-commit wraps it), and 124 in
       every partition with no slot busy at each of 942 run starts. Fails on
       ``tests/cases/dispatch_words_bad.patch`` (112 words at the second run start of
       ``misses``, 255 in ``workload``)
   * - T7
     - One partition stalled. In ``split``, chunk 0 of the 2,560-edge row waits 4,000
       cycles for line 777 (bank 1). The other three lists of ``u_part0`` drain, so it
       reopens at 68 words and takes chunks 5, 7 and 10 into its other slots (seed 1,
       core cycles 45,828 to 49,589), each queued behind the miss in list (0, 1). The
       count does not see a blocked list, so the reason given for the rule (the emptiest
       lists run dry first) fails for such a partition. It was the only open partition
       each time, so the earlier rule would have done the same. At most four chunks
       wait so, the partition's other lanes work on them, and the row's merges wait for
       chunk 0 in any case. No fault
     - none
     - None needed. The cost is throughput only and bounded by the four slots
     - ``split`` with the dispatch trace (``+dispatch_trace``): every result bit exact,
       longest wait for a partition 2,524 cycles over seeds 1 to 6
   * - T8
     - Which partition takes which chunk. Every partition combines its bank partials as
       ``((b0 + b1) + b2) + b3`` with the same adder, and the home merges in chunk
       order, so the result cannot depend on the placement. A later chunk placed in its
       own home partition leaves through ``part_out`` and comes back through the switch.
       Its early entry is ``(home, slot)``, apart from the running result at word
       ``64 + 4 * home_slot``. At most 15 later chunks of a row are unmerged, so the
       5-bit chunk number cannot alias. No fault
     - none
     - None needed
     - Dispatch check, which keeps each slot's row and whole chunk number and checks
       every merge against them: 2,430 merges, 252 chunks in their own home partition,
       no error. ``random`` holds rows whose partials climb about 2^70 a step, so any
       other order changes bits. Fails on ``tests/cases/dispatch_merge_bad.patch``
       (``split``, chunk 11 merged where chunk 3 is next), where the bench's own
       comparison also fails
   * - T9
     - Slots, credits and closes. All 16 slots can be held by one row (its home and 15
       later chunks) or by earlier rows. A chunk finishes without any later chunk or
       row, since its records come before the next chunk's in every list, and the home
       frees slots in chunk order, so a slot always comes free. Only homes hold
       credits, at most 16, and write-back returns them without the scheduler. A zero
       row takes a credit and no slot. No fault
     - none
     - None needed
     - Every run ends. In ``workload`` the scheduler waited 45,907 cycles over its two
       runs (seed 1), 12,065 of them with a partition open and no write-back credit
   * - T10
     - Reset, AXI error and BIST in a run. The engine reset clears the slots, the
       credits and the edge list's counts in the same cycle. An AXI error halts the
       scheduler until the flush. BIST cannot start while BUSY. No fault
     - none
     - None needed
     - Dispatch check at each run start: ``resets`` (102 run starts a seed), ``axi``
       after its error flushes and ``bist_cache``, seeds 1 to 6, no error
   * - T11
     - ``LANES`` of 2 and 3. The rule reads only slots and list words, which do not
       depend on ``LANES``. No fault. Note that at ``LANES`` 3 lane 0 serves banks 0
       and 3, half of a uniform workload's edges, so the sustained rate stays under 8
       whatever the dispatch
     - none
     - None needed for the rule
     - The eight runs built at ``LANES`` 2 and 3 outside the bench, seeds 1 to 3, with
       the dispatch check: all pass. ``workload`` gives 7.70, 7.70, 7.67 (``LANES`` 2)
       and 7.91, 7.89, 7.85 (``LANES`` 3)
   * - T12
     - The bench cannot see the rule. Results do not depend on the placement and the
       ``workload`` run has no bar on its rate, so a fault in the choice (the earlier
       rule, or a mutant of its compare) passes every bench run. The gain rests on
       seeds. Seeds 7 to 12 give 14.29, 14.23, 14.24, 14.20, 14.28 and 14.10 with the
       rule, and 13.96, 14.16, 14.15, 14.21, 14.19 and 14.27 without it. Over seeds 1
       to 12 the mean is 14.25 against 14.19 and the lowest 14.10 against 13.96, so
       the gain holds, but 14.22 to 14.35 (seeds 2 to 6) is not a bound
     - low
     - None in the RTL. A mutant drawn in the choice will survive the signed-off bench
       and needs a test of its own, such as a rate bar on a case that the earlier rule
       misses at every seed
     - ``workload`` seeds 1 to 12, on the RTL and with
       ``tests/cases/dispatch_rule_bad.patch``
   * - T13
     - The choice lies on the dispatch path. Three 8-bit compares with a running
       maximum now sit between ``el_free_words`` and the slot choice, ahead of
       ``busy``, the descriptor and the chunk registers. A Yosys and ABC mapping of
       ``agg_row_sched`` alone (RVT, SS, unsized, unplaced, 80 ps input delay) takes
       1,388 ps to a ``busy`` flop through 29 cells, against 835 ps with the earlier
       rule. That mapping leaves fanout unbuffered (its worst path, 256 loads, takes
       2,662 ps in both), so it overstates. The change's tile placement gave +25.9 ps
       with the worst paths elsewhere. Not shown to fail
     - low
     - If the routed tile shows this path, keep ``part_open`` exact and rank the four
       counts a cycle ahead, and say in the specification that the ranking is a cycle
       old
     - Standalone synthesis and OpenSTA outside the flow. Run
       ``agg_tile_throughput`` (placement). No routed timing of the change exists yet

Rows T5 to T13 rest on a dispatch check (``tb/agg_dispatch_check.sv``), which is
bound into the bench only with ``+define+DISPATCH_CHECK`` and built as the lane probe
is (run ``agg_tile_throughput``), because the signed-off bench never reads inside the
design. It checks every dispatch against the rule, every merge at a home against its
own record of each slot's row and whole chunk number, and the list words, slots and
credits at each run start. We ran ``workload``, ``misses``, ``split``, ``modes``,
``axi``, ``resets``, ``random`` and ``bist_cache`` with seeds 1 to 6 at ``LANES`` 4
and seeds 1 to 3 at ``LANES`` 2 and 3, and the signed-off bench once (14.26). The two
BIST runs make no dispatch and were not run with the check. No proof covers the rule.
