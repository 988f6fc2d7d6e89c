Core level's early sign-off on the placed layout
================================================

The requirements have CI run ``signoff run --early`` on every level, on the
database or DEF that it placed, or else on that level's synthesized netlist.
CI places the core level (``ci-calo_core-flow``), but its early check read
the synthesized netlist, in which the eight scan chains of the core level
are not stitched (``scan_out[7:0]`` tied to 0). ``ci-calo_core-early`` now
reads ``build/calo_core/2_place.def``, as the partition's does.

Both inputs were judged on the layout built from the mended RTL of run 1025
at 0.55, with the partition's views of the same build
(``1026/early_netlist.txt``, ``1026/early_placed.txt``, each group's items
with ``-v``; the SDC read items of each corner are left out of the
excerpts).

.. list-table::
   :header-rows: 1

   * - group
     - synthesized netlist
     - placed DEF
   * - lock
     - 3 of 3 passed
     - 3 of 3 passed
   * - constrained
     - 19 of 19 passed
     - 19 of 19 passed
   * - exceptions
     - 3 of 3 passed (9 exceptions, each matching a path)
     - 3 of 3 passed (9 exceptions, each matching a path)
   * - sdc
     - 21 of 21 passed
     - 21 of 21 passed
   * - placement
     - N/A: a netlist has no taps to judge
     - 2 of 2 passed: no row and none of 15,593 cells over 15 um from a tap
   * - timed endpoints
     - 10,730
     - 15,790

On the placed layout the stitched chains and their ports are timed, 5,060
endpoints more, and the taps are judged. Every group passed, so nothing
needed mending. Both runs note that ``axi_aresetn`` and ``rst_n`` are timed
by ``set_max_delay`` alone, with no port budget, as the constraints intend
for the asynchronous resets.
