Core level on the ECO partition, and flat timing of both passes
===============================================================

The core level's routed layout of run 202 was kept as it is, since the ECO
keeps the partition's outline and pins, and its GDS was merged again with the
ECO partition of run 401 (``make calo_core-eco``). The sign-off configuration
of this pass is made from ``signoff/calo_core.toml`` with the partition's
views and GDS taken from the ECO, the partition's own passing run named as
``build/signoff/ecal_part_eco``, and the design description of the patched
copy, so that the bench and the equivalence checks read the new electron rule.

The whole run gave::

    SIGNOFF PASS calo_core_eco: 30 passed; not applicable: frozen, rebuilt, faults, record

with setup +0.863 ns at ss, hold +0.094 ns at ff, 127.0 mW, the same figures
as run 202 within a picowatt of power. Two mutants survive in the core level's
lookup select, as in the frozen design (run 301): both only change reads in
cycles of crossings taken with run clear, which no port shows.

Flat timing of both levels with all four placements (``make own-checks`` and
``make own-checks-eco``), each partition's netlist and extracted SPEF read at
its instance, propagated clocks:

.. list-table::
   :header-rows: 1

   * - pass
     - setup WNS, func ss (ns)
     - hold WNS, func ff (ns)
     - boundary paths over 0.375 ns of skew
   * - frozen partition (runs 102 and 202)
     - +0.462
     - +0.094
     - 0 of 1,552
   * - ECO partition (runs 401 and 203)
     - +0.462
     - +0.094
     - 0 of 1,552

The partition's budget check fails on the frozen pass: the ``eg_sum`` and
``eg_position`` outputs use down to -0.137 ns of early share against the
minimum budget of 0 ns. No path fails, since hold into the SRAM address pins
keeps +0.766 ns at ss; the budget is listed in ``signoff/pending``.

Not run: a single ``make signoff`` from a clean checkout; the budget check on
the ECO pass.
