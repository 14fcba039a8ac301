Read buffer clock gates enabled from registers (run rtl_read_buffer_enable)
===========================================================================

Sign-off of run ``agg_tile_trim_1`` failed setup at SS in func and bist on two
endpoints, the enables of the two clock gates of the AXI manager's read data
buffer. Each entry's gate took ``r_push = m_axi_rvalid && rready_q``, so the
enable came straight from the input port. The 530 ps input budget counts from
a register at the spine's mean clock arrival, but a gate is clocked ahead of
the registers behind it, here 188 ps ahead of the reference register. The path
is short of the budget by construction, and the resizer found no move on it
(RSZ-0062). This is an RTL change under freeze for that reason.

Cause
-----

Sign-off's setup report of run ``agg_tile_trim_1`` (func, SS), shortened:

.. code-block:: text

   Startpoint: m_axi_rvalid (input port clocked by clk_core)
   Endpoint: u_axi_manager/g_r_entry[0].u_gate.u_cell
             (rising clock gating-check end-point clocked by clk_core)
     0.5096 ^ u_partial_switch/g_source[1].g_entry[3].entry[73]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     1.0396 ^ input external delay
     1.3792 ^ u_axi_manager/g_r_entry[0].u_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
     1.4977 ^ u_axi_manager/g_r_entry[0].u_gate.u_cell/CLK (ICGx1_ASAP7_75t_R)
    -0.0912   library setup time
    -0.0077   slack (VIOLATED)

``g_r_entry[1]`` read -6.9 ps, and bist the same two figures. Flat timing of
the same run, whose port reference is a partition register 82 ps later still,
read -89.5 ps on this path.

Change
------

The free entry now loads in every cycle in which ``rready_q`` is high, with or
without a beat. Its gate takes ``r_load[e] = rready_q && (r_write_ptr == e)``,
or the reset, so the enable comes from flops only. ``r_push`` still counts the
beats and moves the write pointer, and ``rready`` is computed as before, so
the port behaves exactly as before and neither the interface nor the
specification changes.

A load without a beat cannot corrupt a beat held in the buffer:

* ``rready_q`` is high only when the buffer held at most one beat at the start
  of the cycle. With one beat the write pointer names the other entry. With
  none, both pointers name the same entry, but the head is not valid and no
  consumer takes its payload.
* A load without a beat moves neither the count nor the write pointer, so the
  next beat overwrites it and it is never presented as the head.
* The halt only drops beats at the head. The engine flush and the core reset
  both act through the engine reset, which opens the gates and clears the count
  and pointers as before.
* The consumers qualify the payload with its valid: the row scheduler's
  read-ahead, the edge list's beat load, and the gather queue's fill, which
  keeps its beat at the head until its second half is written.

Three assertions in the manager state this: the count never reaches 3, the
write pointer is the read pointer plus the count (modulo 2), and no load lands
on a head that holds a beat. The free entry (264 flops) now takes a clock edge
in every cycle that the buffer is not full, where an entry took one only with a
beat. The power figure was not measured.

Testbench
---------

The memory model held R's payload at the last beat while ``rvalid`` was low.
A load without a beat into the head then wrote the head's own values back, so
no run could see it. The model now drives random ``rid``, ``rdata``, ``rresp``
and ``rlast`` while ``rvalid`` is low, from a random sequence of its own, so
every run keeps its timing. The workload run keeps the held payload, because
its activity gives the power figure.

Planted faults in ``tests/cases/``, each applied with ``patch -p1`` to a copy
of the repository and run with ``signoff run signoff/agg_tile.toml --only
bench``:

.. list-table::
   :header-rows: 1

   * - Fault
     - Bench with the held payload
     - Bench as committed
   * - ``read_buffer_idle_load_bad.patch``: the head's gate also opens without
       a beat, outside ``r_load``
     - 10 of 10 runs pass
     - 8 of 10 runs fail, without their done interrupt or at assertions of the
       gather queue and the row scheduler
   * - ``read_buffer_head_load_bad.patch``: the head's ``r_load`` also rises
       without a beat
     - 9 of 10 runs fail at the manager's assertion (``agg_axi_manager.sv:405``)
     - 9 of 10 runs fail at the same assertion

