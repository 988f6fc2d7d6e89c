Clean make signoff of release 1.1
=================================

``make signoff`` was run once from a clean clone of commit 18363cb, with
``build`` linked to an empty folder and ``THREADS=4``. It rebuilt the
partition, the core level and the ECO from the RTL to GDS, ran the sign-off
command on all four configurations and then every own check. It took 43 min
0 s of wall time and ended::

    SIGNOFF PASS ecal_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS calo_core: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS ecal_part_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS calo_core_eco: 31 passed; not applicable: frozen, rebuilt, faults
    sign-off steps that failed: decap-placed

Every figure of the four sign-off runs equals the one recorded in
``runs/signoff.csv`` from the main build folder (run 700), and the reports of
flat timing, budgets, clock skew, clock slew, partition loads and decap
placed equal those of the main build line for line, so the build repeats
exactly at this thread count.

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

Own checks
----------

Every own check passed but the decoupling placed against the need:
flat timing (+0.385 ns setup at ss, +0.085 ns hold at ff, with and without
the ECO), every partition budget in every placement, clock skew across the
partitions' edges (at most +0.219 ns against 0.375 ns), the clock slew at
every clock pin (worst 0.427 ns at ss), partition output loads, outline and
channels, the scan flush of both levels at ss and ff with and without the
ECO, the four-state run, the workload figures and the check for asynchronous
resets. ``make decap-placed`` failed, as ``signoff/pending`` lists::

    decap placed: u_part0 (partition) holds 98.4 pF in its own rows and 347.8 pF in the core rows within 150 um, against 546.0 pF
    decap placed: u_part1 (partition) holds 98.4 pF in its own rows and 302.7 pF in the core rows within 150 um, against 541.5 pF
    decap placed: u_part2 (partition) holds 98.4 pF in its own rows and 100.3 pF in the core rows within 150 um, against 541.8 pF
    decap placed: u_part3 (partition) holds 98.4 pF in its own rows and 131.6 pF in the core rows within 150 um, against 538.1 pF

The whole core level with its partitions holds 5,160 pF against its need of
3,037 pF, and the core level's own cells and tables 4,766 pF against
1,718 pF.
