First synthesis of the partition
================================

The first synthesis of ``agg_part`` (ORFS, ``CORNER = WC``, LVT, RVT and
SLVT, empty ``ADDER_MAP_FILE``, ``SYNTH_ARGS = -noabc``, ``SYNTH_HIERARCHICAL
= 1``, ``DFFHQx4`` not used) sets the partition's outline. It came out three
times the planned size.

.. code-block:: text

       67307 1.15E+04 agg_part
        6062  826.861 agg_lane$agg_part.g_lane[0].u_lane
        3289    446.6   agg_fma_bf16$agg_part.g_lane[0].u_lane.u_fma
        2415  285.258 agg_partial_buffer$agg_part.u_buffer
       10405  1.2E+03 agg_row_close$agg_part.u_close
        3615  473.952   agg_fp32_mul$agg_part.u_close.u_mul

The netlist holds 67,307 cells, 12,119 of them flops, 5,083 buffers and
8,734 inverters, for 8,720 um2 of standard cells and 2,809 um2 of SRAM. The
plan counted 22,000 cells. Most of the excess is state: each lane holds 1,973
flops (1,024 of them accumulators, 675 in the multiply-add pipeline), the
row-close unit 2,700, the port registers 809, the bank 442 and the
partial-row buffer 276.

We tried the other mapping that the kit's notes offer, ``ABC_AREA = 1``, on
the same RTL. It gave more cells and more area, so the flow keeps the speed
script.

========================  ========  ==========
mapping                   cells     area (um2)
========================  ========  ==========
``-noabc``, speed script  67,307    11,529
``-noabc``, ABC_AREA = 1  75,621    12,200
========================  ========  ==========

At 52% utilization, with each flop grown to its scan twin, the partition is
157.0 x 157.7 um where the plan had about 110 x 110 um. Four of them in a
row with 10 um channels need 658 um, so the tile cannot keep its planned
486 x 167 um outline at this size. The floorplan follows the synthesis, and
the tile outline stays open until the RTL shrinks or the lane count drops.
