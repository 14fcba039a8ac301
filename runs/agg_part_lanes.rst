Lane count after trial synthesis
================================

The requirements accept 2 to 4 lanes a partition after trial synthesis. We
synthesized ``agg_part`` with ORFS at each lane count, on the partition RTL of
commit 8fe2da9, changing only ``LANES`` in ``rtl/agg_pkg.sv``. The counts are
the synthesized cells of ``agg_part`` (``synth_stat.txt``, SRAMs counted as one
cell each, no taps).

=====  ================  ==========  ===============================
LANES  cells, synthesis  peak MAC    sustained goal (14 MAC a cycle)
=====  ================  ==========  ===============================
2      32,265            8           out of reach
3      36,127            12          out of reach
4      39,739            16          13.37 measured
=====  ================  ==========  ===============================

No lane count comes near the plan's 22,000 cells. Two lanes come nearest, but
they cap the peak at 8 multiply-accumulates a cycle, so the sustained goal of 14
could not be met at all. Most of the partition does not shrink with fewer
lanes: every bank keeps two contexts of 16 FP32 accumulators whatever the lane
count (4,096 flops), and the row close, partial-row buffer, bank and port
registers stay. A lane's datapath (its fused multiply-add and select logic) is
about 3,700 cells.

We keep ``LANES`` at 4. The partition is about 1.8 times the plan's estimate at
synthesis, within the locked limit of 44,000 planned cells, and the tile's
floorplan grows to match (see the placement records). The first synthesis, with
the first lane and row-close designs, gave 67,307 cells; the reductions since
are in the records of the placement runs.
