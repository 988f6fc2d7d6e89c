Plan
====

The validation core ``calo_core`` takes eight ECAL front-end cards and two
HCAL cards in every bunch crossing and sends the two best electrons, photons,
neutral-pion (pi0) candidates and hadrons of each crossing off the chip in two
result beats. It is built in sky130hd at 80.16 MHz as one core level with six
SRAM macros and four placements of one hardened partition, ``ecal_part``. The
design is built at full size only, from its first synthesis on. What is seen
at the ports and registers is fixed by the interface specification, and the
targets are those of the specification.

Design and data flow
--------------------

The chip covers a region 16 ECAL cells wide and 16 high, made of four rows of
two cards of 8 by 4 cells. Partition ``p`` serves row ``p``. Its card A
arrives in the first cycle of a crossing and its card B in the second, and
every partition takes one card per cycle.

A cluster is the 2x2 square whose top-right cell is its anchor. A card has 32
clusters and needs 13 neighbor cells: the row below (8 cells), the column
to its left (4 cells) and the corner below and to the left. Every neighbor
comes from a card of the same phase or of the phase before, which the
partitions already hold in registers:

* The row below a card of partition p is the top row of the card of the same
  phase in partition p-1, which that partition's top-row register holds from
  the cycle after the card arrived.
* The left column of card B is the right column of card A of the same
  partition, which its right-column register holds one cycle later still.
* The corner of card B is the top cell of the right-column register of
  partition p-1.

Card A lies on the region's left edge, and its left column and corner read as
zero. The exchange between partitions is therefore fixed wiring with
repeaters and no storage of its own. Partition 3 drives the board above from
the same registers, and the board below drives partition 0 in the same form.
The interface specification's Numbering and Clusters sections give the cell
numbers and the neighbor table.

The two HCAL cards cover the same region with 8 by 8 cells, each facing 2 x 2
ECAL cells. HCAL card 0 faces partitions 0 and 1 and arrives with card A.
HCAL card 1 faces partitions 2 and 3 and arrives with card B.

Each partition forms the 32 sums of its card, finds the highest cluster,
labels it electron or photon, and finds the pair cluster outside the 3x3
block of anchors around it to form the pi0 candidate. The core level looks up
each highest cluster in its partition's ECAL table, which gives the global
coordinates and the facing HCAL cell. It forms the highest HCAL cluster of
each HCAL card and looks it up in that card's HCAL table, which gives the
coordinates and the facing ECAL card. The hadron adder adds that card's best
E_T where the card's best cluster lies in front of the hadron cluster. The
sorter ranks the four kinds and the formatter builds the two beats.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - place
     - function
   * - input stage
     - ``ecal_part``
     - partition
     - registers the card, ``card_first`` and ``card_valid``, clears the cells
       of an invalid card and loads the top-row register
   * - neighbor stage
     - ``ecal_part``
     - partition
     - registers the 13 neighbor cells, zeros the left column and corner of
       card A and loads the right-column register
   * - cluster sums
     - ``ecal_part``
     - partition
     - 32 sums of 12 bits, the highest cell of each cluster and the PS and SPD
       bits of all four cells
   * - highest search
     - ``ecal_part``
     - partition
     - highest of the 32 positions with its sum, highest-cell index and eight
       PS/SPD bits
   * - pair search
     - ``ecal_part``
     - partition
     - highest cluster outside the 3x3 block of anchors around the highest,
       from the held sums
   * - labeller
     - ``ecal_part``
     - partition
     - electron or photon from the PS/SPD bits of the highest cluster, and the
       pi0 sum
   * - neighbor network
     - ``calo_core``
     - channels, north and south margins
     - wires and repeaters between partition ports and board edges
   * - ECAL lookup
     - ``calo_core``
     - beside each ECAL table
     - page, card and position to the table address, read registers in the
       gaps between tables
   * - HCAL clustering
     - ``calo_core``
     - southeast arm
     - HCAL 2x2 sums and the highest cluster of each HCAL card
   * - HCAL lookup
     - ``calo_core``
     - southeast arm
     - HCAL cluster position to coordinates and facing ECAL card
   * - hadron adder
     - ``calo_core``
     - strip
     - HCAL sum plus the facing ECAL card's best E_T on a cell match
   * - sorter and result formatter
     - ``calo_core``
     - strip
     - two best of each kind, two beats of 104 bits
   * - AXI4-Lite slave
     - ``calo_core``
     - strip
     - port registers on ``axi_aclk`` beside the west pins, CTRL, STATUS,
       table access over port 0 and the page check on ``clk``
   * - reset synchronizers
     - ``calo_core``
     - strip
     - one per reset and receiving clock

