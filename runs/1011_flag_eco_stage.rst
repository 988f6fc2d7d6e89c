Saturation flag ECO at the core level
=====================================

The saturation flag of the interface specification's section ECO: saturation
flag was taken into the core level as a scripted stage on the routed database
of release 1.4 (``make flag-eco``, stage ``flow/flag_eco/6_eco.tcl``), on the
ECO partition. The synthesized netlist of the RTL with both patches was
compared with the RTL of the release by the equivalence check: the only point
that differs is the next state of ``u_control_regs.response_data[1]``, which
reaches ``s_axi_rdata[1]``, and the only register without a partner is the new
``u_control_regs.saturated``. These two registers are the stage's list.

How the stage works
-------------------

The stage takes the fan-in cones of both registers from the new netlist, back
to registers, ports, the tables, the partitions and the reset bypasses, and
removes the part of the old cone of ``response_data[1]`` that feeds nothing
else. Registers are paired by their source names in the register records of
both syntheses, since synthesis names an instance after the flop that it
inferred: ``response_data[1]`` was ``$_SDFF_PP0_`` in the release and is
``$_DFF_P_`` in the new netlist. The new register is the scan twin of
synthesis' cell under synthesis' name. It stands at the mean place of its
loads, takes the leaf net of the clock plan's branch whose area holds it,
nearest to it, and enters scan chain 5 (``scan_in[5]``) between two
``clk`` registers. Its synchronous reset comes from the same core reset
bypass as every other register. Every cell of the base layout stays locked.
New cells go into free sites, repair on placement estimates buffers the new
wires, the touched nets are routed again, and repair rounds on the flow's
extraction use the routed stage's limits (0.64 ns slew), keep the partition
budgets and hold the tables' port nets.

Two faults showed on the placement range and were mended before the runs
below. At 0.60 a sweep of the cells that no output reads removed two buffers
that drove only scan inputs, which left two ``SCD`` pins unconstrained
(``check_constrained``). The sweep now takes only gates that the change left
driving nothing. At 0.50 the router took one base net round the new wires and
its slew reached 0.66 ns against 0.64. A round that cannot mend such a net
now routes it again, and the next round buffered the last one. A first
sign-off run of the 0.55 layout failed the frozen check because the antenna
diodes and a repair round's legalization had moved four base cells by one
site (``_08925_``, ``hold57514``, ``hold57517``,
``u_ecal_table1.port_data[8]``). The stage now locks every base cell.

Results
-------

