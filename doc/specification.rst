Noosa-AGG specification
=======================

Noosa-AGG is the sparse neighbor aggregation engine of one GNN tile. For each
destination row of a CSR graph it gathers the 16-feature BF16 slices of the row's
neighbors from a feature cache, multiplies each by the edge's BF16 weight, and reduces
them into 16 FP32 results (sum, max or mean), which it writes back over AXI. The
accelerator carries 32 of these tiles. This document is the plan that the RTL and the
physical design follow. What is seen at the ports and registers, and the arithmetic,
are in the interface document, which the testbench is written from.

The tile is built in ASAP7 as two levels. The top ``agg_tile`` holds the spine logic
flat, and the hardened partition ``agg_part`` is placed four times (``u_part0`` to
``u_part3``, west to east).

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Core clock ``clk_core``
     - 850 MHz (1.176 ns) at SS, 0.63 V, 100 C for setup, FF for hold; uncertainty 35 ps
       setup, 8 ps hold
   * - Fabric clock ``clk_fabric``
     - 500 MHz (2.0 ns), asynchronous to the core; 60 ps setup uncertainty
   * - Modes
     - ``func``, ``shift`` (scan shift and capture at 100 MHz on ``clk_core``),
       ``bist`` (memory BIST at 850 MHz)
   * - Port timing
     - AXI4 530 ps input and output delay, AHB-Lite 1.1 ns, scan pins 4 ns at the shift
       clock
   * - Throughput
     - Peak 16 multiply-accumulates a cycle, at least 14 on the sustained hit-only
       workload
   * - Memory BIST
     - March C- on all 17 macros in under 50,000 cycles
   * - Size
     - About 104,000 cells and 17 SRAM macros, partition about 22,000 cells
   * - Floorplan
     - Tile about 3:1, partitions near square at 52% utilization, channels at most 12 um
   * - Layers
     - Partitions M1 to M6, top M1 to M7, M8 and M9 for power only
   * - Threshold voltage
     - SLVT at most 32% of cells
   * - Clock trees
     - At SS, register clock arrivals within 100 ps of each other at each level and
       insertion delay at most 450 ps; the tile's mean arrival at partition registers
       within 60 ps of its mean arrival at spine registers
   * - Static IR drop
     - 0.5% in a partition and 2.5% at the top (3% in all)

Data flow
---------

We keep one feature slice per node as one 256-bit cache line (16 BF16). The line of
node ``u`` is at ``FEAT + u * FEAT_STRIDE``. The cache is indexed by node number, not
by address, so that any stride spreads nodes over all banks:

* bank ``q = u mod 4``, which is also the partition that holds the line,
* index ``(u / 4) mod 128``,
* tag ``u / 512`` (23 bits).

Each bank holds 128 lines, so the cache holds 512 lines (16 KB).

1. The row scheduler reads row pointers (AXI ID 0) and walks the rows. It requests the
   next beat of eight pointers as soon as it takes the current one, because a pointer
   beat returns behind every edge burst requested before it, and it reads only the
   beats that its rows need. A row of more than 64 edges is cut into chunks of at most
   64. Each chunk goes to a partition that has a free chunk slot (four slots a
   partition) and room in its edge lists, the one with the most free list words (the
   lowest on a tie), since its lists are the nearest to running dry and the bursts
   return in the order they were requested. The partition of chunk 0 is the row's
   home. A row with no edges goes straight to write-back as a zero row.
2. The scheduler then reads the chunk's 64-bit edge records (ID 1). The edge writer
   appends each edge to one of the partition's four lists, the one of the neighbor's
   bank, and after the chunk's last edge appends a close record to each of the four.
   The lists live in the two edge-list macros (section Edge lists).
3. For each (partition, bank) list, the gather queue pops the head record, looks up
   its tag and enqueues it, but only once the record's chunk holds a context in the
   lane that serves the bank. A miss allocates a line fetch (AXI IDs 32 to 63), or
   joins a fetch already in flight for the same line.
4. The crossbar is a fixed rotation. In cycle ``t``, bank ``q`` reads one 64-bit word
   for partition ``(q + t) mod 4``. The gather queue issues the head entry of list
   ``(p, q)`` in the cycles that meet that slot, one word a slot, four words an edge.
   A close record takes one slot and reads nothing, and a close folded into an edge
   takes none.
