Partition slew limit, decoupling and core clock balance
========================================================

Both levels were built again in the main build folder at four and eight
threads, with three changes over run 600, and each sign-off run was recorded
(``--record``). The RTL did not change.

* The partition's constraints hold every net to the core level's 0.75 ns data
  slew limit, which the repair of placement, the clock tree stage and global
  routing takes.
* Decap cells fill the empty rows of both levels before detailed routing
  (``flow/decap/place.tcl``), and the ECO fills the rows of the cells that it
  removes with decap before its own routing.
* The core level's clock tree is bound to 0.2 ns of skew, and the partitions'
  clock pins are balanced again on global routes.

Partition
---------

The first build met the slew limit everywhere inside, but the routed
partition left ``right_col_out[4]`` at 0.2645 ns against its output limit of
0.25 ns, since the routed repair ran only on a timing miss. The routed repair
now runs in up to three rounds on whatever extraction shows missed (setup,
hold, or a limit), and repairs only that. A first version that always repaired
hold padded 132 endpoints and left setup at -0.165 ns in the flow; the rounds
of the final build were a slew repair and then a setup repair, which ended at
+0.020 ns in the flow and +0.290 ns at sign-off.

Timing repair rebuilt 579 logic cones on global routes, where the worst setup
slack stood 0.018 ns under its margin, so the partition grew from 12,810 to
15,047 placed cells (73.6% of the core before decap). Equivalence with the RTL
holds at every stage.

.. list-table:: Worst paths of the partition at sign-off
   :header-rows: 1

   * - path
     - run 600
     - run 700
   * - setup, ss, ``func``
     - ``u_input.cells[319]`` (``sdfxtp_1``, 68 fF, 1.00 ns slew, 1.40 ns
       clock to output) to ``top_row_out[31]``, +0.290 ns
     - ``u_neighbor.cells[88]`` (``sdfxtp_1``, 20 fF, 0.30 ns slew, 0.88 ns
       clock to output) to ``right_col_out[4]``, +0.290 ns
   * - hold, ff, ``func``
     - ``left_col_in[15]`` to ``u_neighbor.left_col[15]``, +0.091 ns
     - ``row_below_in[61]`` to ``u_neighbor.row_below[61]``, +0.067 ns

The ECO touched 32 of 15,047 cells (0.21%: 11 added, 20 removed, one
register joined anew) and filled the removed cells' rows with 10 decap cells
(43 sites). Its frozen check passed with the 20 removed cells excepted.

Core level
----------

On the new partition's views the core level's synthesis and placement came
out differently, and the tree builder, at its skew bound of 0.3 ns, built
the ``clk`` tree 13 levels deep with a mean latency of 4.4 ns at ss against
3.4 ns in run 600. Registers at the two ends of 38 paths across the
partitions' edges then lay up to 0.402 ns apart, over the 0.375 ns limit of
``make own-clock-skew``::

    boundary paths: 1552, capture less launch from -0.157 to +0.402 ns, 38 over the limit
      +0.402 u_part3/u_eg.eg_sum[1]$_DFF_P_/CLK -> u_ecal_lookup3.label_delay1[1]$_DFF_P_/CLK

At a bound of 0.2 ns the tree took 12 levels and 3.8 ns, but 14 paths still
failed (+0.392 ns, from ``u_part2``). The tree stage balances the partitions'
pins on placement estimates, and on global routes the core registers came
0.2 ns later while the partition pins stayed, so the partitions ended 0.06 to
0.25 ns early. The route stage now measures them again on global routes and
gives each pin that is early by more than 0.05 ns the buffer or delay cell
whose delay comes nearest to what it lacks. With ``clkbuf_2`` alone this set
``u_part0`` and ``u_part2`` 0.10 to 0.13 ns late, which broke the early
budgets of their inputs (``row_below_in`` used -0.128 ns and ``card_data``
-0.143 ns against -0.1 ns); with buffers of four strengths and no stage that
passes the lack by more than 0.05 ns, three partitions got a stage and all
four ended within 0.06 ns of the core registers' mean.

One more fault came out at sign-off: the balancing left placement estimates
in place for the repair that follows it, which then found no slew over its
limit, and the read gates' scan enables routed at up to 2.856 ns at ss
(``electrical`` failed on 28 pins). The balancing now restores the
global-route estimates, and that repair inserted 45 buffers.

