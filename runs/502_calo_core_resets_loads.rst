Core level with the reset changes, the board-edge hold and held partition loads
===============================================================================

The core level was rebuilt on the partition of run 500 with three changes:
the result formatter finishes a pair it has started and the AXI port takes no
transfer once the core reset on ``clk`` is asserted (RTL), ``nbr_north_data``
has an output minimum of -0.5 ns for the board-edge window (constraints), and
repair holds each partition output pin to 70% of the load in the partition's
constraints (``flow/calo_core/loads.tcl``).

The first rebuild had no load limit. Its sign-off run passed every layout and
timing check, but ``make own-loads`` failed on 60 partition output pins::

    FAIL u_part3/pi0_sum[3] drives 184.5 fF against its load of 75.0 fF
    FAIL u_part3/eg_sum[8] drives 172.9 fF against its load of 90.0 fF
    FAIL u_part2/scan_out[0] drives 164.2 fF against its load of 135.0 fF

The partition's new timing view gives each output a limit of 1.017 pF, since
its drivers were sized for the larger loads, and repair no longer buffered
these nets near the pins. With the limit the worst pin came to 39.2 fF at the
flow's own extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - run 202
     - this run
   * - setup at ss (ns)
     - +0.863
     - +1.550
   * - hold at ff (ns)
     - +0.094
     - +0.099
   * - placed cells
     - 19,190
     - 20,339
   * - port skew (ns)
     - 0.257
     - 0.237
   * - IR drop
     - 0.27%
     - 0.28%
   * - power (mW)
     - 127.1
     - 130.2

Flat timing on the flow's own extraction had no negative slack (+0.385 ns
setup at ss, +0.103 ns hold at ff), every budget held by at least 0.095 ns,
and clock skew across the partitions' edges passed. The sign-off runs in the
main build folder, on this layout and on the ECO partition, failed only on
the netlist simulation (the testbench's reset pairing check at cycle 0 of a
random start) and on the level check that reads the partition's verdict. The
figures were recorded from them. Power and IR drop rest on the SRAMs'
typical-only Liberty and the specification's 6 mW a macro, so they are
estimates.