5. Lane ``j`` of partition ``p`` takes the words from every bank ``q`` with
   ``q mod LANES = j``. A word holds four features, and the lane handles one feature a
   cycle, so an edge takes 16 cycles. It adds ``w * x`` into FP32 accumulator ``f`` of
   the chunk's context for that bank, with one rounding. A lane keeps two contexts of
   16 accumulators for each bank it serves. At the close, which comes either alone or
   with the last word of the bank's last edge in the chunk, it writes that bank's
   partial to the partial-row buffer and frees the context at once.
6. Once the four bank partials of a chunk are in, the row-close unit combines them in
   bank order. A chunk that is the whole row is scaled for mean and sent to
   write-back. A non-home chunk sends its 16 FP32 partial to the home partition through
   the spine's partial switch. The home merges the chunks in chunk order, scales for
   mean, and sends 8 result words to the spine.
7. Write-back stages results in its macro and writes each row's 64 bytes as one AXI
   burst of two beats.

This order makes every result a function of the inputs alone, whatever the timing of
hits and misses and whatever ``LANES`` is.

Hit path
--------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
   * - 0
     - Gather queue issue register in the spine, driving ``cmd_*``
   * - 1
     - ``cmd_*`` port register in partition ``q``
   * - 2
     - SRAM address register (the BIST mux sits ahead of it)
   * - 3
     - SRAM access (218 ps clock to output)
   * - 4
     - Functional capture flop of the read data
   * - 5
     - ``xbar_out_*`` port register
   * - 6
     - Spine crossbar register under partition ``q``
   * - 7
     - Spine crossbar register under partition ``p``
   * - 8
     - ``xbar_in_*`` port register in partition ``p``
   * - 9
     - Lane multiplier input

Nine cycles fit the 10-cycle lane schedule. Every route has the same latency, because
a word one cycle late would meet the next slot's word. The edge's weight, context,
chunk slot and word number travel with the word as sideband. The longest route
(``u_part0`` to ``u_part3``, about 380 um) is between the two crossbar registers and
needs no extra stage.

A fill beat uses the same port and address registers as a read, so in any cycle the
gather queue drives at most one of a read or a fill beat to a bank. A line is written
in two beats of 128 bits. Macro A holds words 0 and 2 of each line, macro B words 1
and 3, so one beat writes both macros at once.

Gather protocol
---------------

The gather queue is the block's ordering protocol. We checked it in two Murphi models
before writing its RTL (section Protocol models). Its rules are these.

* R is never held for a reason that depends on R. Edge beats always have room, because
  a chunk's edges are requested only when its partition has 68 free list words. Every
  queued entry belongs to a chunk that holds a context, so a queued hit issues within
  one edge time.
* A fill completes into its bank and does not wait for queued hits. At its first beat,
  the queued hits on the line that it replaces become misses and are fetched again.
* When a fill is ready, the list heads that are unissued hits on its index are pinned,
  except a head whose list's issue register still holds a hit, which would keep the
  fill for three more words. The fill writes only when every pinned head has issued
  and every hit already issued on that index has read its fourth word. Meanwhile no
  unpinned hit on that index starts, and those left become misses at the commit. With
  four lanes the fill waits at most 18 cycles (its first beat is held on R for 19),
  which an assertion in the gather queue checks. With fewer lanes, a list that the
  fill waits for takes the lane ahead of the lane's other list, and two such lists on
  one lane take turns, so the wait is at most about two edge times. Pinned heads must
  stay free to issue, or the fill and the head wait for each other.
* The fill's R beat stays on R until its second half has been written into the bank.
  There is no separate fill buffer. Edge beats and other fills wait behind it, which
  the message model allows because the wait never depends on R.
* The tag word holds two banks' tags, so an update is a read, modify and write. Fills to
  one tag macro are serialized, one every 6 cycles. Lookups and fills compare against
  every tag write still in flight, from the commit cycle to one cycle after the macro
  write.
* Reads of different AXI IDs return out of order. An error response ends the run and
  allocates nothing.
* Entries of one list issue in list order. The queue holds two entries for each of the
  16 lists (32 in all). The first entry that misses on a line owns its fetch (AXI ID
  32 plus the entry), and later misses on the line wait on that owner. One fetch for a
  given bank and index is in flight at a time.
* A hit leaves its entry when its first word issues, and the list's issue register sends
  the other three words before the list's next entry may issue. The issue registers
  hold every hit in flight, which a waiting fill must let finish. The entry is free for
  the list's next record twelve cycles sooner than if it stayed for all four words.
* A miss looks its line up again after a fill of its tag macro completes. A lookup that
  matches a fetch in flight joins it, and one that matches in the fetch's completion
  cycle counts as a hit.
