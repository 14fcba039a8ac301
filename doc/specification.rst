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
     - At SS, register clock arrivals within 100 ps of each other at each level,
       insertion delay at most 450 ps in the partition and 540 ps in the tile (section
       Tile clock tree), and the tile's mean arrival at partition registers within
       60 ps of its mean arrival at spine registers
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
  which an assertion in the gather queue checks. With fewer lanes, the list that the
  fill waits for in a partition takes its lane ahead of the lane's other list, which
  may have taken the lane just before the pins, so the fill waits at most 20 cycles
  with two lanes and 21 with three. Pinned heads must stay free to issue, or the fill
  and the head wait for each other.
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
* The fetch address ``FEAT + u * FEAT_STRIDE`` is formed two bits of ``u`` a cycle. It
  takes 18 cycles, and the next one starts in the cycle after the AXI manager takes
  it, so the queue requests at most one fetch every 19 cycles. Hits are not limited by
  this.
* The queue chooses the fetch owner that gets the next line address round robin,
  taking the lowest-numbered candidate above the entry served last, or else the
  lowest-numbered one. So a fetch owner gets its address after at most 31 other
  addresses (each takes 18 cycles to form, plus any wait on ARREADY), whatever the
  other entries do.
* Tag retries go to pending list heads first, round robin among them, and to other
  pending entries only when no head is pending, round robin among those. A pending
  head gets its lookup after at most 15 other retries. After a fill, the first miss
  on an index becomes the owner of its next fetch, so the heads must come first: a
  second entry that won that race in turn with another list's second entry would
  keep the heads waiting on that index for ever.
* Together these make every run end when lines on one index evict each other. The
  list heads issue in turn, since a head that hits when a fill of its index arrives
  is pinned, and a head that misses owns or joins the next fetch of its line.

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
keep-cache run, measured from the start write to ``irq``) gives 14.11 multiply-accumulates
a cycle, and 14.21 to 14.28 with the bench's seeds 2 to 6. The lane-cycle account
below is of run ``agg_tile_throughput`` (14.26), before the gather queue's round-robin
choices. The measured run fetches no line, so those choices reach it only through the
cold run before it, which now ends at cycle 30,951 instead of 31,303.
It is measured with the bench's memory giving each read a latency of 24 to 40
``clk_core`` cycles from its AR, returning reads in order and holding every ready high,
since the hit-only run still reads row pointers and edges.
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

Rows follow each other at most one every 18 ``clk_core`` cycles, whatever their degree,
because the write-back takes at least 9 cycles to read each of a row's two result beats
from its macro. The result writes into that macro delay those reads, and runs of 512
rows of 0, 1 or 4 edges at the workload's latency took 25.4 to 26.3 cycles a row, so a
graph of short rows runs well below 14 multiply-accumulates a cycle.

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
* In ``test_mode``, ``agg_clock_mux`` clocks the fabric domain from ``clk_core``. The
  clock gates' test enable is ``test_mode`` alone. The scan stage gives each level one
  gate for the scan flops' shift enable, ``scan_en`` AND ``test_mode``, and at the tile
  the partitions' ``scan_en`` pins take that same signal, so with ``test_mode`` low
  ``scan_en`` changes no state.
* There are 20 chains. Chain ``4k + i`` runs through a segment of 199 spine flops and
  then chain ``i`` of ``u_partk``, and chains 16 to 19 run through the rest of the
  spine. The segments bring all 20 to about 2,719 flops, so the tile's chains are
  within 10% of each other as the partition's four are. No chain ends on a
  synchronizer's first stage.

Tile clock tree
~~~~~~~~~~~~~~~

``clk_core`` enters at the centre of the spine's south edge, and the spine is
587 x 72 um. We build the tile's tree in ``flow/agg_tile/cts.tcl`` from these
parts, all found by query in the placed database:

* A root buffer (BUFx16f) beside the port drives two branches, the spine's and
  the partitions'.
* The spine branch is an H-tree of BUFx16f on the spine's middle line: one
  buffer at the centre, then three binary levels, 147, 73 and 37 um apart,
  ending in eight taps. Each tap serves one eighth of the spine's length, so
  every tap is reached over the same 293 um of wire and five buffers.
* Under each tap the tree builder makes the tree of that eighth's free-running
  registers, and a tree behind every clock gate and behind the test clock mux.
  It builds nothing above the taps.