The labeller takes all eight PS and SPD bits of the highest cluster although
the present electron rule reads only those of the highest cell. The late
electron rule of the specification's Late change section then changes the
labeller's gates alone. The partition carries no spare cells, and the ECO
places its new gates in the partition's free rows.

Size driver
-----------

The parameter ``POSITIONS`` of ``ecal_part`` is the number of cluster
positions that the highest search evaluates per cycle. It is 32, one whole
card, and no other value is built. The specification accepts 16 to 32, but at
16 a partition needs two cycles for a card and takes one card per crossing
instead of two. The chip would then serve four cards per crossing against the
eight of the throughput target in the specification's Function section.
Therefore 16 is rejected. Cells are counted at 32 from the first synthesis
on, and a planned size that proves wrong is corrected in the documents.

Pipeline and latency
--------------------

Cycle 0 is the cycle in which card B of a crossing is at the ports, and edge
``k`` is the rising edge that ends cycle ``k``. Card A runs one edge ahead of
card B through every partition stage.

.. list-table:: Pipeline of one crossing
   :header-rows: 1

   * - edge
     - partition, card B
     - core level
   * - 0
     - input stage, top-row register
     - HCAL card 1 registered (card 0 at edge -1)
   * - 1
     - neighbor registers, right-column register
     -
   * - 2
     - 2x2 sums and highest-cell index
     -
   * - 3, 4
     - highest search
     -
   * - 5
     - labels, ``eg_*`` output registers, mask of the anchors around the
       highest
     - ECAL table address of card A taken
   * - 6
     - pair search
     - ECAL table address of card B taken, read data of card A registered
   * - 7
     - pair search and pi0 sum, ``pi0_sum`` output register
     - read data of card B registered, HCAL read data registered at the
       latest
   * - 8
     -
     - hadron adder
   * - 9
     -
     - sorter, both cards and both HCAL cards merged
   * - 10, 11
     -
     - result beats 0 and 1 registered

The second beat is at the ports in cycle 12, against the limit of 14 cycles in
the specification's Known risks section, which leaves two cycles in hand.

The HCAL path has spare cycles between its input at edge 0 and its read data
at edge 7. They go to registers on both sides of the long hop from the
southeast arm to the strip. Because HCAL card 0 faces card B of partitions
0 and 1, its hadron sum waits for card B's lookups, and the adder takes both
HCAL cards at edge 8.

Memories
--------

The six tables are ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros (479.78 x
397.5 um) behind one wrapper. Port 1 is read only and serves the lookups. An
ECAL table is read on it every cycle (card A, then card B) and an HCAL table
once a crossing. Port 0 reads and writes for software. Both ports are clocked
by ``clk``. Words and addresses are given in the interface specification's
Tables section.

In the macro's own orientation, port 0's data, mask and clock pins are on the
bottom edge, its select, write enable and most address pins on the west edge,
port 1's read data and clock on the top edge, and port 1's address and select
at the east end. The macros block met1 to met4 over their whole area. Their
orientations and positions are given under Floorplan.

Both ports give read data after the falling edge of their clock, and the
register that takes it at the next rising edge sees half a period.

.. list-table:: Half-cycle read
   :header-rows: 1

   * - item
     - ns
   * - half period
     - 6.2375
   * - read data after the falling edge (0.484 typical, with the 10% derate)
     - 0.532
   * - setup uncertainty
     - 0.375
   * - left for the wire to the read register and its setup
     - 5.33

The macro's Liberty is typical only, and these figures are estimates. Its
read-data pins allow 27.6 fF of load, which keeps every read register within
a few rows of its ``dout0`` or ``dout1`` pin. Any shortening of the clock's low
phase by the tree comes straight out of this margin. The Liberty also limits
the transition at the address and mask pins to 0.04 ns, which no cell of the
library meets, so the flow replaces that limit with the design's own slew
limit and the sign-off configuration names those pins.

A crossing takes ``CTRL.page`` and ``CTRL.run`` at the end of its first cycle
(edge -1) and carries them as tags to each of its lookups. Its last read data
is registered at edge 7, eight cycles later, and four crossings at most are
in flight with tags. Port 0 compares the page of a table write, in the cycle
that drives the macro, with ``CTRL.page`` while ``run`` is set and with the
tags of the crossings in flight that were taken with ``run`` set, and refuses
the write on a match. The rule seen by software is in the interface
specification's Register map section. It also keeps port 0 from writing a
word that port 1 reads in the same cycle, for which the macro gives no
defined result.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period
     - registers
   * - ``clk``
     - 12.475 ns
     - partitions, macros, every core-level register outside the AXI port
       registers
   * - ``axi_aclk``
     - 24.95 ns
     - AXI port registers and handshake beside the west pins

