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
