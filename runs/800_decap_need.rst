Decoupling need of the layouts that are signed off
==================================================

Run 800 derived the decoupling need again on the release 1.1 layout (run 701
commit 18363cb) in a development build, from copies of run 701's four sign-off
runs, the partition views and the final DEFs. No layout was built. Until this
run ``make decap-placed`` compared the decap of the final layouts with the
need of run 600, whose partition held 12,810 cells and no decap, and it
failed on all four placements (run 701).

Three corrections were made, each in its own commit, and ``make decap-need``
and ``make decap-placed`` were run after each of them (``THREADS=4``).

* Same build. ``make decap-placed`` derives the need from the sign-off runs
  of the layouts that it counts, plain and with the ECO partition, and fails
  on the need of another layout. Decap, fill and tap cells are not in the
  netlist, so they keep their leakage alone, and they add nothing to the
  intrinsic share. The timer now computes each instance's power with the
  run's activity, and at tt it gives the partition the run's 13.836 mW.
* Falling edge. A register's clock pin takes its energy per falling
  transition from the kit's Liberty view (``fall_power`` at the pin's slew)
  at the falling clock on that pin. The partition's 1,715 registers put
  21.1 pC of the 95.9 pC of a cycle there at tt, about half of their energy,
  so the partition's edge charge fell from 60.4 to 45.5 pC.
* Voltage. Power and windows come from ss, 1.60 V, 100 C and the slow
  extraction, with the charge taken at 1.60 V. The partition draws 11.10 mW
  there against 13.84 mW at tt, and its edge charge fell to 38.3 pC. The
  tables keep their current at 1.80 V, since the kit has a typical view of
  the macro alone.

The droop allowance follows the static drops of the build's own sign-off
runs, 9.89 mV at the core level and 0.54 mV in the partition, and is 99.6 mV
(run 600: 99.9 mV). The reach of 150 um and the way decap is counted did not
change.

Need per partition
------------------

The need at 150 um is the edge charge over the allowance less the extra drop
across the reach, less the intrinsic share. Each partition holds its own
98.4 pF (98.5 pF after the ECO) and the core decap within 150 um of it.

.. list-table:: Need at 150 um and margin (pF), plain and ECO layout
   :header-rows: 1

   * - partition
     - run 600 tables
     - same build
     - falling edge
     - voltage
     - held
     - margin
   * - ``u_part0``
     - 546.0
     - 553.4, 553.0
     - 352.5, 352.2
     - 275.5, 275.3
     - 446.1, 446.2
     - +170.6, +171.0
   * - ``u_part1``
     - 541.5
     - 552.7, 552.3
     - 352.5, 352.2
     - 275.1, 274.9
     - 401.0, 401.2
     - +125.9, +126.3
   * - ``u_part2``
     - 541.8
     - 552.9, 552.4
     - 352.5, 352.2
     - 275.2, 274.9
     - 198.7, 198.8
     - -76.6, -76.1
   * - ``u_part3``
     - 538.1
     - 551.6, 551.2
     - 352.5, 352.2
     - 275.6, 275.3
     - 229.9, 230.1
     - -45.7, -45.2

The part of the change that each correction makes, on ``u_part0`` of the
plain layout: the same build adds 7.4 pF, the falling edge takes away
200.9 pF and the voltage 77.0 pF. The same build's partition of 15,047 cells
draws 60.4 pC within an edge against 59.8 pC with 12,810 cells, and its
allowance is 0.36 mV smaller. The extra drop across 150 um fell from 8.5 to
2.0 and 1.7 mV, since the burst now reaches past the falling edge (1.60 to
7.83 ns in the partition) and its mean current in ``u_part0`` fell from 30.2
to 7.2 and 6.1 mA.

Need per table and level
------------------------

.. list-table:: Need (pF), plain layout
   :header-rows: 1

   * - group
     - run 600 tables
     - same build
     - falling edge
     - voltage
     - placed
   * - ``u_ecal_table0`` to ``3``, within 50 um
     - 292.7 to 297.4
     - 292.2 to 296.1
     - 292.2 to 296.1
     - 292.6 to 298.7
     - 205.1 to 237.3
   * - ``u_hcal_table0`` and ``1``, within 50 um
     - 297.4, 300.3
     - 296.1, 296.7
     - 296.1, 296.7
     - 300.0, 298.5
     - 256.5, 219.9
   * - partition, own rows
     - 492.3
     - 496.9
     - 346.9
     - 271.7
     - 98.4
   * - core level's own cells and tables
     - 1,718.0
     - 1,710.1
     - 1,709.2
     - 1,598.3
     - 4,766.2
   * - core level with the partitions
     - 3,036.5
     - 3,021.9
     - 3,021.7
     - 2,628.6
     - 5,159.7

The tables' need barely moves, since their charge stays at 1.80 V and only
their windows shift with the corner. The ECO layout's needs lie within 3.1 pF
of these.

Result
------

``make decap-placed`` still fails, on partitions 2 and 3 in both layouts::

    decap placed: u_part2 (partition) holds 98.4 pF in its own rows and 100.3 pF in the core rows within 150 um, against 275.2 pF
    decap placed: u_part2 (ECO partition) holds 98.5 pF in its own rows and 100.3 pF in the core rows within 150 um, against 274.9 pF
    decap placed: u_part3 (partition) holds 98.4 pF in its own rows and 131.6 pF in the core rows within 150 um, against 275.6 pF
    decap placed: u_part3 (ECO partition) holds 98.5 pF in its own rows and 131.6 pF in the core rows within 150 um, against 275.3 pF

Partitions 0 and 1 now meet their need, at 70 and 80 um. Partitions 2 and 3
would need a reach of 580 and 290 um. The core level keeps 4,180 pF after the
586 pF that it gives the partitions, against its own 1,598 pF. ``make
decap-cases`` failed on each of its ten bad inputs as it must, among them a
missing need, the ECO partition's need given for the plain partition, run
600's tables, which name no layout, and a Liberty view without the clock
pins' falling energy. ``make check-docs`` passed.

Not checked
-----------

The figures rest on copies of run 701's sign-off runs, not on a new ``make
signoff``. The tables' current keeps the shape that the plan gives it, and
their Liberty view gives ``clk0`` the same energy at both clock edges with no
duration. The burst's mean current across the reach now lies below the rising
edge's own, 25.1 pC in 2.2 ns (11.2 mA), which would give 3.2 mV at 150 um
and about 4 pF more need. No dynamic IR analysis has been run. The need was
not derived on the layout of the partition with fewer repair cells or of the
core floorplan with more rows beside partitions 2 and 3.
