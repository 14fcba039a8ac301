Partition second pass to GDS and whole sign-off
===============================================

The partition from synthesis to GDS with the RTL of commit 67799ee and the flow
of commit c6d137f: the SRAMs a halo apart, the scan outputs' constants dropped
in the scan stage, 25 ps of slew margin in repair at global route, and a hold
margin of 10 ps (run ``agg_part_route_3`` had stopped at 20 ps). 8 threads.
Then ``flow/abstract.tcl`` wrote the views one corner a session, and
``signoff run signoff/agg_part.toml --record`` ran every check.

Flow
----

.. code-block:: text

   [INFO RSZ-0046] Found 5395 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6094 hold buffers.
   setup slack at slow -4.2 ps, hold slack at fast 9.6 ps, setup tns -31.1 ps
   before repair: setup slack at slow -359.1 ps, hold slack at fast -2.9 ps
   setup slack at slow 11.4 ps, hold slack at fast 10.0 ps, setup tns 0.0 ps
   [INFO DRT-0199]   Number of violations = 15516.   (then 2044, 1436, 47, 6, 6, 0)
   detailed route: 0 violations, 0 antenna nets
   setup slack at slow 22.0 ps, hold slack at fast 2.6 ps, setup tns 0.0 ps

Global route had no overflow (24% of the resources used). The -359 ps before
repair at global route is again the ``scan_en`` tree, timed by the flow's own
mode at the functional period.

Sign-off
--------

SIGNOFF FAIL, with one real miss, ``rtl``; the other failing items were the
pending rows of the first run, under which nothing failed any more:

.. code-block:: text

   setup/func/SS   0.090102 ns, fill_data[109] to fill_data_q[109]$_DFF_P_/D
   hold/func/FF    0.002567 ns, u_bank.macro_wdata[90]$_DFF_P_/QN to u_bank.g_macro[1].u_sram/...
   drop/VDD        0.27286 % (at most 0.5)
   routing         0 violations, 0 opens, 0 shorts
   electrical      slew worst 0.2493 ns at SS (at most 0.32), no pin over in any mode or corner
   registers fail 135 of 10125 registers' next states differ from the RTL: u_close.u_recip.busy, ...

The netlist holds the reciprocal's two-bit phase register as three flops
(``phase[2]`` is listed as only in the final netlist), so no register of the
divider maps to the RTL. Gate-level runs of every test pass from three random
starts and from all ones, so the divider works; the proof of correspondence
does not. A trial synthesis with ``-nofsm`` given on the command line still ran
Yosys's FSM passes and kept three flops, so the cause is not settled.

Hold at FF is 2.6 ps, into an SRAM data pin. The SRAMs are clocked about 17 ps
after their registers at FF (``scripts/check_clocks``: register mean 161.8 ps,
SRAM mean 178.3 ps).

==========================  ==================  ==================
                            route_2             route_4
==========================  ==================  ==================
setup, func, SS             +131.1 ps           +90.1 ps
hold, FF                    +0.7 ps             +2.6 ps
routing markers             1                   0
slew over 320 ps            24 to 35 pins       0
scan_out drivers            4 doubled           clean
gatesim                     every run fails     every run passes
rtl                         135 registers       135 registers
IR drop VDD                 0.27%               0.27%
power (workload, TT)        31.6 mW             31.6 mW
==========================  ==================  ==================