* The fetch address ``FEAT + u * FEAT_STRIDE`` is formed two bits of ``u`` a cycle, so
  the queue starts at most one fetch every 18 cycles. Hits are not limited by this.

Edge lists
----------

Each partition owns 128 of the 512 words of the two edge-list macros, 64 in each. The
writer keeps a chunk's edges in four lists, one for each bank, linked by a pointer
allocated ahead and stored in the record's spare bits, so each edge costs one write.
Every list holds one allocated, unwritten tail word. A chunk needs at most 64 edge
words and 4 close records, so the scheduler sends a chunk to a partition only when 68
of its words are free. When the chunk's last beat arrives, the latest record of each
list that is still in the write buffer takes the close flag (bit 58), and only a list
with no such record gets a close record of its own. About three quarters of the close
records are folded so, and the unused reservations return to the free count. The
gather queue sends the fourth word of a flagged edge with ``cmd_close`` set, and the
lane closes the context with that word's last product, so a folded close costs no word
slot.

.. list-table::
   :header-rows: 1

   * - Bits
     - List record field
   * - 31:0
     - Neighbor ``u``
   * - 47:32
     - BF16 weight
   * - 54:48
     - Next word of the list
   * - 56:55
     - Chunk slot
   * - 57
     - Close record
   * - 58
     - Close follows this edge

Reads always win the macro, and the writer drains its two-beat buffer into the macro
that is not being read. Because each list's next word is fixed in advance, the writer
can find every waiting record bound to one macro. The lists whose head sits in that
macro then read as empty, so the gather queue pops from the other macro. The hint is
registered a cycle ahead for each of the three possible reads (none, macro A, macro
B), and the actual read selects one, to keep it off the pop path. A hint that misses
a newly arrived record only delays a pop. The gather queue writes the chosen context
in the cycle after the pop, since the record returns three cycles later anyway. At the
measured 14.26 multiply-accumulates a cycle the two macros see 1.82 accesses a cycle out
of 2 (run ``agg_tile_throughput``), so the writer is the part of the edge path with the
least room left.

Partial-row buffer and row close
--------------------------------

The partial-row buffer is one 256 x 128 macro, four FP32 a word.

.. list-table::
   :header-rows: 1

   * - Words
     - Content
   * - 0 to 63
     - Bank partials, word ``16 * slot + 4 * bank + k``, features ``4k`` to ``4k + 3``
   * - 64 to 79
     - Running result of each split row homed here, word ``64 + 4 * home_slot + k``
   * - 128 to 191
     - Partials that arrived ahead of their turn, word
       ``128 + 4 * (4 * source_partition + source_slot) + k``

A chunk's slot stays busy until its home has merged it. The home's own slot stays busy
until the row's result is sent. At most 16 chunks are in flight in the tile, so every
early partial has a fixed place, indexed by where it came from, and the buffer cannot
overflow whatever the AXI latency. Incoming partials are never back-pressured and have
the first claim on the macro, ahead of the lanes' partial writes, which in turn come
ahead of the row-close unit.

The row-close unit combines the four bank partials ``((b0 + b1) + b2) + b3`` (or max),
merges chunks in chunk order, computes ``RNE(1 / degree)`` with a sequential divider,
and multiplies for mean. Its FP32 adder and multiplier are pipelined.

Lanes
-----

Each lane has one fused multiply-add, after the butterfly report's fused multiply-add
(Algorithm 3.1): the exact product of two 8-bit significands, alignment against the
accumulator, a signed add, normalization and one rounding. Max mode rounds the product
and compares. Because a lane sees feature ``f`` of a context at most once in 16 cycles,
the accumulate loop spans the whole pipeline without forwarding. A new context starts
from the mode's initial value through per-feature fresh bits rather than a clearing
pass. The accumulators are clock gated by context.

Each product carries a tag through the multiply-add pipeline: update, close, context and
feature. A close marker enters as a close with no update. A word sent with
``cmd_close`` gives its fourth product both, so the accumulator write and the start of
the partial come out of the pipeline together, and the partial's first column read is
a cycle later.

``LANES`` is a parameter of ``agg_part`` (default 4, range 2 to 4), set in the shared
package and never overridden from the top. With fewer than four lanes, a lane serves
two banks and the gather queue issues at most one word to it every four cycles. The
results are the same for any ``LANES``.

Sustained throughput
--------------------

