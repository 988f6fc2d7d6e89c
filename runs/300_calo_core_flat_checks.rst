Flat timing, partition budgets, skew and floorplan targets across both levels
==============================================================================

The project's checks across the hierarchy (``make own-checks``) were run on the
databases that stood in ``build/`` at commit 28b6254. No whole sign-off run of
the core level existed, so two sets of sources were used:

* ``2_place``: the placed DEF of both levels, with wire estimates from the
  placement at both corners and ideal clocks.
* partition from its whole sign-off run (verdict PASS, extracted parasitics at
  ss and ff), core level from its clock tree stage (``3_cts``) with wire
  estimates. Clocks are propagated.

Each session links ``calo_core`` with the partition's netlist in ``u_part0`` to
``u_part3``, reads the core level's parasitics and the partition's four times
with ``-path``, and times the core level's constraints. One session took about
two seconds in the layout tool.

Flat timing
-----------

.. list-table:: Worst slack (ns)
   :header-rows: 1

   * - sources
     - mode
     - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - ``2_place``
     - func
     - ss
     - +0.219
     - 0
     - +0.306
     - 0
   * - ``2_place``
     - func
     - ff
     - +4.567
     - 0
     - +0.055
     - 0
   * - ``2_place``
     - shift
     - ss
     - +22.916
     - 0
     - +0.306
     - 0
   * - partition signed off, core ``3_cts``
     - func
     - ss
     - +0.208
     - 0
     - -0.075
     - -5.27
   * - partition signed off, core ``3_cts``
     - func
     - ff
     - +3.978
     - 0
     - -0.141
     - -75.56
   * - partition signed off, core ``3_cts``
     - shift
     - ff
     - +23.716
     - 0
     - -0.141
     - -75.49

The worst setup path in both runs leaves the partition on ``pi0_sum`` and ends
in the sorter (``u_part1/u_pair.pi0_sum[0]`` to ``u_sorter.pi0_pick[11]``,
+0.208 ns). The hold misses are card inputs of partitions 2 and 3::

    func   ff     hold    -0.141  card_data_p3[182] -> u_part3/u_input.cells[182]$_SDFF_PP0_/D
    func   ff     hold    -0.139  card_data_p3[2] -> u_part3/u_input.cells[2]$_SDFF_PP0_/D

The card ports' minimum delay counts from the mean clock arrival over all
registers of the flat design, and the partitions' registers are clocked later
than that mean (see below). The card wires of partitions 2 and 3 are the
shortest on the die, so their data arrives before the partition's own clock.

Partition budgets
-----------------

The outside share of each port was measured from the mean clock arrival at
that placement's registers and held against the partition's constraints.

.. list-table:: Budgets broken, partition signed off, core level at ``3_cts`` (ns)
   :header-rows: 1

   * - port
     - share
     - budget
     - used
     - placements
   * - ``pi0_sum``
     - late, func at ss
     - 8.0
     - 9.44 to 10.36
     - all four
   * - ``top_row_out``, ``right_col_out``
     - late, func at ss
     - 8.0
     - 8.48, 8.42
     - 3
   * - ``scan_out``
     - late, func at ss
     - 8.0
     - 8.00, 8.06
     - 2, 3
   * - ``card_data``
     - early, func at ss and ff
     - 0.0
     - -0.12 to -0.37
     - 1, 2, 3
   * - ``row_below_in``, ``corner_in``
     - early, func at ss and ff
     - 0.0
     - -0.15
     - 0
   * - ``scan_in``, ``scan_out``
     - late, shift at ss
     - 20.0
     - 21.46 to 22.46
     - all four

On the placed databases with ideal clocks, only ``pi0_sum`` (9.26 to 10.37)
and the shift budgets of the scan ports (20.55 to 22.05) break. The pi0 path in
the sorter needs about 10 ns of the period outside the partition, while the
partition's own path from its output register is short. The scan ports carry
20 ns at both levels, so the core level's wire to a partition's chain has no
share at all. Partition 3's neighbor outputs drive the board pins, whose
budget of 6.8 ns and the wire to the north edge come to more than 8.0 ns.

Clock latency and skew
----------------------

.. list-table:: Mean latency of ``clk`` (ns), partition signed off, core level at ``3_cts``
   :header-rows: 1

   * - corner
     - core level
     - ``u_part0``
     - ``u_part1``
     - ``u_part2``
     - ``u_part3``
     - skew over all registers
   * - ss
     - 5.585
     - 6.172
     - 6.165
     - 6.368
     - 6.387
     - 0.989
   * - ff
     - 2.221
     - 2.404
     - 2.404
     - 2.497
     - 2.508
     - 0.396

Inside each partition the skew is 39 ps at ss, but the partitions' registers
come 0.6 to 0.8 ns after the core level's, which the core level's tree does
not balance. Of the 1,552 register-to-register paths across a partition's edge, 216
exceed the limit of 0.375 ns at ss, the worst -0.796 ns from
``u_part3/u_eg.eg_sum[7]`` to ``u_ecal_lookup3.label_delay1[7]``. At ff none
does (worst -0.299 ns). On the placed databases the clocks are ideal and the
check fails as it must, with no figure.

Floorplan targets
-----------------

Synthesis and taps fill 51.92% of the partition's core (target 52%, within
0.5). The channels between the partitions are 38.08 um three times (at most
40 um).

Bad inputs
----------

``make own-checks-cases`` ran each check on an input that must fail, and each
failed with the message expected:

.. list-table::
   :header-rows: 1

   * - check
     - input
     - message
   * - flat timing
     - ``tests/cases/own_flat_uncertainty.*.sdc`` (2 ns setup uncertainty)
     - ``FAIL setup slack -1.406 ns in func at ss``
   * - flat timing
     - ``make own-flat-timing`` with no whole run of the core level
     - ``flat timing: missing input build/signoff/calo_core/layout/final.v``
   * - budgets
     - ``tests/cases/own_budgets_tight.*.sdc`` (4 ns on the card inputs)
     - ``u_part0/card_data uses 8.086 ns against its late budget of 4.000``
   * - skew
     - ``tests/cases/own_skew_late_partition`` (partition 1 late by 0.55 ns)
     - ``3 boundary paths over 0.375 ns``
   * - outline
     - partition DEF with 40 more sites a row
     - ``synthesis and taps fill 49.31% of the core, not 52.0% within 0.5``
   * - channels
     - core level DEF with partition 3 moved 12 um north
     - ``channel of 50.08 um between u_part2 and u_part3, over 40.0``

Not checked
-----------

The core level had no whole sign-off run, so its parasitics are estimates from
the placement, the same at ss and ff, and its tree is that of the clock tree
stage before routing. The databases were being rebuilt while the checks ran,
and the figures above are of the last run. The same flat design (both levels
at ``3_cts``) was also timed in sta: setup agreed to 1 ps. Hold at output ports differs,
since the layout tool takes the reference pin's late arrival less the common
path for the hold check at a port, where sta takes its early arrival
(``res_data[69]`` +0.049 ns against +0.453 ns in one run), so the flat check is
the stricter of the two there.
