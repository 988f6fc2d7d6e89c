Core level built again from the mended AXI slave
================================================

The AXI slave's handshake mend (run 1025) changes the core level's RTL, so
the core level was synthesized, placed and routed again from it with the
scripts and settings of release 1.7, at 0.55, at four threads, in the
development build. The partition and its electron-rule ECO are the same
layouts as before: their sign-off runs passed against the recorded figures
of release 1.7 (``ecal_part`` and ``ecal_part_eco`` rows of
``runs/signoff.csv`` unchanged).

Synthesis gives 9,811 cells (9,773 before). The new placement differs from
release 1.7's all over, since global placement starts from another netlist.

Stage table
-----------

With release 1.7's stage table the route stage's trims took eight ends over
a tenth of their branch, up to 33.5% at ``ecal1_port1``
(``1027/route_trim_first.txt``). ``make clock-plan-trims`` wrote the trims'
cells back into the table, with the HCAL port-1 ends held at ``clkbuf_4`` as
before, and its reach check passed. One pass rebuilt from the tree stage left
every trim within 6.4% of its branch (``hcal1_port1``;
``1027/route_trim_mended.txt``), so no further pass was made. The tree stage
gives every leaf tree three to six levels (``3_cts_branches.txt`` of the
build); the trees of the first build were not kept, so whether they kept
their levels between the two builds was not compared.

Flow and sign-off
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.7 (run 1024)
     - this layout
   * - setup at ss, flow's finish / sign-off (ns)
     - +1.295 (run 1022) / +1.544
     - +1.108 / +1.354
   * - hold at ff, sign-off (ns)
     - +0.100
     - +0.082
   * - flat timing with the partitions, setup / hold (ns)
     - +0.311 / +0.099
     - +0.311 / +0.082
   * - mean ``clk`` arrival at ss / tt / ff, sign-off (ns)
     - 3.172 / 1.764 / 1.172
     - 3.142 / 1.741 / 1.155
   * - ``axi_aclk`` registers after the ``clk`` mean at ss, sign-off (ns)
     - 0.078
     - 0.090
   * - skew across the partitions' edges at ss / ff (ns)
     - +0.118 / +0.046
     - +0.199 / +0.048
   * - least share kept of any partition budget, flat (ns)
     - 0.128
     - 0.140
   * - worst clock pin slew at ss (ns)
     - 0.412
     - 0.408 (``clk_branch_hcal0_port0/A``)
   * - cell area (um2), power (mW), IR drop
     - 207,668, 132.1, 0.23%
     - 207,264, 131.9, 0.23%
   * - saturation flag's ECO: added, removed, resized of the base's cells
     - 105, 18, 0 of 19,369 (0.64%)
     - 108, 13, 0 of 19,504 (0.62%; sign-off's count 0.60%)

Whole sign-off runs with ``--record`` gave SIGNOFF PASS for ``calo_core``
(30 passed), ``calo_core_eco`` (30 passed) and ``calo_core_flag_eco`` (31
passed), and their figures replace the core rows of ``runs/signoff.csv``.
Before the record was renewed, the first sign-off run of the core level
failed only its record check, on ``excepted_endpoints`` (514 against the
recorded 512), with the release 1.7 stage table. The recorded layout counts
518 excepted endpoints (timed from the two reset pins) against 512 in
release 1.7 and in both early runs of run 1026; where the layout adds the
six was not traced.

The own checks of the three passes (flat timing, budgets, skew, loads,
clock slew, scan flush, four-state, netlist resets, decoupling placed)
passed in the development build; the clean release run repeats them
(run 1028).

The skew across the partitions' edges rose to +0.199 ns at ss, within the
plan's 0.25 ns: the worst paths run from ``u_part1``'s ``eg_sum`` registers
to ``u_ecal_lookup1.label_delay1``, whose registers see the clock 0.199 ns
after the launching registers on this placement; which branch and leaf tree
put them there was not traced.
