Partition: implant spacing beside and2_0
========================================

Both npc.2 markers of run 100 lie on a cell edge between an
``sky130_fd_sc_hd__and2_0`` and its neighbor (a ``clkbuf_1`` at the first
place, an ``o21ai_0`` at the second). The marker edges were::

    (290.72,9.505;290.72,9.57)|(290.56,9.787;290.56,9.505)
    (131.72,401.185;131.72,401.74)|(131.56,401.545;131.56,401.185)

In the kit's layout, the implant (npc) shape of ``and2_0`` reaches its edge in
the lower part of the cell and stops 0.16 um short of it above, while most
cells carry theirs right to the edge. Beside such a cell the two shapes stand
0.16 um apart, under the 0.27 um of the rule, without merging. All 141 masters
of the netlist were placed in pairs, plain and mirrored, and checked for this
spacing: 22 pairs break it, and every one of them holds ``and2_0``. Synthesis
gives 50 of these cells and repair keeps about half.

Fix: ``and2_0`` joins the tie cell in ``PADDED_CELLS``, which keeps one site
clear on each side in every legalization of the placement, tree and routing
stages. The whole sign-off run then passed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 100
     - run 101
   * - npc.2 markers
     - 2
     - 0
   * - setup slack, func at ss (ns)
     - +0.358
     - +0.409
   * - hold slack, ff (ns)
     - +0.090
     - +0.092
   * - flow's extracted setup slack at ss (ns)
     - +0.078
     - +0.134
   * - cell area (um2)
     - 111,588
     - 111,312
   * - utilization (cells, taps)
     - 64.9%
     - 64.8%
   * - wire length (um)
     - 473,608
     - 483,529
   * - power (mW)
     - 13.11
     - 13.08

Run 101 is recorded in ``runs/signoff.csv``: SIGNOFF PASS, 27 checks passed,
and frozen, macros, rebuilt, levels, goals and faults not applicable. The
drc check does not judge metal density, and no metal fill was added. The IR
drop (0.007%) was taken with every met4 strap pin as an ideal source, which
is how the level above feeds the partition but leaves out the drop in that
level's own grid.