.. list-table:: Partition clock pins against the core registers' mean, ss, flow extraction (ns)
   :header-rows: 1

   * - build
     - ``u_part0``
     - ``u_part1``
     - ``u_part2``
     - ``u_part3``
   * - run 600
     - -0.098
     - -0.021
     - -0.079
     - -0.067
   * - skew bound 0.2 ns, no balance on routes
     - -0.160
     - -0.055
     - -0.226
     - -0.200
   * - run 700
     - +0.027
     - -0.056
     - +0.056
     - +0.033

Decoupling
----------

.. list-table:: Decap placed (capacitance at ss, ``make decap-placed``)
   :header-rows: 1

   * - layout
     - decap cells
     - decap (pF)
     - free sites kept as plain fill in runs of 10 or more
   * - partition
     - 4,459
     - 98.4
     - 11.9%
   * - partition after the ECO
     - 4,469
     - 98.5
     - 11.7%
   * - core level, rows
     - 114,368
     - 4,482.8
     - 11.8%
   * - core level, channels
     - 7,200
     - 283.4
     - 49.1%

The core level holds its own need and the whole level's (plan, Decoupling
section). No partition holds its need with the core decap within 150 um, and
``make decap-placed`` fails on all four placements, which
``signoff/pending`` lists. DRC and LVS passed at both levels with the decap in
place.

Sign-off
--------

The four recorded runs gave SIGNOFF PASS:

.. list-table::
   :header-rows: 1

   * - figure
     - ``ecal_part``
     - ``ecal_part`` ECO
     - ``calo_core``
     - ``calo_core`` on the ECO
   * - setup at ss (ns)
     - +0.290
     - +0.290
     - +0.628
     - +0.628
   * - hold at ff (ns)
     - +0.067
     - +0.067
     - +0.085
     - +0.085
   * - placed cells
     - 15,047
     - 15,038
     - 20,131
     - 20,131
   * - power (mW, estimate)
     - 13.84
     - 13.83
     - 131.2
     - 131.1
   * - IR drop
     - 0.021%
     - 0.021%
     - 0.28%
     - 0.28%

.. list-table:: Worst paths of the core level at sign-off
   :header-rows: 1

   * - path
     - run 600
     - run 700
   * - setup, ss, ``func``
     - ``u_hcal_cluster.energy[14][1]`` to ``pair_sum[11][4]``, +1.550 ns
     - ``u_hcal_cluster.energy[5][0]`` to ``pair_sum[3][8]``, +0.628 ns
   * - hold, ff, ``func``
     - ``s_axi_wdata[6]`` to ``u_axi_port.request_data[6]``, +0.099 ns
     - ``u_ecal_table1.port_data[5]`` to ``u_ecal_lookup1.label_delay2[2]``,
       +0.085 ns

The core level's worst setup path stays inside the HCAL clustering, whose
registers the deeper tree of this placement spreads further apart than in
run 600.

Flat timing of both levels and all four placements on the sign-off runs'
parasitics (``make own-checks``; the ECO pass within 1 ps on hold)::

    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS   (ns)   run 600: setup, hold
    func   ss         +0.385      0.000     +0.377      0.000          +0.385, +0.420
    func   ff         +3.703      0.000     +0.085      0.000          +3.926, +0.099

.. list-table:: Worst paths across the partitions' edges, flat timing
   :header-rows: 1

   * - path
     - run 600
     - run 700
   * - setup, ss
     - ``u_part3/u_input.cells[309]`` to ``nbr_north_data[21]``, +1.491 ns
     - ``u_part3/u_input.cells[374]`` to ``nbr_north_data[86]``, +0.627 ns
   * - hold, ff
     - ``card_data_p3[194]`` to ``u_part3/u_input.cells[194]``, +0.179 ns
     - ``nbr_south_data[61]`` to ``u_part0/u_neighbor.row_below[61]``,
       +0.135 ns

Clock skew across the partitions' edges now reaches +0.219 ns at ss against
the 0.375 ns limit, and every clock pin of both levels is within its slew
limit (worst 0.427 ns at ss in the core level, 0.344 ns in the partition).
Not run here: the whole ``make signoff`` from a clean checkout, which run 701
is.
