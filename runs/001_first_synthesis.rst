First synthesis at full size
============================

Both levels were synthesized at the slow corner (ss, 1.60 V, 100 C) with
``POSITIONS = 32``, registers kept by name and polarity, at the RTL of
commits c0cb9ae (partition) and f66b1af (core level). The partition is a
black box at the core level. No smaller variant was built.

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - cells
     - registers
     - cell area (um2)
   * - ``ecal_part``
     - 16,000
     - 10,549
     - 1,715
     - 88,708
   * - ``calo_core``
     - 14,000
     - 9,757
     - 2,521
     - 1,671,588 (with six SRAMs of 190,713 each)

Both levels come out about a third below the planned size. Nothing was added
or cut to move toward the plan; the plan's figures are corrected in the
documents instead. A chip of four partitions and the core level holds about
52,000 cells at synthesis, against the planned 78,000 placed cells.

``POSITIONS = 16`` was not built. At 16 a partition needs two cycles for each
card and the chip serves four cards a crossing, half of the throughput that the
specification's Function section asks for.

The partition's outline was set from this run at 52% utilization: 88,708 um2
of cells and 2,362 taps of 1.25 um2 need 176,275 um2 of core, which at 187
rows (508.64 um) is 346.84 um wide, for a die of 352.36 x 514.08 um. The
architecture's first estimate of 600 x 513 um no longer holds, and the core
level's column and table positions follow the smaller outline.

The synthesis report gives worst slacks of -1.17 ns (partition) and -1.55 ns
(core level) with ideal clocks and wires by fan-out before any buffering;
placement with repair met the period at both levels (run 002).
