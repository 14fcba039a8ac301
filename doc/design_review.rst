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
to widen the margin over the goal, and has not had a review of its own.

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
