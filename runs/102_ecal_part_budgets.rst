Partition: budgets from flat timing, and the drive of its outputs
=================================================================

The first flat timing of both levels, with extracted parasitics in all four
placements, measured the outside share that each partition port uses. The
core level's whole sign-off run failed its electrical check on ten partition
output pins. Both were answered in the partition's constraints, and the
partition was rebuilt from synthesis to GDS (``make ecal_part-all``).

Port budgets
------------

Against the budgets written at RTL freeze, flat timing showed these misses at
ss, in both modes::

    FAIL u_part0/pi0_sum uses 9.119 ns against its late budget of 8.000 in func at ss
    FAIL u_part3/top_row_out uses 8.396 ns against its late budget of 8.000 in func at ss
    FAIL u_part1/scan_out uses 21.882 ns against its late budget of 20.000 in shift at ss
    FAIL u_part1/scan_in uses 21.414 ns against its late budget of 20.000 in shift at ss
    FAIL u_part0/row_below_in uses -0.032 ns against its early budget of 0.000 in func at ss
    FAIL u_part3/card_data uses -0.031 ns against its early budget of 0.000 in func at ss
    FAIL u_part0/corner_in uses -0.029 ns against its early budget of 0.000 in func at ss

The pi0 sum feeds the core level's sorter (``u_sorter.pi0_pick``), and
``top_row_out`` of ``u_part3`` drives ``nbr_north_data`` against the chip's
output delay of 6.8 ns. The scan ports carry the core level's own 20 ns at its
scan pins plus its wires. The early misses are data from the core level that
reaches the pins up to 32 ps before the mean clock arrival at the
partition's registers.

The changed budgets leave at least 0.6 ns on each late share and 0.068 ns on
each early one. Every changed line of both SDCs carries its reason, and the
figures are the same in the ``[[timing.port]]`` entries of
``signoff/ecal_part.toml`` and ``signoff/ecal_part_eco.toml``.

.. list-table:: Budgets with the worst share of the four placements (ns)
   :header-rows: 1

   * - ports
     - mode
     - share
     - measured
     - old budget
     - new budget
     - margin
   * - ``pi0_sum``
     - ``func``, ``shift``
     - late
     - 9.119
     - 8.0
     - 10.0
     - 0.881
   * - ``top_row_out``
     - ``func``, ``shift``
     - late
     - 8.396
     - 8.0
     - 9.0
     - 0.604
   * - ``right_col_out``
     - ``func``, ``shift``
     - late
     - 7.661
     - 8.0
     - 9.0
     - 1.339
   * - ``scan_in``
     - ``shift``
     - late
     - 21.414
     - 20.0
     - 25.0
     - 3.586
   * - ``scan_out``
     - ``shift``
     - late
     - 21.882
     - 20.0
     - 25.0
     - 3.118
   * - ``card_data``, ``card_first``, ``card_valid``
     - ``func``, ``shift``
     - early
     - -0.031
     - 0.0
     - -0.1
     - 0.069
   * - ``row_below_in``, ``corner_in``
     - ``func``, ``shift``
     - early
     - -0.032
     - 0.0
     - -0.1
     - 0.068
   * - ``left_col_in``
     - ``func``, ``shift``
     - early
     - 0.282
     - 0.0
     - -0.1
     - 0.382
   * - ``rst_n``
     - ``func``, ``shift``
     - early
     - 0.587
     - 0.0
     - -0.1
     - 0.687

Every other budget is unchanged. The full table, with every port and both
shares, is in the integration notes' Partition section.

Output slew
-----------

The core level's run failed::

    fail slew/func/ss_100C_1v60: 20 pins over; worst u_part1/top_row_out[23] 0.8307 ns (at most 0.75),
    wire13527/A 0.8307 ns (at most 0.75)

The routed partition showed the cause. Each of these outputs was driven by a
``clkbuf_1`` that stood next to the input-stage register it copies, far from
its pin, so the port's own net carried a long wire::

    top_row_out[23]  output1705 clkbuf_1 at (206.08, 481.44), pin at (47.08, 513.08), wire 41.5 fF
    top_row_out[35]  output1718 clkbuf_1 at (215.28, 484.16), pin at (68.24, 513.08), wire 38.7 fF
    top_row_out[11]  output1692 clkbuf_1 at (194.58, 484.16), pin at (25.92, 513.08), wire 37.6 fF

