Clean make signoff of release 1.2
=================================

``make signoff`` was run once from a clean clone of commit 5e5dba4, with
``build`` linked to an empty folder and ``THREADS=4``. It rebuilt the
partition, the core level and the ECO from the RTL to GDS, ran the sign-off
command on all four configurations and then every own check. It took
40 min 22 s of wall time and ended::

    SIGNOFF PASS ecal_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS calo_core: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS ecal_part_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS calo_core_eco: 31 passed; not applicable: frozen, rebuilt, faults
    every sign-off step passed

Every figure of the four sign-off runs equals the one recorded in
``runs/signoff.csv`` from the main build folder, and the reports of flat
timing, budgets, clock skew, clock slew, partition loads and decap placed
equal those of the main build line for line.

.. list-table:: Sign-off figures, release 1.2 (run 803) against release 1.1 (run 701)
   :header-rows: 1

   * - figure
     - ``ecal_part``
     - ``ecal_part`` ECO
     - ``calo_core``
     - ``calo_core`` on the ECO
   * - setup at ss (ns)
     - +0.180 (+0.290)
     - +0.181 (+0.290)
     - +0.626 (+0.628)
     - +0.626 (+0.628)
   * - hold at ff (ns)
     - +0.058 (+0.067)
     - +0.058 (+0.067)
     - +0.063 (+0.085)
     - +0.063 (+0.085)
   * - placed cells
     - 13,037 (15,047)
     - 13,030 (15,038)
     - 18,711 (20,131)
     - 18,711 (20,131)
   * - power (mW, estimate)
     - 13.54 (13.84)
     - 13.54 (13.83)
     - 130.2 (131.2)
     - 130.1 (131.1)
   * - IR drop
     - 0.009% (0.021%)
     - 0.009% (0.021%)
     - 0.26% (0.28%)
     - 0.26% (0.28%)

.. list-table:: Worst paths at sign-off, release 1.2 against release 1.1
   :header-rows: 1

   * - check
     - release 1.2 (run 803)
     - release 1.1 (run 701)
   * - partition setup, ss
     - +0.180 ns, ``u_neighbor.cells[94]`` to ``right_col_out[10]``
     - +0.290 ns, ``u_neighbor.cells[88]`` to ``right_col_out[4]``
   * - partition hold, ff
     - +0.058 ns, ``card_data[304]`` to ``u_input.cells[304]``
     - +0.067 ns, ``row_below_in[61]`` to ``u_neighbor.row_below[61]``
   * - core level setup, ss
     - +0.626 ns, ``u_hcal_cluster.energy[10][0]`` to
       ``u_hcal_cluster.pair_sum[5][9]``
     - +0.628 ns, ``u_hcal_cluster.energy[5][0]`` to
       ``u_hcal_cluster.pair_sum[3][8]``
   * - core level hold, ff
     - +0.063 ns, ``hcal_data[318]`` to ``u_hcal_cluster.energy[31][8]``
     - +0.085 ns, ``u_ecal_table1.port_data[5]`` to
       ``u_ecal_lookup1.label_delay2[2]``
   * - flat setup, ss
     - +0.311 ns; across a partition's edge +0.636 ns,
       ``u_part3/u_input.cells[288]`` to ``nbr_north_data[0]``
     - +0.385 ns
   * - flat hold, ff
     - +0.049 ns; across a partition's edge +0.186 ns, ``card_data_p2[304]``
       to ``u_part2/u_input.cells[304]``
     - +0.085 ns

The flat check reports the worst slack of the whole design and the worst
paths across the partitions' edges, not the worst path's endpoints, so the
flat rows name only the second.

Own checks
----------

Every own check passed: flat timing with and without the ECO, every
partition budget in every placement (each by 0.099 ns or more, against
0.021 ns in release 1.1), clock skew across the partitions' edges (at most
+0.316 ns against 0.375 ns, +0.219 ns in release 1.1), the clock slew at
every clock pin (worst 0.388 ns at ss), partition output loads, outline and
channels, the scan flush of both levels at ss and ff with and without the
ECO, the four-state run, the workload figures, the check for asynchronous
resets, and the decoupling placed against the need of the same layouts::

    decap placed: every need is met, report in build/decap/placed.txt

.. list-table:: Decoupling at ss, release 1.2 (need and decap of run 803) against release 1.1 (need of run 800, decap of run 701), pF
   :header-rows: 1

   * - partition or table
     - need at 150 um
     - own
     - core decap within reach
     - margin
     - release 1.1 margin
   * - ``u_part0``
     - 277.7
     - 121.1
     - 477.6
     - +321.0
     - +170.6
   * - ``u_part1``
     - 277.6
     - 121.1
     - 425.3
     - +268.8
     - +125.9
   * - ``u_part2``
     - 277.6
     - 121.1
     - 219.3
     - +62.8
     - -76.6
   * - ``u_part3``
     - 277.7
     - 121.1
     - 264.8
     - +108.3
     - -45.7
   * - ``u_ecal_table0``
     - 306.6
     - 0
     - 361.5
     - +54.9
     - short (within 50 um)
   * - ``u_ecal_table1``
     - 300.0
     - 0
     - 418.5
     - +118.6
     - short (within 50 um)
   * - ``u_ecal_table2``
     - 308.8
     - 0
     - 404.2
     - +95.3
     - short (within 50 um)
   * - ``u_ecal_table3``
     - 305.6
     - 0
     - 380.2
     - +74.6
     - short (within 50 um)
   * - ``u_hcal_table0``
     - 304.8
     - 0
     - 508.9
     - +204.0
     - short (within 50 um)
   * - ``u_hcal_table1``
     - 305.7
     - 0
     - 616.4
     - +310.7
     - short (within 50 um)

The plain and ECO layouts agree within 0.2 pF. The whole core level with
its partitions holds 5,407 pF against 2,619 pF, and the core level keeps
4,297 pF after the partitions' share against its own 1,583 pF. In release 1.1
the tables were counted within 50 um only, where each was short by 44 to
91 pF (run 800).

Not checked: no dynamic IR analysis was run, and the SRAMs' figures rest on
their typical-only views.
