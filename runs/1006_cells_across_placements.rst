Cells across the three placements
=================================

Run 1004's layouts at 0.50, 0.55 and 0.60 hold 17,588, 18,889 and 17,720
placed cells. ``make cell-kinds`` was run on their final DEFs (0.50 and 0.60
each as the base against 0.55), and ``flow/calo_core/cell_kinds.py`` on the
DEF of every stage of the same builds. All three start from the same
synthesized netlist. The 0.55 layout is that of the release run (run 1005),
whose final DEF is the same file.

Cause
-----

The difference is made in the clock tree stage, by its setup repair. The
stages before and after it add nearly the same number of cells at every
density.

Before that repair, the tree left two HCAL pair sums of the 0.55 layout
0.47 ns short. Their data path is a ripple of full adders, 11.5 to 11.9 ns
at ss in every layout, so the clock decides. At 0.55 the launching register
``u_hcal_cluster.energy[21][0]`` is clocked by leaf 15 of the ``se_north`` branch,
0.50 ns after the mean of the core registers, and the capturing
``pair_sum[10][2]`` on leaf 10 of ``se_south``, 0.29 ns before it
(``3_cts_tree_setup.txt``)::

    23    0.069    0.134    0.315    3.479 ^ clkbuf_leaf_15_clk_branch_se_north_net/X (sky130_fd_sc_hd__clkbuf_16)
    24    0.075    0.141    0.306   15.171 ^ clkbuf_leaf_10_clk_branch_se_south_net/X (sky130_fd_sc_hd__clkbuf_16)
                              0.141   14.939   clock reconvergence pessimism
                                      -0.468   slack (VIOLATED)

The worst pair sums of the other two layouts saw 0.07 and 0.08 ns of skew
against them, after reconvergence, where this one saw 0.64 ns.

The setup repair of the core level runs without the setting that holds it to
the cells of failing paths (``SETUP_REPAIR_ARGS`` in ``tools/``, which only
the partition's flow passes). Before detailed routing it then sizes every
cell, and its buffering and rebuilding steps work on paths that met as well.
Its first step, sizing, cleared every failing end at 0.50 and 0.60, and the
buffering step that followed was taken back there. At 0.55 two ends, led by
``pair_sum[10][2]``, were still under the repair's target after sizing. The
buffering step brought them to one and was kept, with 1,195 buffers inserted
and 585 removed, and 318 logic cones were rebuilt after it. Only 46 of the
1,182 setup buffers left in the layout feed the pair sums alone. The others
feed the register read-back data (``u_control_regs.response_data``, 188), the
inputs of ``u_part1`` and ``u_part0`` (157 and 103), the sorter's registers,
the tables' read data and the result formatter. The rebuilt logic stays in
the failing cones: 565 of its 942 cells feed the pair sums and 243
``u_sorter.hadron_found``.

At 0.60 the repair kept a later buffering step too (595 buffers in, 365 out),
although no end was under its target by then, so 0.60 lies between the other
two.

Cells by stage
--------------

Placed cells (no decap, fill, taps or macros) after each stage, from the
stage DEFs, with what the stage added:

.. list-table::
   :header-rows: 1

   * - stage
     - 0.50
     - 0.55
     - 0.60
   * - placement
     - 15,695
     - 15,629
     - 15,517
   * - clock tree, with its repairs
     - 16,663 (+968)
     - 17,934 (+2,305)
     - 16,685 (+1,168)
   * - routing, with the repairs on global routes
     - 17,527 (+864)
     - 18,811 (+877)
     - 17,630 (+945)
   * - routed stage
     - 17,588 (+61)
     - 18,889 (+78)
     - 17,720 (+90)
   * - finish
     - 17,588
     - 18,889
     - 17,720

The clock tree stage adds 1,337 cells more at 0.55 than at 0.50, and 1,137
more than at 0.60. Its steps, from the stage logs (the repair's figures count
its 0.05 ns margin and an allowance for wires):

.. list-table::
   :header-rows: 1

   * - step of the clock tree stage
     - 0.50
     - 0.55
     - 0.60
   * - planned stages and tree builder buffers
     - 360
     - 366
     - 351
   * - buffers of the slew and load repair
     - 213
     - 223
     - 223
   * - setup repair, failing ends at its start (worst)
     - 35 (-0.295 ns)
     - 17 (-0.488 ns)
     - 1 (+0.041 ns)
   * - failing ends after its sizing step
     - 0
     - 2
     - 0
   * - cells resized
     - 4,711
     - 4,542
     - 4,675
   * - buffering step
     - taken back
     - kept, 1,195 in, 585 out
     - kept, 595 in, 365 out
   * - logic cones rebuilt (cells of synthesis replaced, rebuilt cells)
     - 67 (94, 158)
     - 318 (272, 942)
     - 58 (83, 139)
   * - hold cells
     - 336
     - 444
     - 311
   * - worst setup slack after the stage (ss, flow)
     - +0.518
     - +0.985
     - +0.905

Cells by kind
-------------

Final layouts, as ``make cell-kinds`` sorts them (its kinds summed into the
rows of run 1002):

.. list-table::
   :header-rows: 1

   * - kind
     - 0.50
     - 0.55
     - 0.60
     - 0.55 against 0.50
   * - synthesized scan flops, clock gates, combinational
     - 9,678
     - 9,500
     - 9,689
     - -178
   * - setup repair, rebuilt logic
     - 158
     - 942
     - 139
     - +784
   * - setup repair buffers
     - 0
     - 1,182
     - 595
     - +1,182
   * - repair buffers for slew, load and wire length
     - 2,804
     - 2,008
     - 2,216
     - -796
   * - long nets' repeaters
     - 1,213
     - 1,198
     - 1,167
     - -15
   * - hold cells (delay cells and buffers)
     - 766
     - 1,025
     - 837
     - +259
   * - clock tree (planned stages and tree builder)
     - 360
     - 366
     - 351
     - +6
   * - port buffers and port delay cells
     - 2,376
     - 2,376
     - 2,376
     - 0
   * - antenna diodes, repeaters and loads
     - 223
     - 282
     - 340
     - +59
   * - tie cells and the lockup latch
     - 10
     - 10
     - 10
     - 0
   * - placed cells
     - 17,588
     - 18,889
     - 17,720
     - +1,301
   * - cell area (um2)
     - 202,980
     - 207,645
     - 202,813
     - +4,666

The setup repair accounts for 1,788 cells at 0.55 against 0.50 (its buffers,
rebuilt logic and the cells of synthesis that the rebuilt logic replaced).
Part of that is given back in slew buffers, 796 fewer. The setup repair's
buffering removed 514 of the placement's slew and load buffers, and on
global routes the slew repair found 67 violations at 0.55 against 270 at 0.50,
so it added 62 buffers against 224.

The 259 extra hold cells do not come from the setup repair (the trial below
kept nearly all of them). Before any repair the 0.55 tree left hold at ff 0.207 ns short
with a total of -16.8 ns, against -5.5 and -4.2 ns in the other layouts. The
extra cells sit mostly in front of ``u_ecal_table3``'s port registers (71
against 9) and the ECAL lookups' registers.

