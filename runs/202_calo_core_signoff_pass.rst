Core level: partition views with stronger outputs, looser tree bound
=====================================================================

The partition's flow wrote new views and a new GDS from its routed database,
with every output held to 0.25 ns of slew in its own constraints, and passed
its whole sign-off run on that GDS. The core level was rebuilt on them
(``make calo_core-gds``, keyed on their content).

The new views close the open electrical items of run 201: bit 23 of
``top_row_out`` now gives 0.059 ns at the view's smallest load, against 0.77
ns before, and the flow's limit report at the finish is empty. The rows of
``signoff/pending`` were taken out.

The rebuilt tree, with the skew bound of 0.15 ns, reached 5.96 ns of mean
latency at ss in 18 levels, against 3.66 ns in 12 levels on the earlier
views. The tree builder reported that the bound left it no room::

    [INFO CTS-0911] The tree is balanced: 407 ps are kept back for what cells,
    legalizing and routing may add to a tree with skew on purpose (they mostly
    add less), which takes up the limit of 150 ps. A limit of about 490 ps
    leaves room.
    [INFO CTS-0901]  Latency 4363.3 - 5868.5 ps, skew 1505.2 ps, ...

The bound is the tree's own, with a reserve for routing. The sign-off limit it
serves is on the registers of port paths, 300 ps from the mean with macros.
With 0.3 ns the tree took 9 levels and 3.29 ns, and every figure improved:

.. list-table::
   :header-rows: 1

   * - flow figure, extracted
     - bound 0.15 ns
     - bound 0.3 ns
   * - mean latency of ``clk`` at ss (ns)
     - 5.962
     - 3.287
   * - clock tree levels
     - 18
     - 9
   * - worst setup slack at ss (ns)
     - +0.592
     - +0.734
   * - worst hold slack at ff (ns)
     - +0.024
     - +0.091
   * - cells (taps and fill apart)
     - 20,527
     - 19,190

The whole run was stopped on the layout of the 0.15 ns bound and made on the
0.3 ns one. It gave SIGNOFF PASS, with 30 checks passed and frozen, rebuilt,
faults and record not applicable, and was recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 201, kept
     - this run
   * - verdict
     - OPEN (electrical)
     - PASS
   * - setup slack, func at ss (ns)
     - +0.843
     - +0.863
   * - hold slack, ff (ns)
     - +0.053
     - +0.094
   * - clock latency, skew (ns)
     - 3.750, 0.334
     - 3.342, 0.484
   * - port skew (ns)
     - 0.169
     - 0.257
   * - clock slew at typical (ps)
     - 127
     - 109
   * - slew violations at ss (pins)
     - 20
     - 0
   * - router violations, drc markers
     - 0, 0
     - 0, 0
   * - cell area (um2)
     - 183,955
     - 181,962
   * - wire length (um)
     - 2,233,721
     - 2,272,352
   * - power (mW)
     - 127.59
     - 127.10
   * - IR drop, fed at the die edges
     - 0.27%
     - 0.27% (4.82 mV)

The worst setup path runs from the HCAL lookup into the sorter
(``u_hcal_lookup.previous[16]`` to ``u_sorter.hadron_found[28]``), the worst
hold path from ``s_axi_wdata[6]`` into the AXI port register. The port skew
rose with the looser bound to 0.257 ns, inside the 0.3 ns of the limit.

After routing, the macro clock pins stand within -0.233 to +0.053 ns of the
mean register latency at ss and -0.060 to +0.007 ns at ff, the partitions
counted with their own tree (1.32 to 1.33 ns at ss); the AXI registers stand
0.17 ns before the core clock's at ss.

Not run here: flat timing across both levels, which the project's own check
covers; the figures that touch the SRAMs rest on their typical-only view with
a 10% derate and are estimates.
