Core level routed to GDS
========================

The core level was taken from its placement through the clock tree, routing
and finish stages to a merged GDS (``make calo_core-gds``), on the
partition's views and layout from its routed database (run 101). Flow timing
is the flow's own: placement and global-route estimates, then extraction with
the kit's maximum RC rules at ss and minimum at ff, with 5% derates, 10% on
the SRAMs and the specification's uncertainties. The whole flow takes under a
minute on four threads.

.. list-table:: Stage times and figures of the kept run
   :header-rows: 1

   * - stage
     - time (s)
     - worst setup slack, ss (ns)
     - worst hold slack, ff (ns)
     - cells (taps and fill apart)
   * - synth
     - 2.1
     - not timed
     - not timed
     - 9,718
   * - 2_place
     - 6.9
     - +0.517 (ideal clocks)
     - +0.289 (ss)
     - 18,456
   * - 3_cts
     - 16.5
     - +0.940
     - +0.100
     - 19,031
   * - 4_route, global routes
     - 18.3 for the stage
     - +0.862
     - +0.111
     - 19,600
   * - 4_route, extracted
     -
     - +0.734
     - +0.097
     - 19,689
   * - 5_finish
     - 7.0
     - +0.734
     - +0.072
     - 19,689

Setup and hold are met at both corners in every stage (WNS and TNS 0). Cell
area is 183,955 um2 at the finish, 2,086,598 um2 with the macros, 40% of the
core.

Scan
----

The chains were one clock each, 93 registers of ``axi_aclk`` against 346 to
348 of ``clk``. They are now cut from one walk of the core clock's registers,
and the AXI registers stand at the head of the chain whose own part starts
nearest to them, joined by a ``dlxtn`` lockup latch on ``axi_aclk``. The
chains hold 315 registers each and 316 in the last; chain 6 holds 93 of
``axi_aclk`` and 222 of ``clk``. The chain that the AXI registers head is
fixed in the flow's settings, since the constraints time ``scan_in[6]`` from
``axi_aclk``, and the stitching stops if location would choose another. A synchronizer's first stage is still kept
in front of its second. ``scan_en`` and ``scan_mode`` get buffer trees with
their case analysis lifted, in every stage that repairs (enable fanout at
most 25).

Clock trees
-----------

Both trees were built with a skew bound of 0.15 ns. The core clock reaches
its registers after 3.64 ns at ss (the tree spans the 2.4 mm die in up to 12
levels), the AXI clock after 1.57 ns. Four delay stages at the root of the
AXI tree brought it to 3.68 ns, 0.04 ns after the core clock. The
tree builder already counted the partitions' own tree (1.49 to 1.52 ns at
ss, 0.55 ns at ff, read from their views at the pin's slew), so no macro pin
needed a delay stage. After routing, the macro pins stand within these
figures of the mean register latency:

.. list-table::
   :header-rows: 1

   * - pins
     - ss (ns)
     - ff (ns)
   * - ECAL tables, clk0 and clk1
     - -0.132 to +0.029
     - -0.055 to +0.007
   * - HCAL tables
     - -0.237 to -0.037
     - -0.075 to -0.015
   * - partitions, with their own tree
     - -0.120 to +0.012
     - -0.039 to +0.005
   * - AXI registers (mean)
     - +0.072
     - +0.016

The balance is made on placement estimates; routing moved the SRAM pins by up
to 0.2 ns at ss, which the flow does not correct. The stock tree had clocked the SRAMs 1.5 ns early and the partitions' flops
0.8 ns late; an earlier tree of this flow, built on the placed views that gave
the partitions' clock pin 2.9 pF and no tree of their own, reached 4.9 ns
with 4.3 ns slew at those pins.

Global route congestion
-----------------------

The first global route overflowed by 4,239 tracks on 2,643 gcell edges, with
-5.61 ns of setup slack on detoured wires. The congestion report and the
layout picture (``make calo_core-congestion``) showed three causes:

* The board neighbor ports had no rows under their buffers. Below partition 0
  and above partition 3 only 16 um of rows were left beside the partitions'
  halos, and the tap step drops such rows, so the 108 port buffers of each
  edge stood beside the column and their wires ran along the edge. The edge
  margins grew from 20 to 30 um (die height 2,235.84 um).
* Setup repair moved the card port buffers of partitions 2 and 3 along the
  30 um east margin by 53 um at the median, which filled the margin with
  vertical wire (609% of capacity at one gcell). Every port buffer now stands
  in line with its pin, is kept as it is and is locked after legalization
  (median offset 10 um).
* The 40 um channel between each ECAL table and its partition carries the
  partitions' outputs and the lookups to the control strip. At 40 um it
  overflowed by 832 tracks; at 80 um by none.

With the global-route adjustments 0.3 and 0.2 on met1 and met2 and none
above, the two spreads of the card pins of partitions 0 and 1 compare as
follows, each from placement to global routing on the same floorplan
otherwise:

.. list-table::
   :header-rows: 1

   * - card pins of partitions 0 and 1
     - edges over capacity
     - tracks over, above the HCAL tables
     - tracks over, in the corridor
     - worst setup slack at the first global route
   * - whole south notch edge, met2
     - 84
     - 49
     - 50
     - +0.613 ns
   * - corridor only, met2 and met4 alternating
     - 0
     - 0
     - 0
     - +1.443 ns

Spread over the whole notch edge, the pins east of the HCAL tables must run
west in the 150 um band between the tables and the notch, and they fill it.
In the corridor the wires drop straight down to the partitions' east pins on
two layers, so the corridor spread was kept. Its first pins stand 30 um from
the elbow, where partition 1's east margin and the middle channel's mouth
meet. The soft blockages over the channels now reach 40 um past their mouths
into the control strip, where the strip's logic had crowded against the
partitions' west pins (up to 37 cells in 20 x 20 um).

The kept run's global route leaves no edge over its capacity and two edges
exactly full at the northwest corner of HCAL table 1.

Routing and finish
------------------

Antenna repair on global routes added 776 jumpers, 83 repeaters and diodes,
and the detailed router cured the rest; the finished level holds 82 diodes.
The detailed router reached no violation of its own. It marks each of the 1,538 pins on the two
notch edges against the receiver's quarter, which it takes for an
obstruction; the sign-off checker does not, and the stage counts them apart.
Repair on these stages buffers no net against crosstalk
(``tools/layout_settings.tcl``); with that setting left at the tool's default
the routed level differed by three cells.

The GDS merges the routed DEF with the kit's cells, the SRAM layout and the
partition's own GDS under its name, and copies the pin shapes of the core
level and of the partition to the drawing datatype.

Not run in the flow: flat timing across both levels (the level's slack reads
the partition through its views).