* The clock gates of each eighth hang on a gate buffer, with a tree of their
  own from the builder. A gate and the tree behind it take two to three stages
  more than a leaf buffer (75 to 150 ps at SS), so a group fed from its tap
  comes about 100 ps late. Once the trees are built, each group's gate buffer
  moves up the H-tree to the latest level that brings its registers before
  the free registers' mean, and takes back the difference in BUFx16f delay
  buffers of about 20 ps each. The levels lie 45 to 80 ps apart at SS, too
  coarse to balance a group by its feed alone.
* The gates whose own registers are still more than 20 ps late, taken by the
  net that feeds them, share a feeder buffer (BUFx8) beside them, hung on the
  net up the tree whose arrival plus the feeder's and the gates' own delay
  comes closest to the free registers' mean. Gates moved one by one onto the
  H-tree had loaded its nets, which allowed at most four a net and left the
  writeback's entry gates 60 ps late (run agg_tile_cts_4).
* An eighth whose free registers come more than 20 ps before the mean gets a
  delay buffer ahead of its tap. Every move loads or unloads the H-tree's nets
  and so shifts the free registers' mean, so the three steps repeat until a
  pass moves nothing, at most four passes (run agg_tile_route_5 used all
  four, the last moving four gates).
* The builder clones the fill gate of the gather queue (136 registers) after
  it has chosen its nets, and leaves the clone's 128 registers without a
  tree. A second call of the builder on that net stops (CTS-0065), so the
  script puts a BUFx16f beside the gate and eight leaf buffers of 16 behind
  it. The gate is an ICGx1: a buffer at the registers' centre took 102 ps from
  the gate at FF, and leaves of 32 straight on the gate read 121.6 ps of clock
  slew at TT. The builder also leaves the clone's clock input open. The
  clone can lie 200 um from its original, so the script joins it to the
  clock net of the nearest gate of the eighth where it lies and balances it
  with that eighth. Joined to its original's net, the fill gate's clone took
  325 ps of slew at its clock pin and its registers came 100 ps after the
  mean (run agg_tile_cts_4).
* Each SRAM takes a BUFx8 beside its clock pin, fed from the level of the
  nearest free register's branch whose arrival plus about 30 ps is closest to
  the free registers' mean. The buffer and the SRAM's 25 fF pin take 43 to
  50 ps at SS, so each feed is then chosen again from the measured delay.
* The clk_core leg of the test clock mux takes a BUFx8 beside the mux output
  cell, fed from the trunk level that brings the fabric registers, in shift,
  closest to the free registers' mean. The leg carries no delay buffers. The
  leg's AND gate is moved next to the mux output, because the placer left it
  by the test pins, 234 um away, and the clock then crossed that distance
  unbuffered.
* The partitions' clock pins lie on the spine's north edge, 147 um apart. The
  branch to them runs along a line 4 um above the spine's macros, where the
  global router finds free upper-layer tracks: a root buffer at the middle, a
  repeater halfway to each pair of pins, a buffer between each pair, and a
  buffer 3 um below each pin, all SLVT BUFx16f, so that no stage drives much
  more than 150 um. The strip under the partitions' south edges is full of
  the signals to their pins, and a branch drawn there was routed round it,
  71 um on M2 and 474 um in all where 293 um was planned (run
  agg_tile_route_7). The net into a partition pin is a leaf clock net, which
  the router takes on signal layers, so it is kept a few microns long.
* The root, the H-tree and the partition branch carry a non-default rule of
  double width and spacing on M4 to M7.
* Right after the tile's first global route, ahead of its repairs, the
  branch's nets from the root buffer to the buffers at the partition pins are
  routed again with the clock layers from M6, in a session that reads the
  first route from its database, so that they run on M6 and M7 and meet the
  lower layers only at their pins (``flow/agg_tile/branch.tcl``).
  Routed on M4, the branch was taken down to M2 and back at each M5 power
  strap's via stack, 33 times on one net, which put 58.6 ps of wire on one
  stage and the partitions' latest registers 2 to 17 ps past the bound below
  (run agg_tile_route_11). The router's clock layers apply to every clock net
  that drives only tree cells, and from M5 for all of them M6 overflowed in
  the spine (run agg_tile_route_12), so only the branch is routed again.
* The builder's leaf nets lie 86 to 91% on M2 and M3. A leaf whose registers
  spread over more than 30 um of half perimeter is halved along its longer
  side, the second half on a twin of its buffer fed from the same net, so its
  level stays. A gated leaf of 9 registers over 60 um had read 78.5 ps of
  clock slew at TT (run agg_tile_trim_1).
* The stage estimates clock wires with the tile's fitted values (section
  Tile wire model and repair margins), not as M5. With them a partition clock
  pin and a spine register read within 12 and 7 ps of the global route's
  estimate, where M5 had put the spine's registers 61 ps early against
  extraction.
