Partition ECO: the electron rule
================================

The specification's late change makes a cluster an electron when at least one
of its four cells has its SPD bit set and at least two have their PS bit set,
where the signed-off partition looked at the highest cell alone. The change was
taken as an ECO on the signed-off routed database ``build/ecal_part/5_finish.odb``
(run 101), whose RTL, scripts and constraints stay as they are.

Change
------

``eco/electron_rule.patch`` holds the RTL change, in the labeller alone, and the
test change: the reference model's label, its unit test, the directed label
cases of the generator, the expected results that the patched model gives, and
the case folder of the copy's testbench. ``make eco`` applies it to a copy of
the committed project under ``build/eco/src``, checks there that the generator
gives exactly the patch's expected results and that the model's unit test
passes, synthesizes the patched RTL, and runs ``flow/eco/6_eco.tcl`` on the
frozen database.

The stage takes the fan-in cone of ``u_eg.electron_q`` from the new netlist and
from the routed database, back to registers, and replaces the part of the old
cone that feeds nothing else::

    6_eco: 17 cells in the frozen cone of u_eg.electron_q$_DFF_P_, 17 of them feed nothing else
    extract: 7 cells in the cone of u_eg.electron_q$_DFF_P_, fed by 20 nets

The old cone was 15 gates and two repair buffers (``rebuffer345`` and
``rebuffer346``). The new one is four ``nor4_1`` (the SPD bits and the zero test
of the sum), a full adder and an ``a21oi_1`` that count the PS bits, and the
``a311oi_1`` that joins them, all fed by the same registers of the highest
search. The new cells were placed at the mean place of the cells they join and
legalized with every other cell locked, which moved them by 4.6 um at most.
Only the touched nets were routed again, on an incremental global route. The
detailed router found no violation in its first pass, and no antenna fault was
left, so no diode was added.

The first whole sign-off run failed on one net. The ``a311oi_1`` stands about
80 um from ``u_eg.electron_q``, where the frozen layout had spent its two
repair buffers::

    FAIL  electrical   9 of 13 items passed, 61 s
            fail slew/func/ss_100C_1v60: 2 pins over; worst eco_cell12878/Y 1.534 ns (at most 1.467),
            u_eg.electron_q$_DFF_P_/D 1.534 ns (at most 1.5)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst eco_cell12878/Y 26.6 fF (at most 24.73)

The stage now runs the design repair with every frozen cell and every untouched
net held as they are, so that only the new cells and touched nets can change.
It added one buffer (``load_slew3027``), and the stage stops on any slew or
capacitance over its limit and on any negative slack in its own timing. The
worst slew at ss is then 1.125 ns on ``eco_cell12874/Y`` against 1.492 ns.

Counts
------

.. list-table::
   :header-rows: 1

   * - cells
     - count
   * - in the frozen layout, taps and fill aside
     - 12,356
   * - added (7 of the new cone, 1 buffer)
     - 8
   * - removed
     - 17
   * - resized
     - 0
   * - joined anew (``u_eg.electron_q``)
     - 1
   * - touched, against 371 (3%)
     - 26 (0.21%)

Sign-off counts the same change as 8 cells added, 17 removed, none resized or
moved, and 48 nets rerouted, since the router also shifted wires of some
neighbors. The goal on added, removed and resized cells reads 0.20% of the
placed cells, against 3%.

The old highest-cell index logic stays in place. Nothing reads it any more,
but removing it would touch 1,982 cells, 16.0% of the partition: the row
comparisons and larger-cell multiplexers of the cluster sums, the index through
the five levels of the highest search, and its 18 registers, which also sit in
the scan chains. The new netlist from synthesis leaves all of this out (8,044
cells against 10,544), and the equivalence checks pair the layout with it
register by register, so the logic left in place costs area and power only.

Figures
-------

Sign-off figures of run 101 and of the ECO, from the whole runs of
``signoff/ecal_part.toml`` and ``signoff/ecal_part_eco.toml``:

.. list-table::
   :header-rows: 1

   * - figure
     - run 101
     - ECO
   * - setup slack, func at ss (ns)
     - +0.409
     - +0.409
   * - hold slack, ff (ns)
     - +0.092
     - +0.092
   * - cells placed, taps and fill aside
     - 12,356
     - 12,347
   * - cell area (um2)
     - 111,312
     - 111,283
   * - utilization (cells, taps)
     - 64.8%
     - 64.8%
   * - wire length (um)
     - 483,529
     - 483,643
   * - router and deck DRC
     - 0, 0
     - 0, 0
   * - power (mW)
     - 13.08
     - 13.08
   * - mutants caught, all and control
     - 87%, 90%
     - 90%, 90%

The ECO's whole run gave ``SIGNOFF PASS ecal_part_eco: 29 passed; not
applicable: macros, rebuilt, levels, faults, record``, with pins, outline and
the placement of every frozen cell unchanged by the frozen check. The flow's own
extracted timing is the same as the frozen stage's: +0.133 ns setup at ss and
+0.097 ns hold at ff.

Two control mutants survive: ``sum != '0`` held at 1 in the register of
``eg_electron``. A cluster with hit bits and no E_T then gives an electron flag
beside a sum of 0, which the core level never shows, since a card without a
sum has no candidate. The bench drives that case and sees nothing, as the
specification requires.

Checks that must fail
---------------------

Each of the stage's own checks was made to fail once:

* With the 96 registers of ``u_pair.sum_2q`` in place of the label register,
  ``make build/eco/ecal_part/6_eco.odb ECO_REGISTERS="$(printf 'u_pair.sum_2q[%d] ' $(seq 0 95))"``
  stops with ``touched: 3191 of 12356 cells, 25.83%, limit 3% (371 cells)``.
* The patch without its expected results
  (``sed '/^--- a\/tests\/cases\//,$d' eco/electron_rule.patch > /tmp/written.patch``, then
  ``make build/eco/src/.patched eco_patch=/tmp/written.patch``) stops with 19
  case files that differ from what the patched model gives.
* The frozen final netlist against the patched RTL is not equivalent (the
  equivalence check exits 1), while the ECO's netlist is (``make eco-equiv``).
* The first whole run above failed on the new net's slew.

Unchecked
---------

The core level's second pass on the ECO's views (``build/eco/ecal_part/views``),
flat timing with them in all four placements, and the project's own scan flush
and four-state runs on the ECO's netlist were not run here. The views' Liberty
is not checked against the layout by sign-off. The ``highest`` case of the
bench was built to catch faults in the highest-cell logic, which no output reads
after the change. Its stream and expected results are generated anew from the
patched model and still pass, but they no longer test that logic. The frozen
check names the removed cells by their names in the frozen layout, so a new
frozen database needs that list again from ``reports/6_eco_changes.txt``. A
change of the committed cases needs ``make eco-patch``, which rebuilds the
patch's expected results.
