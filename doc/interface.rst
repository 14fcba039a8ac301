Noosa-AGG interface
===================

Noosa-AGG computes, for every destination row of a graph in compressed sparse row
form, the weighted sum, maximum or mean of the 16-feature BF16 slices of the row's
neighbors, and writes 16 FP32 results per row. Software sets it up over AHB-Lite,
and the engine reads its inputs and writes its results over a 256-bit AXI4 manager
port. This document gives what is seen at the tile's ports and registers, which is
what the testbench checks. The internal design is in the specification.

Tile ports
----------

All AXI and core-side ports are on ``clk_core``. The AHB-Lite port and ``irq`` are on
``clk_fabric``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - Core clock, 850 MHz
   * - ``clk_fabric``
     - in
     - 1
     - Fabric clock, 500 MHz, asynchronous to ``clk_core``. It may stop at any time
       outside reset. A run goes on, and its DONE and ``irq`` appear once the clock
       runs again
   * - ``rst_core_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously
   * - ``rst_fabric_n``
     - in
     - 1
     - Fabric reset, active low, asserted asynchronously
   * - ``m_axi_aw*``
     - out/in
     - 
     - AXI4 write address: ``awid[5:0]``, ``awaddr[39:0]``, ``awlen[7:0]``,
       ``awsize[2:0]``, ``awburst[1:0]``, ``awcache[3:0]``, ``awprot[2:0]``,
       ``awvalid``, ``awready`` (in)
   * - ``m_axi_w*``
     - out/in
     - 
     - ``wdata[255:0]``, ``wstrb[31:0]``, ``wlast``, ``wvalid``, ``wready`` (in)
   * - ``m_axi_b*``
     - in/out
     - 
     - ``bid[5:0]``, ``bresp[1:0]``, ``bvalid``, ``bready`` (out)
   * - ``m_axi_ar*``
     - out/in
     - 
     - ``arid[5:0]``, ``araddr[39:0]``, ``arlen[7:0]``, ``arsize[2:0]``,
       ``arburst[1:0]``, ``arcache[3:0]``, ``arprot[2:0]``, ``arvalid``, ``arready`` (in)
   * - ``m_axi_r*``
     - in/out
     - 
     - ``rid[5:0]``, ``rdata[255:0]``, ``rresp[1:0]``, ``rlast``, ``rvalid``,
       ``rready`` (out)
   * - ``ahb_*``
     - in/out
     - 
     - AHB-Lite subordinate: ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready`` (in), ``hreadyout``, ``hresp``,
       ``hrdata[31:0]``
   * - ``irq``
     - out
     - 1
     - Interrupt, level, active high
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20 each
     - Scan chains, active in ``test_mode`` with ``scan_en``
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, acting only while ``test_mode`` is high
   * - ``test_mode``
     - in
     - 1
     - Test mode; 0 in functional use

AXI4 manager
------------

Every transfer uses 32-byte beats (``arsize`` and ``awsize`` of 5) and INCR bursts, with
``axcache`` 0011 and ``axprot`` 000. No burst crosses a 4 KB boundary. Read IDs carry
meaning only for the engine: ID 0 reads row pointers, ID 1 reads edge records, and IDs
32 to 63 fetch feature lines (one beat each). Reads of one ID must return in order, and
reads of different IDs may return in any order. Every write uses ID 0, two beats, and
covers one result row, with every byte strobe set.

The engine holds ``rready`` low only while a feature line waits to be written into its
bank, for at most 19 cycles with four lanes, 21 with two and 22 with three, and while the
edge writer's two-beat buffer is full. It never holds ``rready`` low waiting for another
read. ``bready`` is high outside reset, except for 4 cycles of the engine flush that
follows an error response, when no write is outstanding.

A response other than OKAY on R or B ends the run with an error. The engine queues no
new request after the error response. Requests then on the bus, and at most one further
read and one result write already queued at the port, still go out, and their responses
are taken and discarded. Whatever the failed read was to bring is discarded, and the
engine then sets DONE and ERROR. Results written before the error stand. The cache is
marked invalid.

Memory formats
--------------

