Stage table mended to the layout with the tables' grid
======================================================

The core level's layout changed from its floorplan on for release 1.7: the
tables' supply vias (run 1019), the request registers of ECAL tables 0 and 3
beside their port-0 pins, the tree stage's setup margin and the routed
stage's slew margin (run 1021), and the leaf trees built under one end cell
(run 1020). All of them were merged and the 0.55 layout built again. The
route stage's trims then took twelve ends over a tenth of their branch, up to
29.9% (``1022/route_trim_first.txt``), since the request registers' new
places changed the port-0 trees and the stage table still held the cells of
release 1.6's layout.

``make clock-plan-trims`` writes the cells that the route stage's trims chose
back into the stage table, for the same feed stages as the trims, and then
runs ``make clock-plan``, which fails on a planned net beyond its cell's
reach. Three passes were made, each rebuilt from the tree stage:

.. list-table:: Passes of the stage table at 0.55
   :header-rows: 1

   * - pass
     - trims over a tenth
     - largest trim
     - flow's setup at ss (ns)
   * - first build
     - 12
     - 29.9% (``ecal0_port0``)
     - +1.009
   * - 1
     - 0
     - 2.9% (``hcal0_port0``)
     - +1.122
   * - 2, with two delay cells added
     - 0
     - 7.9% (``ecal3_port0``)
     - +1.397
   * - 3
     - 0
     - 6.3% (``hcal0_port1``)
     - +1.295

Every leaf tree kept its levels in all four builds
(``1022/tree_branches.txt``), as the tree stage builds them under one end
cell.

The first pass put ``clkbuf_1`` on table 1's port-0 end and ``buf_4`` on
table 3's, and the plan's estimate then read 1.705 and 0.955 ns of slew at
the end of their 400 and 1000 um nets, over the 0.75 ns limit, although the
trims had kept the slew of the built nets within 0.70 ns. With the request
registers beside the port-0 pins these trees are shallower and need more
delay in front of them than a strong end cell gives. Both ends now have a
planned delay cell in front (``clk_pad_ecal1_port0_step`` and
``clk_pad_ecal3_port0``), which the trims choose with the end, and the end
keeps a strong cell. The HCAL port-1 ends are trimmed to ``buf_2`` on their
routed nets, which the estimate on the planned 490 um reads at 0.857 ns, so
the stage table holds them at ``clkbuf_4`` (``CLOCK_PLAN_HELD``) and their
trims stay at 6.2 and 6.3%.

On the routed stage's extraction, table 3's port-0 registers see their clock
0.011 ns from the core registers' mean (0.24 ns late in release 1.6), and
``se_north``'s 0.033 ns after it (0.12 ns). The partitions lead by 0.092 to
0.112 ns (``1022/routed_branches.txt``).

Not done: the passes were made at 0.55 alone. The table is the same at 0.50
and 0.60, whose trims are given in run 1023.
