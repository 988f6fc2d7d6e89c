Electromigration at 100 C and two-cut table vias
================================================

The electromigration checks now derate the technology LEF's limits from its
90 C to 100 C, the junction temperature of the slow corner, by 0.680 (plan,
Electromigration). At that factor the single-cut via4 over ECAL tables 0
and 1's west ``vccd1`` pins carried 2.13 and 2.07 mA at 1.95 V against
1.69 mA (design review M1). The floorplan stage now widens the met5 straps
over every table to 3.2 um and gives each via4 on a table's supply pins two
cuts, as the trial of run 1018 did, but as a step of the flow (plan, Power
grid). The core level was built again from its floorplan, the saturation
flag's ECO stage on it, and the core level with the ECO partition merged
from it. The partition and the ECO partition are those of release 1.6.

Grid
----

The stage's log gives each table and net::

    floorplan: u_ecal_table0.u_macro VDD 15 straps widened, 30 crossings of 2 cuts, 0 left single
    floorplan: u_ecal_table1.u_macro VDD 15 straps widened, 28 crossings of 2 cuts, 2 left single
    floorplan: u_ecal_table3.u_macro VSS 15 straps widened, 28 crossings of 2 cuts, 2 left single
    floorplan: u_hcal_table1.u_macro VDD 15 straps widened, 28 crossings of 2 cuts, 2 left single

That is 342 crossings of two cuts and six single cuts at pin ends, where the
strap overhangs the pin and the grid generator clipped the via to it. The
first build centred the wide strap on the via, which stands 0.06 um off the
strap's centre line at those six crossings, so the drop analysis joined the
two lines with slanted pieces that the grid check could not match. The wide
strap now takes the centre line of the strap that holds the via. The drop
analysis still joins the end node of the wide strap to the clipped via's
node in one slanted row (eight rows on VDD), and the grid check now matches
such a row to the narrowest shape that holds both nodes within its width,
and counts them. A planted slanted row with an end 2 um off its strap fails.

Clock tree and slews
--------------------

The second build failed two sign-off steps. The tree builder gave ECAL table
3's port-0 branch a seven-level tree with 5.9 mm of wire, and its read
registers stood 0.60 ns after the core registers' mean::

    fail port_skew/func/ss_100C_1v60/clk: 0.60447 ns (at most 0.5), u_ecal_table3.read_data[16]$_DFF_P_/CLK at 3.677, mean 3.072; 3 of 442 port registers over

Its 43 request registers stood about 1 mm from its read registers, as in
release 1.6 (plan, Trim), and the same kind of spread had given HCAL table
0's port gate an eight-level tree before. With table 3's request registers
beside its port-0 pins in global placement, table 0's port-0 tree took seven
levels in turn, so both ECAL tables whose port 0 faces a die-edge band now
place their request registers so. The branches' registers then lay between
2.92 and 3.24 ns after the routed stage.

The sign-off timer also read 0.762 ns at two pins of a scan enable net in
the strip (``load_slew51173/A``, ``u_ecal_table1.u_read_gate.u_cell/SCE``),
against 0.75 ns (0.803 ns with both changes), where the routed stage had held
the flow's extraction to 0.64 ns, a ratio of at least 1.19. The routed stage's limit is now 0.62 ns.

Results
-------