.. list-table::
   :header-rows: 1

   * - Data
     - Address
     - Format
   * - Row pointer ``i``, ``i`` = 0 to NUM_ROWS
     - ``ROW_PTR + 4i``
     - uint32, the index of the row's first edge; row ``i`` has the edges
       ``ptr[i]`` to ``ptr[i+1] - 1``
   * - Edge record ``e``
     - ``EDGE + 8e``
     - bits 31:0 column (node) ``u``, bits 47:32 BF16 weight, bits 63:48 ignored
   * - Feature line of node ``u``
     - ``FEAT + u * FEAT_STRIDE``
     - 32 bytes, feature ``f`` (0 to 15) as BF16 in bytes ``2f`` and ``2f+1``
   * - Result of row ``i``
     - ``OUT + i * OUT_STRIDE``
     - 64 bytes, feature ``f`` as FP32 in bytes ``4f`` to ``4f+3``

All values are little endian. ``ROW_PTR``, ``EDGE``, ``FEAT`` and ``FEAT_STRIDE`` are
multiples of 32 bytes, and ``OUT`` and ``OUT_STRIDE`` multiples of 64 bytes; the
registers ignore the low address bits. Row pointers must not decrease. A row may have
any number of edges. Wider features are computed in several runs, one 16-feature slice
each, with ``FEAT`` and ``OUT`` advanced between runs.

Results
-------

Each result feature ``f`` of row ``i`` is computed as below. All arithmetic is bit exact
and independent of timing, so the testbench compares every bit with the reference model.

* A product ``w * x`` of the edge weight and the neighbor's feature is exact (the 8-bit
  significands give a 16-bit product, and the exponent range is unbounded).
* The edges of the row are split into chunks of 64, in the order of the edge array.
  Within a chunk, the edges whose neighbor ``u`` has ``u mod 4 = q`` form bank ``q``'s
  list, in edge-array order.
* Sum: each bank starts from +0 and adds each product of its list in order with one
  rounding, ``acc = RNE(acc + w * x)``. Max: each bank starts from -inf and takes
  ``acc = max(acc, RNE(w * x))``.
* The four bank results of a chunk are combined as ``((b0 + b1) + b2) + b3`` (or max),
  each step rounded. The chunks of a row are combined in chunk order,
  ``((c0 + c1) + c2) + ...`` (or max), each step rounded.
* Mean is the sum multiplied by ``RNE(1 / degree)``, with one rounding.
* A row with no edges gives +0 in every feature, in every mode.

Rounding is to nearest, ties to even, in FP32. A BF16 input whose exponent field is
zero reads as a zero of its sign. A result below the smallest normal FP32 number after
rounding becomes a zero of its sign, and one above the largest becomes an infinity of
its sign. A NaN input, ``inf * 0`` and ``inf - inf`` give the NaN 0x7FC00000. The max of
a NaN and anything is that NaN, and ``max(+0, -0)`` is +0. An exact sum of zero is +0,
except that -0 + -0 is -0, as in IEEE 754.

Registers
---------

The registers are 32 bits wide and take only aligned 32-bit accesses. Any other size
or a misaligned address gets an ERROR response. A write completes with no wait state and
a read with one. Offsets not listed read as 0 and ignore writes. A write to an RO
register is ignored with OKAY, and a WO register reads as 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - RO
     - 0x4E414747
     - Identifies the block
   * - 0x004
     - CTRL
     - WO
     - 
     - Bit 0 START starts a run. Bit 1 KEEP_CACHE, written with START, keeps the
       cached feature lines (honoured only while CACHE_VALID is set)
   * - 0x008
     - STATUS
     - RO, W1C
     - 0
     - Bit 0 BUSY, bit 1 DONE (W1C), bit 2 ERROR (W1C), bit 3 REFUSED (W1C), bit 4
       BIST_BUSY, bit 5 BIST_DONE (W1C), bit 6 BIST_FAIL, bit 7 CORE_RESET, bit 8
       CACHE_VALID
   * - 0x00C
     - IRQ_EN
     - RW
     - 0
     - Bit 0 raises ``irq`` on DONE, bit 1 on BIST_DONE
   * - 0x010
     - MODE
     - RW
     - 0
     - Bits 1:0: 0 sum, 1 max, 2 mean (3 acts as sum)
   * - 0x014
     - NUM_ROWS
     - RW
     - 0
     - Rows in the run
   * - 0x018, 0x01C
     - ROW_PTR_LO, ROW_PTR_HI
     - RW
     - 0
     - Row-pointer array address, bits 31:5 in LO, bits 39:32 in HI bits 7:0
   * - 0x020, 0x024
     - EDGE_LO, EDGE_HI
     - RW
     - 0
     - Edge-array address, as above
   * - 0x028, 0x02C
     - FEAT_LO, FEAT_HI
     - RW
     - 0
     - Feature-table address, as above
   * - 0x030
     - FEAT_STRIDE
     - RW
     - 0
     - Bytes between feature lines of consecutive nodes, bits 31:5
   * - 0x034, 0x038
     - OUT_LO, OUT_HI
     - RW
     - 0
     - Result address, bits 31:6 in LO
   * - 0x03C
     - OUT_STRIDE
     - RW
     - 0
     - Bytes between result rows, bits 31:6
   * - 0x040
     - CYCLES
     - RO
     - 0
     - ``clk_core`` cycles of the last run, from the start taking effect to DONE
   * - 0x044
     - MACS
     - RO
     - 0
     - Multiply-accumulates of the last run (16 for each edge), low 32 bits. After a run
       that ends with ERROR, MACS counts the products issued before the run stopped
   * - 0x048
     - BIST_CTRL
     - WO
     - 
     - Bits 4:0 macro number, bit 8 START
   * - 0x04C
     - BIST_CYCLES
     - RO
     - 0
     - ``clk_core`` cycles of the last memory BIST run, bits 15:0 (bits 31:16 read 0)

