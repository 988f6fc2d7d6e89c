Release 1.5: clean make signoff and hand-off
============================================

``make signoff THREADS=4`` was run in a clean clone of commit 5dd5e33 with an
empty build folder. It took 95 min 40 s of wall time, the saturation flag's
stage and sign-off run included, and ended with "every sign-off step
passed"::

    SIGNOFF PASS ecal_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS calo_core: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS ecal_part_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS calo_core_eco: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS calo_core_flag_eco: 32 passed; not applicable: rebuilt, faults
    decap placed: every need is met, report in build/decap/placed.txt
    decap placed: every need is met, report in build/decap_flag_eco/placed.txt

The own checks passed in all three passes, without the ECOs, with the
electron rule, and with both late changes: flat timing at ss and ff, budgets
with the 0.10 ns margin, skew across the partitions' edges, clock slew,
loads, outline and channels, scan flush, four-state and the rest of ``make
signoff``. The core level's layout is the same file, byte for byte, as the
0.55 layout of runs 1008 and 1010, and the saturation flag's layout the same
as that of the recording runs of 5dd5e33.

.. list-table:: Core level, release 1.4 (run 1005) and 1.5 (run 1012)
   :header-rows: 1

   * - figure
     - 1.4
     - 1.5
   * - setup slack at ss (sign-off), flat
     - +0.863, +0.311
     - +1.568, +0.311
   * - hold slack at ff (sign-off), flat
     - +0.101, +0.101
     - +0.095, +0.095
   * - mean ``clk`` arrival at ss / tt / ff (ns)
     - 3.109 / 1.733 / 1.151
     - 3.159 / 1.758 / 1.168
   * - skew across the partitions' edges
     - +0.146
     - +0.231
   * - least share kept of any partition budget
     - 0.136
     - 0.124 (``u_part1`` ``scan_out`` early, ff)
   * - worst clock pin slew, core level (ss)
     - 0.709 (``clk_branch_hcal0_port0_net``, 1.9 mm)
     - 0.439 (``clk_branch_hcal0_port0/A``, on the 1,412 um corridor net)
   * - trims of the HCAL port-0 branches on global routes
     - 6.5% and 42.2%
     - 0.2% and 0.3%
   * - placed cells, cell area
     - 18,889, 207,645 um2
     - 19,217, 208,277 um2
   * - power, IR drop
     - 131.9 mW, 0.26%
     - 132.0 mW, 0.26%

With both late changes the core level closes at +1.571 ns setup and
+0.094 ns hold at 132.0 mW. Its ECO stage added 92 cells, removed 16 (the
exclusive part of the old cone of ``u_control_regs.response_data[1]``, each
listed with its reason in ``6_eco_changes.txt``) and resized none; sign-off
counts 91, 16 and 0 of 19,293 placed cells, 0.55%, against the 3% goal, and
its frozen check kept the outline, the pins and the placement of every cell
of the base layout. The new register ``u_control_regs.saturated`` stands at
(222, 1133) um on the leaf net ``clknet_leaf_16_clk_branch_strip_west_net``
and enters chain 5 between two sorter registers. 72 of the 92 new cells
stand beside the control registers (x = 40 to 620 um, y = 1,040 to
1,210 um), and the rest are repair and antenna buffers along the tables'
read-data wires. The 152 nets that the stage routed again hold 6.8 mm of
met1, 7.1 mm of met2, 5.5 mm of met3, 3.5 mm of met4 and 2.1 mm of met5.
The picture shows the changed area (``make flag-eco-picture``), with the new
cells and the nets routed again in green.

.. image:: ../doc/images/calo_core_flag_eco.png
   :width: 420
   :alt: core level with the saturation flag's ECO: new cells and rerouted nets beside the control registers

On the global routes seven trims other than the HCAL port-0 branches passed
a tenth of their branch: ``strip_east`` (16.7%), ``ecal1_port1`` (14.3%),
``strip_west`` (12.2%), ``ecal0_port1`` (11.4%), ``ecal3_port1`` (11.2%),
``ecal0_port0`` (10.7%) and ``se_south`` (10.5%). The routed stage trimmed
the partitions to leads of 0.121, 0.195, 0.181 and 0.114 ns on the flow's
extraction, ``u_part1`` and ``u_part2`` 0.045 and 0.031 ns past the window.

``make handoff`` (88 s) wrote 53 files and ``MANIFEST``. The flat netlists
were proved equal to the ECO partition's RTL and to the RTL with both
patches (``EQUIVALENT (exit 0)`` twice), the netlist with supply pins against
the first, and the stand-alone constraint files, the six of the core level
with both changes among them, were timed again: their slacks agree with the
project's constraints, and the largest credit is 0.248 ns (``calo_core_ss.func``,
``res_data[45]``, hold, at the root of the ``strip_east`` branch's leaf
tree). ``make handoff-bad-cases`` failed all 13 of its cases, and the bad
cases of ``make handoff-credit`` and ``make chip-spread`` all of theirs. The
chip-to-chip insertion difference at -40 C and 1.76 V is 1.382 ns for ``clk``
and 1.156 ns for ``axi_aclk`` (``make chip-spread``). ``make clock-report``,
``make picture``, ``make plan-pictures``, ``make extraction-correlation``,
``make cell-kinds``, ``make flag-eco-picture`` and ``make calo_core-mouths``
ran on the same build. The own-check reports, the decoupling reports, the
change reports of both ECOs, the clock report, the credit, the chip spread
and the stand-alone constraints' arrival lines equal those of the
development build of the same layout, line for line.

Cells by kind against release 1.4 (``make cell-kinds``): the core level holds
328 cells more (19,217) and 632 um2 more. The tree stage's setup repair added
262 buffers more and removed 158 netlist cells more (run 1006's cause), the
HCAL port-0 branches added four planned stages, and hold repair 25 delay
cells; the long nets' rule placed the same 1,198 repeaters.