Under the first fault the runs that pass are ``workload``, which keeps the
held payload, and ``bist_fault``, which reads nothing over AXI. The same run
passes under the second.

Other clock gates fed from input ports
--------------------------------------

We read the tile's RTL with Yosys (read_slang, ``proc``, ``flatten``, the
ICG and SRAM cells as black boxes) and listed the input ports in the
combinational fan-in of every gate's enable (863 gates, partitions included).
The script stayed in the build folder. Its two selections are these:

.. code-block:: text

   select -set ena t:ICGx1_ASAP7_75t_R %ci1:+ICGx1_ASAP7_75t_R[ENA] t:ICGx1_ASAP7_75t_R %d
   select -list @ena %cie* i:* %i

The RTL before the change gives ``m_axi_rvalid`` and ``m_axi_arready``, and
the changed RTL ``m_axi_arready`` alone. It reaches ``u_ar_gate`` and
``u_ar_skid_gate`` through ``ar_sent`` and ``ar_port_free``. Sign-off of run
``agg_tile_trim_1`` reads +124.1 and +104.2 ps on these two at SS in func and
bist. Flat timing's reference took 81.8 ps from the ``m_axi_rvalid`` path, so
it would leave them about +42 and +22 ps (an estimate from that difference, not
a run). They meet timing and stay as they are. The test enables take
``scan_en`` and ``test_mode``, as designed. The partition alone has no input
port in any gate's enable.

Flat timing of run ``agg_tile_trim_1`` also fails ``m_axi_bvalid`` into the
register ``halted`` (-41.1 ps, +40.7 ps in sign-off) and ``axi_error``
(-5.3 ps). These are register inputs, missed only against flat timing's late
reference, and ``m_axi_rvalid`` reaches the same registers through
``read_error``. They are unchanged.

Results
-------

``signoff run signoff/agg_tile.toml --only design,bench,coverage,mutants --out
build/tile_checks -j 6`` and the same for ``signoff/agg_part.toml`` (sign-off
1.6d). The partition's bench is the tile's, so it reads the changed files too.
The figures before are those of the sign-off runs of ``agg_tile_trim_1`` and
``agg_part_route_7``.

================================  ============================  ============================
Check                             before                        this change
================================  ============================  ============================
tile bench                        10 of 10 runs pass            10 of 10 runs pass
throughput (``workload``)         14.26 MAC a cycle             14.26 MAC a cycle
tile lines                        99.855% (2,755 of 2,759)      99.855% (2,760 of 2,764)
tile branches                     99.632% (1,083 of 1,087)      99.633% (1,085 of 1,089)
tile mutants, all                 28 of 30 (2 equivalent)       28 of 30 (2 equivalent)
tile mutants, control             18 of 20                      18 of 20
partition bench                   10 of 10 runs pass            10 of 10 runs pass
partition lines, branches         99.771%, 99.701%              99.771%, 99.701%
partition mutants, all, control   29 of 30, 19 of 20            29 of 30, 19 of 20
``scripts/xcheck.sh``             passes                        passes
================================  ============================  ============================

The draw is the same as before at both levels. The tile's two manager
mutants (``rready_q`` stuck at 1, ``aw_take`` inverted) are caught, as before.
The survivors are the same as before, and none is in the changed module. At
the tile they are 3 (``agg_fp32_recip.sv``, ``remainder[4]`` stuck at 0), 5
(``agg_part.sv``, a reset constant of ``slot_mode``), 92
(``agg_tag_array.sv``, a macro enable stuck at 1) and 94 (``agg_lane.sv``,
``!rst_n`` stuck at 0 in a context gate's enable), and at the partition 1 and
108.

Not run
-------

Synthesis, the flow, gate-level simulation on either netlist, equivalence,
sign-off timing, flat timing and power all need the routed netlist, so the
setup figure of this change has not been measured. The pending rows for the
tile's slack and for flat timing stand until the tile is rebuilt. The
partition's sign-off record (run ``agg_part_route_7``) lists
``rtl/agg_axi_manager.sv``, ``tb/tb_axi_memory.sv`` and ``tb/agg_tile_tb.sv``
among its inputs, so it no longer matches them, although the partition's RTL
and layout are unchanged.
