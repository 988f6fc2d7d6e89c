Integration
===========

``calo_core`` is a hard block with an L-shaped outline of 2380 x 2235.84 um
less its northeast quarter. It takes the ECAL cards from the optical-link
receiver block in its notch and the HCAL cards on its east edge, exchanges
neighbor cells with the chips on the boards above and below, and gives its
results and its AXI4-Lite slave on the west edge. Its ports are described in
the interface specification, and its floorplan, pin edges and timing budgets
in the plan. This page says what the chip must provide around it, and what
the block hands over.

Pins
----

The signal pins are 1 um long and stand on the routing tracks of their layer.
The positions below are pin centres in the routed layout of run 202, with the
die's lower-left corner at (0, 0). The block's DEF and GDS hold the exact
shapes.

.. list-table:: Signal pins of ``calo_core``
   :header-rows: 1

   * - ports
     - edge
     - position (um)
     - layer
     - order
   * - ``card_data_p3``
     - west notch edge (x = 1190)
     - y = 1695.58 to 2196.74
     - met3
     - bit 0 lowest, each bit level with partition 3's own pin
   * - ``card_data_p2``
     - west notch edge
     - y = 1143.42 to 1644.58
     - met3
     - bit 0 lowest, each bit level with partition 2's own pin
   * - ``card_first``, ``card_valid``
     - west notch edge
     - y = 1124.38, 1131.86
     - met3
     -
   * - ``card_data_p1``
     - south notch edge (y = 1117.92)
     - x = 1220.15 to 1457.05
     - met2 (odd bits), met4 (even bits)
     - on each layer from the highest bit in the west to the lowest in the
       east
   * - ``card_data_p0``
     - south notch edge
     - x = 1457.97 to 1695.10
     - met2 (odd bits), met4 (even bits)
     - on each layer from the highest bit in the west to the lowest in the
       east
   * - ``hcal_data``, ``hcal_first``, ``hcal_valid``
     - east edge (x = 2380)
     - y = 6.46 to 1111.46
     - met3
     - bit 0 lowest, ``hcal_first`` and ``hcal_valid`` between bits 159 and
       160
   * - ``nbr_north_data``
     - north edge (y = 2235.84)
     - x = 813.05 to 982.33 (bits 0 to 95), 1112.05 to 1151.15 (bits 96 to
       107)
     - met2
     - bit 0 at the west end, each bit over the partition 3 pin that drives
       it
   * - ``nbr_south_data``
     - south edge (y = 0)
     - as ``nbr_north_data``
     - met2
     - bit i directly under bit i of ``nbr_north_data``
   * - ``res_data``, ``res_valid``, ``res_beat``
     - west edge (x = 0)
     - y = 974.78 to 1098.54
     - met3
     - ``res_data`` from bit 0, then ``res_valid`` and ``res_beat``
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``, ``axi_aclk``,
       ``axi_aresetn``
     - west edge
     - y = 1108.74 to 1114.86
     - met3
     - in this order from the south
   * - ``s_axi_*``
     - west edge
     - y = 1125.06 to 1258.34
     - met3
     - write address, write data, write response, read address and read
       data channels from the south
   * - ``scan_in``, ``scan_out``, chains 0 to 7
     - west edge
     - y = 1099.22 to 1124.38
     - met3
     - chains 0 to 3 below the clock pins and 4 to 7 above them, each
       chain's input below its output
   * - ``scan_in``, ``scan_out``, chains 8 to 39
     - west edge
     - y = 6.46 to 72.42, 482.46 to 564.74, 1668.38 to 1750.66 and 2160.70
       to 2229.38
     - met3
     - the eight chains of each partition, partition 0 lowest, in the band
       or read gap beside its ECAL table

Every input is timed with the drive of a ``sky130_fd_sc_hd__buf_4`` and every
output into a load of 10 fF. A chip route that loads an output more, or a
weaker driver, must be timed flat with the block.

Clocks
------

``clk`` (80.16 MHz) and ``axi_aclk`` (40.08 MHz) must come from one source,
with every rising edge of ``axi_aclk`` on a rising edge of ``clk`` at the
block's pins. The block is timed with the two edges at the same time at its
pins. Any offset that the chip adds between them is taken from the margins of
the transfers between the two domains, which the sign-off timing reports.
In the ``shift`` mode both clocks run at 20 MHz, in phase.

Port delays are counted from the mean arrival of the clock at the block's
registers. The chip's clock skew between a sending block and this one
therefore comes out of the outside share of each port budget in the plan's
Port timing section. The chip's own tree must be balanced against the mean
arrivals below, which run from the clock pin to the block's registers.

.. list-table:: Mean clock arrival at the registers, run 1028 (ns)
   :header-rows: 1

   * - clock
     - ss, 100 C, 1.60 V
     - tt, 25 C, 1.80 V
     - ff, -40 C, 1.95 V
   * - ``clk``
     - 3.142
     - 1.741
     - 1.155
   * - ``axi_aclk``
     - 3.232
     - 1.797
     - 1.188
   * - ``clk``, both late changes
     - 3.147
     - 1.743
     - 1.156
   * - ``axi_aclk``, both late changes
     - 3.233
     - 1.797
     - 1.189

The figures are the sign-off command's mean clock arrival on the routed core
level and its extracted wires, as the hand-off constraints of each corner
give them. The electron-rule ECO keeps the core level's layout, so the first
two rows hold with and without it. The saturation flag's ECO adds cells to
the core level, and the last two rows are those of the block with both late
changes, as it ships. The core level's
clock distribution is planned from the floorplan, with placed trunk and
branch drivers above the tree builder's leaf trees (plan, Clock
distribution). The mean of ``clk`` at ss lies 0.08 ns before the plan's
estimate of 3.222 ns (plan, Mean arrival). Release 1.7's ``clk`` reached its
registers at 3.172, 1.764 and 1.172 ns, release 1.6's at 3.131, 1.739 and
1.157 ns, release 1.5's at 3.159, 1.758 and
1.168 ns, release 1.4's at 3.109, 1.733 and
1.151 ns, and that of release 1.2, which used the tree builder's stock tree,
at 4.455, 2.492 and 1.661 ns.

