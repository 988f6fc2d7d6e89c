Core level's setup loss and the 0.50 layout's routed slew
=========================================================

With release 1.6 the core level's setup slack at sign-off fell from +1.568
to +0.601 ns (runs 1012 and 1017), and at 0.50 four data pins ended the
routed stage over its 0.64 ns slew limit (run 1016). Both were traced on the
release builds and mended in the flow's scripts. The figures below come from
this run unless a row names another.

Setup loss
----------

Release 1.5's worst setup path at sign-off was ``u_part3``'s
``top_row_out[37]`` to the output ``nbr_north_data[37]`` (+1.568 ns).
Release 1.6's is a ripple of full adders in the HCAL pair sums, from
``u_hcal_cluster.row_below[0][0]`` to ``pair_sum[0][10]`` (+0.601 ns). The
same path had +1.826 ns in release 1.5. Both were timed with the layout tool
on each release's final database and sign-off parasitics, with the
constraints of the release. This timer reads release 1.6's path at +0.600 ns
against the report's +0.601 ns. The timing sessions were made outside the
flow and their commands are not kept; for output-port paths their figures
differ from sign-off's, and those are taken from sign-off's reports.

.. list-table:: ``row_below[0][0]`` to ``pair_sum[0][10]`` at ss, sign-off parasitics (ns, um)
   :header-rows: 1

   * - point
     - 1.5 cell
     - delay / slew / wire
     - 1.6 cell
     - delay / slew / wire
   * - launch clock at ``CLK``
     - ``clk_branch_se_south`` ``buf_4``
     - 3.230
     - ``clk_pad_se_south`` ``clkbuf_4``, ``clkbuf_16``
     - 3.275
   * - ``row_below[0][0]`` Q
     - ``sdfxtp_2``
     - 0.798 / 0.153 / 16
     - ``sdfxtp_2``
     - 0.816 / 0.173 / 18
   * - ``_15127_``
     - ``nand2_1``
     - 0.175 / 0.109 / 5
     - ``nand2_1``
     - 0.209 / 0.142 / 5
   * - ``_15136_``
     - ``inv_1``
     - 0.131 / 0.095 / 8
     - ``inv_1``
     - 0.146 / 0.098 / 8
   * - ``_15137_`` SUM
     - ``fa_2``
     - 1.002 / 0.189 / 26
     - ``fa_2``
     - 1.000 / 0.186 / 27
   * - ``_15138_`` COUT
     - ``fa_2``
     - 0.824 / 0.130 / 8
     - ``fa_1``
     - 0.988 / 0.164 / 7
   * - ``_15141_`` COUT
     - ``fa_2``
     - 0.760 / 0.130 / 8
     - ``fa_1``
     - 0.924 / 0.165 / 8
   * - ``_15144_`` COUT
     - ``fa_2``
     - 0.764 / 0.132 / 10
     - ``fa_1``
     - 0.921 / 0.163 / 5
   * - ``_15147_`` COUT
     - ``fa_2``
     - 0.766 / 0.133 / 13
     - ``fa_1``
     - 0.934 / 0.172 / 10
   * - ``_15150_`` COUT
     - ``fa_2``
     - 0.763 / 0.131 / 8
     - ``fa_2``
     - 0.777 / 0.130 / 8
   * - ``_15153_`` COUT
     - ``fa_2``
     - 0.780 / 0.142 / 24
     - ``fa_2``
     - 0.782 / 0.143 / 24
   * - ``_15156_`` COUT
     - ``fa_2``
     - 0.765 / 0.130 / 10
     - ``fa_2``
     - 0.761 / 0.128 / 9
   * - ``_15159_`` COUT
     - ``fa_2``
     - 0.779 / 0.141 / 18
     - ``fa_1``
     - 0.947 / 0.190 / 14
   * - ``_15162_`` COUT
     - ``fa_2``
     - 0.777 / 0.137 / 8
     - ``fa_1``
     - 1.085 / 0.183 / 8
   * - ``_15164_``
     - ``a21oi_1``
     - 0.225 / 0.150 / 1
     - ``a21oi_1``
     - 0.246 / 0.150 / 1
   * - ``_15165_``
     - ``o21ai_1``
     - 0.186 / 0.122 / 2
     - ``o21ai_1``
     - 0.186 / 0.121 / 2
   * - ``_15166_``
     - ``xnor2_1``
     - 0.227 / 0.080 / 2
     - ``xnor2_1``
     - 0.228 / 0.081 / 3
   * - data arrival
     -
     - 12.952
     -
     - 14.225
   * - capture clock at ``CLK``
     - ``clkbuf_leaf_1`` ``clkbuf_8``
     - 2.874
     - ``clkbuf_leaf_1`` ``clkbuf_8``
     - 2.916
   * - reconvergence credit
     -
     - 0.240
     -
     - 0.244
   * - uncertainty / setup time
     -
     - 0.375 / 0.435
     -
     - 0.375 / 0.435
   * - slack
     -
     - +1.826
     -
     - +0.600

