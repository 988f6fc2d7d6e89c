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
     - 18,449 (1,159)
     - 19,281 (1,222)
     - 18,435 (1,189)
   * - global route overflow, full edges
     - 0, 0
     - 0, 0
     - 0, 0
   * - setup slack at ss (sign-off)
     - +0.780
     - +0.849
     - +0.839
   * - hold slack at ff (sign-off)
     - +0.095
     - +0.059
     - +0.095
   * - worst data slew (sign-off, limit 0.75)
     - 0.557
     - 0.539
     - 0.533
   * - worst clock pin slew (limit 0.75)
     - 0.536
     - 0.416
     - 0.602
   * - mean ``clk`` arrival at the core registers (limit 3.2)
     - 3.160
     - 3.087
     - 2.990
   * - leads on the flow's extraction (aim 0.12 +- 0.03)
     - 0.147, 0.165, 0.158, 0.143
     - 0.129, 0.117, 0.140, 0.128
     - 0.115, 0.103, 0.131, 0.121
   * - leads in flat timing on the sign-off extraction
     - 0.159, 0.186, 0.182, 0.162
     - 0.129, 0.125, 0.153, 0.148
     - 0.112, 0.108, 0.133, 0.103
   * - skew across the partitions' edges (target 0.25)
     - +0.207
     - +0.161
     - +0.122
   * - least share kept of any partition budget
     - 0.134 (``u_part1`` ``scan_out`` early, ff)
     - 0.141 (``u_part0`` ``scan_out`` early, ff)
     - 0.144 (``u_part1`` ``card_data`` early, ff)
   * - routed stage: pins over 0.64 ns found, rounds kept, cells added
     - 6, 1, 192
     - 16, 2, 57
     - 29, 2, 69

At 0.50 the leads of ``u_part1`` and ``u_part2`` land 0.045 and 0.038 ns
ahead of their aim, over the 0.03 ns window. Their delay cell is the slowest
``clkdlybuf4s25`` already, with ``buf_16``, the driver that makes the pair
slowest, and the next cell, ``clkdlybuf4s50_1``, puts the registers 0.26 ns
later (run 1003's trial of every pair, with ``buf_6`` to ``buf_16`` and
``clkbuf_8`` and ``clkbuf_16`` as drivers). The budgets and the edge skew
keep their targets there.