.. list-table:: The stage on the three layouts of release 1.4 (flow's extraction, then the sign-off command)
   :header-rows: 1

   * - figure
     - 0.50
     - 0.55
     - 0.60
   * - cells added, removed, resized
     - 100, 16, 0
     - 95, 17, 0
     - 97, 12, 0
   * - changed cells (of the base's)
     - 0.66% (17,588)
     - 0.59% (18,889)
     - 0.62% (17,720)
   * - nets routed again by the stage
     - 160
     - 156
     - 160
   * - setup at ss, flow, before and after
     - +0.298, +0.259
     - +0.590, +0.583
     - +0.373, +0.360
   * - hold at ff, flow, before and after
     - +0.095, +0.098
     - +0.104, +0.104
     - +0.093, +0.093
   * - setup at ss, sign-off (base run 1004)
     - +0.468 (+0.478)
     - +0.852 (+0.863)
     - +0.499 (+0.511)
   * - hold at ff, sign-off (base run 1004)
     - +0.093 (+0.090)
     - +0.101 (+0.101)
     - +0.087 (+0.088)
   * - sign-off slack and electrical
     - pass
     - pass
     - pass

The new register went to (222, 1133) um at 0.55, beside the control
registers of the AXI strip, on ``clknet_leaf_16_clk_branch_strip_west_net``.
The cone's gates lie between (60, 1055) and (610, 1200) um, except three gates
that merge the tables' read data, at (609, 1435), (609, 815) and (1168, 766) um. The new wires use every layer, about 7.0 mm of met1, 6.6 mm of met2,
5.0 mm of met3, 3.9 mm of met4 and 2.4 mm of met5 on the touched nets at 0.55.
``doc/images/calo_core_flag_eco.png`` shows the changed area, with the nets
that the stage routed again highlighted.

Sign-off of the 0.55 layout (``signoff run signoff/calo_core_flag_eco.toml``,
figures recorded in ``runs/signoff.csv``) first ended::

    SIGNOFF FAIL calo_core_flag_eco (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim

Every layout check passed: frozen (17 removed cells, each listed from the
stage's report), placement, routing, antenna, grid, IR drop 0.26%, DRC 0,
LVS, setup +0.852 ns, hold +0.101 ns, electrical, clocks and
``eco_changed_cells_pct`` 0.59 against the goal of 3. Equivalence of the final
netlist with the new synthesis and the RTL check passed. The four failures
were the bench's runs random seeds 1 and 2, pages and axi, on RTL and on both
netlists, which stopped at the testbench's check that STATUS bits 31:1 read 0::

    ERROR at 43930.712 ns, clk cycle 3520: STATUS reads 00000002; only bit 0 may be set

The patch now also carries the testbench's change for STATUS bit 1 and its
saturation run (run 1007). The same layout, netlist and figures were then
signed off again with the pending list empty, and ended::

    SIGNOFF PASS calo_core_flag_eco: 31 passed; not applicable: rebuilt, faults, record

The bench passed its 13 runs, gate-level simulation its 18, coverage and
mutants as well, and every figure stayed as above.

With both changes the own checks passed on the sign-off extraction: flat
timing at ss and ff (setup +0.311 ns, hold +0.101 ns, as in run 1005), the
port budgets with the 0.10 ns margin (least share 0.136 ns), skew across the
partitions' edges, partition loads and clock slew. The scan flush passed on
all 40 chains of the final netlist with no fault, and the decoupling that the
layout holds meets its need (``make decap-placed-flag-eco``, the core rows
keeping 11.8% of their free sites as plain fill). ``make handoff`` added the
layout, the flat netlist, its proof against the RTL with both patches
(equivalent with ``scan_en`` at 0), the parasitics of the sign-off run and six
stand-alone constraint files, whose slacks agree with the project's
constraints within 0.000008 ns.

What failed or went unchecked
-----------------------------

* The sign-off command's frozen check counts 976 nets whose wires changed,
  against the 156 whose wires the stage removed: the detailed router moves
  neighbors' wires while it clears its own violations. The frozen table keeps
  pins, outline and placement, not the wires of untouched nets.
* One read-data gate of the new cone stands 179 um from its mean place,
  since no free site lay nearer.
* Only slack and electrical were run on the 0.50 and 0.60 layouts.

On the mended base
------------------

The stage was run again on the three layouts of run 1010, each in a
checkout and build folder of its own at four threads (``make flag-eco
flag-eco-layout-check THREADS=4 CORE_PLACE_DENSITY=...``); the 0.55 one was
then signed off whole as part of the recording runs of 5dd5e33, and again in
the clean release run (run 1012). The changes come from each stage's
``6_eco_changes.txt``, the timing from sign-off's slack step.

.. list-table:: The stage on the three layouts of run 1010
   :header-rows: 1

   * - figure
     - 0.50
     - 0.55
     - 0.60
   * - cells added, removed, resized (stage report)
     - 98, 14, 0
     - 92, 16, 0
     - 106, 10, 0
   * - changed cells (of the base's placed cells)
     - 0.62% (18,211)
     - 0.56% (19,217); sign-off 0.55% (91, 16, 0 of 19,293)
     - 0.66% (17,687)
   * - setup at ss, hold at ff (sign-off)
     - +0.626, +0.088
     - +1.571, +0.094
     - +0.830, +0.079
   * - sign-off
     - slack and electrical pass
     - SIGNOFF PASS, 31 passed
     - slack and electrical pass

The stage's own measure of the partition budgets on the ECO partition's views
reads -0.038, -0.358 and -0.569 ns on the base layouts, all of it at the
partitions' ``scan_en`` inputs early at ff, and the stage leaves it unchanged
(design review L19). It was not traced.
