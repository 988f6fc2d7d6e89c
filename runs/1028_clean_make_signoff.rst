Release 1.8: clean make signoff and hand-off
============================================

``make signoff THREADS=4`` was run in a clean clone of commit c6ac77f with an
empty build folder. It took 54 min 4 s of wall time and ended with "every
sign-off step passed"::

    SIGNOFF PASS ecal_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS calo_core: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS ecal_part_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS calo_core_eco: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS calo_core_flag_eco: 32 passed; not applicable: rebuilt, faults
    decap placed: every need is met, report in build/decap/placed.txt
    decap placed: every need is met, report in build/decap_flag_eco/placed.txt
    electromigration of grid and nets passed on: ecal_part ecal_part_eco calo_core calo_core_eco calo_core_flag_eco

The record check of every configuration passed against the figures that run
1027 recorded. The DEF and GDS of the core level, of the core level with the
saturation flag's ECO, of the partition and of the ECO partition are the
same files, byte for byte, as those of the development build of run 1027.

.. list-table:: Core level, release 1.7 (run 1024) and 1.8 (run 1028)
   :header-rows: 1

   * - figure
     - 1.7
     - 1.8
   * - setup slack at ss (sign-off), flat
     - +1.544, +0.311
     - +1.354, +0.311
   * - hold slack at ff (sign-off), flat with both changes
     - +0.100, +0.099
     - +0.082, +0.081
   * - mean ``clk`` arrival at ss / tt / ff (ns)
     - 3.172 / 1.764 / 1.172
     - 3.142 / 1.741 / 1.155
   * - partition leads, flow's extraction (ns)
     - 0.098 / 0.092 / 0.111 / 0.112
     - 0.117 / 0.120 / 0.120 / 0.126
   * - skew across the partitions' edges at ss / ff
     - +0.118 / +0.046
     - +0.199 / +0.048 (+0.208 / +0.046 with both changes)
   * - route-stage trims over a tenth of their branch
     - none, at most 6.3%
     - none, at most 6.4%
   * - least share kept of any partition budget (flat, three passes)
     - 0.128
     - 0.140 (``u_part1`` ``card_data`` early, ff)
   * - worst partition budget on the routed stage's measure
     - 0.113
     - 0.115
   * - worst clock pin slew, core level (ss)
     - 0.412
     - 0.408 (``clk_branch_hcal0_port0/A``)
   * - worst supply via, busiest table via, worst routed wire (of the
       limit at 100 C)
     - 0.694, 0.631, 0.938
     - 0.706, 0.631, 0.928
   * - placed cells, cell area
     - 19,369, 207,668 um2
     - 19,504, 207,264 um2
   * - power, IR drop
     - 132.1 mW, 0.23%
     - 131.9 mW, 0.23%

With both late changes the core level closes at +1.356 ns setup and
+0.081 ns hold at 131.9 mW. Its ECO stage added 108 cells, removed 13 and
resized none of the base's 19,504 (0.62%). Sign-off counts 0.597% of the
cells changed, against the 3% goal, and its frozen check kept the
outline, the pins and the placement of every base cell. It counts 911 nets
rerouted, of which the stage touched 168. The stage ended with every
partition budget at 0.114 ns or more, above the 0.10 ns floor.

``make handoff`` took 58 s and wrote 59 files and the MANIFEST. After it the
release script ran the report and bad-case targets that the release notes
and the integration notes cite (``1028/targets.txt``).

Not part of this run: dynamic IR, and any layout at placement densities of
0.50 or 0.60 with this RTL and stage table (run 1023 built the range with
release 1.7's).
