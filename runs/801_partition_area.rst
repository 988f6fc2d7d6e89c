Partition repaired for sign-off only
====================================

Synthesis gives the partition 10,824 cells, but the layout of release 1.1
(run 701) placed 15,047, or 73.6% of the locked outline, and left its free
rows 98.4 pF of decap against a need near 490 pF. The partition was built
again in its own build folder at ``THREADS=4``, first from commit f694807
(the flow of run 701) and then with the changes below, and each layout was
judged by a whole sign-off run of the partition. The first build repeated
run 701's layout and sign-off figures exactly. The RTL, constraints, outline,
pins and budgets did not change.

Cause
-----

Three steps added cells that no sign-off check asked for.

* Timing-driven global placement kept the buffers and sizes of its own trial
  repairs. With the 0.75 ns slew limit these were 2,284 buffers (named
  ``rebuffer*``), against 1,062 in run 600::

      [INFO GPL-0107] Timing-driven: repair_design delta area: 12519.507 um^2 (+12.51%)

* The setup repair of the clock tree stage found no endpoint under its margin
  (worst slack +0.147 ns, at a scan enable pin), yet sized 1,525 cells,
  because the layout tool sizes every cell together before detailed routing::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |    TNS     |  Viol  |  Worst
            0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |    0.147 |        0.0 |      0 | u_neighbor.cells\[68\]$_DFF_P_/SCE

* On global routes one endpoint stood at +0.018 ns, under the 0.05 ns
  margin::

            0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |    0.018 |       -0.0 |      1 | top_row_out[17]

  For that endpoint the repair sized 2,380 cells and rebuilt 579 logic cones,
  which left 1,493 ``remap*`` cells in place of 659 cells of synthesis and 80
  placement buffers.

The margin bought nothing at sign-off. The flow's extraction gives the routed
partition 11.5% more wire capacitance than the sign-off command's extraction
of the same layout (108.9 pF against 97.7 pF at ss). On the sign-off
parasitics the worst internal path of run 701
(``u_neighbor.cells[0]`` to ``u_highest.data_2q[2]``) has +0.385 ns, where the
flow's own report gave it +0.020 ns.

The setup repair also ran with the scan enable freed from its case analysis,
so the scan enable's paths to every scan flop were timed at the functional
period. Sign-off holds the scan enable constant in both modes and never times
these paths.

Fix
---

* Global placement still weights nets by timing, but keeps none of its trial
  buffers and sizes (``GPL_KEEP_OVERFLOW = 0``). The repair after placement
  then buffers the nets that break the slew limit: 954 buffers in 877 nets,
  then 47 after the clock tree and 245 on global routes.
* Setup is repaired in functional mode. The scan enable is freed only for
  ``repair_design`` (its buffer tree) and for hold repair (the shift paths).
* Setup repair before detailed routing changes only the cells of failing
  paths (``SETUP_REPAIR_ARGS`` in ``tools/``), and the setup margin is 0.
  On global routes 16 endpoints missed by up to 0.166 ns in the flow's
  estimate. The repair sized 62 cells and rebuilt no cone.
* Hold repair keeps its 0.10 ns margin, which sign-off needs at ff.

Power recovery (``repair_timing -recover_power``) was tried after the setup
repair of the clock tree stage and changed no cell, so the flow leaves it
out. No buffer was removed by hand, since every buffer left after the change
serves a slew limit, a port, hold or the clock tree.

With the margin kept at 0.05 ns and the same moves, the partition placed
13,116 cells and passed its sign-off (setup +0.187 ns, hold +0.066 ns,
13.57 mW). On that partition's views, however, the core level's routing left
one antenna fault on a table address net (``net3326`` to
``u_hcal_table0.u_macro/addr1[7]``) that its repair could not mend. The core
flow was not changed, and the build with the margin at 0 routes the core
level cleanly.

Results
-------

Cells are counted by the names that the layout tool gives them, from the
final DEFs. Run 600 was rebuilt from commit dc7b164 for its counts.

.. list-table:: Placed cells of the partition by kind
   :header-rows: 1

   * - kind
     - run 600
     - run 701
     - this run
   * - logic of synthesis (registers included)
     - 10,632
     - 10,072
     - 10,815
   * - rebuilt logic (``remap``)
     - 0
     - 1,493
     - 0
   * - placement buffers (``rebuffer``)
     - 1,062
     - 2,204
     - 0
   * - slew and load buffers (``load``)
     - 192
     - 207
     - 1,246
   * - hold buffers
     - 65
     - 120
     - 141
   * - clock tree buffers
     - 109
     - 194
     - 69
   * - port buffers
     - 736
     - 736
     - 736
   * - antenna diodes and repeaters
     - 14
     - 21
     - 30
   * - placed cells
     - 12,810
     - 15,047
     - 13,037
   * - cells of synthesis resized
     - 1,781
     - 1,553
     - 204
   * - taps
     - 2,362
     - 2,362
     - 2,362
   * - decap cells
     - 0
     - 4,459
     - 5,303

No tie cell is left in any of the three layouts. The clock tree builder
takes large leaf buffers where the rows have room, so the emptier placement
gets 69 buffers of three levels (``clkbuf_16`` leaves driving about 28
registers each) against 194 of four levels.