Resets
------

``rst_n`` and ``axi_aresetn`` are active low and may be asserted at any time,
without regard to the clocks. Each is synchronized into its own clock, and
the other clock takes a registered copy, so both clocks must run while either
reset is asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - shortest assertion
   * - ``rst_n``
     - 16 cycles of ``clk``
   * - ``axi_aresetn``
     - 8 cycles of ``axi_aclk``

The testbench applies both resets at these lengths. The tables keep their
contents through both resets. ``scan_mode`` takes both resets straight from
their pins, and the chip must hold them still while the chains shift.

During a core reset ``nbr_north_data`` is zero at the edges that the
interface specification's Resets section gives (Core reset table), so the
chip on the board above sees empty cells below its region until the reset is
released. Whatever arrives on
``nbr_south_data`` during the core reset reaches no result, because the reset
drops every crossing in flight and clears ``CTRL.run``.

Receiver block
--------------

The receiver block takes the northeast quarter, x above 1190 um and y above
1117.92 um. The block routes every metal layer over its whole outline, so no
chip wire can cross it, and the receiver must keep its own cells and wires
inside its quarter.

The receiver drives ``card_data_p2`` and ``card_data_p3`` across the west
notch edge, each bit level with its partition's own card pin. It drives
``card_data_p0`` and ``card_data_p1`` across the south notch edge over the
corridor between the corner and the HCAL tables, on adjacent tracks
alternating between met2 and met4, partition 1's bits nearest the corner.
Run 200 chose this against a spread over the whole edge, which overflowed at
global route in the band above the HCAL tables. ``card_first`` and
``card_valid`` stand on the west notch edge within 15 um of the corner. The
Pins section gives the position of every bus.

The receiver's outputs must reach the pins within the 5.0 ns input delay of
the specification's Targets section, with at least the drive for which the
inputs are timed.

HCAL cards arrive on the east edge below the notch on the same timing as the
ECAL cards, HCAL card 0 in the cycle with ``card_first`` high.

Board edges
-----------

``nbr_north_data`` of one chip drives ``nbr_south_data`` of the chip on the
board above, bit for bit. Both stand in line with partition 3's and partition
0's neighbor pins, above and below the partition column (x = 813.1 to
1151.2 um). The clocks of two neighboring chips must stand within 0.5 ns of
each other, either way, at the mean clock arrival of the block's registers
in each chip. Each chip holds ``nbr_north_data`` for 0.5 ns after that
arrival and takes ``nbr_south_data`` as changing no earlier than its own, so
hold is met across the window with no delay at all between the two blocks'
pins. Between the blocks' pins everything else must fit in 0.625 ns: the
route and pad on the driving chip, the board trace, and the pad and route on
the receiving chip. The plan's Port timing section derives these figures.

The window is at the registers, not at the chips' clock pins. The block's
insertion delay from its clock pin runs from 1.15 ns at ff to 3.14 ns at ss
(run 1028, Clocks section). Two chips on one board share its supply and
temperature, so their insertion delays differ by process alone. The kit has
cell views of two processes at one supply and temperature only at -40 C and
1.76 V, ss and ff. ``make chip-spread`` times the routed core level at both,
the slow view on the parasitics of the maximum RC rules and the fast view on
those of the minimum, each with the partition's view of the same process. It
gives the mean clock arrival of the Clocks section at each process.

.. list-table:: Mean clock arrival at the registers at -40 C and 1.76 V, run 1028 (ns)
   :header-rows: 1

   * - clock
     - ss
     - ff
     - difference
   * - ``clk``
     - 2.741
     - 1.361
     - 1.379
   * - ``axi_aclk``
     - 2.606
     - 1.421
     - 1.186

Two chips whose clock pins are aligned can therefore see ``clk`` at their
registers 1.4 ns apart, more than twice the 0.5 ns window. Release 1.7 gave
1.387 ns, release 1.6 1.371 ns, release 1.5 1.382 ns, release 1.4 1.358 ns and release 1.2 1.987 ns. The figures are those
of the core level without the saturation flag's ECO, since the core level with
both late changes was not timed at these views. A board that aligns the clock
pins must leave room for that difference, or the chips' clock distribution
must align a point inside each tree, for example by a deskew loop fed back
from it. The kit has no pair of views at the sign-off supply of 1.60 V, so the
difference there is not measured. The partitions' clock pins hang on branches
of their own, so the figures do not depend on the partition's view.

Neighboring chips must also run in step: each must take card A of a crossing
in the same ``clk`` cycle, with ``card_first`` in the same phase, since the
row below of one chip's crossing is the top row of the same crossing in the
chip below. A chip with no board below must tie
``nbr_south_data`` to zero, so that the clusters on the region's bottom edge
see empty cells. A chip with no
board above leaves ``nbr_north_data`` open.

AXI4-Lite master
----------------

The slave takes one transfer at a time. It takes a write only when the
address and the data are presented together, and raises ``awready`` and
``wready`` in the same cycle. A master must therefore raise ``wvalid``
without waiting for ``awready``, as AXI requires of every master. A master
must also observe these rules:

* A transfer presented just after a reset is held off by ``awready`` or
  ``arready`` for up to 8 cycles of ``axi_aclk``, and must stay valid until
  it is taken.
* SLVERR answers a table write to a page in use, which writes nothing, and
  any transfer cut by a core reset. A table write cut by a reset has been
  done whole or not at all, and software writes the word again after the
  reset. DECERR marks an address that maps to nothing.

The interface specification's Register map gives what a write to CTRL does
with ``s_axi_wstrb[0]`` clear.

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

``res_valid`` rises with the first crossing taken after that write takes
effect, at the edge that the interface specification's Tables section gives.

To switch pages while the core runs:

#. Write the new page ``Q`` of every table, while page ``P`` stays in force.
#. Write CTRL with ``page`` = ``Q`` and ``run`` set.
#. Once the CTRL write has been answered, page ``P`` is free and may be
   rewritten. STATUS ``switching`` shows the last crossings of ``P`` still
   in flight, but no write can reach the page check before they have made
   their last lookup.