The bench run ``workload`` (512 rows of 16 to 64 edges over the 512 cached lines, the
keep-cache run, measured from the start write to ``irq``) gives 14.26 multiply-accumulates
a cycle (run ``agg_tile_throughput``), and 14.22 to 14.35 with the bench's seeds 2 to 6.
Every lane cycle of that run is accounted for in the run's record. The products a cycle
that are lost go mostly to the edge path, where the writer shares the two edge-list
macros with the reads:

.. list-table::
   :header-rows: 1

   * - Lane cycles
     - MAC a cycle
   * - Product issued
     - 14.263
   * - Waiting for an edge record (queued behind other bursts, read, arbitration)
     - 1.103
   * - Start, tail and drain of the run
     - 0.323
   * - Tag lookup of a new head
     - 0.189
   * - Close markers, chunk slots and contexts
     - 0.123

Four parts of the design serve this figure: the read-ahead of row pointers, the choice
of the partition with the most free list words, the issue register of each list, and
the close folded into the last word of an edge.

Clocks, resets and test
-----------------------

* Every flop except the reset synchronizers resets synchronously, because ASAP7 has no
  scan flop with an asynchronous reset. Each reset pin feeds a two-stage synchronizer
  followed by two ordinary flops, and only their output resets logic, so both flops of
  a handshake see the reset in the same cycle.
* Each reset is also synchronized into the other domain, where it clears that end of
  every handshake. A core reset clears a pending start.
* The spine registers the core reset once more before it drives each partition's
  ``rst_core_n``, which the partition registers again. The same line carries the engine
  flush after an AXI error.
* Every clock gate is held enabled while its domain is in reset, so gated flops see the
  reset.
* The AXI valid and ready outputs are forced low by the asynchronous reset pin after
  their port flops. The port flops of ``irq`` and ``ahb_hreadyout`` are cleared by
  ``rst_fabric_n`` itself, so both fall at once, also with the clock stopped. A gate
  after these two flops would leave the pin-to-pin path only 76 ps (the 1.176 ns bound
  on the reset less the 1.1 ns output budget), which no cell meets.
* The core copies the run configuration at its synchronized start, so a fabric reset
  alone does not disturb a run.
* In ``test_mode``, ``agg_clock_mux`` clocks the fabric domain from ``clk_core``, and
  clock gates take ``scan_en`` on their test enable.
* There are 20 chains. Chain ``4k + i`` is chain ``i`` of ``u_partk``, and chains 16 to
  19 run through the spine. Each level's chains are within 10% of each other, and no
  chain ends on a synchronizer's first stage.

Memory BIST
-----------

``agg_mbist`` in the spine runs March C- (10 operations a word) at 850 MHz on one macro
at a time. Every macro's address, data and control pass a BIST mux placed ahead of the
register that drives the macro pin, so no cycle and no gate is added after that
register. Read data goes only to the functional capture flop, which the comparator
then reads. The partitions take BIST commands on ``bist_*`` and compare locally, and
report a sticky fail flag. The 17 macros one after another take 12 x 2,560 + 2 x 2,560
+ 2 x 1,280 + 2,560 = 40,960 cycles of operations plus the pipeline and register
access.

Floorplan
---------

.. code-block:: text

    north
    +---------+---------+---------+---------+
    | u_part0 | u_part1 | u_part2 | u_part3 |   four partitions, R0, 10 um channels
    | A     P |         |         |         |   A, B cache macros west, P partial-row east
    | B       |         |         |         |
    +--pins---+--pins---+--pins---+--pins---+   every partition port on its south edge
    | edge list, tags   gather queue, xbar, partial switch, AXI   write-back |
    +------------------------- AXI pins ---------------------------------------+
    west: AHB-Lite, test pins, clk_fabric          south: AXI, clk_core

* The tile is about 486 x 167 um. The partitions are near square at 52% utilization,
  in one orientation, in a row along the north, 10 um apart.
* A partition's south edge runs, west to east: ``fill_*``, ``cmd_*``, ``xbar_out_*``,
  the narrow ports, ``xbar_in_*``, ``row_*``, ``part_in_*``, ``part_out_*``, ``res_*``.
  The spine's logic under each partition follows the same order, so every net drops
  straight down.
* No macro sits on the spine's centre, where about 1,000 signals cross on M4 and M6.
  The edge-list and tag macros go at the west end with the row scheduler, edge writer
  and list readers, and the write-back macro at the east end.
* AXI pins are in the middle of the south edge, in the order AW, W, B, AR, R, each bus
  least significant bit first. ``clk_core`` enters at the centre of the south edge.