STATUS, CYCLES, MACS and BIST_CYCLES are copies in the fabric domain of core-side
state, and follow it within 8 ``clk_fabric`` cycles. ``irq`` is
``(DONE and IRQ_EN[0]) or (BIST_DONE and IRQ_EN[1])`` from a flop.

Macro numbers for BIST_CTRL:

.. list-table::
   :header-rows: 1

   * - Number
     - Macro
   * - 3p, 3p + 1 (p = 0 to 3)
     - Feature-cache data macros A and B of partition ``u_partp``
   * - 3p + 2
     - Partial-row macro of partition ``u_partp``
   * - 12, 13
     - Edge-list macros A and B
   * - 14, 15
     - Tag macros 0 and 1
   * - 16
     - Write-back macro

Numbers 17 to 31 are refused (REFUSED set, nothing runs).

Running
-------

Software writes the configuration registers, then CTRL with START. BUSY reads 1 from
the START write on. The start crosses to the core domain, which copies the
configuration. Unless KEEP_CACHE is written and CACHE_VALID is set, the engine first
invalidates every cache tag (128 cycles, both tag macros at once). At the end it sets
DONE and clears BUSY, and ``irq`` rises if enabled. CYCLES then holds the run's length.

KEEP_CACHE may be set only when the feature table, ``FEAT`` and ``FEAT_STRIDE`` are the
same as in the previous run. CACHE_VALID is set when a run ends without error and is cleared by a core reset, by BIST on a cache data or tag macro (numbers 3p, 3p + 1, 14,
15) and by an AXI error. A start with KEEP_CACHE while CACHE_VALID is clear invalidates
as if KEEP_CACHE were 0.

A run that makes any lookup ends only after its invalidation. A run that makes none
(zero rows, or rows with no edges) can set DONE and CACHE_VALID while the 128-cycle tag
sweep goes on. A run of zero rows sets DONE about 12 ``clk_core`` cycles after the
START write, and CYCLES reads 3. The sweep still holds off every lookup and fill of a
following run, and a BIST run on a tag macro takes the macro from it, so no result
depends on this.

A memory BIST run is started by writing BIST_CTRL with the macro number and START. It
runs March C- (10 operations a word) at the core clock on that one macro, then sets
BIST_DONE, and sets BIST_FAIL if any read mismatched (BIST_FAIL holds the result of the
last BIST run). The 17 macros, one after another, take about 41,000 cycles. A BIST run
leaves the macro's contents undefined.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - START while BUSY, BIST_BUSY or a start not yet taken by the core
     - Refused with an OKAY response. REFUSED is set, and the running work goes on
       unchanged
   * - BIST START while BUSY, BIST_BUSY or a start pending
     - Refused with an OKAY response. REFUSED is set
   * - Write to MODE through OUT_STRIDE while BUSY or a start is pending
     - ERROR response, register unchanged. The running work copied its
       configuration at its start. BIST_BUSY and a pending BIST start do not block
       these writes
   * - Write to CTRL or BIST_CTRL while the core domain is in reset (CORE_RESET)
     - ERROR response, nothing starts
   * - Write of 1 to a W1C bit in the cycle in which the core sets it
     - The bit stays set (the set wins)
   * - Two edges of one row on one neighbor, or two rows on one neighbor
     - Each edge contributes its own product. The line is fetched at most once while
       it stays in the cache. The result does not depend on the order of fetches
   * - Two edges whose neighbors share a cache index (``u`` and ``u + 512``)
     - Both are correct, and the run ends. The lines evict each other and may be
       fetched again, which costs time only
   * - A fetch returns for a line while hits on the line it replaces are queued or
       being read
     - The fill waits until every hit already issued on that index has read its four
       words. Queued hits on the replaced line are fetched again. The result is exact
   * - Several chunks of one split row finishing in any order, at any AXI latency
     - The home partition merges them in chunk order. The result does not depend on
       timing
   * - Results of several rows ready in the same cycle
     - The order of the AXI writes is free. Every row is written exactly once
   * - Reads of different IDs returning out of order
     - Accepted. The result does not depend on the order
   * - Software writing the feature table, edges or row pointers during a run
     - Not allowed. The results are undefined but the engine ends the run