The same holds after ``run`` is cleared: the round trip of the CTRL write
outlasts the last lookups, so a write to the page that was in force is not
refused.

Power
-----

The block has one core supply, ``VDD``, and one ground, ``VSS``. Its supply
pins are its horizontal met5 straps (1.6 um wide, each net at a pitch of
27.2 um), which run across the L to the die edges, where the chip's core ring
meets them. The macros' ``vccd1`` and ``vssd1`` and the partitions' ``VDD``
and ``VSS`` are joined to the same nets inside the block. The static drop
inside the block is held to the 3% of the specification's Targets section,
shared as the plan's Power grid section gives.

.. list-table:: Supply feed points at the ends of the met5 straps
   :header-rows: 1

   * - edge
     - ``VDD`` straps
     - ``VSS`` straps
   * - west edge (x = 0), whole height
     - 81, y = 32.64 to 2208.64 um
     - 82, y = 19.04 to 2222.24 um
   * - west notch edge, above the corner
     - 41, y = 1120.64 to 2208.64 um
     - 41, y = 1134.24 to 2222.24 um
   * - east edge (x = 2380), below the corner
     - 40, y = 32.64 to 1093.44 um
     - 41, y = 19.04 to 1107.04 um

The straps below the corner run the whole width of the block. Those above it
start at the west edge and end at x = 1188.4 um, 1.6 um inside the west notch
edge, where the receiver's quarter begins. The chip must join them there,
through the receiver block's grid or a connection of its own along that edge.
The IR analysis of run 1028 feeds every strap at both ends (162
points for ``VDD`` and 164 for ``VSS``), and no analysis was run with the
notch edge left unfed.

.. list-table::
   :header-rows: 1

   * - consumer
     - power
   * - each partition
     - 13.5 mW
   * - core level, with the four partitions and the six macros
     - 131.9 mW

The partition's figure is that of its whole sign-off runs in run 1012 (13.54
mW with and without the ECO), and the core level's that of its whole run in
run 1028 (131.8 mW on the ECO partition, 131.9 mW with both late changes).
The core-level figure counts each partition at the power of its own run and
each macro at 6 mW at full read rate, since the macro models carry no power.
Fed at the points above, the core level's static drop is 0.23% (4.06 mV)
against its share of 2% in each of its three sign-off runs (run 1028).

