Core rows beside the partitions, and the partitions' clocks
===========================================================

Run 802 rebuilt the core level from placement to GDS in a development build,
on the partition of release 1.1 (run 701), while the floorplan and the
clock balancing changed. Each layout was judged by the flow's reports, by a
sign-off run limited to slack (``--only slack``, which extracts the layout
the way the sign-off runs do) and by the project's flat timing, budget and
skew checks on that extraction. Whole sign-off runs of the last layouts are
named at the end of each part.

Rows within reach of partitions 2 and 3
---------------------------------------

In run 700 each ECAL table stood 80 um west of its partition, and the
channel between them was soft blockage in global placement and decap
placement alike, which keeps half of its free sites as fill. Partitions 2
and 3 face the receiver's quarter on their east side, so the core decap
within 150 um of them was 100 and 132 pF. The west band beside tables 2 and
3 held 164 logic cells over 900 um of height, so the tables could move west
at little cost to the band's logic. Each table now stands 205 um west of its
partition, the partitions' reach of 150 um and the tables' 50 um side by side
with the 5 um halo, and the blockages beside the tables are removed after
global placement.

.. list-table:: Core decap within 150 um of each partition (pF), partition of run 701
   :header-rows: 1

   * - layout
     - ``u_part0``
     - ``u_part1``
     - ``u_part2``
     - ``u_part3``
   * - run 701, tables 80 um west
     - 347.8
     - 302.7
     - 100.3
     - 131.6
   * - tables 205 um west
     - 477.2
     - 426.9
     - 226.5
     - 269.0

Other arrangements tried on the way, each stopped at global routing:

* Tables 2 and 3 alone moved west: 332 gcell edges over capacity, in the
  channel between partitions 1 and 2 and in the east margin of partitions 2
  and 3.
* Met5 straps of 2.0 um instead of 1.6 um, for a longer reach: 168 edges
  over capacity in the same places.
* The blockages beside the tables kept up to the clock tree: 8 edges over
  capacity in the channel between partitions 1 and 2.

A table's ring of 50 um holds 88,800 um2 of rows, 295 pF if it held nothing
but ``decap_12`` and taps, against a need of 292 to 300 pF, so no arrangement
serves a table at that reach. The tables therefore count the core decap
within 150 um that no partition's reach holds (see the plan's Decoupling
section), at an extra drop of 1.6 mV.

The clock tree
--------------

The tree builder's depth swings with small changes of placement. The layouts
of this run gave 11 to 18 levels and 3.7 to 5.3 ns at ss with the same
settings, and each passed the slack check of sign-off.

The first layout with the tables moved (tree of 18 levels) failed the
partitions' early input budgets in flat timing:

::

    FAIL u_part2/card_data uses -0.172 ns against its early budget of -0.100 in func at ss
    FAIL u_part3/card_data uses -0.168 ns against its early budget of -0.100 in func at ss

The balancing on global routes had put a delay stage of 0.173 ns on
partitions 2 and 3 for a lack of 0.134 ns, and extraction set every partition
0.05 to 0.09 ns later against the core registers than global routes had
(``u_part0`` +0.053, ``u_part1`` +0.093, ``u_part2`` +0.067 ns). Flat timing
counts the input delays from the mean clock of all registers, three quarters
of them inside the partitions, so the partition that comes latest against
the other three loses most of its early budget.

.. list-table:: Partition clock pins against the core registers' mean at ss after extraction (ns), and the worst budget margin
   :header-rows: 1

   * - balancing on global routes
     - ``u_part0``
     - ``u_part1``
     - ``u_part2``
     - ``u_part3``
     - worst margin
   * - stage nearest the lack, passing it by up to 0.05
     - -0.029
     - +0.060
     - +0.106
     - +0.106
     - -0.072 (fail)
   * - stage nearest without passing
     - -0.030
     - +0.062
     - -0.072
     - -0.074
     - 0.002
   * - aim 0.1 ns ahead, a late pin fed from up its branch
     - -0.085
     - -0.200
     - -0.075
     - -0.076
     - -0.007 (fail)
   * - aim 0.1 ns ahead, nearest of stages and feeds of five cells, up to three levels up
     - -0.089
     - -0.099
     - -0.074
     - -0.098
     - 0.006
   * - the same, with slower port cells on short partition inputs
     - -0.153
     - -0.153
     - -0.059
     - -0.085
     - 0.094
   * - the same, aim 0.05 ns ahead
     - -0.098
     - -0.098
     - -0.062
     - -0.062
     - 0.060

The card inputs of partitions 2 and 3 cross only the 30 um east margin, and
the south neighbor inputs the 32 um edge margin, so their buffer alone set
their early share. Their port cells are now ``dlygate4sd1_1`` for the card
inputs, which keep 2 ns of late budget, and ``buf_1`` for the neighbor
inputs, where the delay cell took the late margin of ``row_below_in`` from
0.56 to 0.08 ns. An aim 0.1 ns ahead left the boundary skew check 0.056 ns
(+0.319 against 0.375 ns); at 0.05 ns it keeps 0.123 ns, with 0.060 ns on the
worst budget (``row_below_in`` of ``u_part0``, early, at ss).

On the partition of run 701 the last layout gave SIGNOFF PASS for the core
level and the core level on the ECO partition, and every own check passed,
``decap-placed`` included (``u_part2`` held 324.8 of 273.9 pF).

The core level on the partition of run 801
------------------------------------------

The smaller partition of run 801 changes the core level's synthesis through
its timing view, and the same core flow then met four faults in turn.

* The route stage stopped on 55 gcell edges over capacity. The first global
  route had 66 edges over the adjusted capacity, all with free tracks, and
  the later incremental routes stored no congestion markers, so the report
  that the check read was the first route's. The check now reads the last
  route's own markers, and there were none.
* One net into ``u_hcal_table0``'s ``addr1[7]`` broke the antenna rule on
  via4 and met5 (side area ratio 19,585 against 3,312), where its wire ran
  over the table and the diodes found no rows. A ``buf_2`` beside the pin
  left 7,391 against 3,312; a ``buf_16``, whose gate is nine times larger,
  cleared it.
* Extraction then showed 13 nets over the 0.75 ns slew limit, up to 1.13 ns,
  each driven by one ``rebuffer`` inverter across 370 to 900 um, and
  ``u_ecal_table3``'s ``dout1[4]`` at its 0.03 pF limit. The ``rebuffer``
  cells were trial buffers that timing-driven global placement had kept;
  repair joined them to the read-register regions, whose legalization moved
  some of them up to 650 um.
* A routed repair of what extraction missed, as the partition has, grew a
  chain of 17 buffers on the read data of ``u_ecal_table3`` for its 0.03 pF
  limit and left setup at -1.70 ns; with the tables' nets held, it left
  -0.32 ns on ``u_part3``'s ``pi0_sum`` to the sorter. Cutting wires at
  400 um with a fifth or 30% of each slew limit in hand on global routes left
  two to four nets just over it (0.76 to 0.94 ns), and the routed repair on
  top of that left -0.39 ns and two table address pins over the limit.

Placement without the kept trial buffers, as the partition of run 801 has,
cleared all of it, and the routed repair was taken out:

::

    route: 0 gcell edges over their capacity after global routing, 0 full
    ss  worst setup slack 0.462, hold slack 0.328
    limits: 0 violations

Sign-off's slack check of that layout gave +0.626 ns setup and +0.063 ns hold,
and every budget kept 0.099 ns; its whole runs are those of release 1.2
(run 803).
