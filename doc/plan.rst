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
     - electron or photon from the PS/SPD bits of the highest cluster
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
     - east strip of the southeast arm
     - HCAL 2x2 sums and the highest cluster of each HCAL card
   * - HCAL lookup
     - ``calo_core``
     - beside the HCAL tables
     - HCAL cluster position to coordinates and facing ECAL card
   * - hadron adder
     - ``calo_core``
     - control strip
     - HCAL sum plus the facing ECAL card's best E_T on a cell match
   * - sorter and result formatter
     - ``calo_core``
     - control strip
     - two best of each kind, two beats of 104 bits
   * - AXI4-Lite slave
     - ``calo_core``
     - control strip
     - port registers on ``axi_aclk`` beside the west pins, CTRL, STATUS,
       table access over port 0 and the page check on ``clk``
   * - reset synchronizers
     - ``calo_core``
     - control strip
     - one per reset on its own clock, with a registered copy in the other
       clock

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
``k`` is the rising edge that ends cycle ``k``. A partition stage at edge
``t+n`` holds the card that was at the card ports in cycle ``t``. Card A runs
one edge ahead of card B through every partition stage.

.. list-table:: Pipeline of one crossing
   :header-rows: 1

   * - edge
     - partition, card B
     - core level
   * - -1
     - card A in the input stage
     - ``CTRL.page`` and ``CTRL.run`` taken as the crossing's tags, HCAL
       card 0 registered
   * - 0
     - input stage, top-row register
     - HCAL card 1 registered, first compare level of HCAL card 0
   * - 1
     - neighbor registers, right-column register
     - HCAL highest search
   * - 2
     - 2x2 sums, highest-cell indices and the first two compare levels of
       the highest search, sums held for the pair search
     - highest cluster of HCAL card 0
   * - 3
     - last three levels of the highest search, mask of the anchors around
       the highest and the first two levels of the pair search
     - highest cluster of HCAL card 1
   * - 4
     - label and the last three levels of the pair search
     - card A at the ``eg_*`` outputs, table select and page of card A and
       HCAL card 0 registered
   * - 5
     - ``eg_*`` output registers
     - table addresses of card A and HCAL card 0 taken by the macros
   * - 6
     - pi0 sum
     - table addresses of card B and HCAL card 1 taken, read data of card A
       and HCAL card 0 registered beside the macros
   * - 7
     - ``pi0_sum`` output register
     - read data of card B and HCAL card 1 registered
   * - 8
     -
     - ranking of electrons, photons and pi0 candidates
   * - 9
     -
     - hadron adder, words of the ranked candidates and both hadrons loaded
   * - 10
     -
     - result beat 0 registered
   * - 11
     -
     - result beat 1 registered, with the two hadrons ordered

The second beat is at the ports in cycle 12, against the limit of 14 cycles in
the specification's Known risks section, which leaves two cycles in hand.

The pair search starts in the stage that ends the highest search. It masks
the held sums with the highest position taken from the last compare level
before that is registered, so the 32 sums are held for one stage only. Both
searches are done at edge t+4, and delay registers keep the output cycles of
the interface specification (``eg_*`` in cycle t+6, ``pi0_sum`` in cycle
t+8). The pi0 sum adds the pair sum to the highest sum read back from the
``eg_sum`` register, which holds the same card in that cycle.

The sorter ranks on keys (label, sum and pi0 sum) one cycle ahead of the
words that carry the coordinates, so the words are picked at edge 9 by the
ranks registered at edge 8. The keys of card B come from the partition
outputs, its label and sum through two delay registers, and those of card A
from the register that collects it at edge 7.

The HCAL path has spare cycles. Its highest clusters are ready at edges 2 and
3 and wait in delay registers, so that the HCAL tables are read in the same
cycles as the ECAL tables and with the same tags. Each HCAL card faces both
cards of two partitions, so the adder takes both HCAL cards at edge 9, when
every ECAL card of the crossing has been collected.

Memories
--------

The six tables are ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros (479.78 x
397.5 um) behind one wrapper. Port 1 is read only and serves the lookups of
the crossings taken with ``CTRL.run`` set. Each such crossing reads an ECAL
table twice (card A, then card B) and an HCAL table once, so with ``run`` set
an ECAL table is read in every cycle, and with ``run`` clear no table is read
on port 1. Port 0 reads and writes for software. Both ports are clocked by
``clk``. Words and addresses are given in the interface specification's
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
a few rows of its ``dout0`` or ``dout1`` pin. The read registers load through
a clock gate that is enabled in the cycle after a read, so a port that is not
read holds its last word. Any shortening of the clock's low phase by the tree
comes straight out of this margin. The Liberty also limits the transition at
the address and mask pins to 0.04 ns, which no cell of the library meets, so
the flow reads a copy of the Liberty without that limit, the constraints
bound those pins with the design's slew limit of 0.75 ns, and the sign-off
configuration names them.

A crossing takes ``CTRL.page`` and ``CTRL.run`` at the end of its first cycle
(edge -1) and carries them as tags to each of its lookups. Its last table
address is taken at edge 6 and its last read data registered at edge 7, eight
cycles after the tags. Port 0 compares the page of a table write, in the cycle
that loads the port-0 registers, with ``CTRL.page`` while ``run`` is set and
with the tags of the crossings taken with ``run`` set whose last table
address is still to come (three at most), and refuses the write on a match.
The rule seen by software is in the interface specification's Register map
section. It also keeps port 0 from writing a word that port 1 reads in the
same cycle, for which the macro gives no defined result.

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

Both trees are planned from the floorplan (see Clock distribution below). The
core level gives its registers, the six macros' clock pins and the partitions'
registers one clock arrival, except that each partition's pin leads by the lead
that its input budgets need. The integration notes give the mean clock arrival
of both clocks at every corner.

Both resets are asynchronous at the pins. Each passes a two-flop synchronizer
on its own clock (``rst_n`` on ``clk``, ``axi_aresetn`` on ``axi_aclk``),
which asserts it as well as releases it. Because the two clocks are
synchronous, the other domain takes the synchronized reset through one
register of its own clock instead of a second synchronizer. The AXI port holds
a copy of the core reset on ``axi_aclk``, which answers a transfer cut by the
reset, and the control registers hold a copy of the AXI reset on ``clk``. The
AXI port decides to take a transfer from the core reset on ``clk`` itself, a
timed step of one ``clk`` period like every other step between the clocks,
because the copy lags it by up to one ``axi_aclk`` period. The result
formatter sends the second beat of a crossing whose first beat has left, also
when the core reset is asserted between them. Every register that a reset
clears takes it synchronously, so every macro input and every AXI handshake
flop changes only at a clock edge. The core side of the AXI bridge and the
select of each table's port 0 are cleared by either reset. The synchronizer's
delay and the registered copy are counted in the minimum assertion lengths of
the interface specification's Resets section.

In ``scan_mode`` the synchronizer's output is bypassed by one kit multiplexer
(``sky130_fd_sc_hd__mux2_1``) inside the synchronizer wrapper. The raw pin
therefore reaches only the synchronizer and that multiplexer, and synthesis
cannot fold it into the logic of the registers that the reset clears.

The partitions get the ``clk`` copy of ``rst_n``. Their datapath registers
have no reset. While ``rst_n`` is low the input stage takes every card as
invalid, so the partition's own cells and its ``top_row_out`` and
``right_col_out`` become zero. The neighbor registers take their inputs as
they come. Partitions 1 to 3 get zeros from the partition below, and their
outputs settle to zero apart from ``eg_card_b``, which follows
``card_first``. Partition 0 takes its row below and corner from
``nbr_south_data``, which no reset clears, so its ``eg_*`` and ``pi0_sum``
outputs show clusters of the cells that the board below drives. No result
shows them, because the core reset drops every crossing in flight and clears
``CTRL.run``. The partition holds no
clock gate and no reset synchronizer, so it has no ``scan_mode`` port.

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
     - both at 50 ns (20 MHz), in phase
     - 1
     - 1