``axi_aclk`` rises with every second rising edge of ``clk``. Transfers
between the two are timed, not synchronized, and each gets one ``clk`` period
because every AXI input is registered and every AXI output driven by an
``axi_aclk`` register beside the pins.

The ``clk`` tree starts at its west pin in the strip. It feeds the strip, the
clock pins of the four partitions and six macros, and the southeast arm,
which it reaches through the channel between partitions 1 and 2. Each
partition builds its own tree behind its ``clk`` pin. The core level balances
the four partition pins against one another with the insertion delay of the
partition's timing view, because neighbor cells pass flop to flop from one
partition to the next. Each macro's clock pin and its read registers hang on
one branch, so that skew between them does not come out of the half-cycle
read. The ``axi_aclk`` tree is local to the strip and is balanced against
``clk`` at the registers where the two domains meet.

Both resets are asynchronous at the pins. Each passes a two-flop synchronizer
into every clock that uses it (``rst_n`` into ``clk`` and ``axi_aclk``,
``axi_aresetn`` into ``axi_aclk`` and ``clk``). Every register that a reset
clears takes the synchronizer's output synchronously. Every macro input then
changes only at clock edges, and every AXI handshake flop sees an assertion
at the same edge. The partitions get the ``clk`` copy of ``rst_n``. Their
datapath registers have no reset, and while ``rst_n`` is low the input stage
takes every card as invalid and the partition pipeline fills with zeros. The
synchronizer's delay is counted in the minimum assertion lengths of the
interface specification's Resets section.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - clocks
     - ``scan_en``
     - ``scan_mode``
   * - ``func``
     - ``clk`` and ``axi_aclk`` at their periods
     - 0
     - 0
   * - ``shift``
     - both at 50 ns (20 MHz)
     - 1
     - 1

Scan is full. Each partition has 8 chains and the core level 8 of its own,
each balanced to about the same length within its level. Clock gates are
``sky130_fd_sc_hd__sdlclkp`` behind a wrapper, with ``scan_mode`` on their
test enable, and they are used only where a register bank has a real enable.
``scan_mode`` also takes both resets straight from their pins. A lockup latch
joins the ``clk`` and ``axi_aclk`` segments of a core-level chain.

Floorplan
---------

Outline
~~~~~~~

The outline is an L inside a box of 2380 x 2212 um whose northeast quarter (x
above 1190 um, y above 1106 um) belongs to the optical-link receiver block.
The box follows from the partition column.

.. list-table:: Outline
   :header-rows: 1

   * - dimension
     - made of
     - um
   * - height
     - margins of 20 at the south and north edges, four partitions of 513,
       three channels of 40
     - 2212
   * - west half
     - west band of 40, macro of 479.78, channel of 40, partition of 600, gap
       of 30 to the notch line
     - 1190
   * - width
     - twice the west half, since the receiver block takes a quarter
     - 2380

Every figure of this section moves with the partition outline frozen at RTL
freeze.

Partition column
~~~~~~~~~~~~~~~~

The four partitions stand in one column from x = 560 to 1160 um, all in R0,
with partition p's bottom edge at y = 20 + 553p um (20, 573, 1126 and 1679).
The channels between them are 40 um, the limit of the specification's
Floorplan section. One pin assignment serves all four placements because
they share one column and one orientation. Bit i of ``top_row_out`` lies
directly above bit i of ``row_below_in``, ``corner_in`` lies below
``right_col_out[47:36]``, and ``left_col_in`` lies beside ``right_col_out``.
Every neighbor wire is then a straight run of 40 um across a channel or a
short jog along a north edge.

Macros
~~~~~~

.. list-table:: Macro positions
   :header-rows: 1

   * - instance
     - table
     - orientation
     - lower-left corner (um)
     - read data faces
     - port 0 faces
   * - ``u_ecal_table0``
     - ECAL, partition 0
     - R0
     - (40, 80)
     - gap 0/1
     - south band
   * - ``u_ecal_table1``
     - ECAL, partition 1
     - MX
     - (40, 573)
     - gap 0/1
     - strip
   * - ``u_ecal_table2``
     - ECAL, partition 2
     - R0
     - (40, 1241)
     - gap 2/3
     - strip
   * - ``u_ecal_table3``
     - ECAL, partition 3
     - MX
     - (40, 1734)
     - gap 2/3
     - north band
   * - ``u_hcal_table0``
     - HCAL card 0
     - R0
     - (1610, 80)
     - HCAL gap
     - south band
   * - ``u_hcal_table1``
     - HCAL card 1
     - MX
     - (1610, 573)
     - HCAL gap
     - band below the notch

