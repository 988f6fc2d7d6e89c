Runs
====

One row for each run that decided something; each has a record beside this
table. WNS, TNS and hold are at ss unless the row says otherwise, in ns.
Overflow is global routing's, DRC the router checker's count.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
   * - 001
     - both
     - synthesis
     - -1.17, -1.55 (before buffering)
     - -214, -133
     - not timed
     - not run
     - not run
     - 88,645 and 1,671,588
   * - 002
     - ``ecal_part``
     - placement
     - +0.232
     - 0
     - +0.277
     - not run
     - not run
     - 109,198
   * - 002
     - ``calo_core``
     - placement
     - +0.700
     - 0
     - +0.313
     - not run
     - not run
     - 2,078,081 (with macros)
   * - 100
     - ``ecal_part``
     - GDS, whole sign-off FAIL (drc npc.2, record)
     - +0.358
     - 0
     - +0.090 (ff)
     - 0 real
     - router 0, deck 2
     - 111,588
   * - 101
     - ``ecal_part``
     - GDS, whole sign-off PASS
     - +0.409
     - 0
     - +0.092 (ff)
     - 0 real
     - 0, deck 0
     - 111,312
   * - 300
     - both, flat
     - placement, ideal clocks
     - +0.219
     - 0
     - +0.306 (ss), +0.055 (ff)
     - n/a
     - n/a
     - n/a
   * - 300
     - both, flat
     - partition signed off, core level at clock tree
     - +0.208
     - 0
     - -0.075 (ss), -0.141 (ff)
     - n/a
     - n/a
     - n/a
   * - 301 to 303
     - both
     - testbench, netlist simulation, own function checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 400
     - ``ecal_part``, ECO
     - GDS, whole sign-off PASS
     - +0.409
     - 0
     - +0.092 (ff)
     - 0
     - 0, deck 0
     - 111,283
   * - 102
     - ``ecal_part``
     - GDS, whole sign-off PASS, budgets rewritten, output slew 0.25 ns
     - +0.462
     - 0
     - +0.086 (ff)
     - 0 real
     - 0, deck 0
     - 113,031
   * - 200, 201
     - ``calo_core``
     - GDS, whole sign-off OPEN (electrical: ten partition output pins)
     - +0.843
     - 0
     - +0.053 (ff)
     - 0
     - 0, deck 0
     - 183,955 (cells)
   * - 401
     - ``ecal_part``, ECO
     - GDS, whole sign-off PASS on the run 102 partition
     - +0.462
     - 0
     - +0.086 (ff)
     - incremental
     - 0, deck 0
     - 113,018
   * - 202
     - ``calo_core``
     - GDS, whole sign-off PASS on the run 102 partition
     - +0.863
     - 0
     - +0.094 (ff)
     - 0
     - 0, deck 0
     - 181,962 (cells)
   * - 203
     - ``calo_core`` on the ECO partition
     - GDS, whole sign-off PASS; flat timing of both passes without negative slack
     - +0.863 (flat +0.462)
     - 0
     - +0.094 (ff)
     - 0
     - 0, deck 0
     - 181,962 (cells)
   * - 304
     - both
     - routed netlists, scan flush with the layout's delays at ss and ff
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 402
     - ``ecal_part``, ECO
     - patch as source only, bench of both levels and equivalence on the rebuilt partition
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 500
     - ``ecal_part``
     - GDS; output loads and budgets from flat timing, three builds
     - +0.290
     - 0
     - +0.091 (ff)
     - 0
     - 0, deck 0
     - 120,023

   * - 501
     - ``ecal_part``, ECO
     - GDS on the run 500 partition, except list renewed
     - +0.291
     - 0
     - +0.091 (ff)
     - incremental
     - 0, deck 0
     - 119,999

   * - 502
     - ``calo_core``
     - GDS with the reset changes, board-edge hold and held partition loads
     - +1.550
     - 0
     - +0.099 (ff)
     - 0
     - 0, deck 0
     - 187,323 (cells)

   * - 600
     - both, with the ECO
     - clean ``make signoff`` of dc7b164: four SIGNOFF PASS, every own check passed
     - +0.290, +1.550 (flat +0.384)
     - 0
     - +0.091, +0.099 (ff)
     - 0
     - 0, deck 0
     - as runs 500 to 502

   * - 601
     - both, with the ECO
     - ``make handoff`` on run 600's build, flat netlist proved
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 700
     - both, with the ECO
     - partition slew limit, decap at both levels, core tree at 0.2 ns and
       partitions balanced on routes; four SIGNOFF PASS recorded
     - +0.290, +0.628 (flat +0.385)
     - 0
     - +0.067, +0.085 (ff)
     - 0
     - 0, deck 0
     - 126,933 and 186,215 (cells)
   * - 701
     - both, with the ECO
     - clean ``make signoff`` of 18363cb: four SIGNOFF PASS, every own check
       passed but ``decap-placed``
     - +0.290, +0.628 (flat +0.385)
     - 0
     - +0.067, +0.085 (ff)
     - 0
     - 0, deck 0
     - as run 700
   * - 702
     - both, with the ECO
     - ``make handoff`` on run 701's build, flat netlist proved, supply-pin
       netlist proved, stand-alone constraints checked
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 800
     - both, with the ECO
     - decoupling need derived again from run 701's sign-off runs: same
       build, registers' falling clock, slow corner; ``decap-placed`` fails
       on ``u_part2`` (-76.6 pF) and ``u_part3`` (-45.7 pF)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 801
     - both, with the ECO
     - partition repaired only for what sign-off checks, 13,037 placed cells;
       four SIGNOFF PASS recorded, own checks passed but ``decap-placed``
     - +0.180, +0.630 (flat +0.311)
     - 0
     - +0.058, +0.087 (ff)
     - 0
     - 0, deck 0
     - 116,938 and 186,718 (cells)
   * - 802
     - ``calo_core``, partition of run 701
     - ECAL tables 205 um west of the partitions, partition clock pins aimed
       ahead of the registers on global routes, slower port cells on short
       partition inputs; slack and own checks on each layout, then four
       SIGNOFF PASS with every own check passed
     - +0.293 (flow, ss)
     - 0
     - +0.095 (flow, ff)
     - 0
     - 0
     - 3,601,117 (with macros)
   * - 803
     - both, with the ECO
     - clean ``make signoff`` of 5e5dba4 (partition of run 801, core level of
       run 802, placer's trial buffers dropped at the core level): four
       SIGNOFF PASS, every own check passed
     - +0.180, +0.626 (flat +0.311)
     - 0
     - +0.058, +0.063 (ff, flat +0.049)
     - 0
     - 0, deck 0
     - 116,938 and 187,350 (cells)
   * - 804
     - both, with the ECO
     - ``make handoff`` on run 803's build, flat netlist proved, supply-pin
       netlist proved, stand-alone constraints checked
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 900
     - core level
     - GDS, sign-off slack only: first layout of the planned clock, leaf
       trees deeper than planned, mean clock arrival 3.073 ns (runs/900)
     - +0.943
     - 0
     - +0.028 (ff)
     - 0
     - 0
     - n/a
   * - 901 to 910
     - core level
     - GDS, sign-off slack and electrical: plan mended, trims, leads,
       extraction shift and slew margins (runs/900); 904 stopped at finish
       on slew, 908 overflowed or failed at other densities
     - +0.800 to +0.993
     - 0
     - +0.023 to +0.053 (ff)
     - 0 (908: 7 and 55)
     - 0
     - n/a
   * - 911, 913
     - core level
     - GDS, sign-off slack and electrical pass; mean clock arrival 2.919 ns,
       skew across the partitions' edges +0.191 ns; 913 with the planned
       nets renamed after the whole sign-off of 911 failed on the names
     - +0.914
     - 0
     - +0.094 (ff)
     - 0
     - 0
     - n/a
   * - 912
     - core level
     - run 911 at placement density 0.52: clock targets met, finish stopped
       on a data net's slew (0.80 ns)
     - +1.062
     - 0
     - +0.092 (ff)
     - 0
     - 0
     - n/a
   * - 914
     - both, with the ECO
     - clean ``make signoff`` of b66436e (planned core clock): four SIGNOFF
       PASS, every own check passed
     - +0.180, +0.914 (flat +0.311)
     - 0
     - +0.058, +0.094 (ff, flat +0.094)
     - 0
     - 0, deck 0
     - 116,938 and 193,469 (cells)
   * - 915
     - both, with the ECO
     - ``make handoff`` on run 914's build, proofs and constraint checks,
       credit traced, chip-to-chip spread
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 1000
     - ``calo_core``
     - extraction correlation of run 914's layout, the flow's against the
       sign-off command's
     - +0.775 against +0.826
     - 0
     - +0.060 against +0.095 (ff)
     - n/a
     - n/a
     - n/a
   * - 1001
     - ``calo_core``
     - reproduction of run 908's routed repair at 0.50 and 0.55: legalization
       pushed decap out of the read register regions
     - not timed by sign-off
     - n/a
     - -0.152 (ff, flow, 0.55)
     - 0
     - n/a
     - n/a
   * - 1002
     - ``calo_core``
     - cells by kind of releases 1.2 and 1.3
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 187,350 and 193,469 (cells)
   * - 1003
     - ``calo_core``
     - development layouts at 0.50, 0.55 and 0.60 (series f to b)
     - see the record
     - 0
     - see the record
     - 0 to 7,165 edges
     - 0
     - n/a
   * - 1004
     - ``calo_core``
     - three layouts of release 1.4's scripts at 0.50, 0.55 and 0.60, sign-off
       slack and electrical and own checks
     - +0.478, +0.863, +0.511
     - 0
     - +0.090, +0.101, +0.088 (ff)
     - 0
     - 0
     - 17,588, 18,889 and 17,720 cells
   * - 1005
     - both, with the ECO
     - clean ``make signoff`` of 7ac708a (routed stage, long nets' rule):
       four SIGNOFF PASS, every own check passed; ``make handoff``
     - +0.180, +0.863 (flat +0.311)
     - 0
     - +0.058, +0.101 (ff, flat +0.101)
     - 0
     - 0, deck 0
     - 116,938 and 207,645 (cells)
   * - 1006
     - ``calo_core``
     - cells by kind and stage of run 1004's three layouts; the 0.55 tree
       stage with its setup repair held to failing paths, to the finish,
       sign-off slack and electrical
     - +0.526 (trial, against +0.863)
     - 0
     - +0.100 (ff, trial)
     - 0
     - 0
     - 18,269 cells (trial, against 18,889)
   * - 1007
     - ``calo_core``, saturation flag
     - RTL: patch over the electron rule's, bench of the copy (nine runs and
       the sign-off command's bench check), bad case on the unpatched RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - one register more (synthesis)
   * - 1008
     - ``calo_core``
     - HCAL port-0 branches planned again, three layouts at 0.50, 0.55 and
       0.60, sign-off slack and electrical and own checks
     - +0.626, +1.568, +0.846
     - 0
     - +0.088, +0.095, +0.079 (ff)
     - 0
     - not run
     - 3,609,368, 3,607,658 and 3,608,676 (design, decap included)
   * - 1009
     - ``calo_core``
     - room at the mouths of the strip and of channel 1-2 on the three
       layouts of release 1.4, and cuts of the lower layers in global
       routing with the repeated nets on met3 to met5 (not kept)
     - +0.829 at 0.50 with the cut (sign-off slack step); 0.55 and 0.60
       with the cut stopped at finish
     - 0
     - +0.084 (ff, 0.50 with the cut)
     - 0 to 2,340 edges
     - 0, after 6 to 38 iterations
     - n/a
   * - 1010
     - ``calo_core``
     - three layouts of b1be68e (HCAL port-0 branches of run 1008) at 0.50,
       0.55 and 0.60, sign-off slack and electrical and own checks, cells by
       kind and free tracks at the mouths
     - +0.626, +1.568, +0.846
     - 0
     - +0.088, +0.095, +0.079 (ff)
     - 0
     - 0
     - 18,211, 19,217 and 17,687 cells
   * - 1011
     - ``calo_core`` with both changes
     - saturation flag ECO stage on the routed layouts of release 1.4 at 0.50,
       0.55 and 0.60 to finish; SIGNOFF PASS of 0.55 with the patched bench,
       slack and electrical of 0.50 and 0.60 pass
     - +0.468, +0.852, +0.499 (flat +0.311)
     - 0
     - +0.093, +0.101, +0.087 (ff)
     - n/a
     - 0, deck 0
     - 112 cells changed at 0.55 (0.59%)
   * - 1012
     - both, with both ECOs
     - clean ``make signoff`` of 5dd5e33 (HCAL port-0 branches repeated,
       saturation flag's ECO): five SIGNOFF PASS, every own check passed;
       ``make handoff``
     - +0.180, +1.568, +1.571 with both changes (flat +0.311)
     - 0
     - +0.058, +0.095, +0.094 (ff, flat +0.095)
     - 0
     - 0, deck 0
     - 116,938, 208,277 and 208,803 (cells)
   * - 1013
     - both
     - electromigration of the five layouts of run 1012 (``make em-checks``,
       ``make em-cases``): every supply piece and via and every routed net
       within the technology LEF's limits at 90 C
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - worst via4 0.854, worst wire 0.679 of its limit
   * - 1014
     - ``calo_core``
     - partition budget measure of the routed and ECO stages traced on release
       1.5's layout (a time of no clock at ``scan_en``), mended, and the
       routed stage rebuilt from its stage with a delay cell on the one port
       under 0.10 ns, then the flag's ECO stage on it
     - +1.568, +1.571 with the flag
     - 0
     - +0.095, +0.094 (ff)
     - n/a
     - n/a
     - worst budget 0.099 to 0.113 (routed), -0.358 to 0.108 (ECO stage)
   * - 1015
     - ``calo_core``
     - partition leads and trims on release 1.5's 0.55 placement: a second
       planned cell in eleven feeds, the stage table mended four times, the
       routed trim waits for the core ends, overlapping changed cells
       legalized; seven attempts to finish with sign-off slack and electrical
     - +0.601 (sign-off, attempt 7)
     - 0
     - +0.111 (ff)
     - 0
     - n/a
     - leads 0.112 to 0.119, edge skew +0.092, trims at most 8.1%
   * - 1016
     - ``calo_core``, with the flag's ECO
     - three layouts of 5d7d9b2 (second cells in the feeds, budget floor) at
       0.50, 0.55 and 0.60 to finish, sign-off slack, electrical and drop,
       own checks, electromigration; the flag's ECO stage on each; whole
       recorded sign-off runs at 0.55
     - +0.940, +0.601, +0.591
     - 0
     - +0.086, +0.111, +0.086 (ff)
     - 0
     - 0
     - 18,252, 18,309 and 17,872 cells
   * - 1017
     - both, with both ECOs
     - clean ``make signoff`` of c5daf46 (second cells in the feeds,
       budget floor, electromigration checks): five SIGNOFF PASS, every own
       check passed; ``make handoff``
     - +0.180, +0.601, +0.601 with both changes (flat +0.311)
     - 0
     - +0.058, +0.111, +0.111 (ff, flat +0.105)
     - 0
     - 0, deck 0
     - 116,938, 206,049 and 206,526 (cells)
   * - 1018
     - ``calo_core``
     - trial, not released: two-cut via4 and 3.2 um met5 over the tables'
       supply pins on run 1016's 0.55 layout, rebuilt from the floorplan;
       sign-off slack, electrical, drop, routing, DRC, grid and macros
     - +0.575
     - 0
     - +0.104 (ff)
     - 0
     - 0, deck 0
     - every table via 0.63 of its limit at 100 C
   * - 1019
     - ``calo_core``, with both ECOs
     - limits derated to 100 C (0.680); two-cut via4 and 3.2 um met5 over
       the tables' supply pins in the floorplan stage, request registers of
       ECAL tables 0 and 3 beside their port-0 pins, routed slew limit
       0.62 ns; core level rebuilt from the floorplan with both ECO layouts,
       whole sign-off runs, ``make em-checks`` and ``make em-cases``
     - +0.659, +0.643 with both changes
     - 0
     - +0.099 (ff)
     - 0
     - 0, deck 0
     - worst supply via 0.694, table via 0.631, worst wire 0.955 of its
       limit at 100 C
   * - 1020
     - ``calo_core``
     - leaf tree levels: the tree stage at 0.55 with table 1's port-1 end on
       ``buf_12`` and ``buf_16`` and with table 0's port-1 feed changed,
       before and after every end drives its net as one cell while the trees
       are built; finish at 0.55 (table 0's port-0 feed mended), 0.50 and
       0.60
     - +0.686 (sign-off, 0.55), +0.742 and +0.705 (flow's, 0.50 and 0.60)
     - 0
     - +0.105 (sign-off, 0.55), +0.102 and +0.084 (flow's, 0.50 and 0.60),
       at ff
     - 0
     - 0
     - route-stage trims over a tenth: 0 at 0.55 (at most 6.4%), 5 at 0.50
       and 6 at 0.60 (up to 18.3%)
   * - 1021
     - ``calo_core``
     - setup loss of release 1.6 traced to the tree stage's repair (cones
       not rebuilt) and the route stage's sizing; the 0.50 layout's routed
       slew to the rounds' limit repair at the limit; tree margin of a tenth
       of the period and routed slew margin of a tenth, 0.50, 0.55 and 0.60
       to finish, sign-off slack, electrical and clocks, own checks
     - +1.069, +1.296, +1.230
     - 0
     - +0.090, +0.101, +0.095 (ff)
     - 0
     - not run
     - 19,443, 19,458 and 19,452 cells
   * - 1022
     - ``calo_core``
     - the 0.55 layout with every change of release 1.7, the stage table
       mended to its trims in three passes (``make clock-plan-trims``), two
       planned delay cells; whole recording sign-off runs of the core level,
       the ECO core and both changes, electromigration at 100 C
     - +1.544, +1.546 with both changes
     - 0
     - +0.100 (ff)
     - 0
     - 0, deck 0
     - 207,668 (19,369 cells)
   * - 1023
     - ``calo_core``
     - placement range with release 1.7's scripts: 0.50, 0.55 and 0.60 from
       the floorplan to finish, the flag's ECO on each, sign-off slack,
       electrical and ir, own checks, electromigration at 100 C; budget
       delay cells legalized after the first 0.60 build stopped
     - +1.106, +1.544, +1.453
     - 0
     - +0.105, +0.100, +0.097 (ff)
     - 0
     - not run at 0.50 and 0.60
     - 20,059, 19,369 and 19,110 cells
   * - 1024
     - both, with both ECOs
     - clean ``make signoff`` of 71b5a8f (release 1.7: two-cut table vias,
       electromigration at 100 C, leaf trees under one end cell, tree and
       routed margins, request regions): five SIGNOFF PASS, every own check
       passed; ``make handoff``
     - +0.180, +1.544, +1.546 with both changes (flat +0.311)
     - 0
     - +0.058, +0.100, +0.099 (ff, flat +0.099)
     - 0
     - 0, deck 0
     - 116,938, 207,668 and 208,217 (cells)
   * - 1025
     - ``calo_core``
     - RTL: the AXI slave's handshake needs its valids at the completing
       edge; resets run failing before and passing after, every run of the
       base and shipped testbenches, property proofs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 1026
     - ``calo_core``
     - placement: early sign-off check on the placed DEF against the
       synthesized netlist, every group passed
     - n/a (ideal clocks)
     - n/a
     - n/a
     - not run
     - not run
     - 15,593 placed cells
   * - 1027
     - ``calo_core``
     - finish and whole sign-off runs (development build): the core level
       built again from the mended AXI slave, stage table mended in one pass
       (eight trims over a tenth before, at most 6.4% after), record renewed
     - +1.354, +1.356 with both changes
     - 0
     - +0.082 (ff)
     - 0
     - 0, deck 0
     - 207,264 (19,504 cells)
   * - 1028
     - both, with both ECOs
     - clean ``make signoff`` of c6ac77f (release 1.8: AXI slave's handshake
       mend, core level built again): five SIGNOFF PASS, every own check
       passed; ``make handoff``
     - +0.180, +1.354, +1.356 with both changes (flat +0.311)
     - 0
     - +0.058, +0.082, +0.081 (ff, flat +0.081)
     - 0
     - 0, deck 0
     - 116,938, 207,264 and 207,816 (cells)
