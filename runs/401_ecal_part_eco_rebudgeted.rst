Partition ECO on the rebudgeted layout
======================================

The electron-rule ECO of run 400 was taken again on the routed database of run
102, which has the new port budgets and output slew limit. The patch, the
cone and the stage are those of run 400. Only the frozen database and its
cell names changed, so the ``[frozen]`` except list of
``signoff/ecal_part_eco.toml`` was taken anew from
``reports/6_eco_changes.txt``: the 15 gates ``_09590_`` to ``_09593_`` and
``_18039_`` to ``_18049_``, and the repair buffers ``rebuffer654`` and
``rebuffer655``.

First pass
----------

The stage stopped on its own limit check after extraction::

    eco_cell12912/Y                         1.49    1.59   -0.10 (VIOLATED)
    eco_cell12917/A2                        1.50    1.59   -0.09 (VIOLATED)
    eco_cell12917/Y                         1.47    1.50   -0.03 (VIOLATED)
    Error: 6_eco.tcl, 275 6_eco: slew or capacitance over its limit

The registers that the new cone reads stand from x = 28 to 285 um, and its
cells start at the mean place of the cells they join, so the ``a311oi_1``
stood at x = 114 um with ``nor4_1`` cells about 70 um away. The stage repairs the new nets on
placement estimates, and that repair had added two buffers and seen every
other net within its limit. Extraction of the routed nets then gave 1.31 to
1.45 times the estimated load on every new net longer than a few microns:

.. list-table::
   :header-rows: 1

   * - net driver
     - estimate (fF)
     - extracted (fF)
   * - ``eco_cell12917/Y`` (``a311oi_1``)
     - 17.7
     - 24.7
   * - ``eco_cell12916/Y`` (``a21oi_1``)
     - 27.4
     - 35.8
   * - ``load_slew2813/X``
     - 29.6
     - 42.0

Fix: the stage's repair keeps 40% of each slew and capacitance limit in hand
(``REPAIR_SLEW_MARGIN`` and ``REPAIR_CAP_MARGIN`` in ``flow/eco.mk``). A
margin of 25% was tried first: the stage passed, but sign-off read
``eco_cell12917/Y`` at 24.66 fF against 24.73 and 1.433 ns against 1.467,
since 25% does not cover a ratio of 1.44. With 40% the repair added five
buffers and resized one cell, and the new nets now reach at most 0.80 ns of
slew (``load_slew2813/X``) against 1.5 ns.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ECO of run 400
     - this ECO
   * - frozen start
     - run 101
     - run 102
   * - cells added, removed, resized
     - 8, 17, 0
     - 12, 17, 0
   * - cells moved, nets rerouted
     - 0, 48
     - 0, 63
   * - changed cells, goal under 3%
     - 0.20%
     - 0.23%
   * - sign-off setup slack, func at ss (ns)
     - +0.409
     - +0.462
   * - sign-off hold slack, ff (ns)
     - +0.092
     - +0.086
   * - worst output slew at ss (ns)
     -
     - 0.156
   * - cell area (um2)
     - 111,283
     - 113,018
   * - wire length (um)
     - 483,643
     - 477,923
   * - router and deck DRC
     - 0, 0
     - 0, 0
   * - power (mW)
     - 13.08
     - 13.10
   * - mutants caught, all and control
     - 90%, 90%
     - 90%, 90%

The whole run gave ``SIGNOFF PASS ecal_part_eco: 29 passed; not applicable:
macros, rebuilt, levels, faults, record``, with pins, outline and the
placement of every frozen cell unchanged. The flow's own extracted timing is
that of the frozen stage: +0.101 ns setup at ss and +0.087 ns hold at ff.
The stage counts 30 touched cells of 12,383 (0.24%) and 1,950 cells (15.7%)
left in place that no output reads any more, as in run 400.

Unchecked
---------

The core level's pass on these views (``build/eco/ecal_part/views``), flat
timing with them in all four placements, and the project's own scan flush and
four-state runs on this netlist were not run here.