Resets
------

Both resets are asserted asynchronously and released synchronously inside the tile.
Each reset pin must be held low for at least 20 ns (17 ``clk_core`` and 10
``clk_fabric`` cycles), with both clocks running. This covers the two-stage
synchronizer and the two reset flops on either clock, for the reset's own domain and
for its copy in the other domain. After a reset pin rises, the block is ready within 8
cycles of the slower clock.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``rst_core_n`` low
     - The run or BIST run in progress is aborted, without DONE or ``irq``. Every core
       register clears, CACHE_VALID clears, a pending start or BIST start is dropped.
       ``m_axi_arvalid``, ``awvalid``, ``wvalid``, ``rready`` and ``bready`` go low at
       once, driven by the reset pin itself, and stay low until the core's internal
       reset ends. Outstanding AXI transfers are abandoned, which the router, sharing
       ``rst_core_n``, also resets. The fabric registers keep their values. DONE,
       ERROR, REFUSED, BIST_DONE, BIST_FAIL, CYCLES, MACS and BIST_CYCLES keep their
       values too, and ``irq`` with them. STATUS shows CORE_RESET, and BUSY and
       BIST_BUSY read 0. CTRL and BIST_CTRL writes get ERROR until CORE_RESET clears
   * - ``rst_fabric_n`` low
     - Every register of the AHB-Lite block returns to its reset value. ``irq`` and
       ``ahb_hreadyout`` go low at once and stay low until the fabric's internal reset
       ends, so no transfer is accepted while the registers are in reset. This departs
       from the AHB rule that HREADYOUT is high in reset, so an interconnect that
       selects the tile's HREADYOUT in that window sees wait states. A run or BIST run
       in progress continues on its copied configuration, and its DONE is not reported
       (STATUS after the reset shows BUSY until it ends and then neither DONE nor
       ``irq``). CYCLES and MACS stay at 0. A START written less than 2 ``clk_core``
       cycles before ``rst_fabric_n`` falls either runs with the configuration written
       or is dropped. STATUS after the reset shows BUSY while such a run goes on
   * - Both low
     - Both effects

An AHB-Lite transfer in the first cycle after ``rst_fabric_n`` rises is held with
``hreadyout`` low until the registers can take it, and then completes normally.
``rst_fabric_n`` is the AHB-Lite bus reset, so the manager must be reset with it, and a
transfer in progress when it falls is abandoned.

Test mode
---------

With ``test_mode`` high, the fabric domain is clocked by ``clk_core``, so both domains
shift on one clock, and ``scan_en`` selects shift. ``scan_en`` acts only while
``test_mode`` is high. The clock gates' test enable is ``test_mode`` alone, and the scan
flops shift on ``scan_en`` AND ``test_mode``, so with ``test_mode`` low ``scan_en`` has
no effect. There are 20 chains, ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 15 run
through the partitions (chain ``4p + i`` is chain ``i`` of ``u_partp``) and chains 16 to
19 through the spine. Chain lengths are given in the specification. ``test_mode`` must
be 0 in functional use.

A scan output carries data only in shift, that is with ``test_mode`` high. Each
``scan_out[k]`` is driven, through buffers, by the last flop of chain ``k``, an
ordinary register of the design that the layout's stitching chose. With
``test_mode`` low, in functional use and in memory BIST, that flop captures its
functional input, so the pin toggles with the engine's work and its value is
not defined by this document. It must not be used outside shift, and the
tile's constraints time it only there (4 ns at the shift clock), with a bound
of one core period elsewhere. In the RTL, which has no chains, ``scan_out``
is 0.