* Last, the partitions' registers are brought to the spine registers' mean:
  delay buffers ahead of the partition branch when the partitions are early,
  and ahead of the spine's H-tree when they are late. A partition's registers
  come 278 ps after its pin at SS on average (run agg_part_route_7,
  ``PARTITION_INSERTION``).

Wire sets the delays. On the global route's guides a stage of the partition
branch takes 28 to 31 ps in its BUFx16f and 9 to 28 ps in its wire at SS.
The arrivals at SS of the present tree (run agg_tile_cts_4, trial 6) are:

=========================================  =====================  ===================
Point                                      Tree stage's estimate  Global route
=========================================  =====================  ===================
spine registers                            445.5 to 510.5 ps      449.9 to 555.5 ps
spine registers' mean                      477.1 ps               489.8 ps
SRAM clock pins                            not read               485.3 to 498.9 ps
partition clock pins                       200.8 to 202.7 ps      220.7 to 222.2 ps
=========================================  =====================  ===================

The partitions set the spine's mean. The shortest wire from the port to the
outer partition pins is 316 um, and the partition branch reaches its pins in
186 ps at SS with SLVT buffers (204 ps with LVT). A partition's own registers
are clocked 195 to 288 ps after its pin in the slow view (267 ps on average in
the routed partition), so they sit at 453 ps on average, and the latest at
186 + 288 = 474 ps, for any tree on this floorplan and partition. Routing added
8 to 12% to the tile's insertion (run agg_tile_route_3 against its tree stage).
We allow 12% on the whole 474 ps, although the partition's part is routed
already, which gives 531 ps, and bound the tile's insertion at 540 ps at SS.

The spine's mean must then lie above 393 ps to stay within 60 ps of the
partitions' mean, and at the tree stage its latest register must stay under
540 / 1.12 = 482 ps. That window is wider than the 100 ps allowed for the
spine's spread, so the spread limit binds first, and the present tree misses
it. With the gate groups balanced, its free registers lie within
about 45 ps and each group's mean within 17 ps of theirs, but gates of one
group differ by the size of the tree behind them (48 to 264 registers), so
the spine's registers spread over 120 to 160 ps, up to 486 to 524 ps at SS
(runs agg_tile_route_5 and agg_tile_route_6).

The tile's insertion bound was restated from 450 ps to 540 ps. The 450 ps of
the first plan was this specification's own figure and no requirement, and it
lay below the 474 ps that the partitions' registers need on this floorplan, so
no tile could meet it. The 540 ps follows from the derivation above and is not
a relaxed requirement. The spread of 100 ps and the balance of 60 ps are
unchanged, and the partition keeps its own bound of 450 ps, since its tree
reaches its latest register 302.7 ps after its pin (run agg_part_route_7).
That is 15 ps more than the view above. With 12% on the tile's 186 ps, the
part that the tile's routing changes, the partitions' latest registers come at
208 + 303 = 511 ps, inside the tile's bound.
``scripts/check_clocks`` holds each level to its own bound.

Every figure above is an estimate from placement wires at the tree stage,
and the SRAM figures rest on typical-only models. With routed and extracted
wires (run agg_tile_route_7) the estimate did not hold: the partitions' clock
pins came at 289 to 324 ps at SS instead of 187 ps, the spine's registers at
425 to 577 ps (mean 477 ps), and the H-tree's second level differed by up to
31 ps between sibling buffers. The partition branch and the trunk must be
timed, or routed, as the router routes them before the tree can meet the
window above.

Tile port budgets
~~~~~~~~~~~~~~~~~

The tile's port budgets (section Targets) count from one register of the
spine, the one whose clock arrival lies nearest the mean arrival over the
spine's registers at the corner being timed. Clock gates, the SRAMs and the
partitions' registers take no part in the mean or in the choice. Sign-off
reads the partitions as macros, so the procedure that the SDC calls
(``at_mean_arrival``) finds this register by itself. On the tile of run
agg_tile_trim_1 it is ``u_partial_switch/g_source[1].g_entry[3].entry[73]`` at
SS and ``u_gather_queue/state[13]`` at FF, in func and bist.

