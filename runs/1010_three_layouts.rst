Three placements with the repeated HCAL port-0 branches
=======================================================

The core level was built from commit b1be68e, which holds run 1008's plan of
the HCAL port-0 branches, at placement densities of 0.50, 0.55 and 0.60. Each
layout had a checkout and build folder of its own, started from a copy of
release 1.4's build, so the partition and its ECO were not built again. Each
was built with ``make calo_core-gds THREADS=4 PLACE_DENSITY=0.50`` (and so
on), then timed by ``signoff run signoff/calo_core.toml --only
slack,electrical`` into an output folder of its own, by the own checks of flat
timing, budgets (with the 0.10 ns margin), clock skew and clock slew on that
run's extraction, by ``make clock-report``, ``make extraction-correlation``
and ``make calo_core-mouths``. The route stage's detailed router ran at eight
threads, since the routing settings fix ``ROUTE_THREADS`` whatever
``THREADS`` says.

All three layouts reached the finish stage with no global route overflow and
no router violation besides the 1,538 marks on the notch pins (run 200). Every
figure that run 1008 recorded repeats here, and the 0.55 layout is the same
layout as run 1008's 0.55 build, byte for byte (``5_finish.def`` and
``5_finish.gds`` have equal SHA-256 sums).

.. list-table:: Three placements (ns at ss unless named; leads of the partitions' registers ahead of the core registers' mean, u_part0 to u_part3)
   :header-rows: 1

   * - figure
     - 0.50
     - 0.55
     - 0.60
     - release 1.4 at 0.55 (run 1004)
   * - placed cells (repeaters of the long nets' rule)
     - 18,211 (1,213)
     - 19,217 (1,198)
     - 17,687 (1,167)
     - 18,889 (1,198)
   * - global route overflow, full edges
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - setup slack at ss (sign-off)
     - +0.626
     - +1.568
     - +0.846
     - +0.863
   * - hold slack at ff (sign-off)
     - +0.088
     - +0.095
     - +0.079
     - +0.101
   * - worst data slew (sign-off, limit 0.75)
     - 0.567
     - 0.567
     - 0.567
     - 0.558
   * - worst clock pin slew at the core level (sign-off extraction, limit 0.75)
     - 0.444 (``clkbuf_leaf_0__00982_/A``)
     - 0.439 (``clk_branch_hcal0_port0/A``)
     - 0.400 (``clkbuf_0_clk_branch_hcal1_port1_net/A``)
     - 0.709
   * - its net, length (um), slew on the flow's extraction
     - ``clknet_0__00982_``, 674, 0.434
     - ``clk_trunk_hcal0_corridor_net``, 1,412, 0.395
     - ``clk_branch_hcal1_port1_net``, 263, 0.396
     - ``clk_branch_hcal0_port0_net``, 1,918, 0.623 (run 1008)
   * - mean ``clk`` arrival at the core registers (limit 3.2)
     - 3.058
     - 3.159
     - 2.994
     - 3.109
   * - leads on the flow's extraction (aim 0.12 +- 0.03)
     - 0.127, 0.104, 0.135, 0.129
     - 0.121, 0.195, 0.181, 0.114
     - 0.113, 0.105, 0.126, 0.120
     - 0.136, 0.156, 0.144, 0.138
   * - leads in flat timing on the sign-off extraction
     - 0.138, 0.111, 0.139, 0.140
     - 0.120, 0.199, 0.185, 0.112
     - 0.125, 0.104, 0.133, 0.125
     - 0.143, 0.164, 0.161, 0.146
   * - skew across the partitions' edges (target 0.25)
     - +0.168
     - +0.231
     - +0.167
     - +0.146
   * - least share kept of any partition budget (margin 0.10)
     - 0.137 (``u_part0`` ``scan_out`` early, ff)
     - 0.124 (``u_part1`` ``scan_out`` early, ff)
     - 0.140 (``u_part0`` ``scan_out`` early, ff)
     - 0.136 (``u_part0`` ``scan_out`` early, ff)
   * - routed stage: pins over 0.64 ns found, rounds kept, cells added
     - 14, 1, 141
     - 4, 1, 27
     - 40, 2, 108
     - 19, 2, 78
   * - detailed router violations by iteration, then in its second pass
     - 1,471 / 817 / 623 / 325 / 201 / 0 / 0, then 2 / 0
     - 1,840 / 1,154 / 819 / 474 / 323, then 15 / 0 / 0
     - 1,446 / 777 / 548 / 273 / 178, then 1 / 0 and 1 / 0
     - 1,619 to 0 in 6 (run 1009)

The worst data slew is the same pin at every density, the ``addr1[5]`` input
of HCAL table 1's macro. The worst clock pins are the root of the sorter
gate's tree (0.50), the end of table 0's corridor net (0.55) and the root of
table 1's port-1 tree (0.60), as in run 1008. At 0.55 the leads of
``u_part1`` and ``u_part2`` stand 0.045 and 0.031 ns past the window on the
flow's extraction, because both already have the slowest pair below
``clkdlybuf4s50``. Their budgets and the edge skew keep their targets. The
routed stage counts every pin over its slew (0.64 ns), capacitance or fanout
limit, as in run 1004.

Clock report
------------

``make clock-report`` without arguments failed at every density. It reads
``build/signoff/calo_core/parasitics``, which in these build folders holds
release 1.4's sign-off extraction, while the sign-off runs above wrote theirs
to ``build/signoff/core_b50`` and so on. Release 1.4's layout has no
``clk_pad_hcal1_port0``, so the report stopped, as it must::

    clock report: clock net driver clk_pad_hcal1_port0/X has no parasitics in build/signoff/calo_core/parasitics/ss_100C_1v60.spef

It was run again on each run's own extraction and passed, for example
``make clock-report CLOCK_REPORT_SPEF=build/signoff/core_b55/parasitics
CLOCK_REPORT_OUT=build/clock_b55`` at 0.55. The extraction correlation was
given the same folder (``CORRELATION_SIGNOFF_SPEF``). The arrivals on the
flow's extraction in the table below come from the clock report on the finish
stage's own extraction, through a folder of links that gives
``5_finish.ss.spef``, ``5_finish.ff.spef`` and ``5_finish.tt.spef`` the
sign-off corner names.

HCAL port-0 branches
--------------------

Table 0's branch runs from a ``clkbuf_16`` at the distribution point through a
``buf_16`` at the corridor's north end to its end by the table's port-0 pins.
Table 1's runs from a ``clkbuf_16`` at the point to a delay cell and its end at
(1600, 965) um.

.. list-table:: HCAL port-0 branches, cells from the distribution point (arrival is the registers' mean less the core registers' mean at ss, and the trim share is of the branch on global routes)
   :header-rows: 1

   * - figure
     - 0.50
     - 0.55
     - 0.60
   * - table 0: cells
     - ``clkbuf_16``, ``buf_16``, ``buf_6``
     - ``clkbuf_16``, ``buf_16``, ``buf_16``
     - ``clkbuf_16``, ``buf_16``, ``buf_2``
   * - table 0: net lengths (um)
     - 512, 1,411, 60
     - 512, 1,412, 31
     - 519, 1,414, 40
   * - table 0: arrival, flow's and sign-off extraction
     - -0.015, +0.039
     - -0.071, +0.017
     - -0.017, +0.031
   * - table 0: trim share
     - 0.0%
     - 0.2%
     - 5.2%
   * - table 1: cells
     - ``clkbuf_16``, ``clkbuf_16``, ``buf_12``
     - ``clkbuf_16``, ``clkdlybuf4s18_1``, ``buf_12``
     - ``clkbuf_16``, ``clkbuf_16``, ``buf_12``
   * - table 1: net lengths (um)
     - 1,040, 3, 141
     - 1,040, 8, 4
     - 1,051, 3, 194
   * - table 1: arrival, flow's and sign-off extraction
     - +0.370, +0.411
     - -0.033, -0.040
     - +0.318, +0.369
   * - table 1: trim share
     - 13.9%
     - 0.3%
     - 13.6%

At 0.50 and 0.60 the trim replaced table 1's delay cell with a ``clkbuf_16``,
and its registers still see the clock 0.41 and 0.37 ns after the core mean on
the sign-off extraction. The trim's lines (``4_route_trim.txt``, on global
routes)::

    0.50  clk_branch_hcal1_port0  clkdlybuf4s15_1+clkbuf_16  clkbuf_16+buf_12  3.127  3.708  3.442  1.913  1.348  13.9%  over a tenth
    0.60  clk_branch_hcal1_port0  clkdlybuf4s15_1+clkbuf_16  clkbuf_16+buf_12  3.072  3.676  3.407  1.983  1.336  13.6%  over a tenth

