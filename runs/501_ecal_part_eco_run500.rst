Partition ECO on the partition of run 500
=========================================

The electron-rule ECO was taken again on the routed database of run 500. The
patch is now the source change alone (run 402) and the stage script is that
of run 401, so only the frozen database and its cell names changed. The
``[frozen]`` except list of ``signoff/ecal_part_eco.toml`` was written anew
from ``reports/6_eco_changes.txt`` of the stage::

    cells in the frozen layout: 12810
    cells added: 12
    cells removed: 17
    touched: 30 of 12810 cells, 0.23%, limit 3% (384 cells)
    left in place, read by no output since the change: 1964 cells, 15.3%

The 17 removed cells are the old label cone of ``u_eg.electron_q``
(``_11101_`` to ``_11104_`` and ``_18092_`` to ``_18102_``) and two of its
repair buffers. Each build of the partition renames them, so the except list
follows the partition's database and is refreshed whenever that changes.

.. list-table::
   :header-rows: 1

   * - figure
     - run 401
     - this run
   * - cells touched
     - 29 of 12,383 (0.23%)
     - 30 of 12,810 (0.23%)
   * - setup at ss (ns)
     - +0.462
     - +0.291
   * - hold at ff (ns)
     - +0.086
     - +0.091
   * - cells read by no output
     - 1,950
     - 1,964

The sign-off run in the main build folder failed only on the netlist
simulation, whose testbench had a reset pairing check that a random start
state broke at cycle 0 (fixed in the testbench, not the design). The figures
above were recorded from it. The clean run of ``make signoff`` (run 600)
judges this layout again.