After placement ``output1705`` was the ``buf_2`` that the port buffering puts
in, 55 um along the edge from its pin. The repairs after the clock tree size
every cell for slack and area, and may move cells for shorter wires. The
output paths had 1.5 ns of slack, so the buffer was shrunk to ``clkbuf_1`` and
moved 104 um east, next to the register. Nothing held the port but the cell's
own Liberty limit of 1.5 ns. In the partition's view the 41.5 fF of wire became the pin's
capacitance, so the smallest load of its table already gave 0.771 ns. The
layout of run 101, built again from its committed constraints, has a
``clkbuf_1`` on 183 of the 184 outputs, up to 197 um from the pin. Bits 11,
23 and 35 (the SPD bits of cells 0, 1 and 2 of the top row) had the longest
of these wires, and with 10 fF at the pin their slews were 0.88 to 0.95 ns.

Fix: both SDCs hold every output to 0.25 ns with ``set_max_transition``, which
the repair obeys and sign-off checks at the partition. The limit is set so
that the core level's loads cannot lift a pin to 0.75 ns. These loads reach
38 fF on ``right_col_out[10]``, which drives its own ``left_col_in[10]``, and
25.5 fF on ``pi0_sum[12]``. The repair now keeps ``buf_2``, ``clkbuf_2`` and
stronger cells on every output, close to the pin or sized for the wire (three
``buf_12`` stand over 130 um from their pins). The slowest output in the
partition's run is ``right_col_out[15]``, at 0.156 ns at ss and 0.095 ns at
tt, and ``top_row_out[15]`` at ff with 0.069 ns.

The views were read back for every one of the 184 outputs, at the load that
the core level's routed database puts on each pin in each placement:

.. list-table:: Output transitions of the views (ns)
   :header-rows: 1

   * - view
     - worst at the core level's loads
     - worst with 40 fF outside
     - before, ``top_row_out[23]`` at its smallest load
   * - ss
     - 0.236 (``right_col_out[39]``, 21.1 fF)
     - 0.401
     - 0.771
   * - tt
     - 0.149
     - 0.254
     -
   * - ff
     - 0.112
     - 0.192
     -

Figures
-------

Flow figures are the flow's own extracted timing (``5_finish``), sign-off
figures those of the whole run of ``signoff/ecal_part.toml``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 101
     - run 102
   * - cells at synthesis
     - 10,544
     - 10,669
   * - flow setup slack at ss (ns)
     - +0.133
     - +0.101
   * - flow hold slack at ff (ns)
     - +0.097
     - +0.087
   * - sign-off setup slack, func at ss (ns)
     - +0.409
     - +0.462
   * - sign-off hold slack, ff (ns)
     - +0.092
     - +0.086
   * - worst output slew at ss, 10 fF (ns)
     - 0.953
     - 0.156
   * - cell area (um2)
     - 111,312
     - 113,031
   * - utilization (cells, taps)
     - 64.8%
     - 65.7%
   * - wire length (um)
     - 483,529
     - 477,820
   * - router and deck DRC
     - 0, 0
     - 0, 0
   * - power (mW)
     - 13.08
     - 13.11

The whole run gave ``SIGNOFF PASS ecal_part: 27 passed; not applicable:
frozen, macros, rebuilt, levels, goals, faults, record``, recorded in
``runs/signoff.csv``. Port skew is 34 ps and clock slew 104 ps at typical.
Global routing left 774 edges above their adjusted capacity and none above
the real one, and the detailed router ended with no violation. With data
allowed 0.1 ns before the clock, hold repair at the tree now sizes cells on the
input paths (501 resized, 9 buffers) where it used to add buffers.

Unchecked
---------

The core level was not rebuilt on the new views here, so its electrical check
and flat timing in all four placements have not yet been run with them. The
shares in the budget table were measured on the partition layout of run 101.
The project's own budget check (``make own-budgets``) reads its budgets from
the partition's SDC and does not read a negative ``-min`` value, so it will
report the data inputs as having no early budget until it does.
``left_col_in[10]`` now has 37.8 fF of internal wire in the view, the most
of any input. It is loaded on the partition's own ``right_col_out[10]``, whose
slew stays at 0.22 ns with it.