A flat view holds the partitions' registers too, and ``scripts/flat_timing``
leaves them out in the same way (through the SDC's ``port_reference``), so it
takes the same register in func and bist. The mean over every register lies
76.4 ps after the spine's mean at SS (553.0 against 476.6 ps) and 75.8 ps at FF
(393.4 against 317.6 ps), because the routed tree clocks the partitions 90 to
124 ps late. Counted from there, as flat timing did before, every port budget
of ``clk_core`` moved by that much, and flat timing read -89.5 ps of setup at
SS and -26.8 ps of hold at FF on 389 endpoints, where it now reads -7.7 ps and
-5.8 ps on 68 partition inputs (run constraints_scan_out_reference).

In shift the clock gates' test enable is held at 1, and the timer then gives
the registers behind them no clock. Flat timing's mean in shift covers the
spine's other registers only, so its register there can differ from the one
that sign-off takes.

Outside shift the scan pins have no budget. No scan input is selected there
and no scan output is read (interface document, section Test mode), so both
keep only a bound of one core period without clock latency.

Tile wire model and repair margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile is routed once. Every repair happens before detailed routing, and the
post-route ECO keeps to threshold-voltage swaps of the same footprint, which move no
pin. The repairs must therefore hold once the tile is routed and extracted. We
measured the kit's estimates against the extraction of the routed tile, net by net
(run wire_estimate_correlation). The placement estimate read long spine nets 24 to
38% light in capacitance, and it timed leaf clock nets, which lie 86 to 91% on M2 and
M3, as M5. The tile's stages therefore use values fitted to its own extraction
(``flow/agg_tile/wire_rc.tcl``):

==================================  ==============================================
Estimate                            Value (kohm/um, fF/um)
==================================  ==============================================
signal wires, placement             0.0349, 0.227
clock wires, placement              0.0233, 0.186
layers, global route                M2 0.0462, 0.186; M3 0.0363, 0.194;
                                    M4 0.0213, 0.194; M5 0.0215, 0.178;
                                    M6 0.0134, 0.218
==================================  ==============================================

With these values the global route's estimate came within 2% of extraction in
capacitance and slew, and within 7% in wire delay. The margins of the global
route's repairs follow from the same measurement:

* Slew and capacitance are repaired with 25% and 20% of margin. On the fitted
  values, 99% of the nets over 100 ps of slew grew by at most 21% once extracted,
  and the capacitance of 99% of the nets over 10 fF by at most 17%.
* The slew margin does not cover the far loads of a wide net, where the wire
  sets the slew and the repair judges the net at its driver. On run
  agg_tile_route_9 one gather-queue net of 89 loads read 213 ps at its farthest
  loads on the estimate and 329 ps once extracted at FF (a factor of 1.54), while
  the next four nets, at 220 to 254 ps on the estimate, grew by factors of 1.08 to
  1.32. The global route's last
  step therefore splits every net with a load at 180 ps or more at FF into groups
  of at most 24 loads behind buffers, so that even that factor leaves a far load
  under 280 ps.
* Hold is repaired to 15 ps. 99% of the endpoints near failing lost at most 9 ps
  of hold from the estimate to extraction, away from the partitions' inputs, whose
  larger error came from the late partition clock.
* Setup is repaired to 15 ps. The setup error that remains is that of long nets
  and the partition branch, which the fitted values and the tree's balancing on
  the global route address, since a margin of 60 to 90 ps would mean repairing
  the whole spine.

These figures rest on one routed tile, and each must be measured again on the next
one.

The partition's global route ends with the same split of far loads, at 130 ps
at FF (``flow/far_loads.tcl``): its widest net's far loads read 2.3 times the
global route's estimate once extracted, so 130 ps keeps them under 300 ps.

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

* The outline is frozen with the RTL. The tile is 587 x 212 um (at most 124,300 um2)
  with a spine 72 um high, and the partitions are 137 um square (at most 18,760 um2),
  sized at 52% utilization, in one orientation, in a row along the north, 10 um apart.
  The plan's first outline, about 486 x 167 um, came from the first cell estimates
  (section Unit sizes). A later RTL change keeps this outline and reports the
  utilization.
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

Tile power grid
~~~~~~~~~~~~~~~

The tile is fed from bumps on M9, 50 um apart for each rail: VDD at
(8.48 + 50i, 25 + 50j) and VSS at (31.08 + 50i, 50j), so 48 VDD and 36 VSS bumps on the
587 x 212 um die. The top's grid may drop 2.5% of the supply on each rail (17.5 mV at
the typical 0.7 V), since the partition keeps 0.5% inside. Both rails run on every
layer of the mesh:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch per rail (um)
     - Where
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - row rails
   * - M5
     - vertical
     - 0.12
     - 5.4, over the tile's SRAMs 2.7
     - spine
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - spine
   * - M7
     - vertical
     - 0.544
     - 10.8, over the partitions 5.4
     - whole tile
   * - M8
     - horizontal
     - 1.5
     - 5.0
     - whole tile
   * - M9
     - vertical
     - 1.4
     - 5.0
     - whole tile