* Partitions route on M1 to M6 and take power on M6 pins. The top routes signals on M1
  to M7 and power on M7, M8 and M9, fed on M9 at a 50 um bump pitch.

Partition ports
---------------

Every input of ``agg_part`` is registered at the partition edge, and every output
comes straight from a register. The test pins (``scan_en``, ``test_mode``,
``scan_in``) are not registered.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port group
     - Dir
     - Width
     - Meaning
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1, 1
     - Core clock; synchronous reset from the spine, which also pulses it for 4 cycles
       to flush the engine after an AXI error
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - Scan chains 0 to 3 of the partition
   * - ``cmd_valid``, ``cmd_read``, ``cmd_index``, ``cmd_word``, ``cmd_dest``,
       ``cmd_weight``, ``cmd_slot``, ``cmd_ctx``, ``cmd_close``
     - in
     - 1, 1, 7, 2, 2, 16, 2, 1, 1
     - One word slot of this bank: read word ``cmd_word`` of line ``cmd_index`` for
       partition ``cmd_dest`` (``cmd_read`` 1), or pass a close marker (0), with the
       edge's weight, chunk slot and lane context. ``cmd_close`` with word 3 closes the
       context after it
   * - ``fill_valid``, ``fill_index``, ``fill_half``, ``fill_data``
     - in
     - 1, 7, 1, 128
     - Fill beat ``h``: words ``2h`` (macro A) and ``2h + 1`` (macro B) of a line
   * - ``xbar_out_*``
     - out
     - 1, 1, 64, 2, 16, 2, 1, 1, 2
     - ``valid``, ``read``, ``data``, ``dest``, ``weight``, ``slot``, ``ctx``, ``close``,
       ``word``: the word read for ``cmd_*``, five cycles after it
   * - ``xbar_in_*``
     - in
     - 1, 1, 64, 2, 16, 2, 1, 1, 2
     - ``valid``, ``read``, ``data``, ``bank``, ``weight``, ``slot``, ``ctx``, ``close``,
       ``word``: a word for this partition's lane ``bank mod LANES``
   * - ``row_valid``, ``row_slot``, ``row_chunk``, ``row_home``, ``row_home_part``,
       ``row_home_slot``, ``row_mode``, ``row_degree``, ``row_index``
     - in
     - 1, 2, 5, 1, 2, 2, 2, 32, 32
     - Chunk descriptor: chunk ``row_chunk`` (modulo 32) of a row goes to chunk slot
       ``row_slot``; degree and row number matter at the home
   * - ``row_ctx_free``, ``row_ctx_free_id``
     - out
     - 4, 4
     - Bit ``q``: the lane context ``row_ctx_free_id[q]`` of bank ``q`` is free
   * - ``row_free_valid``, ``row_free_part``, ``row_free_slot``
     - out
     - 1, 2, 2
     - The home has merged the chunk in that partition's slot, which may be reused
   * - ``part_out_*``, ``part_out_credit``
     - out, in
     - 1, 2, 128, 2, 2, 5, 2; 1
     - ``valid``, ``beat``, ``data``, ``home``, ``home_slot``, ``chunk``, ``src_slot``:
       a chunk's 16 FP32 partial in four beats to its home. The partition starts with
       one credit and sends a partial only while holding it; a credit pulse returns it
   * - ``part_in_*``
     - in
     - 1, 2, 128, 2, 2, 2, 5
     - ``valid``, ``beat``, ``data``, ``src``, ``src_slot``, ``home_slot``, ``chunk``: a
       partial for a row homed here, never back-pressured
   * - ``res_valid``, ``res_beat``, ``res_data``, ``res_row``, ``res_credit``
     - out, out, out, out, in
     - 1, 3, 64, 32, 1
     - A finished row in eight beats of two FP32. The partition starts with one credit
       and sends a row only while holding it
   * - ``bist_active``, ``bist_sel``, ``bist_we``, ``bist_re``, ``bist_addr``,
       ``bist_data``, ``bist_clear``, ``bist_fail``
     - in (fail out)
     - 1, 2, 1, 1, 8, 1, 1, 1
     - BIST of macro A (``bist_sel`` 0), B (1) or the partial-row macro (2), with a
       background bit replicated over the word. ``bist_fail`` is sticky and follows a
       read at the pins by 6 cycles

Partition port budget
---------------------