Trial
-----

The 0.55 layout's tree stage was run again from its placement, at two
threads, first unchanged, which gave the same DEF, then with the setup
repair held to the cells of failing paths as in the partition's flow. The
trial ran on to the finish in its own build folder, and the flow itself was
not changed.

.. list-table::
   :header-rows: 1

   * - figure (0.55)
     - release
     - setup repair held to failing paths
   * - placed cells after the tree stage
     - 17,934
     - 16,634
   * - setup buffers, rebuilt cells, cells resized in that repair
     - 1,182, 942, 4,542
     - 0, 0, 1,954
   * - slew violations found on global routes, buffers added
     - 67, 62
     - 855, 616
   * - placed cells at the finish
     - 18,889
     - 18,269
   * - worst setup slack at ss on global routes and at the finish (flow)
     - +0.514, +0.590
     - +0.510, +0.417
   * - sign-off slack and electrical steps: setup at ss, hold at ff
     - pass, +0.863, +0.101
     - pass, +0.526, +0.100

Held to failing paths, the repair mended all 17 ends with 1,954 cells
resized, no buffer and no rebuilt cone, and the tree stage came out exactly
1,300 cells smaller. About half of these return on global routes. Without the
whole design's sizing and buffering, the slew repair meets 855 violations
there and adds 616 buffers, and the antenna repair adds 52 repeaters more.
The finished trial holds 620 cells fewer than the release layout and has
0.34 ns less setup slack at sign-off (``signoff run --only slack,electrical``
on its final DEF), still more than the 0.50 and 0.60 layouts.

So the release density holds its extra cells because one late leaf on the
HCAL cluster left two ends failing after sizing, and the core level's repair
then buffered and rebuilt across the whole design. The cells are not wasted.
They stand in for slew buffers, and the 0.55 layout has the most setup slack
of the three at sign-off (+0.863 ns against +0.478 and +0.511 ns, run 1004).
The flow was left as it is.

Not checked
-----------

The repair's rule for keeping the buffering step at 0.60, where no end was
failing, was not traced. Why the tree put ``energy[21][0]`` on a leaf 0.50 ns
after the mean at 0.55 was not traced either. The hold cells' difference was
traced only to the registers they serve. The trial went through the sign-off
command's slack and electrical steps only. Its global routing left no edge
over capacity and the router no violation, as in the release layout, but its
antennas, partition budgets, clock skew and flat timing were not checked.
Power was not compared at any density.