Scan is full. Every flop is swapped for its scan twin after the floorplan,
and the chains are stitched by location after the first global placement.
Each partition has 8 chains of 214 or 215 flops (1,715 in all), walked in
lanes that start and end at the chain's scan pins on the west edge. The core
level has 2,521 flops in eight chains, seven of 315 flops and one of 316. The 93
``axi_aclk`` registers head chain 6, joined to its ``clk`` part by a
``sky130_fd_sc_hd__dlxtn_1`` lockup latch, because the constraints time
``scan_in[6]`` from ``axi_aclk``.

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` behind a wrapper, with
``scan_mode`` on their test enable, and they are used only where a register
bank has a real enable. The core level has 24 of them: three in each table
wrapper (port-0 request, port-0 read data, port-1 read data), three in the
AXI port, two in the control registers and one for the sorter's result
registers. The partition has none.

Clock distribution
~~~~~~~~~~~~~~~~~~

The core level's ``clk`` distribution is fixed by the plan: a trunk and
branches of placed drivers, below which the tree builder builds only the leaf
trees. The branch ends are sized and placed so that the core registers see
the clock at one time, and the partitions' registers a fixed lead earlier, the
partition's own tree counting as the leaf tree below its pin. ``make
clock-plan`` writes the stage tables below from
``flow/calo_core/clock_plan.csv``, which the tree stage reads as well.

The ``clk`` pin stands on the west edge in the control strip at y = 1108.6 um.
A ``clkbuf_16`` beside it (``clk_trunk_root``) drives the trunk east through
the middle of the strip to the distribution point at (740, 1117) um. The point
lies in the channel between the ECAL tables and the partition column, where
the channel between partitions 1 and 2 opens, 40 um below the middle of the
partitions' clock pins (x = 806.84 um, y = 329 to 1986 um). The southeast arm
is reached from it through that channel and the corridor, and the strip's
registers, the largest group outside the partitions, lie along the trunk on
its way there. Every branch starts on the trunk's net, so no branch waits for
the stages of another.

.. list-table:: Branches of ``clk``
   :header-rows: 1

   * - branch
     - clock pins
     - route from the trunk
   * - ``part0`` to ``part3``
     - one partition's ``clk`` pin
     - a delay cell, a second cell beside it and a driver at the
       distribution point, along the channel beside the column to the pin;
       the partition's own tree below it
   * - ``se_north``, ``se_south``, ``corridor``
     - registers east of the HCAL tables' west edge (x = 1695 um), above and
       below y = 577 um, and those of the corridor between the column and the
       tables
     - ``clk_trunk_east`` at the point, through the channel between partitions
       1 and 2 to ``clk_trunk_corridor`` at (1240, 1080), across the corridor
       to the west end of the HCAL read gap (1690, 575); the south end has a
       cell of its own in front of it
   * - ``hcal0_port1``, ``hcal1_port1``
     - each HCAL table's port-1 clock pin with that port's read registers
     - from ``clk_trunk_corridor`` beside the southeast ends
   * - ``hcal0_port0``, ``hcal1_port0``
     - each HCAL table's port-0 clock pin with that port's read registers
       and the table's port-0 request registers
     - ``clk_trunk_hcal0`` and ``clk_trunk_hcal1`` at the distribution
       point, east through the channel between partitions 1 and 2; table
       0's net is repeated at the corridor's north end
       (``clk_trunk_hcal0_corridor``) and runs down the corridor to the end
       beside the table's port-0 pins, and table 1's reaches a delay cell
       and the end in the middle of its registers below the notch
   * - ``strip_west``, ``strip_east``, ``sorter``
     - registers of the control strip west and east of x = 400 um; the 231
       result registers behind the sorter's gate
     - ``clk_trunk_strip`` under the trunk at (400, 1125), then a delay cell
       for each side, with a second cell beside the east side's
   * - ``ecal1_port0``, ``ecal2_port0``
     - port 0 of ECAL tables 1 and 2, whose clock pins (x = 151 um) face the
       strip
     - from ``clk_trunk_strip`` through a shared delay cell, with a second
       cell in front of table 2's end
   * - ``ecal0_port1`` to ``ecal3_port1``, ``ecal0_port0``, ``ecal3_port0``
     - port 1 of every ECAL table with the registers of its half of the read
       gap; port 0 of tables 0 and 3 in the south and north bands
     - ``clk_trunk_gap01`` and ``clk_trunk_gap23`` at the point, down and up
       the channel to the mouths of the read gaps (700, 523) and (700, 1709),
       then a delay cell and a second cell for each port-1 end and a single
       cell in front of table 0's port-0 end

Each table's clock pin shares its branch with that port's read registers,
behind the port's read gate (port 0) or lookup gate (port 1), so that skew
between them does not come out of the half-cycle read. Port 0's branch also
takes the port-0 request registers behind the table's port gate. Each HCAL
port-0 end stands where its registers are, and its feed starts at the root
at the distribution point, since the corridor's trunk reaches the tables too
late for a repeated net. HCAL table 0's 45 request registers stand beside its
port-0 pins (see Placement range) and its read registers below the table, so
its end stands at (1680, 100) um, 1.9 mm of wire from the point, and the net
is repeated once. Table 1's registers stand along the band below the notch,
from x = 1169 to 1766 um in the 0.55 layout and further west at 0.50 and
0.60 (Design review, L11), and its end stands in their middle at (1600, 965)
um, 1.0 mm from the point, behind a delay cell. The sorter's
gate feeds 231 registers, whose own tree is two levels deep, so it has a
branch end of its own, where in a strip branch it would hold back the strip's
other registers by about 0.6 ns. The west band holds four registers outside
the strip (run 803) and has no branch. Like every register outside a
branch's area, they go to the branch whose area lies nearest.

.. figure:: images/clock_tree.png
   :width: 100%
   :alt: planned clock drivers and their routed wires over the outline

   The planned drivers of ``clk`` and ``axi_aclk`` (black) and their routed
   wires by layer over the outline, partitions and tables, on the layout of
   the release run (run 1028, ``make plan-pictures``).

Trunk and branch nets run on met3 to met5, as every clock net of the level,
at the router's default widths (0.30 um on met3 and met4). At 1 mm a met3 or
met4 run has about 160 ohm, a fifth of a ``clkbuf_16``'s output resistance at
ss (about 1.1 kohm from its delay tables), so a wider wire would mostly add
capacitance. They take a non-default rule of double spacing on met3 to met5
(``CLOCK_TRUNK``), because each of them carries the edge of hundreds of
registers beside signal wires for up to 1 mm, and the wider gap cuts the
coupling that moves that edge with a neighbor's switching. No trunk wire
crosses a partition or a table. The trunk keeps to the strip, the channels,
the read gaps and the corridor, where the grid's met4 and met5 straps stand as
in Power grid.

Each stage is timed from the kit's Liberty at the three corners, with the
wire's capacitance at met3's 0.215 fF/um, the largest of the three clock
layers, and its resistance as an Elmore delay. Below each branch end the
table gives the leaf tree's latency in levels of the tree builder, one level
being 0.36, 0.20 and 0.135 ns at ss, tt and ff as on the layout of run 803.
The first plan counted two or three levels below an end and a gate at its
Liberty delay, and the first layout (run 900) built deeper trees, with a mean
arrival of 3.07 ns at ss against the 2.70 ns estimated. The levels in the
table are those that the tree builder took on the global routes of the 0.55
layout of run 1015, and for table 0's port-0 end of run 1020. A partition's own tree is its views' clock tree path at the slew that
its pin gets (0.14 to 0.37 ns at ss, which gives 1.45 to 1.49 ns). Delay cells (``clkdlybuf4s15_1`` to
``clkdlybuf4s50_2``) hold back the branches near the root. From ss to ff they
speed up 2.5 to 2.9 times and the buffers 2.1 to 2.9 times, with their loads,
so two branches that meet at ss can stand up to about 0.08 ns apart at ff.

No planned net is longer than the reach of the cell that drives it. The reach
is the longest wire at whose far end the slew stays within the 0.75 ns limit
less the quarter that the long nets' rule keeps in hand (0.5625 ns at ss),
with the cell driven at that slew, the same wire figures and a cell of its
own kind at the far end. ``make clock-plan`` stops on a net beyond its reach,
and such a net is repeated. On long nets the sign-off extraction read up to
1/0.852 of the flow's slew (run 1000), so a net within its reach stays under
0.66 ns there. In release 1.4 table 0's port-0 branch was one net of 1.9 mm,
planned as 600 um, and carried the level's worst clock pin slew, 0.709 ns at
ss on the sign-off extraction, where ``buf_16`` reaches 1,597 um.

.. include:: clock_plan.inc

Leaf trees
^^^^^^^^^^

The tree stage places the planned drivers, moves every clock pin to its branch
end and builds the leaf trees in two passes. The first pass builds the trees
behind the 24 clock gates. Each gate first moves into the middle of its
registers, so that its own tree stays short. The second pass builds each
branch end's tree, and because the tree builder counts the time behind a gate,
it balances the gated registers against the rest of the branch. A branch end
then sees the leaf tree of the table above, within one level.

The tree builder fits the top of a leaf tree to the cell that drives its net,
and it builds the trees of all branch ends in one call and fits them to each
other. A change of one end's cell could therefore move its own tree and the
trees of other ends by a level (run 1020). Every branch end drives its net
as ``buf_16`` while both passes build their trees, and then takes its cell
from the stage table back, as the trims change it later. A change of an end's
cells or of another end's feed then moves its registers by that feed's own
delay and leaves every leaf tree as it was. The trees still follow the
placement of their registers.

Trim
^^^^

On the first global routes each branch end is trimmed once, the core ends
first and then the partitions against the core registers' mean that those
leave. An end fed from the trunk takes the ``clkbuf`` or ``buf`` cell of size
1 to 16 that brings its registers' mean arrival at ss nearest the aim, among
those that keep the slew at every pin of its net within 0.70 ns at ss. Where
cells beside an end feed it alone, each of them takes one of 15 ``clkbuf``,
``buf`` and ``clkdlybuf4s`` cells and the end takes ``clkbuf_16``,
``buf_12`` or ``buf_16``, all chosen together. A repeater of a branch net
keeps its cell in every trim, because its net is planned within that cell's
reach, so a stage in front of an end is trimmed with it only where it stands
within 50 um of the next stage.

One delay cell moves an end in steps of up to 0.3 ns (``clkdlybuf4s25`` to
``clkdlybuf4s50``), about a seventh of a branch end's arrival, and in release
1.5 the aims of ``u_part1`` and ``u_part2`` lay in such a gap, 0.075 and
0.060 ns from the nearest cell. The partitions' feeds, the four ECAL port-1
ends, the strip's east end and table 2's port-0 end therefore have a second
cell beside the delay cell, and two cells of the list give sums 0.01 to
0.03 ns apart. Their 675 combinations with the end's cell are not all timed,
since a timing update after a cell swap takes about 0.15 s at this size.
Each stage's cells are timed alone, every combination is predicted as the sum
of their changes, and the eight predicted nearest the aim are timed, twice in
turn. Pairs of stages, with at most 48 combinations, are all timed.

The aim is the mean of the level's registers for a core branch, 0.04 ns ahead
of it for the branches whose registers take partition outputs (the ECAL
port-1 ends, the strip's east end and the sorter), and the mean less the lead
for a partition, whose registers count with the pin's arrival and its own
tree. The trim is recorded in ``4_route_trim.txt`` with the arrival at ff. A
trim over a tenth of the branch end's arrival means the plan needs mending.
The stage table holds the cells that the trims chose on the 0.55 layout.
``make clock-plan-trims`` writes them back from the route stage's report and
then runs ``make clock-plan``, so that no planned net lies beyond its cell's
reach. Since the leaf trees no longer change with the ends' cells (see Leaf
trees), a table mended to a trim's cells gives the same trees again. The
0.55 placement of the present RTL took eight ends over a tenth (up to
33.5%) with the previous layout's table, and one pass of the table brought
every trim within 6.4% (run 1027). Two kinds of end keep a cell that
the trims would change. The trims took table 1's and table 3's port-0 ends
to ``clkbuf_1`` and ``buf_4``, beyond their planned reach, since those trees
are shallower with the request registers beside the pins, so each of these
ends has a planned delay cell in front and keeps a strong cell. The HCAL
port-1 ends are trimmed to ``buf_2`` on their routed nets, which the plan's
estimate on the planned 490 um puts over the slew limit, so the table holds
``clkbuf_4`` (``CLOCK_PLAN_HELD``) and their trims stay at about 6%.

The trees do change with the placement, and a level is about 0.25 ns at ss,
over a tenth of an ECAL end's arrival. With the table of release 1.7's 0.55
layout, five ends passed a tenth at 0.50 (up to 26.3%) and six at 0.60 (up
to 16.5%, run 1023); the range was not built again with the present table. Most of them have trees a level or two off those at 0.55:
``ecal1_port1``, ``ecal1_port0`` and ``ecal3_port1`` at 0.50, and
``ecal1_port1``, ``ecal0_port0``, ``hcal1_port0``, ``ecal2_port1`` and
``strip_west`` at 0.60. The corridor's end at both densities and
``strip_west`` at 0.50 keep their levels and still pass a tenth, which was
not traced further. A table mended at one density would put the other two
further off, so the table stays that of the release density.

The routed stage trims the partitions' ends once more, on the flow's
extraction of the routed layout, with the same lists and search, and with
them the core ends whose registers take partition outputs, those first. Each
changed cell keeps its place: decap under a wider cell is taken out, and a
cell that then overlaps another, including another changed cell such as the
delay cell beside it, is legalized with every other cell held. Only the nets
on the changed cells' pins are routed again. Since a partition's delay cell
hangs on the trunk's net, every branch end is timed again after each round,
and the rounds go on until every trimmed end lies within 0.03 ns of its aim
(``4_repair_trim.txt``, ``4_repair_branches.txt``). The extraction reads the
partitions 0.03 to 0.05 ns later against the mean than global routes do, so
the routed trim moves them by about 3% of their arrival.

Partition lead
^^^^^^^^^^^^^^

A partition that sees its clock later than the core registers' mean uses up
the early budgets of its inputs, whose input delays count from that mean. One
that sees it earlier uses up the late budgets of its inputs and the early
budgets of its outputs. The windows below come from the budgets of run 803 at
each placement, where the partitions' registers stood ahead of the core
registers' mean by the leads in the second column. Each input's early margin
grows by the lead and its late margin falls by it, outputs the other way, and
every margin must keep 0.10 ns.

.. list-table:: Partition lead against the core registers' mean (ns)
   :header-rows: 1

   * - partition
     - run 803 at ss / ff
     - allowed at ss
     - allowed at ff
     - bound by (ss; ff)
   * - ``u_part0``
     - 0.128 / 0.039
     - 0.119 to 0.209
     - 0.040 to 0.085
     - ``row_below_in`` early, ``card_data`` late; ``row_below_in`` early,
       ``scan_out`` early
   * - ``u_part1``
     - 0.127 / 0.027
     - 0.038 to 0.558
     - 0.014 to 0.123
     - ``card_data`` early, ``scan_out`` early
   * - ``u_part2``
     - 0.037 / 0.008
     - -0.093 to 0.275
     - -0.029 to 0.119
     - ``card_data`` early, ``eg_sum`` early; ``card_data`` early,
       ``scan_out`` early
   * - ``u_part3``
     - 0.032 / 0.005
     - -0.018 to 0.427
     - -0.029 to 0.105
     - ``pi0_sum`` late, ``right_col_out`` early; ``card_data`` early,
       ``scan_out`` early

Every window takes the inputs as launched at the core registers' mean, which
holds for the ports and the core registers. The neighbor inputs
(``row_below_in``, ``corner_in``, ``left_col_in``) of partitions 1 to 3 are
launched in the partition below, so all four partitions take one lead, and
the neighbor exchange then sees only the partitions' own spread. The
registers that take a partition's outputs stand behind the boundary by the
lead, so the skew across the partitions' edges is the lead and the core
branches' lateness against the mean. The partitions are trimmed to their
lead on the extracted layout, where the sign-off extraction puts their pins
within 0.01 ns of the flow's on release 1.3's layout (run 1000) and within
0.023 ns on release 1.4's (run 1005), so no allowance for extraction is
aimed. The lead is 0.12 ns at ss and is held within 0.03 ns of it, so 0.09
to 0.15 ns. That is below ``u_part0``'s
window of run 803, whose floor was its ``row_below_in`` early margin at ff. Its
south neighbor inputs therefore take the shortest clock delay cell
(``clkdlybuf4s15_1``) as port cell in place of ``buf_1``, about 0.14 ns more at
ss and 0.05 ns at ff, which lowers that floor by about 0.05 ns at ff and leaves
the late margin of those inputs about 0.47 ns. The partitions' own trees speed
up 2.7 times from ss to ff and the core branches about 2.7 times with their
delay cells, so the lead at ff is about 0.05 ns. The card inputs
of partitions 2 and 3 reach their partition across a 30 um margin, so their
port cells are a delay cell (``dlygate4sd1_1``) in place of ``buf_2`` (run
803).

The skew across a partition's edge is the capturing register's clock
arrival less the launching register's. On a path out of a partition it is
the partition's lead, plus the launching register's place ahead of its
partition's mean, plus the capturing register's place after the core
registers' mean. The sign-off extraction puts the partitions' registers
within 0.023 ns of the flow's, and a partition's registers lie within
0.012 ns of their mean on the early side. The branches whose registers
capture partition outputs are aimed 0.04 ns ahead of the mean, their ends
land within 0.03 ns of that aim, and their leaf trees hold their registers
within 0.03 ns of the end's mean, so a capturing register lies at most
0.02 ns after the core registers' mean. The skew therefore stays under
0.15 + 0.023 + 0.012 + 0.02 = 0.205 ns at ss, and the design figure is
0.25 ns, which leaves 0.045 ns for the leaf trees and extraction. On paths
between partitions the skew is the difference of two leads, at most 0.06 ns,
and the partitions' spread of 0.03 ns. At ff every term is about 2.7 times
smaller. The own skew check holds every path across an edge to 0.25 ns at
both corners, and the rest of the specification's 375 ps setup uncertainty
is left to the clock's jitter and the level's other paths.
The 0.55 layout measures +0.199 ns at ss and +0.048 ns at ff on the sign-off
extraction (run 1028), +0.118 and +0.046 ns in release 1.7, +0.092 and
+0.028 ns in release 1.6, and +0.231 and
+0.085 ns in release 1.5, whose ``u_part1`` and ``u_part2`` led by 0.195 and
0.181 ns.

``axi_aclk``, gates and scan
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The ``axi_aclk`` pin stands at y = 1113.35 um beside ``clk``'s. Its registers
and three gates stand in the strip's northwest corner, so its tree is local: a
``clkbuf_16`` beside the pin, two delay cells and a branch end at (60, 1190)
um, with the gates and their trees below. Its estimate, 2.99, 1.67 and 1.13 ns
at ss, tt and ff, meets the ``clk`` registers' mean within 0.1 ns at every
corner. Every transfer between the two clocks gets a whole ``clk``
period, so that spread costs nothing at ff. The trim aims ``axi_aclk`` at the
``clk`` registers' mean as well.

The 21 gates of ``clk`` and the three of ``axi_aclk`` hang on their branches
as registers do, and the tree builder's second pass balances them.

Scan shift runs on the same trees, with both clocks at 50 ns and in phase. A
chain that passes from one branch to another is timed as any hold path
between the two branches' registers. The trim holds the branches together at
ss, and at ff they may stand up to 0.08 ns further apart, so such hops get
hold cells from the repair, which runs with ``scan_en`` free as before. A
lockup latch serves only where a chain changes clock, and the AXI registers
head chain 6 with one, as before.

Mean arrival
^^^^^^^^^^^^

On the southeast arm, the farthest branch, the ends put out the edge at 1.93
to 2.17 ns at ss, and the leaf trees bring it to the registers at 3.05 to
3.33 ns. The estimate takes each branch's leaf levels from the stage table's
levels column, which holds the trees of run 1015. For ``ecal3_port0`` that
is 6.19 levels, from before its request registers stood beside the table's
pins, so with its delay cell it is estimated at 4.01 ns, where the release
layout's trees bring it to 3.25 ns on global routes (run 1027). The estimate
for the level's registers is 3.222, 1.843 and 1.264 ns at ss, tt and ff with
the stage table of run 1027, against 4.455, 2.492 and 1.661 ns with the tree
builder's stock tree (run 803). Since the trunk and branch drivers stand where the plan puts them, a
change of placement moves only the leaf trees, whose depth depends on the
registers of each branch's area.

Floorplan
---------

.. figure:: images/floorplan.png
   :width: 100%
   :alt: floorplan: partitions, SRAM tables, decap rows and other cells

   The routed core level of the release run (run 1028, ``make plan-pictures``): the
   partitions in blue, the tables in orange, decap cells in green and other
   cells in grey.

Outline
~~~~~~~

The die is an L, given to the layout tool as a polygon. It is a box of 2380 x
2235.84 um without its northeast quarter (x above 1190 um, y above
1117.92 um), which belongs to the optical-link receiver block. The receiver's
quarter holds no rows, straps, pins or cells of this block.

.. list-table:: Outline
   :header-rows: 1

   * - dimension
     - made of
     - um
   * - height
     - margins of 32.64 (12 rows) at the south and north edges, four
       partitions of 514.08, three channels of 38.08
     - 2235.84
   * - west half
     - west band of 121.90, ECAL table of 479.78, channel of 205.16,
       partition of 352.36, east margin of 30.80 to the corner
     - 1190
   * - width
     - twice the corner
     - 2380

The height is rounded to an even number of rows (822), so that the corner at
half the height lies on a row edge. The edge margins hold the board neighbor
ports' buffers, which found no rows beside the partitions' halos at 20 um
(run 200). The corner at x = 1190 um is fixed by the chip, so the west half
has more room than the column and its tables need. The west band of 122 um
is what remains, and it is open to core-level cells.
The figures of this section follow from the partition outline, which was
frozen with the first synthesis (see Sizes at RTL freeze).

Partition column
~~~~~~~~~~~~~~~~

The four partitions stand in one column at x = 806.84 um, all in R0, with
their east edges 30.80 um west of the corner. The pitch is the partition
height plus 40 um, rounded down to whole rows (203 rows, 552.16 um), which
makes the channels 38.08 um wide, inside the limit of 40 um of the
specification's Floorplan section.

.. list-table:: Partitions
   :header-rows: 1

   * - instance
     - lower-left corner (um)
     - faces
   * - ``u_part0``
     - (806.84, 32.64)
     - corridor, south edge
   * - ``u_part1``
     - (806.84, 584.80)
     - corridor
   * - ``u_part2``
     - (806.84, 1136.96)
     - west notch edge
   * - ``u_part3``
     - (806.84, 1689.12)
     - west notch edge, north edge

Partition 2 starts 19.04 um above the corner line, so the channel between
partitions 1 and 2 (y = 1098.88 to 1136.96 um) straddles it. One pin
assignment serves all four placements because they share one column and one
orientation. Bit i of ``top_row_out`` lies directly above bit i of
``row_below_in``, ``corner_in`` lies below ``right_col_out[47:36]``, and
``left_col_in`` lies beside ``right_col_out``. Every neighbor wire is then a
straight run across a channel or a short jog along a north edge.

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
     - (121.90, 78.88)
     - gap 0/1
     - south band
   * - ``u_ecal_table1``
     - ECAL, partition 1
     - MX
     - (121.90, 571.20)
     - gap 0/1
     - control strip
   * - ``u_ecal_table2``
     - ECAL, partition 2
     - R0
     - (121.90, 1264.80)
     - gap 2/3
     - control strip
   * - ``u_ecal_table3``
     - ECAL, partition 3
     - MX
     - (121.90, 1757.12)
     - gap 2/3
     - north band
   * - ``u_hcal_table0``
     - HCAL card 0
     - R0
     - (1700.16, 78.88)
     - HCAL gap
     - south band
   * - ``u_hcal_table1``
     - HCAL card 1
     - MX
     - (1700.16, 571.20)
     - HCAL gap
     - band below the notch

The ECAL tables stand 205.16 um west of their partitions, where port 1's
address at the east end of each table faces the partition's candidate
outputs. The channel carries the partition's outputs and the lookups to the
control strip (at 40 um its global route overflowed by 832 tracks, run 200),
and its rows hold the decap that serves the partition within 150 um and,
beyond that, the table (see Decoupling). The width is the partitions' reach
of 150 um and a 50 um ring of the table side by side, beside the table's
5 um halo. In run 700 the
channel was 80.04 um wide and mostly soft blockage, so partitions 2 and 3,
which face the receiver's quarter on their east side, had 100 and 132 pF of
core decap within 150 um. The wider channel moves only full-cycle paths, from
the partitions' candidate outputs to the address pins and from the read
registers to the strip, since the read registers stand along their table's
data pins and move with it, and their half-cycle paths keep their length.
The tables leave bands of 78.88 um at the south edge and 81.22 um at the
north edge, read gaps of 94.82 um between tables 0 and 1 and between tables 2
and 3, and a control strip of 296.10 um between tables 1 and 2 (y = 968.70 to
1264.80 um) around the corner line. Port 0's registers stand in the bands for
tables 0 and 3 and in the strip for tables 1 and 2.

The HCAL tables stand at the heights of ECAL tables 0 and 1, with the same
read gap between them. They leave a strip of 200 um at the east edge for the
HCAL clustering beside the HCAL pins, and a corridor of 510 um between the
corner and the tables that holds no macro. Above HCAL table 1 a band of
149.22 um separates it from the notch edge.

The registers that take each read port are held in a region 30 um deep (about
ten rows) along the macro edge that carries that port's data, which holds the
port's 32 registers several times over. Every macro has a halo of 5 um. Soft
blockages keep the channels between partitions and the east margin of
partitions 2 and 3 for repair buffers and repeaters, which global placement
would otherwise fill with logic of the strip. The channels between each ECAL
table and its partition are soft blockages in global placement alone. The
flow removes them after it, so that repair buffers can use their rows and
decap fills the rest at the rows' own reserve.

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
     - 514.08
     - met3
     - 738
     - 386 (card, first, valid)
   * - north
     - 352.36
     - met2
     - 740
     - 192 (top row, right column, left column)
   * - south
     - 352.36
     - met2
     - 740
     - 108 (row below, corner)
   * - west
     - 514.08
     - met3
     - 738
     - 51 (candidates, clock, reset, scan)

The tracks are those clear of the corner keep-out of 6 um. The east, north
and west pins are spread evenly over the tracks of their side in order. Each
south pin stands in line with the north pin that drives it from the placement
below (see Partition column), so the south pins form two groups,
``row_below_in`` at x = 6.21 to 175.49 um and ``corner_in`` at x = 305.21 to
344.31 um, with the spacing of the north pins. On the east edge 386 pins
take 738 tracks, so 33 of the 385 steps between pins are a single track and
the rest two. The partition's ports, their order on each side and its supply
pins are given in the integration notes.

.. list-table:: Pins of ``calo_core``
   :header-rows: 1

   * - edge
     - extent (um)
     - layer
     - pins
   * - west notch edge (x = 1190)
     - y = 1124.4 to 2196.7
     - met3
     - 770 (partitions 2 and 3, ``card_first``, ``card_valid``)
   * - south notch edge (y = 1117.92), over the corridor
     - x = 1220.2 to 1695.1
     - met2 and met4
     - 768 (partitions 0 and 1)
   * - east edge below the notch (x = 2380)
     - y = 6.5 to 1111.5
     - met3
     - 322 (HCAL)
   * - north edge above partition 3
     - x = 813.1 to 1151.2
     - met2
     - 108 (``nbr_north_data``)
   * - south edge below partition 0
     - x = 813.1 to 1151.2
     - met2
     - 108 (``nbr_south_data``)
   * - west edge, control strip
     - y = 974.8 to 1258.3
     - met3
     - 242 (results, AXI, clocks, resets, scan enables, core-level chains)
   * - west edge, bands and gaps
     - beside each ECAL table
     - met3
     - 16 per partition (its chains)

The card pins of partitions 2 and 3 stand on the met3 track of their
partitions' own east pins, and each wire crosses the 30.80 um east margin
straight. ``card_first`` and ``card_valid`` reach all four partitions and
enter at the elbow, in the channel between partitions 1 and 2. The board
neighbor pins stand on the tracks of the partition pins that they meet, 32.64
um away across the edge margin, so bit i of ``nbr_south_data`` stands directly
under bit i of ``nbr_north_data``. Bits 0 to 95 of each bus lie at x = 813.05
to 982.33 um and bits 96 to 107 at x = 1112.05 to 1151.15 um, and neither bus
is spread over its extent. The strip's 242 pins take 56% of the 435 met3
tracks on its edge. The scan pins of partitions 0 to 3 face the south band,
gap 0/1, gap 2/3 and the north band in turn, and run east to the partition's west edge.

Corridor and crossings
~~~~~~~~~~~~~~~~~~~~~~

The card pins of partitions 0 and 1 stand over the corridor alone, from
30 um east of the elbow to the halo of the HCAL tables (x = 1220.2 to
1695.1 um). Adjacent pins alternate between met2 and met4, 384 on each, and
the met4 pins keep clear of the straps. Partition 1's bus takes the part
nearest the corner and partition 0's the rest. Each bus is ordered from its
partition's highest pin down, so the wires drop down the corridor and west
to the column without crossing. The longest card route, from the east end
of the pins to the bottom of partition 0, is about 1.6 mm.

The pins were first spread over the whole south notch edge on met2. The
wires from the pins over and east of the HCAL tables then had to run west
through the band between HCAL table 1 and the notch edge, and they filled
it. Run 200 compared both spreads from placement to global routing on the
same floorplan:

.. list-table:: Card pins of partitions 0 and 1 at global route
   :header-rows: 1

   * - spread
     - edges over capacity
     - worst setup slack (ns)
   * - whole south notch edge, met2
     - 84
     - +0.613
   * - corridor only, met2 and met4
     - 0
     - +1.443

The first pins keep 30 um off the elbow, where partition 1's east margin and
the mouth of the middle channel meet.

The partition column is a wall for east-west wiring. The HCAL results and the
software port of the HCAL tables cross it on met5 above partitions 0 and 1
(about 150 tracks over each, less the straps), in the channel between
partitions 0 and 1 (56 met3 tracks in its 38.08 um), and in the part of the
channel between partitions 1 and 2 that lies below the corner (y = 1098.88 to
1117.92 um, 19.04 um or 28 met3 tracks).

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
     - signals, supply straps and pins
     - signals, grid straps outside partitions and macros, card pins of
       partitions 0 and 1
   * - met5
     - 3.40
     - horizontal
     - not used
     - grid straps and supply pins, crossings over partitions and macros

Clock nets use met3 and above at both levels.

Power grid
~~~~~~~~~~

.. list-table:: Grid
   :header-rows: 1

   * - level
     - layer
     - width (um)
     - pitch of one net (um)
     - use
   * - both
     - met1
     - 0.48
     - row
     - rails under the cells
   * - partition
     - met4
     - 1.6
     - 27.14
     - vertical straps over the whole height, VDD and VSS 13.57 um apart,
       which are the partition's supply pins
   * - core level
     - met4
     - 1.6
     - 27.14
     - vertical straps outside the partitions and macros
   * - core level
     - met5
     - 1.6
     - 27.2
     - horizontal straps over the whole L, to the die edges
   * - core level
     - met5
     - 3.2
     - 27.2
     - the same straps over the tables, from the table's west edge to its
       east edge

The met5 straps join the partitions' met4 straps and the macros' ``vccd1`` and
``vssd1`` pins on met4 by via4. The supplies are fed at the die edges, where
the chip's core ring meets the met5 straps.

A table's supply pins are two met4 straps of each net, 1.74 um wide, along its
west and east edges, so a table draws all its current through the 28 to 30
via4 where the met5 straps cross them. About two fifths of an ECAL table's VDD
current takes the via over the middle of its west pin, and a single cut there
carries more than its limit at 100 C (Electromigration below). After the grid
is built, the floorplan stage therefore widens every met5 strap that crosses a
table's pins to 3.2 um over the table, on its own centre line, and replaces
each via4 on a table pin by two cuts stacked along the pin. Two 0.8 um cuts
with their 0.8 um spacing and the technology LEF's met5 enclosure of 0.31 um
need 3.02 um of met5, and with the met4 enclosure of 0.19 um they need 2.78 um
of the pin's length. Six crossings lie within 1.39 um of a pin's end and keep
their single cut (ECAL tables 1 and 3, HCAL table 1), since a second cut would
reach past the pin. The stage's log gives the count of each table and net
(for example ``u_ecal_table0.u_macro VDD 15 straps widened, 30 crossings of 2
cuts, 0 left single``). The settings are ``PDN_TABLE_STRAP_WIDTH`` and
``PDN_TABLE_VIA_CUTS``. The wide strap is drawn over the 1.6 um one, and the
electromigration check judges the met5 over the tables at 1.6 um.

The static drop of 3% per rail in
the specification's Targets section is shared between the levels, since their
drops add. The drop is analysed at the typical corner, whose supply is 1.80 V.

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
any macro has no power. The core level's whole sign-off run (run 1028) gives
a drop of 0.23% (4.06 mV) with the supplies fed at the die edges, against its
share of 2%.

Electromigration
^^^^^^^^^^^^^^^^

Every supply piece and via and every routed signal and clock wire of both
levels is held to the current limits of the kit's technology LEF, derated to
100 C, the junction temperature of the slow corner in the specification's
Targets section.

.. list-table:: Current limits of the technology LEF at 90 C and at 100 C
   :header-rows: 1

   * - layer
     - average at 90 C
     - RMS at 90 C
     - average at 100 C
     - RMS at 100 C
   * - met1, met2
     - 2.8 mA/um
     - 6.1 mA/um
     - 1.904 mA/um
     - 4.148 mA/um
   * - met3, met4
     - 6.8 mA/um
     - 14.9 mA/um
     - 4.624 mA/um
     - 10.13 mA/um
   * - met5
     - 10.17 mA/um
     - 22.34 mA/um
     - 6.916 mA/um
     - 15.19 mA/um
   * - mcon
     - 0.36 mA a cut
     - none
     - 0.245 mA a cut
     - none
   * - via
     - 0.29 mA a cut
     - none
     - 0.197 mA a cut
     - none
   * - via2, via3
     - 0.48 mA a cut
     - none
     - 0.326 mA a cut
     - none
   * - via4
     - 2.49 mA a cut
     - none
     - 1.693 mA a cut
     - none

The LEF gives its limits at a junction temperature of 90 C, and neither the
LEF nor the kit's other files give a rule for another temperature. The limits
are therefore derated by Black's equation, in which the lifetime goes as
J^-n exp(Ea/kT), so that the same lifetime at 100 C allows
exp(Ea/(n k) (1/373.15 K - 1/363.15 K)) of the density at 90 C. For the
published values n = 2 and Ea = 0.7 to 0.9 eV, which are not the kit's, this
is 0.741 to 0.680, and the checks take the least favourable, 0.680
(``EM_TEMPERATURE`` and ``EM_DERATE``). Every table of the checks states its
temperature and factor in its heading, and the checks stop where the two
disagree (a factor other than 1 at 90 C, or a hotter junction without a factor
below 1).

Supply currents are the sign-off run's own, from its static drop analysis at
the typical corner (1.80 V) with the activity of the sustained workload
(``ir/VDD.current.csv`` and ``ir/VSS.current.csv``). Each table counts there
with the specification's estimate of 6 mW on top of what the timer gives its
model (3.09 mW), so the tables' currents are estimates. The dynamic current
rises with the supply, so every supply current is judged at 1.95/1.80 = 1.083
times the analysed one, its value at the fast corner, which has the highest
power. Each same-layer row of the files is a wire piece, whose width is that
of the stripe, rail or macro pin that holds it in the layout. The analysis
joins the end of a widened strap over a table to a via clipped at a pin's
end, which stands 0.06 um off the strap's centre line, in a slanted row, and
such a row is taken as a piece of the narrowest shape that holds both its
nodes within its width. Each row between
layers is a via, found in the layout at the node of its vertical layer in x
and of its horizontal layer in y, and judged with its cut count. The feeds at
the die edges (the partition's met4 pins at its own level) must carry the
power report's current within 5%.

A routed net moves the charge Q = C V through a piece at every transition,
where C is the capacitance beyond the piece as seen from the driver, with the
piece's own, and V is 1.95 V, at the corner with the fastest edges. The
extracted wire capacitance of the fast corner is shared over the pieces by
length times the LEF's capacitance of the layer and width, and the load pins
add theirs from the fast Liberty. With n transitions a second from the
workload (two a cycle on a clock), the average current in one direction is
Q n / 2. Each transition is a triangular pulse whose base t is the driver's
10-90% slew at the fast corner, so the RMS current is Q sqrt(4 n / (3 t)).
Wires are held to both limits and cuts to the average limit, since the LEF
gives cuts no RMS limit. Nets that the workload holds still (the scan enable
trees in functional mode) carry no current. li1 has no limit, and no routed
wire of either level runs on it: only the cell pins' own li1 under the
vias. ``make em-checks`` writes the tables of every layout that ``make
signoff`` signs into ``build/em``, and fails on a piece or via over its
limit, on a layer without a limit, and on a missing or unparsed input.

On release 1.5's layouts (run 1013) the worst supply via was a single-cut
via4 over the west pin of ECAL table 0, 2.12 mA at 1.95 V, which kept within
the LEF's 2.49 mA at 90 C but not within 1.69 mA at 100 C. About two fifths of
the table's current takes the via in the middle of its west pin. With two
cuts on every table pin (Power grid) the same via carries 2.14 mA against
3.39 mA, 0.63 of its limit at 100 C (run 1019).

The worst routed wire of the core level is the first met2 piece of the
corridor trunk (``clk_trunk_hcal0_corridor_net``), at 0.928 of its RMS limit
at 100 C in the release layout (run 1028), 0.938 in release 1.7 and 0.947
and 0.942 at 0.50 and 0.60 (run 1023), and that of the partition the first
met2 piece of a leaf clock net (``clknet_2_1__f_clk``), at 0.873. The core
grid's worst via is a single cut at the notch feed, at 0.706, and the
busiest table via keeps 0.631. The router narrows the planned
nets to the layer's default width at the pins, so the first piece of a
planned driver is 0.14 um wide whatever the non-default rule, and it carries
the whole charge of the net.

Decoupling
----------

The flow places the kit's ``sky130_fd_sc_hd__decap_3`` to ``decap_12`` in the
empty rows of both levels before detailed routing (instances ``DECAP_<n>``,
and ``ECO_DECAP_<n>`` where the ECO refills its rows). Gaps within 30 um of an
anchor take decap whole. The anchors are the clock tree's leaf drivers at both
levels, the partition's ``u_neighbor`` registers, and at the core level the
tables' ``read_data`` and ``lookup_data`` registers, the cells on the
``nbr_*`` port nets and the card corridor (x from 1220 um to 5 um short of the
HCAL tables, y below 1117.92 um). Elsewhere every 50 um tile keeps 10% of its
free sites as plain fill, 50% in the channels' soft blockages, in gaps of at
least 10 sites, for repair buffers and ECO cells.

The need is derived from the sign-off runs of the same build as the layouts
that are counted, once with the partition's runs (``build/signoff/ecal_part``
and ``calo_core``) and once with the ECO partition's (``ecal_part_eco`` and
``calo_core_eco``). ``make decap-need`` writes the need tables into
``build/decap/need/plain`` and ``build/decap/need/eco``, and ``make
decap-placed`` derives them again before it counts the decap of the final
layouts into ``build/decap/placed.txt``. Each need table names the layout that
it was derived from by a digest of the placed logic cells and blocks, and
``decap-placed`` fails on the need of any other layout as it does on a missing
or unparsed input (``make decap-cases``). The tables of run 600, whose layout
held no decap, are kept in ``runs/`` as a record that no target reads. ``make
decap-cells`` writes the cell tables below. The figures of this section come
from the release 1.3 layouts (run 914), with each cell's charge drawn at the
supply at the start of an edge. The layouts, their decap, their static drops
and the timer's power are those of run 914. Run 800 derived the
need first on the release 1.1 layout, one correction at a time.

Cells
~~~~~

Each cell is one n-transistor and one p-transistor, each with its gate on the
other rail. The capacitance comes from an AC analysis in ngspice at 100 MHz
on the kit's device models, with the devices of the kit's cell netlist and the
corner's supply as bias, as ``C = Im(I) / (2 pi f V)``. The channels are
0.55 um (n) and 0.87 um (p) wide in every cell and only their length grows,
so the longer cells hold more per area.

.. list-table:: Decoupling cells (kit's models)
   :header-rows: 1

   * - cell
     - sites
     - area (um2)
     - tt, 1.80 V, 25 C (fF)
     - ss, 1.60 V, 100 C (fF)
     - ff, 1.95 V, -40 C (fF)
     - ss (fF/um2)
     - oxide estimate (fF)
   * - ``decap_3``
     - 3
     - 3.75
     - 6.77
     - 6.65
     - 6.86
     - 1.77
     - 6.89
   * - ``decap_4``
     - 4
     - 5.00
     - 11.78
     - 11.58
     - 11.91
     - 2.31
     - 12.26
   * - ``decap_6``
     - 6
     - 7.51
     - 21.75
     - 21.35
     - 21.99
     - 2.84
     - 23.01
   * - ``decap_8``
     - 8
     - 10.01
     - 31.74
     - 31.17
     - 32.09
     - 3.11
     - 33.76
   * - ``decap_12``
     - 12
     - 15.01
     - 51.70
     - 50.77
     - 52.28
     - 3.38
     - 55.25

The oxide estimate, W x L x eps_ox / t_ox with 4.148 nm for ``nfet_01v8`` and
4.23 nm for ``pfet_01v8_hvt``, lies 2 to 7% above each measurement. Need and
placed decap are counted at ss, where the cells hold the least.

Supply at the start of an edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A cell draws its charge in an edge at the supply that it stands at when the
edge begins. That supply is the nominal 1.80 V less the supply tolerance of 5%
at the chip's pins, 1.71 V. The static drops are not taken off
(``DECAP_EDGE_DROP=none``), because a higher supply draws more charge. With
``DECAP_EDGE_DROP=worst`` the static drops of both levels from the build's own
sign-off runs (9.49 mV, see below) are taken off as well, which gives
1.7005 V and 2.9 pF less need on each partition. A supply nearer the nominal
draws more charge again, but it also stands further above the 1.60 V of the
slow corner, so the low end of the tolerance sets the need.

The timer gives each instance's energy at the slow corner's 1.60 V. Each part
of it is scaled from 1.60 V to the supply at the start of an edge, V, and its
charge is the scaled energy over V.

.. list-table:: Charge at 1.71 V against charge at 1.60 V
   :header-rows: 1

   * - part of the energy
     - grows as
     - charge factor
   * - internal energy of the kit's cells
     - V^n, n = 2.30
     - 1.090
   * - switching of wire capacitance
     - V^2
     - 1.069
   * - switching of pin capacitance
     - V^(2+m), m = 0.34
     - 1.093
   * - leakage
     - current of the corner
     - 1
   * - tables
     - current at 1.80 V
     - 1

The exponents come from the kit's Liberty views of the same process corner
and temperature at 1.40 and 1.60 V (``ss_100C_1v40`` and ``ss_100C_1v60``).
The cells are those that carry 90% of the chip's internal energy at the
corner, four partitions and the core level's own cells together (19 cells).
For each of them the internal energy of every arc and pin, one rising and one
falling transition, is averaged over input slews of 0.05 to 0.75 ns and
loads of 2 to 50 fF, and its exponent is ln(E(1.60) / E(1.40)) / ln(1.60 /
1.40). The exponent n is the mean of the cells' exponents, weighted by their
internal energy. The input pins' capacitance also grows with the supply, by
1.6 to 4.6% from 1.40 to 1.60 V, and m is the largest exponent among the
input pins of those cells. An instance's switching energy is split between
wire and pins by the capacitance of the nets that it drives.
``flow/decap/need.py`` fits both exponents at every run and writes the cells'
own into ``exponents.csv`` beside the need tables. It fails where a view, a
cell or a table is missing or unparsed, where the two views differ in process
or temperature, and where the corner's view is not at 1.60 V.

.. list-table:: Exponent of internal energy between 1.40 and 1.60 V (ss, 100 C)
   :header-rows: 1

   * - cell
     - share of the internal energy
     - n
   * - ``sdfxtp_1``
     - 60.8%
     - 2.37
   * - ``clkbuf_16``
     - 13.2%
     - 2.06
   * - ``sdfxtp_2``
     - 3.8%
     - 2.34
   * - ``sdfxtp_4``, ``clkbuf_8``, ``buf_2``
     - 3.5%
     - 2.30, 2.05, 2.04
   * - 13 other cells
     - 9.2%
     - 1.97 to 2.92

The kit has no view at 100 C above 1.60 V, so n is extrapolated. At
-40 C, where the kit has views at 1.40, 1.60 and 1.76 V, the exponent of
``sdfxtp_1`` falls from 2.63 below 1.60 V to 2.14 above it, and that of
``clkbuf_16`` from 2.14 to 2.10 (``flow/decap/supply.py`` gives the
exponents of any two views). An exponent fitted below 1.60 V therefore
overstates the energy above it.

Leakage keeps the corner's current, since it is spread evenly over the cycle
and adds nothing to the edge charge. The tables keep the current of their
typical view at 1.80 V, which lies above the supply at the start of an edge
and so overstates their charge. Decap cells and net capacitance are still
counted at 1.60 V.

Charge within an edge
~~~~~~~~~~~~~~~~~~~~~

The need is taken at the slow corner (ss, 1.60 V, 100 C), where a droop costs
timing. A timing run on the routed netlist and the slow extraction, with the
functional constraints, propagated clocks and no derates, gives each
instance's switching window and its power with the sign-off run's workload
activity on every pin (``flow/decap/windows.tcl``). At tt the same run gives
the partition 13.545 mW, as the sign-off run does. Each instance's energy per
cycle is taken as charge at the supply at the start of an edge, placed at its
switching window and summed in 250 bins of 49.9 ps.

* A clock tree cell takes half of its energy between the earliest and the
  latest rising clock at its output, and half at the falling clock.
* A register's clock pin takes, at the falling clock on that pin, the energy
  that the kit's Liberty view gives for a falling transition of the pin at its
  slew (``fall_power`` of the pin's ``internal_power``), once for each falling
  clock. The rest of the register's energy, its output's included, goes from
  the rising clock at its pin to its latest output.
* Other logic spreads its energy evenly between its earliest and latest
  output arrival, and leakage is spread over the whole cycle. Decap, fill and
  tap cells are left out of the netlist, and their leakage at tt is spread
  over the cycle.
* A table spreads its 9.09 mW (3.09 mW from its Liberty view and the 6 mW of
  the specification's Targets section) over the 6.6 to 6.8 ns from its clock
  pin to its read data. The kit has a typical view of the macro alone, so the
  table's current is that of 1.80 V.
* A partition at the core level brings its own profile, shifted by the clock
  arrival at its ``clk`` pin.

In the partition the registers' falling clock takes 19.5 pC of the 91.8 pC
that a cycle draws. The package and board are taken to deliver the cycle's
average current, as in the static IR analysis, and nothing faster. With S(t)
the integral over the cycle of the current less its average, the edge charge
is max S - min S, the charge that the decoupling gives up between its fullest
and its emptiest moment, and the burst is the interval between the two. With
the falling clock's share the burst reaches past the falling edge.

.. list-table:: Current profiles (run 914, power at ss, charge at 1.71 V, workload activity)
   :header-rows: 1

   * - profile
     - power (mW)
     - charge per cycle (pC)
     - edge charge (pC)
     - burst (ns)
     - peak in one bin (mA)
   * - partition
     - 10.84
     - 91.8
     - 41.5
     - 1.50 to 7.64
     - 531.0
   * - clock tree of the partition
     - 2.12
     - 17.9
     - 8.2
     - 1.05 to 7.64
     - 149.1
   * - core level's own cells and tables
     - 72.5
     - 529.4
     - 222.6
     - 2.79 to 9.43
     - 334.5
   * - core level with the partitions
     - 115.8
     - 896.7
     - 379.6
     - 2.79 to 9.18
     - 1,473.0

At 1.60 V, as in run 803 itself, the profiles of the release 1.2 layouts drew
38.2, 7.6, 216.3 and 363.2 pC within an edge. Run 803 re-derived at 1.71 V
raised the partition's edge charge by 8.7%, and the core level's own by 1.6%,
since most of its charge is the tables'.

Droop allowed within an edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slow corner signs off the cells at 1.60 V against the nominal 1.80 V, and
the 200 mV between the two is divided as follows.

.. list-table:: Droop allowance
   :header-rows: 1

   * - share
     - mV
   * - supply tolerance at the chip's pins, 5% of 1.80 V (assumed)
     - 90.0
   * - static drop of the core level, ``VDD`` and ``VSS`` (run 914)
     - 9.22
   * - static drop of the partition, ``VDD`` and ``VSS`` (run 914)
     - 0.27
   * - left for the droop within an edge
     - 100.5
   * - droop allowed within an edge, at most the plan's 99.9 mV
     - 99.9

The tolerance is taken to cover the pads and core ring up to the ends of the
block's met5 straps. The static drops are those that the sign-off runs of the
same build measure, not the 3% per rail of the specification's Targets
section, so a layout that uses more of its static share takes it from the
droop (run 600 measured 9.81 and 0.27 mV, which left 99.9 mV, and run 800
9.89 and 0.54 mV, which left 99.6 mV). Smaller drops never raise the
allowance above 99.9 mV. The grid joins
the levels within a small part of the burst (see below), so one allowance
holds for both.

A droop beyond the allowance runs the burst's cells below 1.60 V, where the
sign-off timing has no view (the kit's ``inv_2``, ``nand2_1``, ``clkbuf_8``
and ``dfxtp_1`` are 25 to 42% slower at 1.40 V and 100 C). The burst holds the
clock tree and the launching registers, so both are late in that edge, and
trees that droop apart skew against each other.

Intrinsic share
~~~~~~~~~~~~~~~

Capacitance that holds still during an edge already stores charge between the
rails.

.. list-table:: Intrinsic share (run 914, ss)
   :header-rows: 1

   * - item
     - partition (pF)
     - core level (pF)
   * - wire and pin capacitance of every net
     - 190.3
     - 557.0
   * - the same, weighted by the chance of holding still
     - 155.9
     - 482.2
   * - half of that across the rails
     - 77.9
     - 241.1
   * - n-well junction
     - 30.8
     - 345.8
   * - intrinsic share
     - 108.7
     - 586.9

A net's chance of holding still is one less the toggles per cycle of its
driver, and a clock net never holds still. A net held high couples the rails
only through its capacitance to nodes held low, and the reverse, so half of a
still net's capacitance is counted. Every row's n-well runs
from 1.305 to 2.910 um above the row's lower edge, and the rows on either side
of a ``VDD`` rail join their wells (91,842 um2 and 65,206 um of edge in the
partition, 1.031 mm2 and 733,202 um at the core level). The kit's n-well diode
gives 0.046 fF/um2 and 0.407 fF/um at 1.80 V and tt. The well's resistance is
not counted, and the tables' own capacitance is taken as zero.

Decap cells add nothing to the intrinsic share. They have no signal pins, so
no net counts them, and the n-well under them is counted with the row,
whatever cell stands on it. A decap cell's own capacitance is that of its two
gates, since its transistors' junctions sit between nodes on one rail and the
cell netlist holds no well diode.

Need and placed decap
~~~~~~~~~~~~~~~~~~~~~

The need is the edge charge over the allowed droop, less the intrinsic share.
The core level's own cells are split into groups. The clock tree is every cell
whose output carries a clock. The read registers, the neighbor network and the
card corridor are the cells reached forward from the tables' read data, from
the partitions' neighbor outputs and ``nbr_south_data``, and from
``card_data_p0`` and ``card_data_p1``, up to the first register or block
(``flow/decap/groups.tcl``). A group's region is made of 10 um tiles and
reaches five tiles (50 um) past every tile that holds one of its cells, and a
decap cell counts where its centre lies. ``flow/decap/placed.py`` forms the
groups again from the final layout's nets by the same rules, and on run 600's
layout it gives exactly the timer's groups.

.. list-table:: Decap in the release 1.3 layout (run 914, capacitance at ss)
   :header-rows: 1

   * - layout
     - decap cells
     - decap sites
     - decap (pF)
     - fill sites
     - kept as reserve (sites)
     - reserve share of free sites
   * - partition
     - 5,303
     - 33,411
     - 121.1
     - 11,764
     - 5,431
     - 12.0%
   * - partition after the ECO
     - 5,314
     - 33,456
     - 121.2
     - 11,734
     - 5,368
     - 11.9%
   * - core level, rows
     - 122,636
     - 1,187,873
     - 4,835.4
     - 174,848
     - 161,410
     - 11.8%
   * - core level, channels
     - 2,047
     - 17,885
     - 71.2
     - 19,530
     - 18,707
     - 50.0%

The reserve is the fill in runs of 10 sites or more, and the rest of the fill
lies in gaps of one or two sites. The ECO adds 11 ``ECO_DECAP`` cells.

.. list-table:: Need and placed decap of the core groups and levels (run 914, plain layout)
   :header-rows: 1

   * - group
     - edge charge (pC)
     - required (pF)
     - intrinsic (pF)
     - need (pF)
     - placed (pF)
     - counted
   * - partition
     - 41.5
     - 415.3
     - 108.7
     - 306.6
     - 121.1
     - own rows
   * - clock tree of the partition
     - 8.2
     - 82.5
     - 0
     - 82.5
     - 120.8
     - within 50 um
   * - core clock tree
     - 14.3
     - 143.0
     - 2.2
     - 140.8
     - 2,023
     - within 50 um
   * - read registers
     - 0.7
     - 7.3
     - 7.2
     - 0.2
     - 824
     - within 50 um
   * - neighbor network
     - 0.4
     - 4.2
     - 1.8
     - 2.3
     - 121
     - within 50 um
   * - card corridor
     - 7.3
     - 72.7
     - 57.1
     - 15.5
     - 1,460
     - within 50 um
   * - other core logic
     - 42.6
     - 426.7
     - 162.3
     - 264.4
     - 4,386
     - within 50 um
   * - core level's own cells and tables
     - 222.6
     - 2,229
     - 586.9
     - 1,642
     - 4,907
     - own rows
   * - core level with the partitions
     - 379.6
     - 3,800
     - 1,022
     - 2,778
     - 5,391
     - all rows

The ECO layout's needs lie within 3.3 pF of these. The groups' needs do not
add up to the level's, since their bursts fall at different times. The core
level holds its whole need with the partitions 1.9 times over, and every core
group holds its own within its region.

Partitions and tables
~~~~~~~~~~~~~~~~~~~~~

The partition cannot hold its own need. At the density of ``decap_12`` its
307 pF would take 90,700 um2, 51% of its core. With 13,037 logic cells it
places 121.1 pF, of the 143.6 pF that its free sites could hold without a
reserve, so each placement leaves about 191 pF to the core level.

Decap outside a partition serves it within the edge, because the grid between
them is fast against the burst. The static analysis gives 0.127 ohm of grid
from the core level's feed points (9.22 mV of static drop), which charges
the 763 pF that the four partitions take from the core level in 0.10 ns,
against a burst of 6.2 ns. Distance adds resistance. About 19 met5 straps of
each rail cross a partition's height, 1.6 um wide at the kit's 0.0285 ohm per
square, which gives 0.94 mohm per um on each rail. The burst's whole current
above the average (edge charge over burst, 6.7 mA) is taken to cross the full
distance, which costs 0.63 mV of the allowance per 50 um. The need at a reach
is then the edge charge over the allowance less that cost, less the intrinsic
share.

The core decap within 150 um of a partition's outline serves its shortfall,
each cell counted for the nearest partition alone. The reach was set there
with run 600's need, whose extra drop of 7.5 to 8.2 mV took less than a tenth
of the allowance, and where the farthest decap answers within 0.1 ns, a
twentieth of that burst. With the need of run 914 the extra drop at
150 um is 1.9 mV, and the next 50 um would raise the need by 2.7 pF while
adding 65 and 75 pF beside partitions 2 and 3. The reach is kept at 150 um.
The ECAL tables stand 205 um west of the partitions (see Macros), so that the
rows within 150 um of partitions 2 and 3, which face the receiver's quarter
on their east side, lie beside them and not under a table.

A table's burst draws 29 pC over the 6.6 to 6.8 ns from its clock to its
read data. A ring of 50 um round a table holds 88,800 um2 of rows, 295 pF if
it held nothing but ``decap_12`` and taps, against a need of 290 to 297 pF.
That is too little for three of the tables and leaves no room for the read
registers beside the others, so no arrangement serves a table at the groups'
reach. A table therefore counts the
core decap within 150 um of its outline that lies beyond 150 um of every
partition, each cell given to the nearest table, so that no cell counts for a
partition and a table at once. About 14 straps of each rail cross a table's
height, and its burst current above the average is about 4.4 mA, so the extra
drop at 150 um is 1.6 mV and the farthest decap answers within 0.22 ns, a
thirtieth of its burst.

``make decap-placed`` fails where a partition's own decap and the core decap
within 150 um hold less than its need at that reach, where a table's core
decap within 150 um holds less than its need at that reach, in the plain or
the ECO layout, where either reach costs over a tenth of the allowance, where
the whole core level with its partitions holds less than its need, and where
the core decap left after the partitions' share holds less than the core
level's own need.

.. list-table:: Partitions and the core decap beside them (run 914)
   :header-rows: 1

   * - partition
     - need (pF)
     - need at 150 um (pF)
     - own (pF)
     - core decap within 50, 100, 150 um (pF)
     - held at 150 um (pF)
     - margin (pF)
     - reach that meets it
   * - ``u_part0``
     - 304.0
     - 311.9
     - 121.1
     - 159.2, 316.0, 476.8
     - 597.9
     - +286.0
     - 60 um
   * - ``u_part1``
     - 303.8
     - 311.7
     - 121.1
     - 135.1, 276.7, 423.4
     - 544.5
     - +232.8
     - 70 um
   * - ``u_part2``
     - 303.9
     - 311.8
     - 121.1
     - 82.1, 147.0, 218.1
     - 339.2
     - +27.5
     - 140 um
   * - ``u_part3``
     - 304.0
     - 311.9
     - 121.1
     - 102.7, 181.4, 264.3
     - 385.4
     - +73.5
     - 110 um

.. list-table:: Tables and the core decap beside them beyond the partitions' reach (run 914)
   :header-rows: 1

   * - table
     - need at 150 um (pF)
     - held (pF)
     - margin (pF)
   * - ``u_ecal_table0``
     - 299.8
     - 362.2
     - +62.4
   * - ``u_ecal_table1``
     - 293.2
     - 414.0
     - +120.8
   * - ``u_ecal_table2``
     - 294.7
     - 405.9
     - +111.2
   * - ``u_ecal_table3``
     - 299.8
     - 378.7
     - +78.9
   * - ``u_hcal_table0``
     - 299.5
     - 508.4
     - +208.9
   * - ``u_hcal_table1``
     - 295.0
     - 613.0
     - +317.9

The tables' needs and margins do not depend on the supply at the start of an
edge, since their charge stays at 1.80 V. The ECO layout gives the same
margins within 0.3 pF. Every need is met, and the core level keeps 4,144 pF
after the 763 pF that it gives the partitions, against its own 1,642 pF. At
1.60 V, as in run 803 itself, the partitions' needs at 150 um were 277.6 to
277.7 pF and ``u_part2`` held its need with +62.8 pF. In release 1.1 (need from run 800, decap of run
701) partitions 2 and 3 were short by 76.6 and 45.7 pF and each table by 44
to 91 pF within 50 um.

The derivation leaves three choices that the kit cannot settle. The tables'
current is given a shape that their models lack, at 1.80 V; their Liberty
view gives ``clk0`` the same energy at its rising and its falling edge, with
no duration. The burst's mean current is taken across the whole reach. Since
the burst spans both clock edges, that mean (6.7 mA in the partition) lies
below the rising edge's own (11.2 mA in run 800, 3.2 mV at 150 um, about
4 pF more need). The exponent of the cells' internal energy is carried above
1.60 V, where the kit has no view at 100 C. The n-well is counted at tt,
where it holds less than at ss.
The derivation leaves out glitches, since the activity comes from a
simulation without delays, the n-well's resistance, and the package, which is
taken to deliver the average current alone. No dynamic IR analysis has been
run, so the placed decap is still to be checked against the droop allowance.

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
     - input buffer, route through the core level (up to about 1.6 mm),
       partition input path to the input-stage register
   * - ``nbr_south_data`` in
     - 12.475
     - 6.8
     - 5.3
     - 32.64 um to partition 0's neighbor registers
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
since it clears every cell of a card in all four partitions. The partition's
own port budgets are given in the integration notes.

The board-edge exchange joins two of these chips. The driving chip's output
check puts the data at its pins 12.475 - 6.8 = 5.675 ns after its clock edge,
and the receiving chip's input check takes it as arriving 6.8 ns after its own
edge. The board trace and the clock offset between the two chips therefore
share 1.125 ns, and each chip's 375 ps uncertainty stays inside its own half.

The clocks of two neighboring chips, taken at the mean clock arrival of each
chip's registers, may differ by at most 0.5 ns either way. That leaves 0.625
ns for everything between the two blocks' pins: the routes and pads of both
chips and the board trace. For hold, the driving chip keeps
``nbr_north_data`` unchanged until 0.5 ns after its clock (output minimum of
-0.5 ns), so even with the receiving chip's clock 0.5 ns late and a trace of
no delay, the data changes no earlier than the receiving chip's own edge.
That is the receiving chip's input minimum of 0.0 ns on ``nbr_south_data``.

Closing the core level
----------------------

The core level is repaired ahead of routing on placement estimates and global
routes, and once more on its routed and extracted layout. Long nets are
buffered by a rule before any repair, so that their timing does not depend on
what repair picks.

Long nets
~~~~~~~~~

A repeater chain is the long net's rule: one cell and one spacing. Each
candidate's reach is the longest wire at whose far end the slew stays within
the 0.75 ns limit less the 25% that repair keeps in hand on global routes,
driven at the full limit, with the largest resistance (met1 and met2, 0.893
ohm/um) and capacitance (met3, 0.215 fF/um) of the lower four layers
(``make long-nets``).

.. include:: long_nets.inc

``buf_12`` is the cell: it is a quarter faster per mm than ``buf_8`` for 6%
more area, and ``buf_16`` reaches only 4% further for a third more area. The
spacing is 1000 um, which leaves 15% of the reach for detours round the
blocks and for legalization. After the scan chains and port buffers, every
signal net whose farthest load lies over 1000 um from its driver gets a
``buf_12`` by the driver and more at most 1000 um apart along the way to its
loads. Loads within 1000 um of the driver stay on its net, and farther ones
are grouped 250 um across, each group with a chain of its own. A long input's
port buffer becomes ``buf_12`` and is the chain's first repeater (the scan
inputs keep ``buf_2``, for the partitions' ``scan_in`` early budget). Every
partition output whose loads lie more than 100 um away, across more than a
channel, gets a ``buf_12`` beside its pin, so that outputs such as
``scan_out`` no longer depend on what repair puts on their wires. The five
nets of more than 16 loads are left to repair at the same wire length. The
chains are kept through every repair ahead of routing and are let go for
antenna repair. At 0.55 the rule repeats 743 nets with 1,210 cells, 151 of
them partition outputs.

Routed stage
~~~~~~~~~~~~

The routed stage (``4_repair``) reads the routed layout, extracts it at ss
(maximum RC) and ff (minimum RC), and works in four steps, each of which
changes cells in place and routes again only the nets on their pins.

#. The core ends whose registers take partition outputs, then the
   partitions' ends, are trimmed on the extraction (see Trim) until every
   partition's lead lies within 0.03 ns of its aim.
#. A delay cell that drives a net of over 300 um, which a hold repair on
   global routes can leave, hands its delay to a cell of its kind placed by
   the net's loads and becomes a ``buf_4``. Hold cells then stand by the pins
   that need them, and no weak output drives a long net.
#. A partition port whose early budget margin stands under 0.10 ns gets a
   ``dlygate4sd1_1`` on the core side, beside the partition pin for an
   input and beside the net's loads for an output, so that the cell drives a
   short net. The repair's hold margin acts on register ends only, and
   ``u_part1``'s ``scan_out[0]`` stood at 0.099 ns with 0.41 ns of hold
   slack at its chip port (run 1014).
#. Repair rounds, at most four, each on what fails at that point: setup at ss,
   hold at ff, and slew, load and fanout limits. A round reroutes only what it
   changed and extracts again. It is kept only if the worst partition budget
   stays at or over 0.10 ns, or over its value before the round where that
   is lower, setup does not get worse where it repaired a limit, and it
   mends something. Otherwise it is taken back with its wiring and
   parasitics. A round mends slew a tenth under the stage's limit
   (``ROUTED_SLEW_MARGIN``). Aimed at the limit itself, the buffers that a
   round added came out of their routes about 0.02 ns over it, the round did
   not lower the count of pins over the limit and was taken back, and at 0.50
   four data pins ended the stage at 0.65 to 0.68 ns (run 1021).

The stage stops if any partition budget ends under 0.10 ns. The budget
measure takes only times of the budget table's clock and stops on any other.
``scan_en`` has no input delay at this level and is held in both of the
specification's modes, so its feed to the partitions has no budget figure
here.

The stage's slew limit is 0.64 ns. The flow's extraction reads more
capacitance than the sign-off command's on short nets and less coupling on
long ones (run 1000). On nets of 300 to 600 um the sign-off extraction's slew
exceeded the flow's by up to 1/0.852 on one net in a hundred, so 0.75 ns times
0.852 covers that, and the long nets' rule keeps the rest of the tail (down
to 0.760) under the limit. Every partition budget is measured at this level
after each round, as the flat budget check counts it, with the partition's
tree from its views. Decap is held in place once the route stage has placed
it, and only a cell that the trim widens takes the decap under it away. New
cells go into the tenth of each tile's free sites that the decap fill keeps
(half in the channels). The finish stage still stops on any slew over
0.75 ns on the flow's extraction.

Placement range
~~~~~~~~~~~~~~~

The same scripts build the core level at placement densities of 0.50 to
0.60 (runs 1004, 1010, 1016 and 1023, ``CORE_PLACE_DENSITY``). Four measures keep the wiring within the tracks across that
range, and a fifth keeps one leaf tree short. The crossing tags' registers stand in a 60 um region at the tables'
east edge below table 2's read registers during global placement, since
timing weights otherwise draw them with their logic into the receiver's
corner. The east half of the strip's mouth on the channel beside the tables,
between tables 1 and 2, is kept free of logic in global placement, as the
channel beside the tables is. The port buffers of the notch's west edge are
locked on free sites of their rows before legalization, and every port
buffer before the placement's own improvement. Global routing takes every
layer whole, since what overflowed last lay one track short on met1 or met2
with free tracks beneath the cut, and the detailed router still finishes
without violations. About 100 repeated nets cross the channel between
partitions 1 and 2 at the strip's height, and at its west mouth they hold
most of met1 (run 1009). A cut of 0.2 on met1 and 0.1 on met2 with those nets
held to met3 to met5 routed all three layouts globally, but the detailed
router started from 12 to 18 times the violations, and at 0.55 and 0.60 a
clock branch beside the mouth was pushed onto met1 and missed the slew
limit. With that branch repeated (Clock distribution) the same cut left one
and two edges one track short inside the strip at 0.55 and 0.60, whose pins
are nearly as dense as the partition's, so no cut is kept. The 45 request registers behind HCAL table 0's port gate
stand in a 60 um band beside the table's port-0 pins during global
placement: spread over 1.4 mm of the south band they took an eight-level
leaf tree and stood 0.79 ns after the core registers' mean, over the 0.5 ns
that the sign-off command allows port registers. The 45 request registers of
ECAL tables 0 and 3, whose port 0 faces a band at the die edge, stand in the
same kind of band west of their tables. They stood about 1 mm from their read
registers before, and with the wider grid over the tables (Power grid) the
tree builder gave one port-0 tree or the other seven levels, which put table
3's read registers 0.60 ns after the mean (run 1019).

Margins
~~~~~~~

Repair on global routes keeps a quarter of the slew limit in hand
(``ROUTE_SLEW_MARGIN``), as the long nets' rule assumes. With the routed
stage a tenth served at 0.50 (sign-off's slack and electrical steps passed),
but the three layouts below were built with a quarter, and the margin is
left there until all three pass with less.

The tree stage's setup repair keeps a tenth of the period, 1.25 ns, in hand
(``TREE_SETUP_MARGIN``), and the later stages keep 0.05 ns. At 0.05 ns the
tree stage met its aim by sizing alone whenever its first miss was small,
and it left the ripple adders of the HCAL pair sums and of the sorter's
hadron counts as synthesis mapped them. The route stage's repair, which
sizes every cell for slack and area, then took the pair sums' adders down to
the slack of the sorter's path, and release 1.6 signed off at +0.601 ns
where release 1.5, whose tree stage had rebuilt those cones, had +1.568 ns.
With a tenth in hand the cones are rebuilt at every density, for 1,150 to
1,600 placed cells more, and sign-off's slack step reads +1.069, +1.296 and
+1.230 ns on the 0.50, 0.55 and 0.60 layouts (run 1021).

ECO stage
~~~~~~~~~

The saturation flag of the interface specification's section ECO: saturation
flag enters the core level as a stage on the routed stage's database
(``make flag-eco``, ``6_eco``), on the ECO partition's views. The registers
whose next state the change alters, or that it adds, are named by their RTL
names (``u_control_regs.saturated`` and ``u_control_regs.response_data[1]``).
Their fan-in cones come from the synthesized netlist of the RTL with both
patches, back to registers, ports, the tables, the partitions and the cells
that the RTL instantiates by name. The part of each old cone that feeds
nothing else is removed, and gates that the change leaves driving nothing are
swept. Registers are paired by the source names of the two syntheses'
register records, since an instance is named after the flop that synthesis
inferred.

A new register is the scan twin of synthesis' cell. It stands at the mean
place of its loads, takes the leaf net nearest to it among those of the
branch end whose area holds it, and enters the scan chain of its clock
between the two registers of that clock that lie nearest. Every cell of the
base layout stays locked, and new cells go into the free sites beside their
loads. Repair buffers only the touched nets and new cells, with the routed
stage's limits, rules and budget floor, and the tables' port nets are held.
The partition budgets are measured with ``scan_en`` held at 0, as in the
routed stage and flat timing, while repair runs with it free, so that shift
paths keep their hold cells. The stage fails if any budget ends under the
lower of the base layout's worst margin and 0.10 ns. The new register moves
the core registers' mean, and with it the reference register of the output
delays, which costs every scan output 0.005 ns of early margin (run 1014).
A base net that the router takes round the new wires over the slew limit is
repaired or routed once more. The stage ends with fill and the finish
stage's checks, and its change report lists every cell added, removed or
resized and every removed cell's reason, from which the sign-off
configuration's frozen table is written. At 0.50 to 0.60 the stage changes
0.64 to 0.73% of the cells (run 1023), within the 3% of the specification's
Late change section.

RTL freeze
----------

The RTL was frozen at commit 3a85d95 of 2026-12-25. After the freeze the RTL
changes only for a reason taken from a run record, a design review row or a
failing test, and the change names that reason. The partition outline of
352.36 x 514.08 um (52% of the first synthesis, taps included) and the
partition's port budgets are fixed with it. The budgets were written again
from the first flat timing (run 102), and the integration notes hold their
table. The late electron rule enters through the ECO alone (runs 400 and
401), and the committed RTL keeps the rule of the freeze.

The core level's RTL has changed twice since the freeze, both times for a
reset case worked through the design as built:

* The result formatter finishes a pair that it has started. With ``rst_n``
  falling in cycle 9 of a crossing, the reset took hold at edge 10, beat 0
  left in cycle 11 and beat 1 was cleared, against the interface
  specification's rule that a crossing cut by a reset shows no result. Beat 1
  is now sent from the crossing's tags, which the reset clears at the same
  edge, and the latency stays at 12 cycles.
* The AXI port takes no transfer once the core reset on ``clk`` is asserted.
  It read only its ``axi_aclk`` copy of that reset, which lagged by one
  ``axi_aclk`` edge, so a write presented with the reset pin falling 1 ns
  after an edge of both clocks was taken two ``axi_aclk`` edges later, after
  the core side had been cleared. The new paths from the synchronizer into
  the AXI port's registers are timed against ``axi_aclk`` with one ``clk``
  period, and they keep at least +8.96 ns of setup slack at placement.

Sizes at RTL freeze
-------------------

The partition outline is fixed by 52% utilization of its synthesized cell
area, taps included, from the first synthesis of the committed RTL. The height
was held near the first estimate of 513 um, so that the column and the table
heights stay as planned, and the width follows.

.. list-table:: Partition outline
   :header-rows: 1

   * - item
     - value
   * - cell area at synthesis
     - 88,708 um2
   * - taps, 2,362 of 1.25 um2
     - 2,955 um2
   * - core needed at 52%
     - 176,275 um2
   * - core, 187 rows by 754 sites
     - 508.64 x 346.84 um (51.96% used)
   * - die, with a margin of one row and six sites
     - 352.36 x 514.08 um

.. list-table:: Sizes
   :header-rows: 1

   * - figure
     - planned
     - measured
   * - partition cells
     - 16,000
     - 10,549 at synthesis, 1,715 of them registers
   * - partition cell area with taps
     - 160,000 um2
     - 91,663 um2
   * - partition outline
     - 600 x 513 um
     - 352.36 x 514.08 um
   * - core-level cells
     - 14,000
     - 9,757 at synthesis, 2,521 of them registers
   * - cells of the whole core
     - about 78,000 placed (specification)
     - 51,953 at synthesis (four partitions and the core level)

Both levels came out about a third below the plan. Nothing was added to the
design or removed from it to move toward the planned figures, and the
documents carry the measured ones.

The L covers 3.991 mm2 (the box of 5.321 mm2 less the receiver's 1.330 mm2).
The partitions take 0.725 mm2 and the six macros 1.144 mm2, which leaves
2.122 mm2 for the core level's cells and wiring. The core level's cells take
about 0.10 mm2 of it at synthesis and 0.18 mm2 when routed (run 200). The core level is bound by its wiring and
not by its area.