Every partition port is registered at the partition edge, inside. One budget serves all
four instances. Of the 1.176 ns period, 35% (412 ps) is given to the inside, from the
pin to the port register or from the output register to the pin, and 65% (764 ps) to
the outside, which covers the spine's flop, its wire and the crossing to the partition.
Both count from the mean clock arrival at the partition's registers. The top's clock
tree is balanced to that mean arrival, which the partition's timing views give.

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - Outside (input and output delay)
     - Inside
   * - ``func``, ``bist``
     - 1,176 ps
     - 764.4 ps
     - 411.6 ps
   * - ``shift``
     - 10,000 ps
     - 6,500 ps
     - 3,500 ps

The minimum delay is 0 both ways, the driver is ``BUFx4_ASAP7_75t_R`` and the load
4 fF. The split follows the hit path: the spine's side of a partition port holds a
flop, up to about 140 um of wire to the spine's centre and, for the crossbar, a second
flop, while the inside holds only the port buffer and its wire to the port register.
Every partition port is buffered at the pin so that hold repair can lengthen the net
behind the buffer.

Protocol models
---------------

The gather protocol is checked by two Murphi models in ``murphi/``, which ``make model``
runs outside CI (rumur, then the generated C with ``gcc -O2 -mcx16``, five minutes at
most each).

.. list-table::
   :header-rows: 1

   * - Model
     - Contents
     - States
     - Result
   * - ``gather_messages``
     - One bank, two lists, lines 1 and 2 on one index and line 3 on another, three
       one-edge chunks a list with their close records, a 3-entry queue, two contexts,
       the single R channel shared by edge beats and fills, out-of-order and error
       responses, pins, evictions, merges, and the four word reads of a hit as four
       steps, the first from the queue entry and the other three from the list's issue
       register. Each run either folds every close into its edge (two chunks a list)
       or folds none (three chunks a list)
     - 7,082,599
     - No error, no deadlock, a new run always reachable
   * - ``gather_tags``
     - One tag word holding banks 0 and 1, cycle by cycle: address register, macro,
       capture flop and compare, the fill's read, modify and write, serialization and
       bypass
     - 56,525
     - No error, no deadlock

The message model leaves out the rotation timing (any interleaving is allowed, which
covers it), fewer than four lanes, chunk slots, row close (a context returns in one
step), row-pointer reads, chunks of more than one edge, and runs in which some closes
are folded and others are not. The runs with folded closes take two chunks a list,
which keeps the model within five minutes, and are the ones in which a hit can wait
directly behind its list's issuing hit. Liveness is checked as "a new run can always
be reached", not under fairness. The tag model leaves out more than
one word index, the invalidation at start, BIST, errors and issue timing.

Each rule was also shown to matter by changing it in a copy of a model. Each copy
failed as follows:

* A fill that waits only until the pinned head issues, and not for the words left in
  the issue register, lets the issuing hit's line leave the bank
  (``sed -f tests/cases/gather_issue_bad.sed`` on the message model).
* A head that issues while its list's issue register still has words puts the list's
  entries out of order (``tests/cases/gather_order_bad.sed``).
* Holding pinned heads back while a fill waits deadlocks.
* Pinning every queued hit on the index, not only list heads, deadlocks (the plan's
  first review finding in another form).
* Without eviction, the queue keeps a hit on a line that has left the bank.
* Without the bypass, or with a bypass that misses the commit cycle or ends at the
  macro write, a lookup hits a stale tag.
* Without serialized fills to one tag macro, a fill is lost.
* A lookup that joins a fetch in its completion cycle, written as a waiter, never
  becomes a hit.

Verification
------------

The reference model (``model/agg_ref.py``) computes every result bit for bit from the
arithmetic of the interface document. The self-checking testbench drives the tile
through its AXI and AHB-Lite ports, and compares every result row with the model. Its
runs are listed in the design review with the findings that they cover.

RTL freeze
----------

The RTL is frozen at commit 67799ee, the RTL from which both levels are laid out.
From then on, the sign-off coverage check runs in CI (90% of lines and of branches
at each level), and an RTL change needs a reason from a report, a review or a
failing test, recorded in ``runs/`` with the change.

The one change since is for throughput (run ``agg_tile_throughput``), because the
workload gave 13.37 multiply-accumulates a cycle against the goal of 14. In the spine
it adds the read-ahead of row pointers, the choice of the partition with the most free
list words and the issue registers. The folded close adds ``cmd_close``,
``xbar_out_close`` and ``xbar_in_close`` to the partition, so both levels must be laid
out again.