The ECAL tables leave bands of 80 um at the south and north die edges, gaps of
95.5 um between tables 0 and 1 and between tables 2 and 3, and a strip of
270.5 um between tables 1 and 2 (y = 970.5 to 1241 um) around the line
y = 1106 um. The read registers stand in the gaps. Port 0's registers stand in
the bands for tables 0 and 3 and in the strip for tables 1 and 2. Port 1's
address at the east end of each ECAL table faces its partition across the
40 um channel. The HCAL tables stand at the same heights as ECAL tables 0 and 1,
just east of the corridor, with the same gap between them for their read
registers. Their port 1 address faces the HCAL clustering, which fills the
arm east of them (x = 2090 to 2380 um) beside the HCAL pins. Halos and
channel widths around the macros follow the router's needs at global route.

Pins
~~~~

.. list-table:: Pins of ``ecal_part``
   :header-rows: 1

   * - side
     - length (um)
     - layer
     - tracks
     - pins
   * - east
     - 513
     - met3
     - 754
     - 386 (card, first, valid) on adjacent tracks
   * - north
     - 600
     - met2
     - 1304
     - 192 (top row, right column, left column)
   * - south
     - 600
     - met2
     - 1304
     - 108 (row below, corner)
   * - west
     - 513
     - met3
     - 754
     - 52 (candidates, clock, reset, scan)

At the default spacing of two tracks a pin the east edge offers 377 places for
386 pins, and its pins therefore take adjacent tracks. A partition at least
525 um high would take them at the default spacing.

.. list-table:: Pins of ``calo_core``
   :header-rows: 1

   * - edge
     - extent (um)
     - layer
     - tracks
     - pins
   * - west notch edge (x = 1190)
     - y = 1106 to 2212
     - met3
     - 1626
     - 770 (partitions 2 and 3, ``card_first``, ``card_valid``)
   * - south notch edge (y = 1106), over the corridor
     - x = 1190 to 1590
     - met2, met4
     - 869 + 434
     - 768 (partitions 0 and 1)
   * - east edge below the notch
     - y = 0 to 1106
     - met3
     - 1626
     - 322 (HCAL)
   * - north edge above partition 3
     - x = 560 to 1160
     - met2
     - 1304
     - 108 (``nbr_north_data``)
   * - south edge below partition 0
     - x = 560 to 1160
     - met2
     - 1304
     - 108 (``nbr_south_data``)
   * - west edge, strip
     - y = 970.5 to 1241
     - met3
     - 397
     - 242 (results, AXI, clocks, resets, scan enables, core-level chains)
   * - west edge, bands and gaps
     - beside each ECAL table
     - met3
     - 117 or more each
     - 16 per partition (its chains)

The card pins of partitions 2 and 3 stand level with their partitions' own
east pins on adjacent tracks, and each wire crosses the 30 um gap straight.
``card_first`` and ``card_valid`` stand at the corner of the notch. The strip
holds its 242 pins only on adjacent tracks (61% of them), since the default
spacing gives 198 places. The scan pins of partitions 0 to 3 face the south
band, gap 0/1, gap 2/3 and the north band in turn, and run straight east to
the partition's west edge.

Corridor and crossings
~~~~~~~~~~~~~~~~~~~~~~

Card data for partitions 0 and 1 enters on the south notch edge over the
corridor, which runs down the west side of the southeast arm from x = 1190 to
1590 um and holds no macro. Partition 1's pins take the western half, nearest
the corner, and its bus turns west at partition 1's height. Partition 0's bus
runs on down the eastern half and turns west below partition 1. The two buses
never cross. In the corridor the 768 wires take 59% of the vertical tracks
on met2 and met4, and each bus turns onto met3 over its partition's
east edge. The longest card route, to the bottom of partition 0, is about 1.5
mm.

