Partition placed in CI, third RTL
=================================

The partition as ``.ci/run`` builds it, from synthesis to global placement,
after the lanes, the row-close unit and the partial-row buffer were reworked.
The RTL now holds 10,083 flops where the second held 12,369.

.. code-block:: text

   cells 6632.3 um2, macros 2809.0 um2
   die 136.944 x 137.160 um, core 134.784 x 135.000 um
   [INFO GPL-0042] Number of overflowed tiles: 443 (0.77%)
   Design area 9513 um^2 52% utilization.
   worst slack max -2.37
   tns max -43.71

The flow's own mode misses by 2.4 ps on the scan enable's tree, which it
times at the functional clock from the clock edge. In the functional mode
every path has at least 169.6 ps. The worst endpoints per unit are the
``xbar_out_data`` ports (+169.6 ps), the first stage of lane 0's multiply-add
(``s1_big_is_product``, +239.5 ps) and the first stage of the row-close adder
(``s1_max_result``, +240.5 ps). The path that bound the first two runs,
``data_count`` into the four combining adders, is gone with the rework.

=================================  ===============  ===============
figure                             second RTL       third RTL
=================================  ===============  ===============
cells after placement (taps)       62,811 (2,528)   40,771 (1,937)
flops                              12,369           10,083
standard-cell area                 9,341 um2        6,704 um2
die                                155.5 x 155.5    136.9 x 137.2
worst setup slack, functional      +92.1 ps         +169.6 ps
worst setup slack, flow mode       +92.1 ps         -2.4 ps
total negative slack, functional   0                0
worst hold slack (ideal clocks)    -9.6 ps          -8.5 ps
SLVT share of cells                18.7%            15.1%
placement overflow estimate        0.63% of tiles   0.77% of tiles
=================================  ===============  ===============

The flow checks, ``scripts/check_floorplan agg_part`` (chains of 2,520 and
2,521) and ``signoff run --early`` on this database passed. From floorplan
to placement took about five minutes on 8 threads.