(aim, the branch registers' mean before and after, the end's output at ss and
the registers' mean at ff). This is Design review row L11, which stays open.
Why the end's net is 4 um long at 0.55 and 141 and 194 um at the other
densities was not traced.

Mouths
------

.. list-table:: Free tracks at the mouths (``make calo_core-mouths``), with the nets driven by long net repeaters in brackets
   :header-rows: 1

   * - cut line
     - layer (tracks)
     - 0.50
     - 0.55
     - 0.60
     - release 1.4 at 0.55 (run 1009)
   * - channel 1-2, west mouth
     - met1 (112)
     - 26, 66 nets (48)
     - 19, 73 nets (59)
     - 21, 71 nets (60)
     - 21, 71 nets (57)
   * -
     - met3 (56)
     - 24, 33 nets (25)
     - 22, 35 nets (29)
     - 26, 31 nets (20)
     - 26, 31 nets (23)
   * -
     - met5 (11)
     - 4
     - 3
     - 4
     - 3
   * - channel 1-2, south of the mouth
     - met2 (87)
     - 43, 42 nets (34)
     - 45, 40 nets (32)
     - 42, 43 nets (33)
     - 46, 39 nets (30)
   * - strip, east mouth
     - met1 (871)
     - 378, 264 nets (72)
     - 354, 287 nets (83)
     - 350, 277 nets (77)
     - 366, 278 nets (84)
   * -
     - met3 (435)
     - 228
     - 221
     - 209
     - 216

Release 1.4 kept 19 and 15 met1 tracks free at the channel's west mouth at
0.50 and 0.60 (run 1009), so the room there is much as it was, and global
routing still keeps every layer whole.

Cells by kind
-------------

``make cell-kinds`` was run in the 0.55 build with the 0.50 and then the 0.60
final DEF as its base (``CELL_KINDS_BASE``, labels ``0.50 0.55`` and ``0.60
0.55``). All three layouts start from the same synthesized netlist. Its kinds
are summed into the rows of run 1006:

.. list-table::
   :header-rows: 1

   * - kind
     - 0.50
     - 0.55
     - 0.60
     - release 1.4 at 0.55 (run 1006)
   * - synthesized scan flops, clock gates, combinational
     - 9,754
     - 9,342
     - 9,667
     - 9,500
   * - setup repair, rebuilt logic
     - 0
     - 1,164
     - 179
     - 942
   * - setup repair buffers
     - 1,147
     - 1,444
     - 565
     - 1,182
   * - repair buffers for slew, load and wire length
     - 2,092
     - 1,964
     - 2,246
     - 2,008
   * - long nets' repeaters
     - 1,213
     - 1,198
     - 1,167
     - 1,198
   * - hold cells (delay cells and buffers)
     - 927
     - 1,047
     - 728
     - 1,025
   * - clock tree (planned stages and tree builder)
     - 362
     - 371
     - 354
     - 366
   * - port buffers and port delay cells
     - 2,376
     - 2,376
     - 2,376
     - 2,376
   * - antenna diodes, repeaters and loads
     - 330
     - 301
     - 395
     - 282
   * - tie cells and the lockup latch
     - 10
     - 10
     - 10
     - 10
   * - placed cells
     - 18,211
     - 19,217
     - 17,687
     - 18,889
   * - cell area (um2)
     - 206,193
     - 208,277
     - 202,499
     - 207,645

The counts differ for the cause found in run 1006, the clock tree stage's setup
repair, which at the core level sizes and buffers across the whole design.
At 0.55 it started from 17 failing ends (worst -0.488 ns, the HCAL pair sums),
left two after sizing, kept its buffering (1,497 buffers in, 606 out) and then
rebuilt 620 logic cones, so 0.55 holds 1,164 rebuilt cells in place of 430
cells of synthesis. At 0.50 it started from 35 ends (-0.295 ns), sizing cleared
them all, and this time the buffering step that followed was kept (1,147 in,
552 out) while the rebuilding was taken back. At 0.60 one end stood inside the
repair's margin (+0.041 ns), and after a rebuilding of 76 cones a later
buffering step was kept (566 in, 356 out). The 0.55 layout again has the most
hold cells. Before its hold repair the tree left hold at ff 0.194 ns short
(total -16.9 ns, led by ``u_ecal_table3``'s port registers), against 0.083 and
0.087 ns at 0.50 and 0.60.

Checks
------

At every density the sign-off command's two steps and the four own checks
passed, with the same lines::

    PASS  slack        36 of 36 items passed
    PASS  electrical   19 of 19 items passed
    SIGNOFF PARTIAL calo_core (not signed off): 2 passed; not run: lock, design, bench, ...
    PASS no negative slack in any mode or corner
    PASS every placement keeps every port budget
    PASS every boundary path within the limit
    PASS every clock pin within its slew limit

Flat timing gave +0.311 ns of setup at ss at every density and +0.088,
+0.095 and +0.077 ns of hold at ff. ``make clock-report`` failed once at each
density on the wrong extraction, as described above, and passed on the right
one. ``make extraction-correlation`` and ``make calo_core-mouths`` passed.

Not run: the sign-off command's other steps at either level (among them
clocks, antenna, routing, DRC, LVS and IR drop), the ECO levels and the
hand-off. The clocks step passed on this 0.55 layout in run 1008, and was not
run at 0.50 and 0.60. The leads of ``u_part1`` and ``u_part2`` at 0.55 and
table 1's trims at 0.50 and 0.60 remain open, as in run 1008.
