Scan flush of the routed netlists with their delays
===================================================

The scan flush of the routed core level (``make scan-flush
SCAN_STAGE=5_finish``, zero-delay cell models in Icarus) flushed chain 3 in
314 cycles against 315 traced stages, with every bit intact. The placed
netlist had flushed all 315. The inputs of this diagnosis were copied to
``build/scan_diag/inputs``: the core level of run 202 (``5_finish.v`` and the
sign-off run's ``final.v`` with its extracted parasitics at ss and ff), the
partition views that it was built on, and the partition's latest sign-off run
(``final.v`` and parasitics) on the per-port output loads of its present
constraints.

Cause
-----

A monitor of all 315 flops of chain 3 found one stage wrong in every cycle in
which its input changed. ``u_ecal_table1.select_n`` took the bit that
``u_ecal_table1.port_mask[0]`` loaded at the same edge, not the one that it
held before. The two clock branches part at ``clknet_3_0__f_clk``, four
buffers below ``clk``:

.. list-table::
   :header-rows: 1

   * - flop
     - branch below the split
     - cells from ``clk``
     - arrival at ff (ns)
   * - ``port_mask[0]`` (launch)
     - ``clkbuf_leaf_5_clk``, clock gate ``u_ecal_table1.u_port_gate``,
       ``clkbuf_0__00991_``, ``clkbuf_leaf_0__00991_``
     - 8
     - 1.15
   * - ``select_n`` (capture)
     - ``clkbuf_4_0_0_clk`` to ``clkbuf_7_0__f_clk``, ``clkbuf_leaf_145_clk``
     - 9
     - 1.31

In the kit's zero-delay models a clock buffer is two gates and the clock gate
passes the edge through one. The new bit of ``port_mask[0]`` therefore reaches
the scan multiplexer of ``select_n`` after as many gate evaluations as the
edge needs to reach its clock pin, and the order of events within the time
step decides the tie. Icarus updated the multiplexer first (edge 320)::

    16345000 clk (port)               1
    16345000 clknet_3_0__f_clk (split) 1
    16345000 port_mask[0]/CLK         1  (clknet_leaf_0__00991_)
    16345000 port_mask[0]/Q           1
    16345000 select_n mux (SCD side)  1
    16345000 select_n/CLK             1  (clknet_leaf_145_clk)
    16345000 select_n/Q               1

The simulator of ``tools/`` ran the same netlist at zero delay and flushed
chain 3 in 315 cycles, because it orders the same events the other way. That
is no proof either. On the layout the path has margin. The timer gives it
+0.18 ns of hold slack at ff (clock to Q 0.25 ns against 0.16 ns of skew) and
+0.68 ns at ss, in the shift mode, with extracted parasitics::

    1.15 ^ u_ecal_table1.port_mask[0]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_2)
    1.40 ^ u_ecal_table1.port_mask[0]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_2)
    1.31 ^ u_ecal_table1.select_n$_SDFF_PP1_/CLK (sky130_fd_sc_hd__sdfxtp_1)
    1.22   data required time
    0.18   slack (MET)

The lost stage was a race of the zero-delay simulation, and not a shift-mode
hold fault.

Fix
---

The routed netlists are now flushed only with delays. For each level and
corner the timer reads the sign-off run's netlist, its extracted parasitics
and the shift constraints, and writes an SDF file
(``signoff/checks/scan_sdf.tcl``). The simulator of ``tools/`` then runs the
kit's timing models with that file annotated on the netlist. At the core level
the partition stand-ins and the SRAM stand-ins are timed at their pins from
their Liberty views, so a partition's ``scan_out`` changes 0.84 to 0.94 ns
after its clock pin at ff, as the partition's view gives. Every cell and net
inside the netlist was annotated, and no timing check fired. The rows left out
are the conditional second row of each partition output arc and some wires
into the netlist's output ports (``tools/README.rst``). The same edge with the ff
delays::

    16345.000 clk (port)               1
    16345.671 clknet_3_0__f_clk (split) 1
    16346.207 port_mask[0]/CLK         1  (clknet_leaf_0__00991_)
    16346.248 select_n/CLK             1  (clknet_leaf_145_clk)
    16346.461 select_n/Q               0
    16346.471 port_mask[0]/Q           1

``make scan-flush`` runs both levels at ss and ff from their last whole
sign-off runs and fails on any chain that is not at its traced length.
``make scan-flush-placed`` keeps the zero-delay flush for a stage before the
clock tree.

Results
-------

.. list-table::
   :header-rows: 1

   * - netlist
     - simulation
     - chains at their traced length
     - chain 3 (traced)
   * - ``calo_core`` routed
     - zero delay, Icarus (the check before)
     - 39 of 40
     - 314 (315)
   * - ``calo_core`` routed
     - SDF at ss
     - 40 of 40
     - 315 (315)
   * - ``calo_core`` routed
     - SDF at ff
     - 40 of 40
     - 315 (315)
   * - ``ecal_part`` routed
     - SDF at ss and at ff
     - 8 of 8 (214 to 215 flops)
     - 214 (214)
   * - ``calo_core`` and ``ecal_part`` placed
     - zero delay (``scan-flush-placed``)
     - 40 of 40, 8 of 8
     - 315, 214

Every chain delivered at least 264 bits intact. The four routed runs take
about 25 s together.

Two bad inputs fail as they must. The crossed scan input
(``SCAN_SED=tests/cases/scan_flush_crossed_input.sed``) fails all four routed
runs in the trace (chain 1 reaches nothing, chain 0 forks). The leaf buffer
``clkbuf_leaf_145_clk`` made 2 ns late in the SDF file
(``SCAN_SDF_SED=tests/cases/scan_flush_late_capture.sed``) fails the core
level at ss and at ff, with chains 3 and 4 flushed in 314 cycles. That leaf clocks ``select_n`` and two adjacent
flops of chain 4, ``u_ecal_table1.read_taken`` and
``u_ecal_table0.read_issued``, and the first of these also takes its
neighbour's new bit.

Not run
-------

``make scan-flush`` was also run on the sign-off folders as they stood, with
the partition's views already rebuilt, and on the ECO pass (``SCAN_PART_RUN``,
``SCAN_CORE_RUN`` and ``SCAN_PART_VIEWS`` select it), and every chain of both
levels was at its traced length at both corners. ``make signoff`` runs the
first of these and not the ECO pass, and it was not run whole. Each run uses
one set of delays, the file's minimum and maximum being equal, so on-chip
variation is left to flat timing. The simulator's timing checks report only,
and a violation would not by itself fail the flush.
