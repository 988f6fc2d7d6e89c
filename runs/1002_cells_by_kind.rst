Core level cells by kind, release 1.2 against 1.3
=================================================

``make cell-kinds`` sorted the placed cells of the core level's final layouts
of release 1.2 and release 1.3 (run 914) by where they come from: the
synthesized netlist by instance name, the rest by the prefix that the layout
tool gives each kind of added cell, each checked against its cell's function.
It counts 18,711 and 19,970 placed cells and 187,349.7 and 193,469.3 um2,
exactly the sign-off command's placement figures (every cell but decap, fill,
taps and the ten macros). Both releases start from the same synthesized
netlist.

.. list-table:: Placed cells by kind (area in um2)
   :header-rows: 1

   * - kind
     - 1.2
     - 1.3
     - change
     - area change
   * - synthesized scan flops, clock gates, combinational
     - 9,557
     - 9,759
     - +202
     - +1,786.7
   * - setup repair, rebuilt logic
     - 280
     - 0
     - -280
     - -1,584.0
   * - setup repair buffers
     - 2,686
     - 4,030
     - +1,344
     - +7,139.4
   * - repair buffers for slew and load
     - 2,531
     - 2,517
     - -14
     - -2,827.7
   * - hold cells (delay cells and buffers)
     - 711
     - 687
     - -24
     - -285.3
   * - clock tree (planned stages, tree builder, trim and balance cells)
     - 335
     - 368
     - +33
     - +1,272.5
   * - port buffers and port delay cells
     - 2,376
     - 2,376
     - 0
     - +675.7
   * - antenna diodes, repeaters and loads
     - 224
     - 222
     - -2
     - -57.6
   * - tie cells and the lockup latch
     - 11
     - 11
     - 0
     - 0
   * - placed cells
     - 18,711
     - 19,970
     - +1,259
     - +6,119.6

Nearly all of the 1,259 come from the setup repair after the clock tree. In
release 1.2 it started from 38 failing ends (WNS -0.146 ns) and kept its first
sizing step, then buffered and rebuilt logic (1,670 buffers removed, 2,995
inserted, 5,056 cells resized). In release 1.3 it started from 16 ends (WNS
-0.069 ns), took its sizing step back, and did the whole repair by buffering
(1,433 removed, 4,030 inserted, 2,171 resized). The route stage added no setup
buffers in either release. The 46 planned clock stages replace release 1.2's
nine trim and balance cells, and the tree builder has four buffers fewer. The
108 ``nbr_south_data`` port cells moved from ``buf_1`` to ``clkdlybuf4s15_1``,
1,081 um2 more. Decap fell by 497 cells to the area that the new cells took.

``make cell-kinds-cases`` fails on a layout with a cell of no known kind and on
one with a component line it cannot read, as it must.