* M8 and M9 carry no signal, so we fill 60% and 56% of them. Every bump sits on an
  M9 strap of its rail (the VSS straps are centred 0.1 um west of the bump), and an M8
  strap of the bump's rail passes 1.25 um from it. Straps stand at least 1.0 um apart,
  the deck's spacing for edges longer than 1 um.
* M7 keeps 10.8 um in the spine, where it costs the spine's signals 11% of the M7
  tracks. Tile signals hardly cross the partitions (3 M7 segments above the spine in
  run ``agg_tile_route_3``), so over the partitions M7 doubles to 5.4 um, the pitch of
  the partition's own M6 pins.
* The partition's grid keeps the core grid 1.89 um away, one row less than the 2.16 um
  macro halo. With the full halo pdngen trims the M5 straps back from the top spine
  row, and that row's VSS rail is then fed only from the channels. Below 1.5 um an M6
  strap would run along the partitions' pin edge.
* Each SRAM of the tile gets its own M5 straps at 2.7 um per rail, so that no point of
  its M4 supply pins is more than 1.35 um from a strap of its rail.

Current. At the sign-off power of run ``agg_tile_route_3`` (170.4 mW at 0.7 V, the
typical corner), each rail carries 243 mA:

.. list-table::
   :header-rows: 1

   * - Load
     - Power (mW)
     - Current (mA)
   * - Partition, each of 4 (its own sign-off run)
     - 31.6
     - 45.1
   * - SRAM 256x64, each of 3
     - 4.4
     - 6.3
   * - SRAM 128x64, each of 2
     - 3.6
     - 5.2
   * - Spine cells
     - 23.4
     - 33.4

The SRAM figures add the specification's 2.0 and 1.2 mW to typical-only views, so they
are estimates. A VDD bump carries 5.1 mA on average and a VSS bump 6.8 mA, since VSS
has one bump row fewer. Over the partitions a VDD bump feeds 2,500 um2 (6.0 mA) and a
VSS bump 3,430 um2 (8.2 mA). In the analysis of run ``agg_tile_grid_1`` the busiest
M9 strap, beside a VSS bump, carries 6.8 mA, the busiest M8 strap 4.2 mA and the
busiest M7 strap 1.5 mA. A partition's 45 mA spreads over 25 M7 straps of each rail.

Resistance. The extraction rules give the resistance per square below (per micron at
minimum width, times that width). The strap and sheet figures use the sign-off
analysis' own values, which are 0.49 on M4, the rules' within 2% on M5 to M7, and 0.40
on M8 and M9. The sheet resistance of a rail's mesh on one layer is the strap's
resistance per micron times the pitch.

.. list-table::
   :header-rows: 1

   * - Layer
     - Rules (ohm/sq)
     - Strap (ohm/um)
     - Rail's sheet (ohm/sq)
   * - M4 (SRAM pins, 0.096 um)
     - 0.43
     - 5.1
     - n/a
   * - M5
     - 0.46
     - 3.9
     - 21 (spine)
   * - M6
     - 0.38
     - 1.32
     - 7.1 (spine)
   * - M7
     - 0.40
     - 0.74
     - 7.9, over the partitions 4.0
   * - M8
     - 0.34
     - 0.27
     - 1.34
   * - M9
     - 0.36
     - 0.29
     - 1.43

Vias. Each crossing of two straps of a rail holds one array:

.. list-table::
   :header-rows: 1

   * - Cut
     - Cut pitch (um)
     - Cuts
     - Ohm per array
     - Arrays per rail
   * - V8, M8 to M9
     - 0.114
     - 13 x 12
     - 0.040
     - about 4,900
   * - V7, M7 to M8
     - 0.078
     - 19 x 7
     - 0.062
     - about 3,650
   * - V6, M6 to M7
     - 0.078
     - 4 x 7
     - 0.29
     - about 3,350 (650 on each partition)
   * - V5, M5 to M6
     - default
     - 1 x 2
     - 5.9
     - about 1,600
   * - V4, SRAM pin to M5
     - default
     - 1 x 2
     - 5.9
     - 330 on a 256x64, 168 on a 128x64

Default V6 and V8 arrays break the deck's cut spacing (45 and 57 nm), hence the cut
pitches. The cuts add little. The busiest V6 array, at the middle of a partition pin,
carries 1.8 mA (0.5 mV), and with every V4 and V5 cut ideal the worst VSS drop falls
by only 0.07%.

Expected drop. The sign-off analysis puts each pin's share of a macro's current at the
middle of the pin, so the run of pin to the nearest strap counts. We estimate the two
worst places:

* Partition. A bump feeds a mesh of sheet resistance Rs, which over a partition is
  about 1.2 ohm a square (M8 against M9 and M7). The analysis feeds a bump over a
  square of the strap's width (1.4 um), taken as a circle of radius a = 0.7 um, and
  the bump's share of the area as a circle of radius b (28 um for VDD, 33 um for VSS).
  Spreading then costs about I Rs / 2 pi x (ln(b / a) - 1/2): 3.7 mV (0.52%) for VDD
  and 5.3 mV (0.75%) for VSS. Each of a partition's 26 M6 pins of a rail takes 1.7 mA
  at its middle, and half of it runs up to 2.7 um to an M7 strap: at most 3.1 mV
  (0.44%). Expected 1.0% for VDD and 1.2% for VSS.
* South-west spine, VSS. The four west SRAMs and the cells around them (about 27 mA)
  lie south of the first VSS bump row, up to 45 um from it, across about 100 um. M9,
  M7 and M5 together give 1.15 ohm a square northward, so the far edge sits about
  27 mA x 1.15 x 45 / (2 x 100) = 7.0 mV (1.0%) below the bump row. With the bump's
  own spreading (0.75%) and an SRAM pin's run (0.1%), expected 1.9%.

In run ``agg_tile_grid_1`` the sign-off ``ir`` check read this grid, rebuilt on the
routed tile's layout of run ``agg_tile_route_3``, at 1.32% on VDD (at ``u_part0``) and
1.91% on VSS (at the south tag SRAM). That leaves 0.6% of the 2.5% for changes in power
and placement.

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
four instances. Of the period, 35% is given to the inside, from the pin to the port
register or from the output register to the pin, and 65% to the outside, which covers
the spine's flop, its wire and the crossing to the partition. Both count from the mean
clock arrival at the partition's own registers (SRAM clock pins left out) at the corner
being timed. The top's clock tree is balanced to that mean arrival, which the
partition's timing views give.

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

The transition at every input pin must stay within 320 ps, the Liberty limit of the
port buffers behind it. The partition's timing view has no limit on its input pins, and
its setup and hold arcs are single values taken with an ideal input transition, so
neither the tile's flow nor its view-based sign-off sees a slow pin. A transition of
1.8 ns at a pin cost the port buffer about 230 ps more than the budget allows for (run
``flat_timing_1``).

The budget by port group is written by ``scripts/part_budget`` from the partition's port
list into ``constraints/agg_part_budget.sdc``. Every group counts from the same mean
arrival of ``clk_core``. ``test_mode`` has no budget, because it is a constant under
case analysis in every mode.

.. list-table::
   :header-rows: 1
   :widths: 24 8 30 10 10 18

   * - Group
     - Dir
     - Ports
     - Outside
     - Inside
     - Driver or load
   * - Reset
     - in
     - ``rst_core_n``
     - 65%
     - 35%
     - ``BUFx4_ASAP7_75t_R``
   * - Scan
     - in
     - ``scan_en``, ``scan_in``
     - 65%
     - 35%
     - ``BUFx4_ASAP7_75t_R``
   * - Scan
     - out
     - ``scan_out``
     - 65%
     - 35%
     - 4 fF
   * - Cache bank command
     - in
     - ``cmd_*``
     - 65%
     - 35%
     - ``BUFx4_ASAP7_75t_R``
   * - Line fill
     - in
     - ``fill_*``
     - 65%
     - 35%
     - ``BUFx4_ASAP7_75t_R``
   * - Word to the crossbar
     - out
     - ``xbar_out_*``
     - 65%
     - 35%
     - 4 fF
   * - Word from the crossbar
     - in
     - ``xbar_in_*``
     - 65%
     - 35%
     - ``BUFx4_ASAP7_75t_R``
   * - Chunk descriptor
     - in
     - ``row_valid`` to ``row_index``
     - 65%
     - 35%
     - ``BUFx4_ASAP7_75t_R``
   * - Context and slot release
     - out
     - ``row_ctx_free*``, ``row_free_*``
     - 65%
     - 35%
     - 4 fF
   * - Chunk partial to the home partition
     - out
     - ``part_out_*`` but the credit
     - 65%
     - 35%
     - 4 fF
   * - Chunk partial to the home partition
     - in
     - ``part_out_credit``
     - 65%
     - 35%
     - ``BUFx4_ASAP7_75t_R``
   * - Chunk partial for a row homed here
     - in
     - ``part_in_*``
     - 65%
     - 35%
     - ``BUFx4_ASAP7_75t_R``
   * - Finished row
     - out
     - ``res_valid``, ``res_beat``, ``res_data``, ``res_row``
     - 65%
     - 35%
     - 4 fF
   * - Finished row
     - in
     - ``res_credit``
     - 65%
     - 35%
     - ``BUFx4_ASAP7_75t_R``
   * - Memory BIST
     - in
     - ``bist_*`` but the fail flag
     - 65%
     - 35%
     - ``BUFx4_ASAP7_75t_R``
   * - Memory BIST
     - out
     - ``bist_fail``
     - 65%
     - 35%
     - 4 fF

