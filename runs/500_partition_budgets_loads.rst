Partition budgets and output loads rebuilt from flat timing
===========================================================

The partition was built again with budgets and output loads taken from the
flat timing of runs 102 and 202, and from the core level rebuilt on it. The
RTL of the partition did not change.

Output loads
------------

The partition's constraints had loaded every output with 10 fF. The core
level of run 202, extracted at ss, put 36 to 110 fF on them
(``signoff/checks/partition_loads.tcl``):

.. list-table::
   :header-rows: 1

   * - port
     - worst of the four placements (fF)
     - load now constrained (fF)
   * - ``top_row_out``
     - 41.4
     - 50
   * - ``right_col_out``
     - 43.9
     - 55
   * - ``eg_sum``
     - 73.5
     - 90
   * - ``pi0_sum``
     - 61.0
     - 75
   * - ``scan_out``
     - 110.5
     - 135

The slew limit of 0.25 ns now holds at these loads. The first core level
built on this partition left nets of up to 184 fF on its outputs
(``pi0_sum[3]`` of ``u_part3``), since the partition's timing view now allows
1.017 pF a pin and repair no longer buffered them. ``make own-loads`` failed
on 60 pins. The core level's repair now holds each partition output to 70% of
its constrained load (``flow/calo_core/loads.tcl``), and the worst pin then
came to 39.2 fF.

Budgets
-------

Three builds were needed. The first set ``eg_*`` to -0.25 ns and, for the
board-edge hold of ``nbr_north_data``, the neighbor outputs to -0.55 ns. On
the core level rebuilt with the reset changes, ``eg_position`` used -0.239 ns
and ``pi0_sum`` -0.064 ns against budgets of -0.25 and 0 ns, a shift of up to
0.27 ns from run 202. The second build set ``eg_*`` to -0.4 ns and
``pi0_sum`` to -0.2 ns, and missed setup on the neighbor outputs::

    Startpoint: u_neighbor.cells[84]$_DFF_P_
    Endpoint: right_col_out[0] (output port clocked by clk)
      hold4644/X, hold2770/X, hold4874/X   (hold delay for the -0.55 ns budget)
      load_slew2349/X (bufbuf_8)           (the 55 fF load)
                                    -0.058   slack (VIOLATED)

The hold delay that the -0.55 ns budget needs at ff takes about three times
as long at ss, and with 3.1 ns inside the partition it did not fit. The worst
late share on these outputs is 8.36 ns (``u_part3`` into ``nbr_north_data``),
so the third build gives them 8.6 ns outside and 3.5 ns inside.

.. list-table::
   :header-rows: 1

   * - build
     - placed cells
     - utilization
     - setup (ss)
     - hold (ff)
   * - run 102
     - 12,383
     - 65.7%
     - +0.462
     - +0.086
   * - loads, ``eg_*`` -0.25, neighbors -0.55
     - 12,796
     - 68.7%
     - +0.169
     - +0.076
   * - ``eg_*`` -0.4, ``pi0_sum`` -0.2
     - 13,520 (flow)
     - 70%
     - -0.058 (flow)
     - +0.088 (flow)
   * - neighbors 8.6 ns late
     - 12,810
     - 69.7%
     - +0.290
     - +0.091

Figures are from the whole sign-off runs, except where marked as the flow's
own report. These sign-off runs failed only on the testbench, which was being
changed for the reset cases at the time, and on the record of figures. Flat
timing of the third build with the core level's own extraction kept at least
0.095 ns on every early budget and 0.495 ns on every late one.
