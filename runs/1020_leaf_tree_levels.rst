Leaf tree levels below the branch ends
======================================

The tree builder did not always build the same leaf tree below an ECAL
table's end (design review M4). With the placement, cells and driver places
of release 1.6's 0.55 layout, table 1's port-1 tree took a level more when
its end cell was ``buf_12`` than under ``buf_16``, and table 0's port-0 tree
took five levels in one run and six in another. A level is about 0.25 ns at
ss, 11 to 15% of those ends' arrival, so a table mended to a trim's cells
could put another end over a tenth of its branch.

Cause
-----

The tree stage was run on release 1.6's 0.55 placement three times: with the
stage table as it stood, with table 1's port-1 end on ``buf_12``
(``plan_ecal1_port1_buf_12.csv``), and with table 0's port-1 feed as release
1.6's route trim chose it (``clkbuf_16``, ``clkdlybuf4s15_1``, ``buf_12``,
``plan_ecal0_port1_trimmed.csv``). Both files are the stage table with those
rows changed by hand. Levels are the fewest and most cells, gates included,
from the end down to a register or macro clock pin, and the registers' mean
is their arrival at ss on the placement's estimate.

.. list-table:: Before the mend: levels and registers' mean (ns) below each ECAL end
   :header-rows: 1

   * - end
     - stage table
     - ``ecal1_port1`` on ``buf_12``
     - ``ecal0_port1`` feed trimmed
   * - ``ecal1_port0``
     - 5-6, 2.924
     - 5-6, 2.924
     - 5-6, 2.946
   * - ``ecal2_port0``
     - 5-6, 3.239
     - 5-6, 3.239
     - 4-5, 3.025
   * - ``ecal0_port1``
     - 4-4, 3.261
     - 4-4, 3.261
     - 3-4, 2.947
   * - ``ecal1_port1``
     - 3-3, 3.003
     - 4-5, 3.238
     - 3-3, 3.072
   * - ``ecal0_port0``
     - 5-5, 3.055
     - 5-5, 3.055
     - 4-5, 2.884
   * - ``ecal2_port1``
     - 3-3, 3.114
     - 3-3, 3.114
     - 3-3, 3.100
   * - ``ecal3_port1``
     - 3-4, 2.931
     - 3-4, 2.931
     - 4-4, 3.120
   * - ``ecal3_port0``
     - 6-7, 3.403
     - 6-7, 3.403
     - 6-7, 3.403

The tree builder's own lines for table 1's port-1 net show the same step:

.. code-block:: text

   buf_16:  [INFO CTS-0017]     Max level of the clock tree: 3.
            [INFO CTS-0102]  Path depth 3 - 3
   buf_12:  [INFO CTS-0017]     Max level of the clock tree: 5.
            [INFO CTS-0102]  Path depth 4 - 5

Under ``buf_16`` the lookup gate hangs on the tree's root buffer and the 36
registers of the read gap two cells below it. Under ``buf_12`` two more cells
stand in front of the gate and the registers are four cells down. The
registers' mean comes 0.235 ns later, although the end itself puts out the
edge 0.063 ns earlier.

Two causes show in trial runs of the same two passes. First, the second pass
builds every branch end's tree in one call and fits them to each other.
Built in a call of its own, after the others, table 1's port-1 net took
three levels under either cell, and in the one call a change of table 0's
port-1 feed alone moved the trees of table 0's port-0 end, table 2's port-0
end and table 3's port-1 end, which stand on other feeds and nets, by a level
each. Second, the builder fits the top of a tree to the cell that drives its
net: with every end built in a call of its own, table 0's port-1 tree went
from 4-4 to 3-5 levels when its end cell alone went from ``clkbuf_16`` to
``buf_12``, while a change of its delay cells alone changed no level. The
first pass, behind the gates, built the same trees in every run.

Fix
---

Every branch end now drives its net as ``buf_16`` (``CTS_END_CELL``) while
both passes build their trees, and takes its cell from the stage table back
after, as the trims change it later. No other setting, target or limit
changed. The three runs were repeated with the mend.