Sign-off was run whole on the core level and on the core level with both
late changes, and on the core level with the ECO partition::

    SIGNOFF PASS calo_core: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF FAIL calo_core_flag_eco (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults
            fail eco_changed_cells_pct: 0.59413, recorded as 0.5496 (within 0.011)
    SIGNOFF PASS calo_core_eco: 31 passed; not applicable: frozen, rebuilt, faults

The record of the run with both changes was renewed for the changed cells
and the cell area by runs of its placement, frozen and goals checks with
``--record``. Its other figures, and those of the core level and the core
level with the ECO partition, lie within the record's tolerance of release
1.6's and were not recorded again. ``make own-checks`` passed on the core
level with the plain partition: flat timing +0.311 ns at ss and +0.099 ns
at ff, every port budget kept, the boundary paths, floorplan, loads and
clock slews.

.. list-table:: Core level, release 1.6 (run 1017) and run 1019
   :header-rows: 1

   * - figure
     - 1.6
     - 1019
   * - setup slack at ss, hold slack at ff (sign-off)
     - +0.601, +0.111
     - +0.659, +0.099
   * - setup slack at ss, hold slack at ff, with both changes
     - +0.601, +0.111
     - +0.643, +0.099
   * - static drop (typical corner)
     - 4.61 mV
     - 4.06 mV (0.23%)
   * - port registers' spread from the mean (sign-off, at most 0.5 ns)
     - passed
     - 0.201 ns
   * - signal wire on met5
     - 63.5 mm
     - 29.2 mm
   * - placed cells, changed cells of the flag's ECO
     - 18,309, 0.55%
     - 18,272, 0.594%
   * - DRC, LVS
     - 0, pass
     - 0, pass

The routed stage's trims now pass a tenth of their end's arrival on seven
ends (``ecal0_port0``, ``ecal1_port0``, ``ecal3_port0``, ``ecal1_port1``,
``ecal2_port1``, ``corridor`` and ``strip_west``, 12.8 to 24.1%), so the
stage table needs mending for this layout (plan, Trim).

.. list-table:: Worst supply piece or via of each layer at 100 C, VDD or VSS (mA at 1.95 V, ratio to the limit)
   :header-rows: 1

   * - layer
     - ``ecal_part``
     - ``calo_core``
   * - met1 rail (0.48 um)
     - 0.033 (0.036)
     - 0.224 (0.245)
   * - via to via3 stack (5 and 4 cuts)
     - 0.033 (0.034)
     - 0.224 (0.227)
   * - met4 strap or table pin
     - 0 (the partition's pins are its sources)
     - 2.457 (0.305), table 1's VSS pin
   * - via4, one cut
     - none
     - 1.174 (0.694), a strap at the notch feed
   * - via4, two cuts on a table pin
     - none
     - 2.136 (0.631), ECAL table 0's west VDD pin
   * - met5 strap (1.6 um)
     - none
     - 2.232 (0.202)

.. list-table:: Table supply pins at 100 C, VDD (the worst VSS via is 0.431, table 2)
   :header-rows: 1

   * - table
     - current
     - via4
     - worst via (mA at 1.95 V, ratio)
   * - ECAL 0
     - 5.05 mA
     - 30, two cuts
     - 2.136 (0.631)
   * - ECAL 1
     - 5.05 mA
     - 28 of two cuts, 2 single
     - 2.109 (0.623)
   * - ECAL 2
     - 5.12 mA
     - 28, two cuts
     - 1.146 (0.338)
   * - ECAL 3
     - 5.05 mA
     - 28, two cuts
     - 1.203 (0.355)
   * - HCAL 0
     - 5.05 mA
     - 30, two cuts
     - 1.585 (0.468)
   * - HCAL 1
     - 5.05 mA
     - 28 of two cuts, 2 single
     - 1.570 (0.464)

The partitions draw 7.5 to 7.7 mA each through single-cut via4, the worst at
0.567 of its limit (``u_part2``). The feeds carry 99.9% of the power
report's current. The layouts with the ECO partition and with both changes
differ from the core level's by less than 0.01 mA.

.. list-table:: Worst routed piece at 100 C (ratio to the limit, RMS, met2 0.14 um)
   :header-rows: 1

   * - layout
     - net
     - ratio
   * - ``ecal_part``, ``ecal_part_eco``
     - ``clknet_2_1__f_clk`` (leaf clock)
     - 0.873
   * - ``calo_core``
     - ``clk_trunk_hcal0_corridor_net`` (planned trunk)
     - 0.955
   * - ``calo_core_flag_eco``
     - ``clk_trunk_hcal0_corridor_net``
     - 0.954
   * - ``calo_core_eco``
     - ``clk_trunk_hcal0_corridor_net``
     - 0.955

``make em-checks`` passed on all five layouts, and ``make em-cases`` saw all
ten planted faults fail as they must, among them the single-via case::

    FAIL calo_core: net VDD over its limit: 2.1363 mA against 1.6932 mA (1.262) at via4 em_case_single_via4, 1 cut, at (127.530 277.440)

Not run or not checked
----------------------

The whole of ``make signoff`` was not run: the partitions' layouts and
sign-off runs are release 1.6's, and the own checks with the ECO partition
and with both changes, the scan flush, the four-state simulation and the
decoupling count were not run on the new core layouts. The hand-off views
were not written again. The corridor trunk's
first piece keeps only 4.5% of its RMS limit at 100 C, and a change of its
load or slew can take it over. The six clipped table vias keep one cut, and
the kit's rule for another temperature remains unknown, so 0.680 rests on
published values.