.. list-table:: Partition at sign-off
   :header-rows: 1

   * - figure
     - run 701
     - this run
   * - cell area (um2)
     - 126,933
     - 116,938
   * - utilization with taps
     - 73.6%
     - 68.0%
   * - power (mW, estimate)
     - 13.84
     - 13.54
   * - clock tree power (mW)
     - 2.56
     - 2.63
   * - decap in the partition's rows (pF, ``make decap-placed``)
     - 98.4
     - 121.1
   * - edge charge of the partition (pC)
     - 59.8 (run 600)
     - 58.4
   * - decoupling need of the partition (pF)
     - 492.3 (run 600)
     - 479.8
   * - setup at ss (ns)
     - +0.290
     - +0.180
   * - hold at ff (ns)
     - +0.067
     - +0.058
   * - clock latency at ss (ns)
     - 1.660
     - 1.509
   * - ECO, cells touched
     - 32 of 15,047 (0.21%)
     - 30 of 13,037 (0.23%)

.. list-table:: Worst paths of the partition at sign-off
   :header-rows: 1

   * - path
     - run 701
     - this run
   * - setup, ss, ``func``
     - ``u_neighbor.cells[88]`` to ``right_col_out[4]``, +0.290 ns
     - ``u_neighbor.cells[94]`` to ``right_col_out[10]``, +0.180 ns
   * - setup, ss, register to register
     - ``u_neighbor.cells[0]`` to ``u_highest.data_2q[2]``, +0.385 ns
     - ``u_neighbor.cells[24]`` to ``u_highest.data_2q[24]``, +0.314 ns
   * - hold, ff, ``func``
     - ``row_below_in[61]`` to ``u_neighbor.row_below[61]``, +0.067 ns
     - ``card_data[304]`` to ``u_input.cells[304]``, +0.058 ns

``make decap-need`` stops on the decap cells of these sign-off runs
(``DECAP_1 (sky130_fd_sc_hd__decap_12) has power but is not in the timer's
netlist``), so the edge charge and need above come from ``flow/decap/need.py``
run on copies of the two sign-off runs whose power tables leave the decap
cells out, with its tables written outside the project. The committed
``need.csv`` and ``levels.csv`` still hold run 600's figures, and
``make decap-placed`` compares against them.

The worst setup path still ends at a neighbor output, whose 0.55 ns hold
budget puts a delay cell (``dlygate4sd3_1``) into it. Power falls by 2% only,
since the registers and the clock tree take two thirds of it and both stay.

The ECO touched 30 cells (11 added, 18 removed, one register joined anew)
and its frozen check passed with the 18 removed cells excepted. Equivalence
with the RTL holds at every stage of both layouts.

Core level
----------

The core level was built again on the new partition's views, with its own
flow unchanged, and its synthesis, placement and routing came out
differently (9,773 cells of synthesis against 9,983). Its whole sign-off run
gave SIGNOFF PASS, and its own checks passed on the sign-off runs'
parasitics:

.. list-table:: Core level
   :header-rows: 1

   * - figure
     - run 701
     - this run
   * - setup at ss, core level (ns)
     - +0.628
     - +0.630
   * - hold at ff, core level (ns)
     - +0.085
     - +0.087
   * - flat setup at ss, flat hold at ff (ns)
     - +0.385, +0.085
     - +0.311, +0.087
   * - capture less launch across the partitions' edges, ss (ns)
     - up to +0.219
     - -0.254 to +0.138
   * - placed cells, core level and in all
     - 20,131 and 80,319
     - 20,107 and 72,255
   * - power of the core level with its partitions (mW, estimate)
     - 131.2
     - 129.8
   * - decap within 150 um of ``u_part0`` to ``u_part3`` (pF, with its own)
     - 446.1, 401.0, 198.7, 229.9
     - 463.2, 422.0, 223.4, 255.9

Every partition budget held in all four placements, every clock pin of both
levels stayed within its slew limit (worst 0.371 ns at ss in the core level,
0.352 ns in the partition), and the mean clock arrival at the four
partitions' registers lies between 3.888 and 3.959 ns at ss, against 3.874 ns
at the core registers. The worst path across the partitions' edges is ``u_part3/u_input.cells[305]`` to
``nbr_north_data[17]`` at +0.623 ns (ss), and the worst hold path
``card_data_p2[304]`` to ``u_part2/u_input.cells[304]`` at +0.103 ns (ff).

Not checked
-----------

``make signoff`` of this commit was not run at the time of this record. The
four sign-off runs above were run one by one and recorded, and the own checks
were run one by one on them: flat timing, budgets, clock skew, clock slew,
partition loads and floorplan with and without the ECO, the scan flush of
both levels with and without the ECO, the four-state run, the workload
figures and the check for asynchronous resets all passed. ``make
decap-placed`` fails as before, with the figures that ``signoff/pending``
now lists. The hand-off set was not built again. The README, the plan's
Decoupling section, the integration notes and the design review still give
run 701's partition figures.

The partition's setup now rests on the gap between the flow's extraction and
the sign-off command's: the flow ends at +0.006 ns, sign-off at +0.180 ns on
a port path and +0.314 ns between registers. If either extraction changes,
the setup margin must be set again from their difference. The core level's
antenna repair can leave a table address net unmended, depending on the
partition's views, as the build with a 0.05 ns margin showed. Its flow was
outside this run.

This partition is that of release 1.2. There the need comes from the
derivation of run 800, which keeps decap cells to their leakage, and the core
level's placement keeps none of the placer's trial buffers either, which
cleared the table address net's antenna fault and the slew faults that the
core level met on this partition (run 802). Run 803 gave the four SIGNOFF
PASS with every own check passed, ``decap-placed`` included.
