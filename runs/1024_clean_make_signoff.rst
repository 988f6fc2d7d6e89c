Release 1.7: clean make signoff and hand-off
============================================

``make signoff THREADS=4`` was run in a clean clone of commit 71b5a8f with an
empty build folder. It took 65 min 3 s of wall time and ended with "every
sign-off step passed"::

    SIGNOFF PASS ecal_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS calo_core: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS ecal_part_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS calo_core_eco: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS calo_core_flag_eco: 32 passed; not applicable: rebuilt, faults
    decap placed: every need is met, report in build/decap/placed.txt
    decap placed: every need is met, report in build/decap_flag_eco/placed.txt
    electromigration of grid and nets passed on: ecal_part ecal_part_eco calo_core calo_core_eco calo_core_flag_eco

The electromigration checks ran at 100 C with the limits derated by 0.680,
and all ten of their planted faults failed as they must, the single-cut
table via among them. The own checks passed in all three passes, without the
ECOs, with the electron rule and with both late changes. After the run,
``make own-checks-cases`` (the time of no clock and the time of another
clock among its cases), ``make flag-eco-budget-cases`` and ``make
clock-plan-cases`` failed every case as they must. The core level's DEF and
GDS are the same files, byte for byte, as those of the development build of
run 1022, from which the sign-off record was taken.

.. list-table:: Core level, release 1.6 (run 1017) and 1.7 (run 1024)
   :header-rows: 1

   * - figure
     - 1.6
     - 1.7
   * - setup slack at ss (sign-off), flat
     - +0.601, +0.311
     - +1.544, +0.311
   * - hold slack at ff (sign-off), flat
     - +0.111, +0.105
     - +0.100, +0.099 (both changes)
   * - mean ``clk`` arrival at ss / tt / ff (ns)
     - 3.131 / 1.739 / 1.157
     - 3.172 / 1.764 / 1.172
   * - partition leads, flow's extraction (ns)
     - 0.112 / 0.119 / 0.109 / 0.118
     - 0.098 / 0.092 / 0.111 / 0.112
   * - skew across the partitions' edges at ss / ff
     - +0.092 / +0.028
     - +0.118 / +0.046
   * - route-stage trims over a tenth of their branch
     - none, at most 8.1%
     - none, at most 6.3%
   * - least share kept of any partition budget (flat, three passes)
     - 0.127
     - 0.128 (``u_part1`` ``scan_out`` early, ff, both changes)
   * - worst partition budget on the routed stage's measure
     - 0.112
     - 0.113
   * - worst clock pin slew, core level (ss)
     - 0.384
     - 0.412 (``clk_branch_hcal0_port0/A``)
   * - worst supply via, busiest table via, worst routed wire (of the
       limit at 100 C)
     - 1.255, 1.255, 0.900 (run 1017's layouts at 0.680)
     - 0.694, 0.631, 0.938
   * - placed cells, cell area
     - 18,309, 206,049 um2
     - 19,369, 207,668 um2
   * - power, IR drop
     - 132.0 mW, 0.26%
     - 132.1 mW, 0.23%

The core level holds 1,060 cells more than in release 1.6 (``make
cell-kinds``): the tree stage's setup repair rebuilt 1,640 cells of logic
(the adder cones, design review M6) and removed 523 synthesized cells, the
slew repair of the routed rounds added 64 buffers and the long nets' repeaters
fell by 61.

With both late changes the core level closes at +1.546 ns setup and
+0.099 ns hold at 132.1 mW. Its ECO stage added 105 cells, removed 18 and
resized none of the base's 19,369 (0.64%). Sign-off counts 99 added and 18
removed, 0.60%, against the 3% goal, and its frozen check kept the outline,
the pins and the placement of every base cell. Sign-off's frozen count finds
1,118 nets rerouted. The stage ended with every partition budget at 0.116 ns
or more, above the 0.10 ns floor.

``make handoff`` took 60 s and wrote 59 files and the MANIFEST, the six
electromigration tables at 100 C among them. Both flat netlists were proved
equal to the RTL of their changes. The bad-case targets of the hand-off, its
credit and the chip spread failed all their cases. The largest credit of the
stand-alone constraints is 0.318 ns (``scan_out[6]`` with both changes), and
the chips' insertion difference at -40 C and 1.76 V is 1.387 ns for
``clk``.

Not part of this run: dynamic IR, and whole sign-off runs of the 0.50 and
0.60 layouts (run 1023 ran their slack, electrical and drop steps and both
electromigration checks).