The partition was signed off with ``constraints/agg_part.sdc``, which sets this budget on
every data port at once. Sourced in its place, the fragment gives exactly the same
delays, drivers and loads on every port (compared by ``write_sdc`` in ``func``, run
``flat_timing_1``), and adds
only the transition limit on the inputs. The two differ in the flow's own mode, where
``agg_part.sdc`` times ``scan_en`` from the clock edge. The signed-off SDC is left as it
is.

Flat timing of the final tile of run ``agg_tile_trim_1`` against the budget, with the
constraints of run ``constraints_scan_out_reference`` in ``func``, gives the worst slack
of each group in each instance, setup at SS and then hold at FF, in ps. A group missed
the budget where either side of its worst path took more than its share (outside,
inside) or where a pin saw more than 320 ps (transition). ``bist`` gives the same
figures. The scan outputs have no budget outside shift (section Tile port budgets), so
60 group instances are timed, and the budget held in 35 of them. The table is generated
by ``scripts/budget_table`` from the ``budgets.txt`` files of ``scripts/flat_timing``.

.. list-table::
   :header-rows: 1
   :widths: 28 6 16 16 16 16

   * - Group
     - Dir
     - ``u_part0``
     - ``u_part1``
     - ``u_part2``
     - ``u_part3``
   * - Reset
     - in
     - 177.2 / 348.7, held
     - 449.1 / 170.6, held
     - 527.3 / 148.4, held
     - 212.9 / 291.9, held
   * - Scan
     - in
     - 641.8 / 5.4, missed (outside)
     - 565.7 / 20.5, missed (outside)
     - 752.7 / 3.1, missed (outside)
     - 715.3 / 2.8, missed (outside)
   * - Scan
     - out
     - untimed
     - untimed
     - untimed
     - untimed
   * - Cache bank command
     - in
     - 642.2 / -5.8, missed (outside)
     - 594.5 / 12.3, missed (outside)
     - 639.5 / -2.8, missed (outside)
     - 454.5 / 91.7, held
   * - Line fill
     - in
     - 118.9 / -1.1, missed (outside)
     - 284.7 / 23.4, missed (outside)
     - 302.6 / 4.1, missed (outside)
     - 193.4 / 55.1, held
   * - Word to the crossbar
     - out
     - 630.1 / 111.3, held
     - 709.2 / 118.2, held
     - 660.7 / 71.2, held
     - 494.0 / 133.1, held
   * - Word from the crossbar
     - in
     - 630.9 / -4.1, missed (outside)
     - 583.2 / 11.7, missed (outside)
     - 611.3 / -1.7, missed (outside)
     - 499.4 / 4.7, missed (outside)
   * - Chunk descriptor
     - in
     - 233.9 / 131.9, held
     - 405.3 / 37.5, held
     - 540.3 / 2.5, missed (outside)
     - 411.3 / 36.4, held
   * - Context and slot release
     - out
     - 201.7 / 223.8, missed (outside)
     - 318.4 / 194.2, held
     - 564.0 / 188.3, held
     - 335.5 / 251.1, held
   * - Chunk partial to the home partition
     - out
     - 68.0 / 154.4, missed (outside)
     - 310.7 / 105.3, held
     - 439.3 / 110.4, held
     - 270.3 / 90.0, held
   * - Chunk partial to the home partition
     - in
     - 487.7 / 227.8, held
     - 783.0 / 25.1, missed (outside)
     - 824.6 / 6.2, missed (outside)
     - 819.1 / 2.9, missed (outside)
   * - Chunk partial for a row homed here
     - in
     - 398.5 / 70.9, held
     - 561.1 / 0.2, missed (outside)
     - 719.8 / -4.5, missed (outside)
     - 630.5 / -3.2, missed (outside)
   * - Finished row
     - out
     - 437.2 / 124.0, held
     - 300.7 / 70.7, held
     - 315.0 / 126.8, held
     - 427.0 / 113.5, held
   * - Finished row
     - in
     - 501.2 / 235.1, held
     - 679.1 / 82.9, held
     - 807.0 / 8.8, missed (outside)
     - 645.9 / 93.5, held
   * - Memory BIST
     - in
     - 455.2 / 137.3, held
     - 633.5 / 21.7, missed (outside)
     - 575.1 / 19.1, held
     - 371.9 / 110.5, held
   * - Memory BIST
     - out
     - 455.4 / 297.3, held
     - 514.1 / 271.1, held
     - 516.9 / 262.6, held
     - 396.2 / 337.5, held

