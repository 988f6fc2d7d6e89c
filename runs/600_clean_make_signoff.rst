Clean make signoff
==================

``make signoff`` was run once from a clean clone of commit dc7b164, with
``build`` linked to an empty folder and ``THREADS=4``. It rebuilt the
partition, the core level and the ECO from the RTL to GDS, ran the sign-off
command on all four configurations and then every own check. It took 44 min
56 s of wall time (154 min of CPU) and ended::

    SIGNOFF PASS ecal_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS calo_core: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS ecal_part_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS calo_core_eco: 31 passed; not applicable: frozen, rebuilt, faults
    every sign-off step passed

Every figure of the four sign-off runs equals the one recorded in
``runs/signoff.csv`` from the main build folder (runs 500 to 502), so the
build repeats exactly at this thread count.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ecal_part``
     - ``ecal_part`` ECO
     - ``calo_core``
     - ``calo_core`` on the ECO
   * - setup at ss (ns)
     - +0.290
     - +0.291
     - +1.550
     - +1.550
   * - hold at ff (ns)
     - +0.091
     - +0.091
     - +0.099
     - +0.099
   * - placed cells
     - 12,810
     - 12,805
     - 20,339
     - 20,339
   * - cell area (um2)
     - 120,023
     - 119,999
     - 187,323
     - 187,323
   * - power (mW, estimate)
     - 13.78
     - 13.77
     - 130.2
     - 130.1
   * - IR drop
     - 0.009%
     - 0.008%
     - 0.28%
     - 0.28%
   * - port skew (ns)
     - 0.031
     - 0.031
     - 0.237
     - 0.237

The ECO touched 0.23% of the partition (12 added, 17 removed, 0 resized), and
the frozen check passed on the outline, the pins and every other cell. DRC,
LVS and antennas passed at both levels.

Own checks
----------

Flat timing of both levels and all four placements, with the extracted
parasitics of the sign-off runs (``build/own_checks/flat_timing.txt``, the
ECO pass within 1 ps of it)::

    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS   (ns)
    func   ss         +0.385      0.000     +0.420      0.000
    func   ff         +3.926      0.000     +0.099      0.000
    shift  ss        +21.977      0.000     +0.420      0.000
    shift  ff        +23.788      0.000     +0.099      0.000

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - partition budgets, ss and ff, every placement, both passes
     - PASS; the smallest early margin 0.087 ns (card inputs), the smallest
       late margin 0.633 ns (``top_row_out``)
   * - clock skew across the partitions' edges, both passes
     - PASS
   * - partition output loads, both passes
     - PASS; worst 57.2 fF (``u_part1`` ``scan_out``) against 135 fF, every
       port under 65% of its load
   * - outline and channels
     - PASS; 52.11% utilization of synthesis and taps, channels 38.08 um
   * - scan flush with the routed delays, ss and ff, both passes
     - PASS; 8 chains of the partition and 40 of the core level, each at its
       traced length
   * - four-state run, RTL and netlist
     - PASS; 278 falling edges judged, no unknown control output
   * - workload figures
     - 8.000 cards a crossing, 12 cycles of latency
   * - asynchronous resets in the netlists
     - none

Not run here: the property checks (``make proof``, ``make
proof-lookup-mutants``), which stand outside ``make signoff``, and CI, which
ran separately on a clean clone.