.. list-table:: After the mend: levels and registers' mean (ns) below each ECAL end
   :header-rows: 1

   * - end
     - stage table
     - ``ecal1_port1`` on ``buf_12``
     - ``ecal0_port1`` feed trimmed
   * - ``ecal1_port0``
     - 5-6, 2.952
     - 5-6, 2.952
     - 5-6, 2.952
   * - ``ecal2_port0``
     - 4-5, 3.029
     - 4-5, 3.029
     - 4-5, 3.029
   * - ``ecal0_port1``
     - 3-4, 3.077
     - 3-4, 3.077
     - 3-4, 2.946
   * - ``ecal1_port1``
     - 3-3, 3.061
     - 3-3, 3.002
     - 3-3, 3.072
   * - ``ecal0_port0``
     - 4-5, 2.855
     - 4-5, 2.855
     - 4-5, 2.866
   * - ``ecal2_port1``
     - 3-3, 3.085
     - 3-3, 3.085
     - 3-3, 3.085
   * - ``ecal3_port1``
     - 4-4, 3.134
     - 4-4, 3.134
     - 4-4, 3.134
   * - ``ecal3_port0``
     - 6-7, 3.386
     - 6-7, 3.386
     - 6-7, 3.386

Every branch end of the level, not only the ECAL ends, keeps its levels in
the three runs, and a register mean moves only by the changed feed's own
delay. The mended trees differ from release 1.6's below four ECAL ends and
both HCAL port-1 ends (one level each, either way).

Route stage at 0.55
-------------------

With the stage table as it stood, the route stage's trim put one end over a
tenth: table 0's port-0 end, whose tree is now a level shallower, by 14.8%
(2.939 to 3.179 ns, ``route_trim_table_kept.txt``). Its feed was mended to
the cells that this trim chose (``clkdlybuf4s25_2`` and ``clkbuf_16``, 3.66
levels below it), and the layout was built again from the tree stage. The
leaf trees kept their levels below every end, table 0's port-0 registers
moved by the feed alone (2.855 to 3.098 ns in the tree stage), and every
route-stage trim then lay within a tenth.

.. list-table:: Route-stage trims at 0.55
   :header-rows: 1

   * - figure
     - release 1.6 (run 1016)
     - mend, stage table kept
     - mend, table 0's port-0 feed mended
   * - trims over a tenth
     - 0
     - 1 (``ecal0_port0``, 14.8%)
     - 0
   * - largest trim
     - 8.1% (``ecal2_port0``)
     - 14.8% (``ecal0_port0``)
     - 6.4% (``hcal0_port1``)
   * - largest ECAL end trim
     - 8.1% (``ecal2_port0``)
     - 14.8% (``ecal0_port0``)
     - 3.1% (``ecal3_port1``)
   * - leads after the routed trim (ns)
     - 0.112 / 0.119 / 0.109 / 0.118
     - 0.120 / 0.123 / 0.122 / 0.125
     - 0.123 / 0.130 / 0.128 / 0.126
   * - flow's setup / hold at finish (ns)
     - not read
     - +0.797 / +0.102 (ff)
     - +0.444 / +0.103 (ff)

The routed stage's trim took two rounds in both builds and left every
trimmed end within 0.017 ns of its aim (``routed_trim.txt``). The final
layout has no router violation, no global routing overflow and no limit
violation at the finish stage, and the worst partition budget on the routed
stage is 0.113 ns. The flow's worst setup path runs from
``u_sorter.hadron_found[45]`` to ``u_result_formatter.res_data[95]``, the
sorter's branch into the strip's, and was not traced further.

Sign-off's slack, electrical and clocks steps passed on the final 0.55
layout (``signoff run signoff/calo_core.toml --only slack,electrical,clocks``
with an ``--out`` folder of its own), with setup +0.686 ns and hold +0.105 ns
against release 1.6's +0.601 and +0.111 ns. The own skew and budget checks on
that run's extraction (``make own-clock-skew own-budgets`` with
``OWN_CORE_RUN`` naming it) passed: the edge skew is +0.101 ns at ss and
+0.064 ns at ff (release 1.6: +0.092 and +0.028 ns), the partitions lead the
core registers' mean by 0.133, 0.144, 0.142 and 0.130 ns, and the least
budget share is 0.129 ns.

Route stage at 0.50
-------------------

The same scripts and stage table were built at 0.50 (``CORE_PLACE_DENSITY``)
from the placement on, in the same build folder after the 0.55 results were
copied aside. The tree stage with table 1's port-1 end on ``buf_12`` and on
``buf_16`` again gave every branch end the same levels. Five route-stage trims
passed a tenth, as in run 1016, though not all the same ends.

