Partition placed, first RTL
===========================

The first full pass of the partition's own stages, from the first synthesis
(see the record of that synthesis) to global placement, on 8 threads.

The core is sized for the scan netlist at 52%: 9,660 um2 of cells with every
flop as its scan twin and 2,809 um2 of SRAM give a core of 154.9 x 155.5 um
and a die of 157.0 x 157.7 um. The two cache SRAMs stand at the west edge,
mirrored, from the north. The partial-row SRAM stands at the east edge. All
852 ports sit on the south edge on M5 in the spine's order. The grid ends on
M6, which carries the supply pins. 12,119 flops became SDFH flops in four
chains of 3,029 to 3,030.

.. code-block:: text

   [INFO GPL-0106] Timing-driven: worst slack -9.1798197e-10
   [INFO RSZ-0094] Found 5056 endpoints with setup violations.
   [INFO RSZ-0051] Resized 51 instances: 7 up, 0 up match, 0 down, 44 VT
   Design area 12474 um^2 52% utilization.
   worst slack max 1.66
   tns max 0.00

The flow's own mode leaves ``scan_en`` free and times it from the clock
edge, so the worst paths of the flow's report are the scan enable's tree to
the SE pins, at +1.7 ps. Timed again in the functional mode, where
``scan_en`` is held low, the worst path has +70.9 ps. It runs from the
row-close unit's ``data_count[1]``, through three buffers for a fanout of
about 160, into the alignment of ``g_add[2].u_addmax`` (``s1_shift[3]``),
18 cells and 1,033 ps in all.

=================================  =================  ====================
figure                             flow mode          functional mode
=================================  =================  ====================
worst setup slack (SS, ideal)      +1.7 ps            +70.9 ps
total negative slack               0                  0
worst hold slack (SS, ideal)       -9.4 ps            -9.4 ps
cells (taps 2,568)                 67,423             67,423
standard-cell area                 9,665 um2          9,665 um2
utilization (cells and SRAMs)      51.8%              51.8%
SLVT share of cells                16.9%              16.9%
placement overflow estimate        0.34% of tiles     0.34% of tiles
=================================  =================  ====================

The flow checks (names, ``check_setup``, macros, supplies, legal placement)
passed, as did ``scripts/check_floorplan agg_part`` and ``signoff run
--early`` on the placed database (lock, placement taps, exceptions,
constrained and sdc). Hold is not repaired before the clock tree, so the
-9.4 ps at the ports is expected here. Nothing was routed. The RTL changed
after this run (lanes, row close, adders), so the figures belong to the
first RTL only.