Both levels carry the kit's decap cells (``decap_3`` to ``decap_12``) in
their empty rows, placed before detailed routing, and the plan's Decoupling
section derives the need that they answer from the sign-off runs of the same
build. The core level holds 4,869 pF of decap at ss against the 1,629 pF that
its own cells and tables need, and 5,354 pF with the partitions against
2,774 pF for the whole level (run 1028). Each partition holds 121.1 pF, short
of its own 306.5 pF, and leaves the rest to the core decap within 150 um of
it, which covers every partition, the tightest (``u_part2``, 358.5 pF against
311.7 pF) by 46.8 pF. Each table is served by the core decap within 150 um of
it that no partition's reach holds, the tightest (``u_ecal_table0``) by
60.2 pF. The routed stage takes decap away only under a cell that the trim
widens, and its new cells go into the plain fill that the decap fill keeps
(11.8% of the core level's free sites, 50.8% in the channels). The saturation
flag's ECO keeps every decap cell. With both late changes the core level's
own cells and tables need 1,626 pF and the whole level 2,770 pF, and the
tightest partition and table keep margins of 47.0 and 60.1 pF. The
need assumes that the chip's pins stay within 5% of 1.80 V and that the
package delivers no more than the average current within an edge, so the
chip's decoupling, the package and the board must hold the supply to that.

Every 50 um tile of both levels keeps about 10% of its free sites as plain
fill in gaps of ten sites or more, and the channels about half, for buffers
and repeaters of a later ECO. The design keeps no spare cells, so a later
change of the logic needs new cells placed in that reserve, and so new base
layers as well as metal, as both late changes did.

Electromigration
~~~~~~~~~~~~~~~~

The supply currents below are those of the core level's drop analysis on the
ECO partition (typical corner, 1.80 V, the sustained workload) in run 1028.
The tables' currents rest on the specification's 6 mW a macro and are
estimates. The electromigration checks judge every current at 1.95/1.80 times
these, against the technology LEF's limits derated from 90 C to the slow
corner's 100 C by 0.680 (plan, Electromigration).

.. list-table:: Supply current at the partitions' and tables' pins, VDD (VSS within 0.1 mA), run 1028
   :header-rows: 1

   * - instance
     - current
     - via4 to its pins
     - worst via at 1.95 V, of its limit at 100 C
   * - ``u_part0`` to ``u_part3``
     - 7.52 to 7.72 mA each
     - 216 to 228 single cuts
     - 0.167 to 0.565
   * - ``u_ecal_table0`` to ``u_ecal_table3``
     - 5.05 to 5.12 mA each
     - 28 to 30 of two cuts
     - 0.338 to 0.631
   * - ``u_hcal_table0``, ``u_hcal_table1``
     - 5.05 mA each
     - 30 of two cuts
     - 0.468 to 0.471

A partition draws 7.5 to 7.7 mA through its 12 VDD and 13 VSS met4 pins,
0.96 mA at most through one. Over every table the met5 straps are 3.2 um wide
and each via4 on a table pin has two cuts, except six at the pins' ends,
which keep one. ECAL table 0 draws 2.14 mA through its busiest via, about two
fifths of its current, against 3.39 mA for two cuts at 100 C. The block's feeds
carry 73.2 mA on each net, 1.51 mA at most at one strap end (the notch
edge's, near y = 1134 um), against 11.1 mA for the 1.6 um met5 strap at
100 C. The chip's connection to each strap end must carry that current
within its own rules. The block's worst supply via, a single cut of the core
grid at the notch, keeps 29% of its limit at 100 C.

The binding pieces of the routed nets are the first met1 or met2 piece,
0.14 um wide, of the planned clock drivers and the tree's large leaf
buffers, under their RMS limit, since each carries its whole net's charge in
the edge's 0.09 to 0.14 ns at ff. At 100 C the corridor trunk's first met2
piece keeps 7% of its limit (0.928), the core trunk's root 15% and the
partition's worst leaf net 13% (design review N3). A chip that runs the
block hotter than 100 C, or reroutes those drivers' pins, must check them
again. A net added or rerouted by a later change of the chip must be checked
again (``make em-checks``), and a clock net that the chip connects to the
block's ``clk`` or ``axi_aclk`` pin carries the block's whole clock input
charge in its last piece.

Partition
---------

``ecal_part`` is handed over as a hard block of 352.36 x 514.08 um, placed
four times in R0. It routes met1 to met4, and its abstract blocks met1 to met4
over the whole outline. Its supplies are ``VDD`` and ``VSS`` on vertical met4
straps 1.6 um wide from y = 2.48 to 511.60 um, 12 of ``VDD`` and 13 of
``VSS``, alternating every 13.57 um.

Its signal pins are 1 um long, as wide as the layer's minimum and at least
6 um from every corner. The east, north and west pins are spread evenly over
the tracks of their side in the order below. Each south pin stands on the
track of the north pin named beside it, so that the north pins of one
placement face the south pins of the next across the channel.

.. list-table:: Pins of ``ecal_part``
   :header-rows: 1

   * - side
     - layer
     - ports in order
   * - east
     - met3
     - from the south, ``card_data[0]`` to ``card_data[191]``,
       ``card_first``, ``card_valid``, ``card_data[192]`` to
       ``card_data[383]``
   * - north
     - met2
     - from the west, ``top_row_out[0]`` to ``top_row_out[95]``, then
       ``right_col_out[i]`` and ``left_col_in[i]`` side by side for i = 0 to
       47
   * - south
     - met2
     - ``row_below_in[i]`` under ``top_row_out[i]``, and ``corner_in[i]``
       under ``right_col_out[36+i]``
   * - west
     - met3
     - from the south, in each eighth of the edge, ``scan_in[k]`` and
       ``scan_out[k]`` of chain k, followed by the next eighth of the list
       ``eg_sum``, ``eg_position``, ``eg_electron``, ``eg_card_b``, ``clk``,
       ``rst_n``, ``scan_en``, ``pi0_sum``

The partition has no ``scan_mode`` port. Its port budgets were written at
the RTL freeze, set again from the first flat timing (run 102), and set again
in run 500 from the flat timing of the core level rebuilt with the reset
changes, so that each early budget set then keeps at least 0.1 ns over the
worst share of ss and ff in the four placements, which the input budgets do
not. The table gives each budget beside
the worst share of the four placements at ss and ff in run 1028 and the margin
left. A late share must stay within its budget and an early share at or above
it. Early budgets below zero let data arrive before the mean clock arrival at
the partition's registers.

Each functional input leaves 12.475 - 8.0 - 0.375 = 4.1 ns inside the
partition, and each neighbor output 12.475 - 8.6 - 0.375 = 3.5 ns. A neighbor
transfer from one partition to the next therefore has 3.5 ns in the sender,
4.1 ns in the receiver and 4.5 ns for the channel between them. The neighbor
outputs are held 0.55 ns past the clock, since ``u_part3`` drives
``nbr_north_data``, which the board-edge window holds 0.5 ns past the chip's
clock, and the core level adds little delay on that path. The pi0 sum
leaves 2.1 ns inside for its register and driver, since the core level's
sorter took up to 9.9 ns of the cycle in release 1.2 (run 803). In run 1028 it
takes up to 8.7 ns. On the card inputs the core level has the
3.0 ns between the chip's input delay of 5.0 ns and the partition's 8.0 ns, for
the input buffer and a route of up to about 1.6 mm. In the ``shift`` mode the
scan ports keep 50 - 25.0 - 0.375 = 24.6 ns inside.

Each output is loaded in the partition's constraints with the worst load
that the core level of run 202 put on it in the four placements, extracted at
ss (wire and sink pins), plus 20%, and limited there to a slew of 0.25 ns.
Inside, the partition holds every net to the core level's limit of 0.75 ns,
through the repair of each layout stage, so that the registers and drivers of
these outputs are sized for their loads. ``make own-loads`` measures the loads again on every
core-level layout and fails where a net exceeds its constraint. The core
level's repair holds each partition output pin to 70% of its constrained
load, which leaves room for the step from estimated to extracted wires. The
loads of run 1028 below are the worst of the four placements in all three
passes: without an ECO, with the electron rule and with both late changes.

.. list-table:: Partition output loads (fF)
   :header-rows: 1

   * - ports
     - load in the constraints
     - worst extracted load, run 202
     - worst extracted load, run 1028
   * - ``top_row_out``
     - 50
     - 41.4
     - 19.2
   * - ``right_col_out``
     - 55
     - 43.9
     - 23.9
   * - ``eg_card_b``
     - 65
     - 52.8
     - 31.8
   * - ``eg_electron``
     - 70
     - 57.5
     - 29.5
   * - ``eg_position``
     - 85
     - 70.5
     - 52.6
   * - ``eg_sum``
     - 90
     - 73.5
     - 60.3
   * - ``pi0_sum``
     - 75
     - 61.0
     - 51.0
   * - ``scan_out``
     - 135
     - 110.5
     - 64.7

.. list-table:: Partition budgets, with the worst shares of run 1028 (ns)
   :header-rows: 1

   * - ports
     - direction
     - mode
     - late budget
     - late share
     - late margin
     - early budget
     - early share
     - early margin
   * - ``card_data``, ``card_first``, ``card_valid``
     - in
     - ``func``, ``shift``
     - 8.0
     - 7.362
     - 0.638
     - -0.1
     - 0.040
     - 0.140
   * - ``row_below_in``, ``corner_in``
     - in
     - ``func``, ``shift``
     - 8.0
     - 7.723
     - 0.277
     - -0.1
     - 0.067
     - 0.167
   * - ``left_col_in``
     - in
     - ``func``, ``shift``
     - 8.0
     - 3.518
     - 4.482
     - -0.1
     - 0.686
     - 0.786
   * - ``rst_n``
     - in
     - ``func``, ``shift``
     - 8.0
     - 4.636
     - 3.364
     - -0.1
     - 0.971
     - 1.071
   * - ``top_row_out``
     - out
     - ``func``, ``shift``
     - 8.6
     - 8.352
     - 0.248
     - -0.55
     - -0.360
     - 0.190
   * - ``right_col_out``
     - out
     - ``func``, ``shift``
     - 8.6
     - 8.334
     - 0.266
     - -0.55
     - -0.361
     - 0.189
   * - ``eg_*``
     - out
     - ``func``, ``shift``
     - 8.0
     - 1.260
     - 6.740
     - -0.4
     - -0.009
     - 0.391
   * - ``pi0_sum``
     - out
     - ``func``, ``shift``
     - 10.0
     - 8.689
     - 1.311
     - -0.2
     - 0.070
     - 0.270
   * - ``scan_in``
     - in
     - ``func``
     - 8.0
     - 6.592
     - 1.408
     - 0.0
     - 0.218
     - 0.218
   * - ``scan_out``
     - out
     - ``func``
     - 8.0
     - 6.717
     - 1.283
     - 0.0
     - 0.141
     - 0.141
   * - ``scan_in``
     - in
     - ``shift``
     - 25.0
     - 21.592
     - 3.408
     - 0.0
     - 0.218
     - 0.218
   * - ``scan_out``
     - out
     - ``shift``
     - 25.0
     - 21.117
     - 3.883
     - 0.0
     - 0.141
     - 0.141
   * - ``scan_en``
     - in
     - ``func``, ``shift``
     - 8.0
     -
     -
     - 0.0
     -
     -

The shares are those of the routed partition and core level of run 1028,
with their extracted parasitics, the worst of ss and ff, of the four
placements and of the three passes. ``scan_en`` is held by case analysis in
both modes, so flat timing gives it no share. The worst late shares are those
of ``u_part0`` (``card_data``, ``corner_in`` and ``row_below_in``) and
``u_part3`` (``top_row_out`` and ``right_col_out``, which drive
``nbr_north_data``). Every budget keeps at least 0.140 ns, the early margin of
``card_data`` of ``u_part1`` at ff, over the 0.10 ns that ``make
own-budgets`` asks.

The core level sets every partition's clock pin ahead of the core registers'
mean by the lead of the planned clock, at which the trim of each partition's
branch aims on global routes and once more on the extracted layout (plan,
Clock distribution and Routed stage). The partitions' registers stand 0.122 to
0.130 ns ahead of the core registers' mean at ss in flat timing on the
sign-off extraction (run 1028), and 0.119 to 0.133 ns with both late changes,
all within the trim's aim of 0.12 +- 0.03 ns. The card inputs of partitions 2
and 3 reach their partition across a 30 um margin and take a delay cell
(``dlygate4sd1_1``) as port cell. The south neighbor inputs take the shortest
clock delay cell (``clkdlybuf4s15_1``), because the lead lies below the floor
that their early margin at ff sets for ``u_part0``. In release 1.7 the
tightest budget kept 0.128 ns (``scan_out`` of ``u_part1``, early), in
release 1.2 0.099 ns (the south neighbor inputs of ``u_part0``, early), and
in release 1.1 the card inputs kept 0.021 ns.

Hand-off views
--------------

``make handoff`` collects the views that chip integration takes into
``build/handoff/``, for the partition with the electron-rule ECO, for the core
level built on it and for the core level with both late changes. It builds
whatever is missing through the flow's own targets, proves each flat netlist
equal to its changed RTL and the netlist with supply pins equal in structure
to the flat netlist with the electron rule alone, writes the constraints of
each level, mode and corner with the clock arrivals as numbers and checks
them, and writes ``MANIFEST``. The manifest gives the sha256 and size of every
file, the build files that it rests on, the commit of the checkout and the
placed cells of each level by kind. The target fails when a proof or check
does not pass, when a listed file is missing or empty, when the folder holds a
file that the list does not name, and when a placed cell has no LEF. ``make
handoff-bad-cases`` shows each of these checks failing on a bad input. With
every level of run 1028 built and their merged GDS up to date, the target
wrote 59 files and took 58 s of wall time (run 1028).

The flat netlist is the core level's final netlist with the ECO partition's
final netlist as module ``ecal_part``, which all four placements instantiate.
It is proved equal to the RTL of the ECO's copy (``build/eco/src``) with
``scan_en`` held at 0 and the scan outputs taken off both sides, so the scan
chains are covered by the scan flush simulation and not by the proof. The
SRAM macros are compared at their pins. Both clocks are named in the check,
which then does not look for pulses on clocks and resets.

The core level with both late changes has a flat netlist of its own, the
final netlist of the saturation flag's ECO stage with the same ``ecal_part``
module. It is proved in the same way against the RTL with both patches
(``build/flag_eco/src``). Its layout, its parasitics from its own sign-off
run and its stand-alone constraints are handed over beside those of the core
level without the flag. It has no netlist with supply pins, so the proof below
covers only the core level without the flag. The views with both late changes
are those of the block as it ships.

The netlist with supply pins is written from the routed databases of both
levels, without their taps and fill cells, which hold no devices. It keeps the
decap cells, which the netlist without supply pins leaves out. It is not
simulated or compared with the layout by LVS. Instead
``flow/handoff/pg_proof.py`` holds it against the proved netlist and the final
DEF of each level, and fails unless every rule below holds:

* Both netlists hold the same modules with the same signal ports, wires and
  assignments, and the netlist with supply pins adds only the ports ``VDD``
  and ``VSS``, both inout.
* Every instance of the proved netlist is in the other one, of the same cell,
  with exactly the same signal connections.
* Every pin that the cell's LEF marks as power (``VPWR``, ``VPB``, ``vccd1``,
  ``VDD``) is on ``VDD``, and every ground pin (``VGND``, ``VNB``, ``vssd1``,
  ``VSS``) is on ``VSS``. No signal pin is on either.
* An instance found only in the netlist with supply pins is a tap, decap or
  fill cell, a cell whose LEF gives it supply pins alone.
* Every component of the level's final DEF is in the netlist, with the same
  cell, except the taps and fill cells.

Antenna diodes have a signal pin and are in both netlists. On the layouts of
run 1028 the proof covered 234,417 placed instances, 129,360 of them decap
cells, and 647,596 supply pins. The manifest counts the decap cells apart
from the fill cells.

The project's constraints count each port delay from a register clock pin
that the sign-off command's SDC procedures choose on the built tree. It is
the register whose clock arrival, midway between its early and late arrival,
lies nearest the mean of those of all the level's registers, with macros and
clock gates left out. A timer takes the late arrival at that pin for a late
input delay and the early arrival for an early one, and the other way round
for output delays. A timer that reads these constraints therefore needs the
sign-off command installed, so the hand-off holds them in a form that stands
alone: one SDC for each level, mode and corner, in which every such delay is
the budget with the arrival added, or subtracted for an output. The layout
tool in timer use reads the routed layout, the hand-off's parasitics of that
corner and the project's constraints, and writes the constraints back with
these numbers. Each file begins with a comment line that names the make
target, the constraints, layout, parasitics and corner it comes from, and one
line for each clock that gives its reference pin, the pin's early and late
arrival and the mean. The files hold plain SDC commands with numbers, names and
object queries, without variables, procedures or sourced files. A file is
valid only for its corner and for the hand-off's parasitics, and must be made
again after any change to the layout. The view files are the partition's
functional constraints without the input drivers, from which its timing views
are written.

``make handoff`` times every file again in a session without the sign-off
command's procedures, on the same layout, parasitics and corner, and compares
the worst setup and hold slack of every port with those of the project's
constraints. With the removal of common clock path pessimism turned off, each
slack must agree within 1 ps. The numbers are written to 1 fs, and the largest
difference on the layouts of run 1028 was 8 fs (partition, ss, ``shift``).
The check also fails on a missing file, port or corner, on a line that is not
plain SDC, and on a constraint that matches nothing. ``sdc/slack_check.txt``
gives its figures for each file.

With the removal turned on, the stand-alone file must never give a port more
slack. It does give outputs less. The launching register and the reference
pin share the clock path down to the pin where their branches part, and a
timer takes back the difference between the late and the early arrival at
that pin. With the derates of the constraints (0.95 and 1.05 on cells and
nets) this credit is 0.10 times the pin's latency, and a number cannot carry
it. ``make handoff-credit`` takes the output of each file and clock that
loses most, finds its launching register, its reference pin and the last
clock pin that both share, and fails unless the slack that the output loses,
the timer's credit and 0.10 times that pin's latency without derates agree
within 5 ps. On the layouts of run 1028 they agreed within that in every
file and clock.

.. list-table:: Largest credit at ss, run 1028 (ns)
   :header-rows: 1

   * - level and clock
     - port
     - last common clock pin
     - its latency
     - credit
   * - ``ecal_part``, ``clk``
     - ``top_row_out[71]`` (``func``), ``top_row_out[61]`` (``shift``)
     - leaf buffer of the launching and the reference register
     - 1.506
     - 0.151
   * - ``calo_core``, ``clk``
     - ``res_data[11]`` (``func``), ``nbr_north_data[101]`` (``shift``)
     - the trunk's root driver ``clk_trunk_root``
     - 0.480
     - 0.048
   * - ``calo_core``, ``axi_aclk``
     - ``s_axi_arready`` (``func``), ``s_axi_rdata[0]`` (``shift``)
     - root buffer of the AXI branch's leaf tree
     - 2.216
     - 0.222
   * - ``calo_core`` with both late changes, ``clk``
     - ``res_data[50]`` (``func`` and ``shift``)
     - a leaf buffer of the ``strip_west`` branch
     - 3.141
     - 0.314
   * - ``calo_core`` with both late changes, ``axi_aclk``
     - ``s_axi_rdata[11]`` (``func``), ``s_axi_awready`` (``shift``)
     - root buffer of the AXI branch's leaf tree
     - 2.216
     - 0.222

The stand-alone files are pessimistic on outputs by up to these amounts. At ss
the ``axi_aclk`` reference register (a bit of ``u_axi_port.request_data``)
and the registers of the AXI read data and ready outputs share the AXI
branch's leaf tree down to its root buffer. The ``clk`` reference register of
the core level and the register of its worst output share only the trunk's
root driver. With both late changes the worst output, ``res_data[50]``, is
launched by a register on the same leaf buffer as the reference register
(``u_control_regs.saturated``), so they share the whole tree. Release 1.7's
largest credit was 0.318 ns (``scan_out[6]``), release 1.6's 0.321 ns
(``s_axi_arready``), release 1.5's 0.248 ns (``res_data``), with the ``clk``
reference register on the ``strip_east`` branch, release 1.4's 0.231 ns
(``s_axi_awready``), with the ``clk`` reference register on the southeast
arm, and release 1.3's 0.294 ns. In release 1.2 the largest credit was 0.434 ns at ss
(``s_axi_rdata``), behind 4.341 ns of shared ``axi_aclk`` tree, and in
release 1.1 0.276 ns.

The hand-off's parasitics are those that the sign-off runs extracted and
timed, so the stand-alone files give the mean clock arrivals of the Clocks
section. The flow's own extraction, from which the partition's timing views
are written, puts the clock at the core registers up to about 0.09 ns earlier
(run 600).

The SRAM macros have typical-only Liberty. The core level's constraints give
their instances a 10% derate at every corner, and every timing figure that
rests on them is an estimate. The core level has no abstract or timing view of
its own, since the chip places it as a GDS and times it flat.

.. list-table:: Files in ``build/handoff/``
   :header-rows: 1

   * - file
     - contents
     - rests on
   * - ``gds/ecal_part.gds``
     - layout of the partition with the ECO, merged with the kit's cells
     - ``build/eco/ecal_part/6_eco.gds``, from the ECO stage's DEF
   * - ``gds/calo_core.gds``
     - layout of the core level with the four ECO partitions and the six SRAM
       macros merged
     - ``build/eco/calo_core/5_finish.gds``, from the core level's routed DEF
       and ``gds/ecal_part.gds``
   * - ``netlist/calo_core.v``
     - flat netlist without supply pins
     - ``build/calo_core/5_finish.v`` and ``build/eco/ecal_part/6_eco.v``
   * - ``netlist/calo_core.pg.v``
     - flat netlist with ``VDD`` and ``VSS`` on every cell, macro and
       partition, without the taps and fill cells
     - the routed databases of both levels, each checked to give the final
       netlist above
   * - ``netlist/calo_core.pg.proof.log``
     - the proof of the netlist with supply pins, with the instances, supply
       pins and placed cells of each module by kind
     - both netlists above, the LEF of the kit's cells, the SRAM macros and
       the partition, and the final DEF of both levels
   * - ``netlist/calo_core.equivalence.log``
     - the proof of the flat netlist against the ECO's RTL
     - ``build/eco/src``, the kit's slow Liberty and the SRAM macros' Liberty
   * - ``lef/ecal_part.lef``
     - abstract of the partition, met1 to met4 blocked over its outline
     - the ECO stage's database
   * - ``lib/ecal_part_ss.lib``, ``lib/ecal_part_tt.lib``,
       ``lib/ecal_part_ff.lib``
     - timing views at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each
       written in a session of its own
     - the ECO stage's database, its parasitics at the same corner and
       ``sdc/ecal_part.view.sdc``
   * - ``spef/ecal_part_ss.spef``, ``spef/ecal_part_tt.spef``,
       ``spef/ecal_part_ff.spef``
     - parasitics of the partition with the ECO, from the maximum, nominal and
       minimum RC rules
     - the ECO stage's database
   * - ``spef/calo_core_ss.spef``, ``spef/calo_core_tt.spef``,
       ``spef/calo_core_ff.spef``
     - parasitics of the core level from the same rules, with the partitions
       and macros as abstracts
     - the core level's routed database
   * - ``sdc/ecal_part_C.func.sdc``, ``sdc/ecal_part_C.shift.sdc`` for C =
       ``ss``, ``tt``, ``ff``
     - constraints of the partition in the ``func`` and ``shift`` modes at one
       corner, with the clock arrivals as numbers
     - ``constraints/``, the ECO stage's database and its parasitics at the
       same corner
   * - ``sdc/ecal_part_C.view.sdc``
     - the partition budgets as the timing views of the same corner take them,
       the ``func`` mode without the input drivers
     - ``constraints/ecal_part.func.sdc``, the ECO stage's database and its
       parasitics at the same corner
   * - ``sdc/calo_core_C.func.sdc``, ``sdc/calo_core_C.shift.sdc``
     - constraints of the core level in the ``func`` and ``shift`` modes at
       one corner, with the clock arrivals as numbers
     - ``constraints/``, the core level's routed database and its parasitics
       at the same corner, with the SRAM timing from typical-only Liberty
       (estimates)
   * - ``gds/calo_core_flag_eco.gds``
     - layout of the core level with both late changes, with the four ECO
       partitions and the six SRAM macros merged
     - ``build/flag_eco/calo_core/6_eco.gds``, from the DEF of the saturation
       flag's ECO stage, and ``gds/ecal_part.gds``
   * - ``netlist/calo_core_flag_eco.v``
     - flat netlist of the core level with both late changes, without supply
       pins
     - ``build/flag_eco/calo_core/6_eco.v`` and ``build/eco/ecal_part/6_eco.v``
   * - ``netlist/calo_core_flag_eco.equivalence.log``
     - the proof of that flat netlist against the RTL with both patches
     - ``build/flag_eco/src``, the kit's slow Liberty and the SRAM macros'
       Liberty
   * - ``spef/calo_core_flag_eco_ss.spef``,
       ``spef/calo_core_flag_eco_tt.spef``,
       ``spef/calo_core_flag_eco_ff.spef``
     - parasitics of the core level with both late changes from the same
       rules, with the partitions and macros as abstracts
     - the ECO stage's database, as its own sign-off run extracted it
   * - ``sdc/calo_core_flag_eco_C.func.sdc``,
       ``sdc/calo_core_flag_eco_C.shift.sdc``
     - constraints of the core level with both late changes in the ``func``
       and ``shift`` modes at one corner, with the clock arrivals as numbers
     - ``constraints/``, the ECO stage's database and its parasitics at the
       same corner, with the SRAM timing from typical-only Liberty
       (estimates)
   * - ``sdc/slack_check.txt``
     - the check of the files above: for each, the largest slack difference,
       the largest credit for a common clock path and the reference pins
     - the timer's slack of every port with both sets of constraints
   * - ``sdc/ecal_part.budgets.txt``
     - the partition budgets as a table, with the late and early delay of each
       group of ports in each mode
     - the delay lines of both partition constraints
   * - ``eco/6_eco.def``, ``eco/6_eco.odb``
     - the partition's database after the ECO stage, as DEF and in the layout
       tool's own format
     - the frozen routed partition (``build/ecal_part/5_finish.odb``) and the
       new cone
   * - ``eco/6_eco_changes.txt``
     - the cells that the ECO added, removed and joined anew
     - the ECO stage
   * - ``eco/electron_rule.patch``
     - the change to the RTL, the reference model and the tests
     - the committed project
   * - ``eco/6_eco.tcl``, ``eco/cone.tcl``, ``eco/extract.tcl``
     - the ECO stage, its procedures for logic cones, and the extraction of
       the new cone
     - ``flow/eco/``
   * - ``eco/6_eco.cone.tcl``
     - the new cone that the ECO stage placed, as extracted from the netlist
       of the patched RTL
     - synthesis of the patched RTL
   * - ``MANIFEST``
     - sha256, size and sources of every file above, and the logic cells,
       antenna diodes, taps, decap cells, fill cells and blocks of each level
       and of the core level with its four partitions
     - generated by ``flow/handoff/manifest.py`` from the list in
       ``flow/handoff.mk`` and the final DEF of both levels

ECO
---

The late electron rule of the specification is taken as an ECO on the
partition's routed database, while the committed RTL stays at the freeze.
``make eco`` applies the change to a copy of the project under
``build/eco/src``, synthesizes the labeller's new cone and replaces the old
cone in the routed layout. In run 1012 it adds 11 cells,
removes 18 of the 13,037 placed cells and joins one register anew (0.22%,
against the limit of 3%), fills the rows of the removed cells with 11 decap
cells before its routing, and leaves the outline, pins and every other cell,
decap included, in place. The partition's whole sign-off run on the ECO
passes with the figures of the frozen layout (setup +0.181 ns at ss, hold
+0.058 ns at ff, 13.54 mW). The
patch in ``eco/`` holds the source change alone, and make writes the expected
results of the changed model into the copy. The core level takes the ECO
partition without any change to its own layout, since the outline and pins
are the same. Only its merged GDS and the partition's views change.

The old highest-cell index logic stays in the ECO layout, although the new
rule no longer reads it and it feeds no output. It is 2,089 cells, 16.0% of
the partition (run 1012): the row comparisons and larger-cell multiplexers of
the cluster sums, the index through the five levels of the highest search,
and its 18 registers, which also sit in the scan chains. Removing it would
touch over five times the 3% that the specification allows an ECO, so it is
kept and costs only area and power. The next full build of the partition from
the changed RTL leaves it out, since synthesis of that RTL gives 8,044 cells
against 10,544 (run 400).

The saturation flag of the interface specification (ECO: saturation flag) is a
second late change, taken as an ECO on the core level with the ECO partition
in place. At the ports it changes STATUS bit 1 alone, which reads the flag and
clears it on a write of one. The pins, the port timing, the other registers,
the results, the AXI responses and the constraints stay as they were, and the
partition is not touched. ``make flag-eco`` applies both patches to a copy of
the project under ``build/flag_eco/src``, synthesizes the core level's new
RTL, and replaces the cones of the changed register
(``u_control_regs.response_data[1]``) and of the new one
(``u_control_regs.saturated``) in the routed stage's database, with every cell
of the base layout held in place. The new register stands by its loads in the
AXI strip, on a leaf of the ``strip_west`` branch of ``clk``, and is stitched
into scan chain 5. The new cells take free sites of the plain fill. The whole
sign-off run of the core level with both changes counts 0.60% of its cells
changed, against the 3% that its configuration allows. Its frozen check finds the pins, the outline
and the placement of every other cell unchanged, and it passes at +1.356 ns of
setup at ss and +0.081 ns of hold at ff, with 131.9 mW (run 1028). The
detailed router moves wires of untouched nets around the new ones, so the
frozen check does not hold the wires of the base layout.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make signoff``
     - every level from a clean checkout to GDS, both ECOs included, each with
       its whole sign-off run, then the project's own checks; every step
       runs, and the target fails if any step failed
   * - ``make ecal_part-all``
     - the partition's GDS, views and equivalence with the RTL
       (``make ecal_part-signoff`` adds its whole sign-off run)
   * - ``make calo_core-gds``
     - the core level to its merged GDS (``make calo_core-signoff`` adds its
       whole sign-off run)
   * - ``make eco``
     - the ECO partition's GDS and views (``make eco-signoff`` adds its
       equivalence with the changed RTL and its whole sign-off run)
   * - ``make calo_core-eco``
     - the core level's GDS with the ECO partition, and its sign-off
       configuration (``make calo_core-eco-signoff`` runs it)
   * - ``make flag-eco``
     - the core level's GDS with both late changes and the frozen table of
       its sign-off configuration (``make flag-eco-signoff`` runs it)
   * - ``make own-checks``
     - flat timing of both levels, partition budgets in each placement,
       clock skew, partition output loads, clock slew at every clock pin,
       outline and channels (``make own-checks-eco`` repeats the first four
       with the ECO partition, and ``make own-clock-slew-eco`` the clock
       slew, and the targets ending in ``-flag-eco`` repeat them with both
       late changes)
   * - ``make decap-placed``
     - the decoupling placed at both levels against the need, by group and
       partition (``make decap-need`` derives the need from a build's
       sign-off runs, ``make decap-cells`` measures the cells)
   * - ``make scan-flush``
     - the scan flush of both levels' routed netlists with their delays at ss
       and ff (``make scan-flush-eco`` with the ECO partition)
   * - ``make handoff``
     - every hand-off view in ``build/handoff/``, with the flat netlists
       proved equal to the RTL of each change, the one with supply pins proved
       against the flat netlist with the electron rule alone and the
       stand-alone constraints checked against the project's
       (``make handoff-bad-cases`` shows each check failing)
   * - ``make handoff-credit``
     - the output of each stand-alone constraint file and clock that loses
       most slack, traced to its last common clock pin with the reference
       (``make handoff-credit-bad-cases`` shows the check failing)
   * - ``make chip-spread``
     - the core level's mean clock arrival at each process of the kit's
       cell views at one supply and temperature (``make
       chip-spread-bad-cases`` shows the check failing)
   * - ``make proof``
     - the property check that a table write is never refused for a
       crossing in flight alone (outside CI, about 3 minutes)
   * - ``make ci``
     - what continuous integration runs: ``lock``, ``check-docs``,
       ``check-cases``, ``ci-function``, ``ci-ecal_part`` and
       ``ci-calo_core``
   * - ``make ci-function``
     - sign-off checks lock, design, bench, coverage and mutants of the core
       level, and lock and design of the partition
   * - ``make ci-ecal_part``
     - the partition through placement, the early sign-off run on its placed
       DEF, its floorplan rules, and the equivalence of its synthesized and
       placed netlists with the RTL
   * - ``make ci-calo_core``
     - the core level through placement, the early sign-off run on its
       synthesized netlist, and its floorplan rules
   * - ``make bench``
     - the eight testbench runs in Verilator
   * - ``make sim``
     - the same runs in the simulator of ``tools/``, and the resets run from
       three random start states (``sim-random-start``)
   * - ``make place``
     - both levels through placement (``ecal_part-place``,
       ``calo_core-place``), each stage also on its own
   * - ``make lock``, ``make check-docs``
     - the check of the locked limits, and the documents parsed with
       warnings as errors