The budget held in all four instances for the reset, the words to the crossbar, the
finished rows out and the BIST outputs, and in 35 of the 60 timed group instances. No inside
share was exceeded and no pin saw more than 320 ps (run ``agg_tile_route_7`` had 5 group
instances with a slow pin, before the ECO's rebuffering). Every miss is on the outside:
the routed tile clocks the partitions 90 to 124 ps after the spine's registers, so data
from the spine reaches a partition's inputs early against the partition's mean clock
arrival (hold), and the partitions' outputs, launched late, reach the spine's registers
late (setup). The tile's hold buffers, placed against the partitions' timing views,
do not close the outside share of the budget, which is counted from the partition's
mean register arrival. In ``shift`` the budget held in 39 of 64 group instances.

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

Unit sizes
----------

The plan's first estimates and the first full synthesis differ by about twice. The
synthesized figures are the flow's own synthesis of the frozen RTL (commit 67799ee),
read from its statistics with the hierarchy kept: cells excluding submodules, and
flops counted as the ``DFF*`` cells. Units that synthesis flattens into their parent
are counted there. The partition's rows are for one instance.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - First estimate (cells)
     - Synthesized cells
     - Flops
   * - ``agg_lane`` x4, with ``agg_fma_bf16``
     - partition
     - 14,000
     - 22,047
     - 6,472
   * - ``agg_row_close`` with adder, multiplier and reciprocal
     - partition
     - 4,000
     - 13,089
     - 2,079
   * - ``agg_partial_buffer``
     - partition
     - (in row close)
     - 1,491
     - 277
   * - ``agg_bank``, port registers, BIST collar, control
     - partition
     - 3,300
     - 2,843
     - 1,252
   * - ``agg_gather_queue`` with ``agg_tag_array``
     - spine
     - 5,100 (tags under the next rows)
     - 16,524
     - 3,124
   * - ``agg_axi_manager``, ``agg_writeback``
     - spine
     - 2,900
     - 14,088
     - 4,429
   * - ``agg_xbar``, ``agg_partial_switch``
     - spine
     - 2,200
     - 12,599
     - 3,404
   * - ``agg_row_sched``, ``agg_edge_list``
     - spine
     - 2,700
     - 16,117
     - 2,304
   * - ``agg_ahb_regs``, ``agg_core_ctrl``, ``agg_mbist``, top-level logic
     - spine
     - 2,500
     - 4,656
     - 806
   * - Partition, total
     - 
     - 21,300
     - 39,470
     - 10,080
   * - Spine, total
     - 
     - 15,400
     - 63,984
     - 14,067

The reasons where a unit is more than half above its estimate are these.

* Each lane keeps two contexts of 16 FP32 accumulators in flops (1,024 of its 1,321
  flops), and its fused multiply-add is pipelined for 850 MHz (297 flops).
* The row-close unit has a pipelined FP32 multiplier (3,760 cells) and adder (2,157)
  and a sequential reciprocal (1,426), and holds the early partials' bookkeeping and
  the four bank partials of a row (1,396 flops).
* The gather queue holds 32 entries of 48 bits (slot, weight, index and a 23-bit
  tag), compared in parallel for merging, plus the fetch table.
* The write-back keeps an 8-word FIFO of 64 bits for each partition (2,048 flops) and
  the AXI manager two 256-bit read entries (961 flops in all).
* The partial-row switch buffers a 512-bit partial for each partition (2,048 flops)
  with its head beats.
* The edge list keeps a 512-bit free map of the list words, the 16 lists' head and
  tail pointers, and an 8-record write buffer in flops (1,772).

Area recovery after the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These units hold in flops what an SRAM or a narrower structure could hold. We make no
RTL change for area before the release; each is a candidate for a later one.

* The write-back's four 8 x 64 FIFOs, as one small two-port register file.
* The partial-row switch's four 512-bit partial buffers, as a register file.
* The gather queue's entry payload (slot, weight and index, 25 of 48 bits an entry).
  The tags must stay in flops for the parallel compare.
* The edge list's 512-bit free map, as a free list held in the spare bits of the
  list macros.
* The lanes' accumulators (2 x 16 x 32 bits a lane), as a latch-based register file.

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
