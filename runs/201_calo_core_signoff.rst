Core level: first whole sign-off runs
=====================================

The whole sign-off run of ``signoff/calo_core.toml`` was made on the layout
of run 200, with the partition's views, GDS and passing run 101. The first
run failed five checks::

    FAIL  structure    6 of 7 items passed
            fail unread_input: 4 unread inputs not listed under [[allow]] what =
            "unread_input": s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: net1029 on met3 at
            u_part0/card_data[317] (ratio 1843.22, at most 400.00)
    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 20 pins over; worst u_part0/top_row_out[23]
            0.8315 ns (at most 0.75), wire13985/A 0.8315 ns (at most 0.75)
    FAIL  drc          3 of 4 items passed
            fail rule/npc.2: 2 of 'npc.2 : min. npc spacing ...' at (2345.16, 773.97)
            in calo_core, (2347.92, 265.07) in calo_core
    ERROR record       0 of 1 items passed

An earlier run of the timing checks alone had also shown 27 pins of the
``scan_mode`` tree at up to 1.25 ns of slew. Causes and fixes:

* Address bits 1:0 of both AXI channels are read by nothing, since the
  register map ignores them. They are listed under ``[[allow]]`` with that
  reason. Their input delays count from the clock itself, because a delay
  against a register's clock pin made each of them an unconstrained endpoint
  once the tree was built.
* The partition's abstract gives each input's gate area on met4, where the
  partition's own wiring reaches the gate. The layout tool then takes the
  core level's met3 wire into ``card_data[317]`` of partition 0 as free of
  gates, while the sign-off check counts it against the gate. The flow now
  reads a run-time copy of the abstract that also gives the area on every
  layer, and antenna repair covers such wires.
* Both npc.2 markers stand beside an ``and2_0``, as at the partition
  (run 101). ``and2_0`` now keeps a site clear on each side in every
  legalization, like ``conb_1``.
* The ``scan_mode`` tree had been buffered at placement and then left alone
  under its case analysis, while setup repair removed buffers on it. Both
  test ports are now freed for ``repair_design`` in the tree and routing
  stages, and the limits are repaired once more after antenna repair.
* Ten partition pins, bits 23 and 35 of ``top_row_out`` in every placement and
  bit 11 in partitions 0 and 1, leave the partition at 0.75 to 0.83 ns with a
  9 um wire and a single buffer behind them. The partition's view gives 0.77
  ns for bit 23 at its smallest tabulated load, so no change at this level can
  bring them under 0.75 ns. They stand in ``signoff/pending`` until the
  partition's drivers of these outputs are made stronger.

The run after these fixes gave SIGNOFF OPEN, with electrical open on the
pending rows and every other check passing. The input of chain 6, which the
AXI registers head, was then timed from ``axi_aclk`` as the interface
specification has it, and the level rebuilt; the whole run on that layout is
the one kept and recorded in ``runs/signoff.csv``. It again passed every
check but electrical, which is open on the pending rows.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - kept run
   * - setup slack, func at ss (ns)
     - +1.773
     - +0.843
   * - hold slack, ff (ns)
     - +0.089
     - +0.053
   * - clock skew, port skew (ns)
     - passed
     - 0.334, 0.169
   * - clock slew at typical (ps)
     - passed
     - 127
   * - antenna nets
     - 1
     - 0
   * - npc.2 markers
     - 2
     - 0
   * - router violations
     - 0
     - 0
   * - slew violations at ss (pins)
     - 20
     - 20
   * - cell area (um2)
     - 190,560
     - 183,955
   * - utilization (cells, taps and macros)
     - not read
     - 39.6%
   * - wire length (um)
     - 2,248,100
     - 2,233,721
   * - power (mW)
     - 128.16
     - 127.59
   * - IR drop
     - 0.045%, fed over every met5 pin
     - 0.27% (4.83 mV), fed at the die edges
   * - run time (min)
     - 10.7
     - 13

Setup slack fell by 0.93 ns between the runs. The worst path of the kept run
runs through the HCAL clustering adders (``u_hcal_cluster.energy[1][0]`` to
``pair_sum[1][5]``), as at synthesis; the placement changed with the padding,
the new abstract and the constraints, and the path was not studied further,
since it keeps 0.843 ns. The worst hold path at ff runs from a card input of
partition 3 straight into it, with 53 ps to spare.

The first run took the IR drop with every met5 pin of the grid as an ideal
source. The configuration now feeds the grid only where the chip's ring meets
the met5 straps, at the west, east and notch edges (162 points for VDD, 164
for VSS), and the kept run gives 0.27% (4.83 mV) against the 2% of the core
level's share.

Not judged: power counts each SRAM at 6 mW and each
partition at its own run's 13.08 mW. Flat timing across both levels is the
project's own check and was not part of these runs.
