Tile placed with the list status registered ahead of the pop
===============================================================

The tile from synthesis on, after the edge list and the gather queue were
reworked so that no path runs from the edge list's write buffer through the
gather queue's pop. The partition views are those of the fourth partition
run, as in the third tile run.

.. code-block:: text

   [INFO GPL-0042] Number of overflowed tiles: 4259 (1.22%)
   Design area 88337 um^2 79% utilization.
   worst slack max -898.11

The flow's own mode is again led by ``scan_en`` into ``u_part3``, which shift
at 10 ns does not see. Timed in the functional mode:

.. code-block:: text

   worst slack max 5.92
   tns max 0.00
   worst slack min 1.93

Cause
-----

In the third run 271 endpoints failed, worst -338.7 ps at
``u_gather_queue/ctx_slot[41]``. The path started at
``u_edge_list/buffer_part[2]``, found the oldest waiting record of each list
in the write buffer, chose the record that the writer drains this cycle and
formed the macro hint from the records left over (20 cells, 936 ps). The hint
masks ``el_nonempty``, so the gather queue then ran its pop choice and the
context allocation on top (15 cells), 1,443 ps against 1,141 ps. The writer's
own paths from the same flops into ``tail``, ``spare_valid`` and
``macro_addr`` failed too, worst -137.5 ps.

Fix
---

- The hint is prepared a cycle early. From the records left after this
  cycle's write, the edge list registers three versions of the next cycle's
  hint, one for no read and one for a read of each macro, and the read of the
  next cycle picks its version. What is left on the pop path is the head
  pointer of the list in flight, a three-way select and the mask. The version
  leaves out records that become eligible or arrive in the cycle between, so
  it can differ from the hint of the third run. It only delays a pop.
- The gather queue takes the context, writes ``entry_ctx`` and marks the
  entry reserved in the cycle after the pop, from the pop register. The
  popped list is masked in that cycle already, and the choice of context is
  kept in a register with the pop, so the allocation is exactly that of the
  pop's cycle. ``gq_idle`` also waits for the pop register.
- Which records a record of the write buffer must wait for is stored when
  its beat is loaded (8 x 4 bits for the same beat and 8 x 4 for the older
  beat). The writer's choice then starts from the pending bits alone.

The contract's ports and the protocol rules are unchanged. The pop and the
record still leave and arrive in the same cycles.

Results
-------

================================  ==================  ================
figure                            third tile run      this run
================================  ==================  ================
worst setup slack, functional     -338.7 ps           +5.9 ps
total negative slack, functional  -84,856 ps          0 ps
worst hold slack (ideal clocks)   -5.6 ps             +1.9 ps
``ctx_slot``                      -338.7 ps           +386.4 ps
``pop_pointer``                   n/a                 +59.8 ps
``u_edge_list/spare_valid``       -137.5 ps           +52.1 ps
``u_edge_list/tail``              -110.4 ps           +33.4 ps
``u_edge_list/macro_addr``        -108.3 ps           +22.2 ps
``u_edge_list/hint_*``            n/a                 +66.0 ps
placement overflow estimate       1.61% of tiles      1.22% of tiles
design area                       88,171 um2          88,337 um2
workload, seeds 1 to 4 (MAC/cy)   13.38 13.30 13.42   13.37 13.35 13.35
                                  13.32               13.29
================================  ==================  ================

The pop path now runs from ``u_gather_queue/gq_pop_list[1]`` through the
head pointer mux, the hint select and ``el_nonempty`` into the round robin,
21 cells and 1,050 ps. The worst path of the tile is now
``u_gather_queue/owner[31]`` (+5.9 ps), from ``fill_line_index`` through the
fill's compare and the tag array's fill handshake into the owner update,
which this change does not touch.

Not checked
-----------

Nothing was routed, so the margins of 22 to 60 ps on the writer and pop paths
and the 5.9 ps on the fill path have seen placement wires only. The flow ran
on a copy of the repository taken before an unrelated change to the write
buffer's flag stores in ``agg_edge_list``. The testbench and the four-state
check passed on the repository's RTL with that change, the placement did not
see it. The message models were not run again, because no protocol rule
changed.
