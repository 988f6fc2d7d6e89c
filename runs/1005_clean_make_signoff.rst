Release 1.4: clean make signoff and hand-off
============================================

``make signoff THREADS=4`` was run in a clean clone of commit 7ac708a with an
empty build folder. It took 49 min 24 s of wall time and ended with "every
sign-off step passed"::

    SIGNOFF PASS ecal_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS calo_core: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS ecal_part_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS calo_core_eco: 31 passed; not applicable: frozen, rebuilt, faults
    decap placed: every need is met, report in build/decap/placed.txt

The own checks passed in both passes (flat timing, budgets with the 0.10 ns
margin, clock skew, clock slew, loads, outline and channels, scan flush,
four-state and the rest of ``make signoff``). The core level's layout is the
same file, byte for byte, as the 0.55 layout of run 1004. ``make handoff``
(46 s) wrote 41 files and ``MANIFEST``; the flat netlist was proved equal to
the ECO's RTL (``EQUIVALENT (exit 0)``), and the 15 stand-alone constraint
files were timed again (largest credit 0.231 ns, ``calo_core_ss.shift
s_axi_awready``). Every bad-case target failed all its cases (13, 5 and 7),
and ``make handoff-credit``, ``make chip-spread``, ``make clock-report``,
``make picture``, ``make plan-pictures``, ``make extraction-correlation``
and ``make cell-kinds`` ran on the same build.

An earlier clean run of commit a06d674 failed the core level's clocks step::

    fail port_skew/func/ss_100C_1v60/clk: 0.78777 ns (at most 0.5), u_hcal_table0.port_data[31]$_DFF_P_/CLK at 3.874, mean 3.086; 1 of 441 port registers over

and its record step, since the recorded figures were still release 1.3's.
HCAL table 0's request registers now stand beside its port-0 pins in global
placement (design review L10), and the figures were recorded from a whole
sign-off run of the new 0.55 layout (SIGNOFF PASS). The core level on the ECO
partition keeps release 1.3's recorded power figure, since that recording
run lacked the ECO partition's own report; run 1005's 131.8 mW lies within
the record's 2%.

.. list-table:: Core level, release 1.3 (run 914) and 1.4 (run 1005)
   :header-rows: 1

   * - figure
     - 1.3
     - 1.4
   * - setup slack at ss (sign-off), flat
     - +0.914, +0.311
     - +0.863, +0.311
   * - hold slack at ff (sign-off), flat
     - +0.094, +0.094
     - +0.101, +0.101
   * - mean ``clk`` arrival at ss / tt / ff (ns)
     - 2.919 / 1.625 / 1.080
     - 3.109 / 1.733 / 1.151
   * - partitions ahead of the core registers' mean (flat, ss)
     - 0.142 to 0.169
     - 0.143 to 0.164
   * - skew across the partitions' edges
     - +0.191
     - +0.146
   * - least share kept of any partition budget
     - 0.145
     - 0.136
   * - worst clock pin slew, core level (ss)
     - 0.418
     - 0.709 (``clk_branch_hcal0_port0_net``, 1.9 mm)
   * - clock buffers (planned), stages, clock power at tt
     - 351 (42), 7 to 10, 6.16 mW
     - 349 (42), 7 to 10, 6.14 mW
   * - placed cells, cell area
     - 19,970, 193,469 um2
     - 18,889, 207,645 um2
   * - power, IR drop
     - 130.7 mW, 0.26%
     - 131.9 mW, 0.26%

The routed stage of the release layout trimmed the partitions and the core
ends that take partition outputs in four rounds, to leads of 0.136, 0.156,
0.144 and 0.138 ns on the flow's extraction (``u_part1`` 0.036 ns past the
window), and repaired 19 pins over its 0.64 ns limit in two kept rounds (78
cells added, 18 resized); no delay cell drove a long net. On the global
routes seven trims passed a tenth of their branch: ``hcal1_port0``
(42.2%), ``strip_east`` (16.4%), ``ecal1_port1`` (14.5%), ``strip_west``
(12.5%), ``ecal0_port1`` (11.5%), ``ecal3_port1`` (11.3%) and ``se_south``
(10.5%). On this layout the sign-off extraction puts the partitions'
registers 0.013 to 0.023 ns further ahead than the flow's, and one net comes
over 0.675 ns in sign-off only (``clk_branch_hcal0_port0_net``, 0.709 against
0.623 ns).

Cells by kind against release 1.2 (``make cell-kinds``): the long nets' rule
adds 1,198 repeaters (23,983 um2), and the setup repair buffers fall by
1,504 (10,471 um2) and the slew repair buffers by 478, so the core level holds
178 cells more than release 1.2 and 1,081 fewer than release 1.3, at
20,296 um2 more than release 1.2 and 14,176 um2 more than release 1.3, for
1.2 mW more power than release 1.3. Decap: 123,946 cells and 4,870 pF at the
core level (11.8% of the free sites kept as plain fill, 52.3% in the
channels); the tightest partition, ``u_part2``, holds 355.6 pF against
311.7 pF.