The partition column is a wall for east-west wiring. The HCAL results (about
60 bits) and the software port of the HCAL tables (about 80 bits) cross it
above partition 1 on met5 (150 tracks over 513 um) and in the channels on
either side of it (58 met3 and 11 met5 tracks each). The 140 signals take
about half of these 288 tracks before the met5 straps are counted.

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - pitch (um)
     - direction
     - partition
     - core level
   * - met1
     - 0.34
     - horizontal
     - rails, short links
     - rails, short links
   * - met2
     - 0.46
     - vertical
     - signals, north and south pins
     - signals, pins on horizontal edges
   * - met3
     - 0.68
     - horizontal
     - signals, east and west pins
     - signals, pins on vertical edges
   * - met4
     - 0.92
     - vertical
     - signals, supply straps
     - signals and grid straps outside partitions and macros, notch pins
   * - met5
     - 3.40
     - horizontal
     - not used
     - grid straps, crossings over partitions and macros

Power grid
~~~~~~~~~~

The partition has met1 rails and vertical met4 straps. The core level has
met1 rails in its own rows, vertical met4 straps outside the partitions and
macros, and horizontal met5 straps over the whole L. The met5 straps join the
partitions' met4 straps and the macros' ``vccd1`` and ``vssd1`` pins on met4
by via4. The supplies are fed at the die edges, where the chip's core ring
meets the met5 straps. The static drop of 3% per rail in the specification's
Targets section is shared between the levels, since their drops add. The
drop is analysed at the typical corner, whose supply is 1.80 V.

.. list-table:: IR drop
   :header-rows: 1

   * - level
     - share
     - at 1.80 V
     - current it carries
   * - core level
     - 2%
     - 36 mV
     - its own cells, the six macros and the four partitions
   * - partition
     - 1%
     - 18 mV
     - its own cells, from its met4 straps

The macro models carry no power, and each macro counts as 6 mW at full read
rate. Each partition counts in the core-level analysis with the power of its
own workload run at its supply pins, and that analysis does not pass while
any macro has no power. Strap widths and pitches are set in the grid script
and checked by the first IR analysis.

Port timing
-----------

Port delays count from the mean clock arrival at the registers. Each budget
leaves the rest of its period, less the setup uncertainty of 375 ps, to the
path inside the block, before the 5% derates.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - period (ns)
     - outside (ns)
     - inside (ns)
     - path inside
   * - card and HCAL data in
     - 12.475
     - 5.0
     - 7.1
     - input buffer, route through the top (up to about 1.5 mm in the
       corridor), partition input path to the input-stage register
   * - ``nbr_south_data`` in
     - 12.475
     - 6.8
     - 5.3
     - about 20 um to partition 0's neighbor registers
   * - ``nbr_north_data`` out
     - 12.475
     - 6.8
     - 5.3
     - partition 3's top-row and right-column registers to the north pins
   * - ``res_*`` out
     - 12.475
     - 5.6
     - 6.5
     - beat registers beside the west pins
   * - ``s_axi_*`` in and out
     - 24.95
     - 11.2
     - 13.375
     - AXI port registers beside the west pins
   * - ``scan_*`` in and out, ``shift``
     - 50
     - 20
     - 29.625
     - chain ends

A step between an ``axi_aclk`` register and a ``clk`` register has 12.1 ns in
either direction. ``card_valid`` carries the heaviest load of the card inputs,
since it clears every cell of a card in all four partitions.

The board-edge exchange joins two of these chips. The driving chip's output
check puts the data at its pins 12.475 - 6.8 = 5.675 ns after its clock edge,
and the receiving chip's input check takes it as arriving 6.8 ns after its own
edge. The board trace and the clock offset between the two chips therefore
share 1.125 ns, and each chip's 375 ps uncertainty stays inside its own half.

Sizes at RTL freeze
-------------------

The partition outline is fixed by 52% utilization of its synthesized cell
area, taps included. The first estimate is 160,000 um2 / 0.52 = 307,700 um2,
taken as 600 x 513 um. The core level gets the channel limit only.

.. list-table:: Sizes
   :header-rows: 1

   * - figure
     - plan
     - measured
   * - partition cells
     - 16,000
     - set at RTL freeze
   * - partition cell area with taps
     - 160,000 um2
     - set at RTL freeze
   * - partition outline
     - 600 x 513 um
     - set at RTL freeze
   * - core-level cells
     - 14,000
     - set at RTL freeze

The L covers 3.948 mm2 (the box of 5.265 mm2 less the receiver's 1.316 mm2).
The partitions take 1.231 mm2 and the six macros 1.144 mm2, which leaves
1.573 mm2 for the core level's cells and wiring. At the partition's 10 um2 a
cell, the core level's cells need about 0.14 mm2 of it. The core level is
bound by its wiring and not by its area.