.. list-table:: Route-stage trims over a tenth at 0.50
   :header-rows: 1

   * - end
     - levels
     - before / after (ns)
     - share
   * - ``ecal0_port0``
     - 6-6
     - 3.734 / 3.378
     - 18.3%
   * - ``strip_west``
     - 3-3
     - 2.904 / 3.216
     - 16.6%
   * - ``ecal3_port0``
     - 5-5
     - 2.998 / 3.200
     - 15.8%
   * - ``axi_branch``
     - 5-5
     - 3.537 / 3.217
     - 14.2%
   * - ``hcal1_port0``
     - 6-7
     - 3.758 / 3.495
     - 13.5%

Table 0's port-0 tree is 6-6 levels at 0.50 against 4-5 at 0.55, and table
3's port-0 tree 5-5 against 6-7, with the same cells: the trees follow the
placement of their registers, which the mend leaves as it was (table 3's
request registers, design review M9). Its feed, mended for 0.55, now brings
table 0's port-0 end 0.52 ns after the aim. ``strip_west``, the AXI end and
``hcal1_port0`` passed a tenth in run 1016 as well. The largest of the other
trims is 9.7% (``strip_east``). The routed stage left the leads at 0.122,
0.120, 0.109 and 0.105 ns, and put delay cells on two of ``u_part0``'s
``scan_out`` ports under the budget floor, after which the worst budget is
0.119 ns. The layout reached the finish stage with no router violation, no
overflow and no limit violation, with the flow's setup +0.742 ns and hold
+0.102 ns (ff).

Route stage at 0.60
-------------------

0.60 was built the same way after 0.50. Six route-stage trims passed a tenth
(run 1016: four, up to 19.5%), the others at most 9.3%.

.. list-table:: Route-stage trims over a tenth at 0.60
   :header-rows: 1

   * - end
     - levels
     - before / after (ns)
     - share
   * - ``ecal0_port0``
     - 6-7
     - 3.733 / 3.378
     - 18.3%
   * - ``ecal3_port1``
     - 3-3
     - 2.774 / 3.134
     - 18.1%
   * - ``axi_branch``
     - 5-5
     - 3.562 / 3.172
     - 17.5%
   * - ``hcal1_port0``
     - 6-6
     - 3.661 / 3.392
     - 13.5%
   * - ``strip_west``
     - 3-3
     - 2.923 / 3.174
     - 13.3%
   * - ``strip_east``
     - 4-5
     - 3.376 / 3.132
     - 11.6%

Across the three densities the same cells give table 0's port-0 end 4-5, 6-6
and 6-7 levels, and table 3's port-1 end 4-4, 4-4 and 3-3. The routed stage
left the leads at 0.105, 0.115, 0.115 and 0.117 ns with no delay cell under
the budget floor (worst budget 0.112 ns), and the layout reached the finish
stage with no router violation, no overflow and no limit violation, with the
flow's setup +0.705 ns and hold +0.084 ns (ff).

Files
-----

The files in ``runs/1020/`` are written by the flow. The ``before_*.txt``
and ``after_*.txt`` tables are the tree stage's ``3_cts_branches.txt`` of
``make calo_core-cts THREADS=4``, with ``CLOCK_PLAN=`` naming the plan file
for the two changed cases, at commit acb797b (the report's levels column
alone) and at commit 69c71b8 (the mend). ``route_trim_table_kept.txt`` (at
69c71b8) and ``route_trim.txt`` (at 2b27afd, table 0's port-0 feed mended) are
the route stage's ``4_route_trim.txt``, and ``routed_trim.txt`` the routed
stage's ``4_repair_trim.txt``, of ``make calo_core-gds THREADS=4``. The files
with ``050`` and ``060`` in their names come from the same commands at
2b27afd with ``CORE_PLACE_DENSITY=0.50`` and ``0.60``, and ``plan_050_ecal1_port1_buf_12.csv`` is that
commit's stage table with table 1's port-1 end on ``buf_12``.

Not checked
-----------

Of sign-off, only the slack, electrical and clocks steps were run, on the
0.55 layout alone, and of the own checks only the skew and budget checks.
The 0.50 and 0.60 figures are the flow's own. The trial runs that built
each end's net in a call of its own were made outside the flow and are not
kept. The mend was shown with three stage tables at 0.55 and two at 0.50,
and 0.60 was built with the stage table alone. A leaf tree still changes with the placement of its
registers, which the mend does not hold. The levels column of the stage
table keeps run 1015's figures except at table 0's port-0 end. The README,
the integration notes and the release notes still give release 1.6's
figures.
