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

.. list-table:: Lane cycles of the measured run
   :header-rows: 1

   * - Lane
     - busy
     - edge record
     - feature data
     - free context
     - close marker
     - chunk slots busy
     - run start
     - run tail
     - drain
     - sum
   * - 0.0
     - 21,616
     - 1,856
     - 376
     - 0
     - 512
     - 4
     - 99
     - 0
     - 149
     - 24,612
   * - 0.1
     - 22,048
     - 1,012
     - 368
     - 0
     - 512
     - 0
     - 106
     - 417
     - 149
     - 24,612
   * - 0.2
     - 21,168
     - 1,880
     - 380
     - 0
     - 512
     - 28
     - 101
     - 394
     - 149
     - 24,612
   * - 0.3
     - 21,328
     - 1,796
     - 392
     - 0
     - 512
     - 0
     - 104
     - 331
     - 149
     - 24,612
   * - 1.0
     - 20,144
     - 2,832
     - 460
     - 16
     - 524
     - 12
     - 176
     - 299
     - 149
     - 24,612
   * - 1.1
     - 20,992
     - 2,104
     - 340
     - 8
     - 524
     - 44
     - 171
     - 280
     - 149
     - 24,612
   * - 1.2
     - 21,328
     - 1,756
     - 428
     - 0
     - 524
     - 0
     - 174
     - 253
     - 149
     - 24,612
   * - 1.3
     - 21,120
     - 1,816
     - 400
     - 0
     - 524
     - 60
     - 169
     - 374
     - 149
     - 24,612
   * - 2.0
     - 20,080
     - 2,824
     - 432
     - 0
     - 492
     - 12
     - 257
     - 366
     - 149
     - 24,612
   * - 2.1
     - 20,624
     - 2,412
     - 428
     - 0
     - 492
     - 52
     - 252
     - 203
     - 149
     - 24,612
   * - 2.2
     - 20,752
     - 2,112
     - 420
     - 8
     - 492
     - 4
     - 255
     - 420
     - 149
     - 24,612
   * - 2.3
     - 20,112
     - 2,916
     - 424
     - 0
     - 492
     - 20
     - 274
     - 225
     - 149
     - 24,612
   * - 3.0
     - 19,232
     - 3,568
     - 428
     - 0
     - 520
     - 0
     - 382
     - 333
     - 149
     - 24,612
   * - 3.1
     - 19,904
     - 2,768
     - 432
     - 0
     - 520
     - 8
     - 381
     - 450
     - 149
     - 24,612
   * - 3.2
     - 18,880
     - 3,720
     - 464
     - 4
     - 520
     - 76
     - 384
     - 415
     - 149
     - 24,612
   * - 3.3
     - 19,696
     - 3,036
     - 380
     - 0
     - 520
     - 0
     - 391
     - 440
     - 149
     - 24,612
   * - All, MAC a cycle
     - 13.368
     - 1.561
     - 0.266
     - 0.001
     - 0.333
     - 0.013
     - 0.149
     - 0.211
     - 0.097
     - 16.000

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
from the macro and through the tag lookup when both its entries are empty,
which happens after it has run dry. Run start, run tail and drain (0.46) are
the ends of the run: partition 3 gets its first chunk last, since chunks go to
the lowest partition that can take one.
