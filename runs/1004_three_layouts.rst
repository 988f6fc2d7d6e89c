Three placements of release 1.4's scripts
=========================================

The core level was built from the scripts of release 1.4 at placement
densities of 0.50, 0.55 and 0.60, each in a checkout and build folder of its
own with the partition of run 914, at four threads (``make calo_core-gds
THREADS=4 PLACE_DENSITY=0.50``, and so on). Each layout reached the finish
stage with no slew, capacitance or fanout violation on the flow's extraction
and no global route overflow, and passed the sign-off command's slack and
electrical steps (``--only slack,electrical``) and the own checks of flat
timing at ss and ff, budgets (with the 0.10 ns margin), clock skew and clock
slew on that run's extraction. The 0.55 layout is the release's density; the
release run (run 1005) rebuilt it from a clean checkout.

.. list-table:: Three placements (ns at ss unless named; leads of the partitions' registers ahead of the core registers' mean, u_part0 to u_part3)
   :header-rows: 1

   * - figure
     - 0.50
     - 0.55
     - 0.60
   * - placed cells (repeaters of the long nets' rule)
     - 17,588 (1,213)
     - 18,889 (1,198)
     - 17,720 (1,167)
   * - global route overflow, full edges
     - 0, 0
     - 0, 0
     - 0, 0
   * - setup slack at ss (sign-off)
     - +0.478
     - +0.863
     - +0.511
   * - hold slack at ff (sign-off)
     - +0.090
     - +0.101
     - +0.088
   * - worst data slew (sign-off, limit 0.75)
     - 0.537
     - 0.558
     - 0.577
   * - worst clock pin slew at the core level (limit 0.75)
     - 0.622
     - 0.709
     - 0.668
   * - mean ``clk`` arrival at the core registers (limit 3.2)
     - 3.036
     - 3.109
     - 2.988
   * - leads on the flow's extraction (aim 0.12 +- 0.03)
     - 0.127, 0.117, 0.102, 0.128
     - 0.136, 0.156, 0.144, 0.138
     - 0.119, 0.124, 0.125, 0.128
   * - leads in flat timing on the sign-off extraction
     - 0.137, 0.129, 0.114, 0.143
     - 0.143, 0.164, 0.161, 0.146
     - 0.113, 0.134, 0.142, 0.138
   * - skew across the partitions' edges (target 0.25)
     - +0.176
     - +0.146
     - +0.196
   * - least share kept of any partition budget
     - 0.137 (``u_part0`` ``scan_out`` early, ff)
     - 0.136 (``u_part0`` ``scan_out`` early, ff)
     - 0.130 (``u_part3`` ``right_col_out`` early, ff)
   * - routed stage: pins over 0.64 ns found, rounds kept, cells added
     - 22, 1, 61
     - 19, 2, 78
     - 37, 2, 90

At 0.55 ``u_part1``'s lead lands 0.036 ns ahead of its aim, over the
0.03 ns window. Its delay cell is the slowest ``clkdlybuf4s25`` already, with
``buf_16``, the driver that makes the pair slowest, and the next cell,
``clkdlybuf4s50_1``, puts the registers about 0.26 ns later (run 1003's trial
of every pair on the 0.50 layout, where ``u_part1`` and ``u_part2`` stood the
same way). The budgets and the edge skew keep their targets there. The
figures are those of the last builds of each density (the 0.55 one is
equal to the release run's, run 1005).
