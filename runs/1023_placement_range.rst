Placement range with every change of release 1.7
================================================

The core level was built again from its floorplan at placement densities of
0.50, 0.55 and 0.60 (``CORE_PLACE_DENSITY``) with the scripts of release 1.7:
the tables' two-cut supply vias, the request registers of ECAL tables 0, 3
and HCAL table 0 beside their port-0 pins, leaf trees built under one end
cell, the tree stage's setup margin, the routed stage's slew margin and
limit, and the stage table mended at 0.55 (run 1022). Each layout then went
through the saturation flag's ECO stage, sign-off's slack, electrical and ir
steps on both, the own flat timing, budget, skew and clock slew checks, the
clock report and the room at the mouths, and both electromigration checks at
100 C. The 0.55 layout is that of run 1022, and its sign-off runs were
whole.

The first 0.60 build stopped in the finish stage: the routed stage had put
four budget delay cells on ``u_part3``'s ``right_col_out`` ports off the rows'
sites, and the placement check failed (design review N1). Such cells are now
always legalized, and the 0.60 layout was built again from the routed stage.

.. list-table:: The three layouts (sign-off figures at ss unless named; hold at ff)
   :header-rows: 1

   * - figure
     - 0.50
     - 0.55
     - 0.60
   * - placed cells at the core level
     - 20,059
     - 19,369
     - 19,110
   * - setup / hold, core level
     - +1.106 / +0.105
     - +1.544 / +0.100
     - +1.453 / +0.097
   * - setup / hold, both late changes
     - +0.826 / +0.106
     - +1.546 / +0.099
     - +1.446 / +0.097
   * - static drop (ir step)
     - 0.23%
     - 0.23%
     - 0.23%
   * - pins over the routed stage's 0.62 ns
     - 0
     - 0
     - 5, 0.66 to 0.69 ns (N5)
   * - route-stage trims over a tenth (largest)
     - 5 (26.3%)
     - 0 (6.3%)
     - 6 (16.5%)
   * - the same with release 1.6's scripts (run 1016)
     - 5 (16.8%)
     - 0 (8.1%)
     - 4 (19.5%)
   * - ``clk`` mean at the core registers, ss / ff
     - 3.109 / 1.145
     - 3.172 / 1.172
     - 3.160 / 1.163
   * - least budget share (flat)
     - 0.123
     - 0.129
     - 0.123
   * - edge skew, ss / ff
     - +0.142 / +0.045
     - +0.118 / +0.046
     - +0.087 / +0.028
   * - worst supply via, table 0's busiest via, worst wire (of the limit at
       100 C, core level and both changes)
     - 0.699, 0.630, 0.947
     - 0.694, 0.631, 0.938
     - 0.700, 0.631, 0.942
   * - saturation flag's ECO, cells changed
     - 144 of 20,059 (0.72%)
     - 123 of 19,369 (0.64%)
     - 140 of 19,110 (0.73%)

Every layout reached the finish stage without global overflow, every
sign-off step that ran passed, and every own check and both electromigration
checks passed on the core level and on the layout with both changes. The
worst wire is the corridor trunk's first met2 piece at every density.

The trim tables are kept in ``1023/``, before (``*_before.txt``, run 1016)
and after. With one stage table, five ends pass a tenth at 0.50 and six at
0.60. Most of them have trees a level or two off those at 0.55 (the levels
are in each build's tree stage report): ``ecal1_port1`` (3-4 levels against
5-5), ``ecal1_port0`` (5-6 against 4-4) and ``ecal3_port1`` (3-3 against
4-5) at 0.50, and ``ecal1_port1``, ``ecal0_port0`` (5-5 against 4-4),
``hcal1_port0`` (6-6 against 4-5), ``ecal2_port1`` and ``strip_west`` at 0.60.
The corridor's end passes a tenth at both (16.0 and 11.1%) and
``strip_west`` at 0.50 (11.9%) with the levels of 0.55, which was not traced.

At 0.60 five data pins end the routed stage over its 0.62 ns limit
(``1023/routed_limits_060.txt``). The repair round inserted 15 buffers and
resized 5 cells, left five pins over the limit and was taken back. The
cause was not traced; sign-off's electrical step passed at 0.75 ns.

Not run on the 0.50 and 0.60 layouts: sign-off's steps other than slack,
electrical and ir (DRC, LVS, antennas among them), the ECO partition's core
level, and the decoupling count.
