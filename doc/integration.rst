Integration
===========

``calo_core`` is a hard block with an L-shaped outline. It takes the ECAL
cards from the optical-link receiver block in its notch and the HCAL cards on
its east edge, exchanges neighbor cells with the chips on the boards above and
below, and gives its results and its AXI4-Lite slave on the west edge. Its
ports are described in the interface specification, and its floorplan, pin
edges and timing budgets in the plan. This page says what the chip must
provide around it.

Clocks
------

``clk`` (80.16 MHz) and ``axi_aclk`` (40.08 MHz) must come from one source,
with every rising edge of ``axi_aclk`` on a rising edge of ``clk`` at the
block's pins. The block is timed with the two edges at the same time at its
pins. Any offset that the chip adds between them is taken from the margins of
the transfers between the two domains, which the sign-off timing reports.
Both clocks must run while either reset is asserted, since each reset is
synchronized into both clocks. In the ``shift`` mode both clocks run at 20
MHz.

Port delays are counted from the mean arrival of the clock at the block's
registers. The chip's clock skew between a sending block and this one
therefore comes out of the outside share of each port budget in the plan's
Port timing section.

Resets
------

``rst_n`` and ``axi_aresetn`` are active low and may be asserted at any time,
without regard to the clocks. Each must stay low for at least the length
given in the interface specification's Resets section, with both clocks
running. The tables keep their contents through both resets.

Receiver block
--------------

The receiver block takes the northeast quarter of the box, x above 1190 um and
y above 1106 um, as the plan's Outline section derives. These figures move
with the partition outline until RTL freeze. The receiver drives
``card_data_p2`` and ``card_data_p3`` across the west notch edge, level with
partitions 2 and 3, and ``card_data_p0`` and ``card_data_p1`` across the south
notch edge over the 400 um next to the corner, partition 1's nearest the
corner. ``card_first`` and ``card_valid`` stand at the corner. The exact pin
positions are those of the block's LEF.

The receiver's outputs must reach the pins within the 5.0 ns input delay of
the specification's Targets section, with the drive of a
``sky130_fd_sc_hd__buf_4`` or stronger. The block routes every metal layer
over its whole outline, so no chip wire can cross it, and the receiver must
keep its own cells and wires inside its quarter.

HCAL cards arrive on the east edge below the notch on the same timing as the
ECAL cards, HCAL card 0 in the cycle with ``card_first`` high.

Board edges
-----------

``nbr_north_data`` of one chip drives ``nbr_south_data`` of the chip on the
board above, bit for bit. The board trace and the clock offset between the
two chips must fit the share that the plan's Port timing section derives for
the board-edge exchange. A chip with no board below must tie
``nbr_south_data`` to zero, so that the clusters on the region's bottom edge
see empty cells. A chip with no board above leaves ``nbr_north_data`` open.

AXI4-Lite master
----------------

The slave takes one transfer at a time and accepts a write only when address
and data are both presented. Any AXI4-Lite master is served, including one
that raises ``wvalid`` only after ``awready``, as the interface
specification's AXI4-Lite section states. A master must also observe these
rules:

* A write to CTRL must set ``s_axi_wstrb[0]``.
* A transfer presented just after a reset is held off by ``awready`` or
  ``arready`` for up to 8 cycles of ``axi_aclk``, and must stay valid until
  it is taken.
* SLVERR answers a table write to a page in use, which writes nothing, and
  any transfer cut by a core reset. A table write cut by a reset has been
  done whole or not at all, and software writes the word again after the
  reset. DECERR marks an address that maps to nothing.

Loading the tables
------------------

At power-up the tables hold unknown words and CTRL is 0 after reset, with
``run`` clear and page 0 in force. Word ``w`` of table ``t`` lies at byte
address ``0x8000 + 0x400*t + 4*w``, and page ``P`` holds words ``64*P`` to
``64*P + 63``. An ECAL table uses all 64 entries of a page and an HCAL table
its first 32, which makes 320 words for one page of all six tables. The word
contents are given in the interface specification's Tables section.

To start the core:

#. Write page ``P`` of every table.
#. Write CTRL with ``page`` = ``P`` and ``run`` set.

``res_valid`` rises with the first crossing taken after that write.

To switch pages while the core runs:

#. Write the new page ``Q`` of every table, while page ``P`` stays in force.
#. Write CTRL with ``page`` = ``Q`` and ``run`` set.
#. Read STATUS until ``switching`` is 0. Page ``P`` is then free and may be
   rewritten.

After ``run`` is cleared, the page in force stays in use for up to 8 cycles of
``clk`` while the last crossings finish their lookups, and STATUS does not
show it. A write to that page in this time is refused with SLVERR, and
software repeats it.

Hand-off views
--------------

``make views`` builds every hand-off view from a clean checkout into
``build/ecal_part/views/`` and ``build/calo_core/views/``.

.. list-table::
   :header-rows: 1

   * - view
     - levels
     - corners or modes
   * - GDS
     - ``ecal_part``, and ``calo_core`` with the partitions merged
     -
   * - LEF abstract
     - ``ecal_part``, ``calo_core``
     -
   * - Liberty timing view
     - ``ecal_part``, ``calo_core``
     - ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
   * - netlist
     - ``ecal_part``, flat ``calo_core``
     -
   * - SPEF
     - ``ecal_part``, ``calo_core``
     - minimum, nominal and maximum RC
   * - SDC
     - ``ecal_part``, ``calo_core``
     - ``func``, ``shift``
   * - ECO database
     - ``ecal_part`` with the electron-rule ECO
     -

Views that rest on the macros' typical-only Liberty carry the 10% derate on
the macro instances, and their macro figures are estimates.

Partition budgets
-----------------

The port budgets of ``ecal_part`` are written at RTL freeze, held by flat
timing in all four placements, and set again after the first flat timing.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - outside share of the period (ns)
   * - ``card_data``, ``card_first``, ``card_valid``
     - in
     - set at RTL freeze
   * - ``row_below_in``, ``corner_in``, ``left_col_in``
     - in
     - set at RTL freeze
   * - ``rst_n``
     - in
     - set at RTL freeze
   * - ``top_row_out``, ``right_col_out``
     - out
     - set at RTL freeze
   * - ``eg_*``, ``pi0_sum``
     - out
     - set at RTL freeze
   * - ``scan_in``, ``scan_out`` in ``shift``
     - in, out
     - set at RTL freeze

Power
-----

The block has one core supply and one ground, fed on met5 at the die edges
where the chip's core ring meets the block's straps. The macros' ``vccd1`` and
``vssd1`` are on the same nets. The static drop inside the block is held to
the 3% of the specification's Targets section, shared as the plan's Power
grid section gives.

.. list-table::
   :header-rows: 1

   * - consumer
     - power
   * - each partition
     - from sign-off
   * - core-level cells
     - from sign-off
   * - six macros
     - 36 mW, assumed at full read rate
   * - total
     - from sign-off