Both ends sit in ``se_south``'s own leaf tree. Each clock arrival moved by
under 0.05 ns, and together with the credit they changed the slack by
0.001 ns. The whole loss is in the adders: ten ``fa_2`` in release 1.5
against four ``fa_2`` and six ``fa_1`` in release 1.6, 1.23 ns more of data
delay. Release 1.5's worst path, the output
``nbr_north_data[37]``, is launched in ``u_part3`` (clock pin at 1.687 ns,
output at 5.990 ns) and passes three hold cells and the port buffer to
7.048 ns.

Both releases synthesize and place the same netlist (``synth.v`` and
``2_place.v`` are equal), so the path was timed on each stage's database,
with wire estimates up to the tree stage and the flow's extraction after.

.. list-table:: The same path at each stage (ns)
   :header-rows: 1

   * - stage
     - 1.5
     - 1.6
     - full adders on the path, 1.5 / 1.6
   * - placement (ideal clocks)
     - +0.351
     - +0.351
     - 11 ``fa_1`` / 11 ``fa_1``
   * - tree
     - +1.890
     - +1.455
     - 10 ``fa_2`` / 8 ``fa_2``, 2 ``fa_1``
   * - route (global routes' repair, then detailed routing)
     - +1.746
     - +0.500
     - 10 ``fa_2`` / 4 ``fa_2``, 6 ``fa_1``
   * - routed stage and finish
     - +1.746
     - +0.500
     - unchanged
   * - sign-off parasitics
     - +1.826
     - +0.600
     - unchanged

The loss starts in the tree stage's setup repair and is completed by the
route stage's. In release 1.5 the tree stage's first timing missed by
0.488 ns, and the repair kept three of its steps that rebuild logic cones:
1,164 cells of rebuilt logic, the sorter's hadron counts among them, and
every adder of this path at ``fa_2``. With release 1.6's branch ends the
first miss was 0.251 ns, sizing alone reached the 0.05 ns margin, and the
rebuild step was taken back (``3rx`` in the log), so no cone was rebuilt. The
sorter's ``hadron_found[26]`` then kept its ripple of full adders, and the
route stage's repair started from +0.339 ns at that path, where release
1.5's started from a worst of +1.344 ns and changed nothing.
From there the route stage's repair sizes every cell for slack and area,
and it resized 1,138 cells (842 up, 296 down), among them four adders of
this path back to ``fa_1``, down to the slack of the sorter's path. This is
a choice of the scripts, not the design's longest path: with the cones
rebuilt the same netlist reaches +1.3 ns and more.

The tree stage's setup repair now keeps a tenth of the period, 1.25 ns, in
hand (``TREE_SETUP_MARGIN``). A second attempt, which stopped the route
stage's repair from sizing down, kept this path at +1.30 ns on global routes
but left the sorter's at +0.354 ns, under release 1.6's +0.500 ns, and was
dropped.

.. list-table:: 0.55 layout, release 1.6 and this run with both changes below
   :header-rows: 1

   * - figure
     - 1.6 (run 1017)
     - run 1021
   * - tree stage, worst setup (wire estimates)
     - +0.693
     - +1.536
   * - route stage, worst setup (flow's extraction)
     - +0.500
     - +1.025
   * - routed stage, setup / hold / budget
     - +0.500 / +0.116 / 0.112
     - +1.038 / +0.108 / 0.113
   * - sign-off setup / hold
     - +0.601 / +0.111
     - +1.296 / +0.101
   * - worst path at sign-off
     - ``pair_sum[0][10]``
     - ``u_sorter.hadron_found[26]``, then ``nbr_north_data[37]`` at +1.325
   * - ``pair_sum[0][10]`` at sign-off
     - +0.600
     - +1.717, ten ``fa_2``
   * - rebuilt logic cells
     - 0
     - 1,527
   * - placed cells, cell area (um2)
     - 18,309, 206,049
     - 19,458, 208,875
   * - leads after the routed trim
     - 0.112 / 0.119 / 0.109 / 0.118
     - 0.116 / 0.124 / 0.122 / 0.113

With the tree margin alone sign-off read +1.378 ns, limited by
``nbr_north_data[13]``. The routed rounds' slew margin below cost the
sorter's path about 0.08 ns. Sign-off's slack, electrical and clocks steps
passed at 0.55, and so did the own flat timing, budget, edge skew and clock
slew checks on that run (least budget share 0.130 ns, edge skew +0.094 ns at
ss and +0.032 ns at ff, worst clock pin slew 0.381 ns at ss).

Routed slew at 0.50
-------------------

The 0.50 layout of release 1.6's scripts was built again and matched run
1016 at every stage. The four pins lie on two nets.

.. list-table:: Pins over 0.64 ns after release 1.6's routed stage at 0.50
   :header-rows: 1

   * - pins
     - slew (ns)
     - net
   * - ``load_slew41913/X``, ``rebuffer43968/A``,
       ``u_axi_port.request_data[30]`` scan input
     - 0.68
     - a ``buf_2`` left by repair, 238 um across, 89 fF
   * - ``antbuf45806/A``
     - 0.65
     - a long net's ``buf_12`` to an antenna buffer, 945 um, 250 fF

The repair round of the routed stage did mend them, but its own verdict took
it back::

    [INFO RCX-0910] Routed: setup slack 0.764, total 0.000, hold slack 0.098, pins at or over limits 10.
    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
    [INFO RCX-0912] Round 1 undone: what it won weighs less than what it lost in total slack, hold or limits: setup slack 0.753, total 0.000, hold slack 0.108, pins at or over limits 10; ...

The round's limit repair aims at the limit itself, on wires that it has not
routed yet. Replayed on the stage's result, the round's new buffers came out
of their routes at 0.66 ns (``load_slew46958/X`` and the five ``B2`` pins of
another), so the count of pins over the limit did not fall, and with
0.011 ns less setup the round was undone. The routed stage then saw a round
without changes and took it back as well.

The repair rounds now mend slew a tenth under the limit
(``ROUTED_SLEW_MARGIN``, given to the limit repair inside each round). On
release 1.6's 0.50 layout the first round then found 18 slew violations,
added 16 buffers and resized 7 cells, and was kept with six pins over; the
second added two buffers and left none. The flag's ECO stage uses the same
rounds and takes the same margin.

.. list-table:: 0.50 layout, run 1016 and this run with both changes
   :header-rows: 1

   * - figure
     - run 1016
     - run 1021
   * - pins over 0.64 ns before and after the routed rounds
     - 4, 4 (round taken back)
     - 15, 0 (one round kept)
   * - routed stage, setup / hold / budget
     - +0.764 / +0.084 / 0.118
     - +0.773 / +0.089 / 0.109
   * - sign-off setup / hold
     - +0.940 / +0.086
     - +1.069 / +0.090
   * - leads after the routed trim
     - 0.123 / 0.130 / 0.114 / 0.108
     - 0.130 / 0.129 / 0.123 / 0.125
   * - placed cells, rebuilt logic cells
     - 18,252, 371
     - 19,443, 1,438

Every data pin of the 0.50 layout ends the routed stage within 0.64 ns, so
no pin is left over. Sign-off's slack, electrical and clocks steps passed at
0.50, and so did the own flat timing, budget, edge skew and clock slew checks
(least budget share 0.141 ns, edge skew +0.131 ns at ss and +0.079 ns at
ff).

The 0.60 layout was built with both changes as well. Its routed stage
started its rounds with 11 pins over 0.64 ns and ended with none after one
kept round, and sign-off's slack, electrical and clocks steps and the own
checks passed.

.. list-table:: 0.60 layout with both changes
   :header-rows: 1

   * - figure
     - run 1021
   * - tree stage, worst setup (wire estimates)
     - +1.482
   * - routed stage, setup / hold / budget
     - +0.939 / +0.105 / 0.123
   * - sign-off setup / hold
     - +1.230 / +0.095, against +0.591 / +0.086 in run 1016
   * - leads after the routed trim
     - 0.118 / 0.128 / 0.117 / 0.120
   * - edge skew at ss / ff, least budget share
     - +0.197 / +0.092, 0.138
   * - placed cells, rebuilt logic cells
     - 19,452, 1,792

A whole sign-off run of the core level on the 0.55 layout passed every
check but ``record``, which compares the run with release 1.6's figures in
``runs/signoff.csv``: setup slack +1.296 ns against +0.601 ns, and 518
endpoints under an exception against 516. That file is left at the release
run's figures.

Not checked
-----------

Why release 1.5's scripts cleared the four pins at 0.50 was not traced: no
0.50 build of those scripts was at hand, and their tree differs from release
1.6's, so the nets are not the same. The flag's ECO stage ran on the new 0.55
routed stage to its GDS (one round kept with no pin over the limit, +0.998
ns on the flow's extraction, 101 cells added and 17 removed), but was not
judged by sign-off. Electromigration was not checked again on any of the
three layouts.
