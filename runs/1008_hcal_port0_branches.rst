HCAL port-0 clock branches
==========================

In the release layout (run 1005) the port-0 branch of HCAL table 0 was one
net of 1.9 mm from a ``buf_12`` at the distribution point to the leaf tree
beside the table, where the plan had counted 600 um. Its registers saw the
clock 0.31 ns before the core registers' mean on the flow's extraction, and
its net carried the level's worst clock pin slew::

    clk_branch_hcal0_port0_net   clock   1917.5   0.6231   0.7090   0.879

(length in um, slew at ss on the flow's and the sign-off extraction, ratio).
Table 1's end stood at the same point and fed a leaf tree spread along the
band below the notch, and the trim on global routes moved it by 42.2% of its
branch (``buf_8`` to ``clkbuf_2``).

Both branches were planned again from where their registers stand. The plan
generator now holds every planned net within the reach of its cell at ss,
driven at 0.5625 ns (the 0.75 ns limit less the quarter that the long nets'
rule keeps) into a cell of its own kind, and a bad case of one 1.9 mm branch
fails it (``buf_16`` reaches 1,597 um). Table 0's branch starts with a
``clkbuf_16`` at the distribution point, is repeated by a ``buf_16`` at the
corridor's north end, and ends by the table's port-0 pins at (1680, 100) um.
Table 1's starts with a ``clkbuf_16`` at the point and ends behind a delay
cell in the middle of its registers at (1600, 965) um. The trim keeps a
repeater's cell and pairs a stage with its end only within 50 um of it.

Each layout was built with ``make calo_core-gds THREADS=4`` and the density
named, then timed by ``signoff run signoff/calo_core.toml --only
slack,electrical`` (both passed every time), the own checks of flat timing,
budgets, clock skew and clock slew on that run's extraction, ``make
clock-report`` and ``make extraction-correlation``.

.. list-table:: Attempts at 0.55 (trim share of the branch on global routes, ns at ss)
   :header-rows: 1

   * - attempt
     - change
     - ``hcal0_port0``
     - ``hcal1_port0``
   * - release (run 1005)
     - one net from the point each
     - 6.5%, 0.31 before the mean
     - 42.2%
   * - 1
     - the chains above, table 1's end ``clkbuf_8`` and ``buf_12``
     - 0.2%
     - 15.4% (``clkdlybuf4s15_1`` and ``clkbuf_16`` chosen)
   * - 2
     - the cells that the trim chose, the leaf levels measured
     - 0.2%
     - 0.3%
   * - 3
     - table 1's request registers held by its port-0 pins in global
       placement and its end moved there (1680, 935)
     - 0.9%
     - 2.1%

The third attempt brought table 1's branch at 0.50 from 0.41 to 0.21 ns
after the mean, but 28 of its 45 request registers still stood west of
x = 1600 um after placement, the trim still took 13.4%, and the 0.60 layout
stopped in the routed stage::

    [ERROR DRT-0073] No access point for load_slew36538_at_loads42115/X (sky130_fd_sc_hd__clkdlybuf4s25_2).

so it was not kept. The figures below are those of the second attempt
(commit c7e973e), and a second build of that commit at 0.55 gave the same
figures.

.. list-table:: Core level before (runs 1004 and 1005) and after (ns at ss on the sign-off extraction unless named)
   :header-rows: 1

   * - figure
     - 0.50 before
     - 0.50 after
     - 0.55 before
     - 0.55 after
     - 0.60 before
     - 0.60 after
   * - worst clock pin slew (limit 0.75)
     - 0.622
     - 0.444
     - 0.709
     - 0.439
     - 0.668
     - 0.400
   * - ``hcal0_port0`` registers' mean less the core mean
     - not recorded
     - +0.039
     - -0.255
     - +0.017
     - not recorded
     - +0.031
   * - ``hcal1_port0`` registers' mean less the core mean
     - not recorded
     - +0.411
     - -0.039
     - -0.040
     - not recorded
     - +0.369
   * - mean ``clk`` arrival at the core registers (limit 3.2)
     - 3.036
     - 3.058
     - 3.109
     - 3.159
     - 2.988
     - 2.994
   * - leads on the flow's extraction (aim 0.12 +- 0.03)
     - 0.127, 0.117, 0.102, 0.128
     - 0.127, 0.104, 0.135, 0.129
     - 0.136, 0.156, 0.144, 0.138
     - 0.121, 0.195, 0.181, 0.114
     - 0.119, 0.124, 0.125, 0.128
     - 0.113, 0.105, 0.126, 0.120
   * - skew across the partitions' edges (target 0.25)
     - +0.176
     - +0.168
     - +0.146
     - +0.231
     - +0.196
     - +0.167
   * - least share kept of any partition budget (margin 0.10)
     - 0.137
     - 0.137
     - 0.136
     - 0.124
     - 0.130
     - 0.140
   * - setup, hold (ff)
     - +0.478, +0.090
     - +0.626, +0.088
     - +0.863, +0.101
     - +1.568, +0.095
     - +0.511, +0.088
     - +0.846, +0.079

The worst clock pins after the change are the far end of table 0's corridor
net (1,412 um, 0.55), the root of the sorter gate's tree (0.50) and the root
of table 1's port-1 tree (0.60). At 0.55 the core registers' mean moved
0.050 ns later (0.055 ns on the flow's extraction). There the HCAL port-0
registers, now at the mean, account for 0.013 ns of it, and the rest comes
from other ends' trims, chiefly ``strip_east`` (0.088 ns later on 429
registers) and ``ecal3_port1``. The partitions 1 and 2 already had the slowest pair below ``clkdlybuf4s50``, so
their leads stood 0.045 and 0.031 ns past the window there. Their budgets
and the edge skew kept their targets.

The sign-off clocks step passed on the 0.55 layout (``--only clocks``)::

    pass port_skew/func/ss_100C_1v60/clk: 0.24302 ns (at most 0.5), u_ecal_table3.read_data[21]$_DFF_P_/CLK at 3.402, mean 3.159; 0 of 441 port registers over

Not run: that step at 0.50 and 0.60, where table 1's latest port register
stood 0.46 ns after the mean at 0.50, the sign-off command's other steps,
the ECO partition's pass and the hand-off. The
leads of ``u_part1`` and ``u_part2`` at 0.55, the trims of table 1's branch
at 0.50 and 0.60 (Design review, L11), and the other trims over a tenth at
0.55 (``se_south``, ``strip_west``, ``strip_east``, ``ecal0_port0``,
``ecal0_port1``, ``ecal1_port1``, ``ecal3_port1``) remain open.
