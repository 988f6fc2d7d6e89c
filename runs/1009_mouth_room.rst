Routing room at the mouths of the strip and of channel 1-2
==========================================================

Global routing at the core level takes every layer whole (release 1.4), while
the partition cuts 0.6 of met1 and 0.45 of met2 for pin access. The last
overflows before that choice were one track on met1 or met2 at the strip's
east end and at the west mouth of the channel between partitions 1 and 2
(design review L5). This run measured the room at those two mouths on the
three layouts of release 1.4 (run 1004 at 0.50 and 0.60, run 1005 at 0.55)
and tried to restore a cut on the lower layers, with the repeated nets that
cross the mouths kept on met3 to met5.

Each trial ran the route stage again on the placed and clock-tree layout of
the release scripts (``make build/calo_core/4_route.odb THREADS=4
ROUTE_THREADS=4 PLACE_DENSITY=... ROUTING_LAYER_ADJUSTMENTS=...``); the 0.55
clock-tree layout was the same file, byte for byte, as run 1005's. The free
tracks come from ``make calo_core-mouths`` on each routed layout. The layer
range was a trial script that gave the range to every signal net driven by a
long net repeater, or by a port buffer that heads a chain, whose pins span
more than 100 um of the band from the ECAL tables' east edge to the
partition column's east edge (406, 378 and 366 nets at 0.50, 0.55 and 0.60).

Cause
-----

At the strip's height the channel between partitions 1 and 2 (38.08 um, y =
1,098.88 to 1,136.96 um) is the only way below met5 between the strip and the
HCAL side under the receiver's corner. About 100 repeated nets cross it: from the read
side of HCAL table 1 (x = 1,670 to 1,700 um) to the strip, and from buffers
at the west edge, where the AXI port enters, to table 1's port registers. At
its west mouth the release layouts keep only 15 to 21 of met1's 112 tracks
free, and 55 to 62 of the nets on met1 there are driven by long net
repeaters. The
channel's met3 (56 tracks) and met5 (11) cannot take them all, and over the
partitions only met5 is open, at 3.4 um pitch. Any cut on met1 therefore
falls first on that mouth.

.. list-table:: Free tracks at the mouths, release 1.4 layouts (whole layers); nets driven by long net repeaters in brackets
   :header-rows: 1

   * - cut line
     - layer (tracks)
     - 0.50
     - 0.55
     - 0.60
   * - channel 1-2, west mouth (x = 806.84)
     - met1 (112)
     - 19, 72 nets (55)
     - 21, 71 nets (57)
     - 15, 77 nets (62)
   * - 
     - met3 (56)
     - 23, 34 nets (23)
     - 26, 31 nets (23)
     - 26, 31 nets (21)
   * - 
     - met5 (11)
     - 3
     - 3
     - 4
   * - 40 um west of the column, south edge of the channel
     - met2 (87)
     - 41, 44 nets (34)
     - 46, 39 nets (30)
     - 42, 43 nets (34)
   * - strip's east mouth (x = 601.68, between tables 1 and 2)
     - met1 (871)
     - 373, 267 nets (76)
     - 366, 278 nets (84)
     - 354, 277 nets (84)
   * - 
     - met3 (435)
     - 236
     - 216
     - 202

Trials
------

The partition's cut does not fit the core level: the first global route of
the 0.55 layout with 0.6 and 0.45 left 2,340 gcell edges over by 4,486
tracks, 1,847 of them in the strip's own logic, whose densest tenth of gcells
holds 20 signal pins or more, against 23 in the partition. With 0.3 and 0.2
the route stage stopped with three edges over at 0.55, one at the channel's
west mouth and two in the strip at x = 393 to 400 um, where the met4 strap
crosses its densest logic. With the layer range the mouth cleared, but nine
edges in the strip were full or over, three over (two of them on that strap),
so the strip itself bounds the cut near 0.2 and 0.1.

.. list-table:: Route stage at 0.2 of met1 and 0.1 of met2 against whole layers (edges over and full after the last global route; the detailed router's first call)
   :header-rows: 1

   * - layout
     - whole layers
     - cut
     - cut and layer range
   * - 0.50
     - 0, 0; 1,590 to 0 in 7 iterations, 9 s
     - 0, 1; 1,569 to 0 in 7, 13 s
     - 0, 1; 29,240 to 0 in 18, 141 s; finished
   * - 0.55
     - 0, 0; 1,619 to 0 in 6, 8 s
     - 0, 2; 1,570 to 0 in 7, 11 s
     - 0, 0; 20,925 to 2 in 38, 407 s, 0 after the antenna rounds;
       finish stopped on 0.76 ns
   * - 0.60
     - 0, 0; 1,484 to 0 in 6, 8 s
     - 2, 3; stopped before detailed routing
     - 0, 3; 17,717 to 0 in 27, 221 s; finish stopped on 0.80 ns

At 0.60 the cut alone left two edges one track over at the strip's east end
above table 1's read registers (x = 503 to 538 um, y = 973 to 1,035 um),
where 39 nets driven by long net repeaters pass. The layer range cleared
them, and at the channel's west mouth it freed met1 from 19 to 66 tracks at
0.50, from 21 to 69 at 0.55 and from 15 to 66 at 0.60, with at most three
nets of the repeaters left on met1 there:

.. list-table:: Free tracks with the cut and the layer range (nets driven by long net repeaters in brackets)
   :header-rows: 1

   * - cut line
     - layer
     - 0.50
     - 0.55
     - 0.60
   * - channel 1-2, west mouth
     - met1
     - 66, 25 nets (0)
     - 69, 23 nets (0)
     - 66, 26 nets (3)
   * - 
     - met3
     - 20, 35 nets (33)
     - 19, 38 nets (37)
     - 16, 41 nets (40)
   * - south edge of the channel
     - met2
     - 66, 19 nets (0)
     - 71, 13 nets (1)
     - 69, 16 nets (0)
   * - strip's east mouth
     - met1
     - 400, 238 nets (23)
     - 405, 236 nets (34)
     - 369, 253 nets (42)

The detailed router paid for it. A per-net layer range starts it from 12 to
18 times the violations and takes 16 to 51 times the time, and it moved the
clock branch of HCAL table 0's port 0 off met3, which the repeated nets now
filled at the channel's mouth, where that branch's driver stands. At 0.55
434 um of the branch's 1,915 um went on met1 (910 um of met3 became 475), and
at 0.60 409 um of 1,963 (905 um of met3 became 497). The routed stage could
not mend the slew at its first tree buffer (against the stage's 0.64 ns), and
the finish stage stopped on the 0.75 ns limit at both densities. At 0.50 the
branch kept 874 um on met3 and 21 um on met1, and the layout finished::

    0.55  4_repair_limits.txt  clkbuf_0_clk_branch_hcal0_port0_net/A    0.64    0.76   -0.12 (VIOLATED)
    0.55  5_finish             clkbuf_0_clk_branch_hcal0_port0_net/A    0.75    0.76   -0.01 (VIOLATED)
    0.60  4_repair_limits.txt  clkbuf_0_clk_branch_hcal0_port0_net/A    0.64    0.80   -0.16 (VIOLATED)
    0.60  5_finish             clkbuf_0_clk_branch_hcal0_port0_net/A    0.75    0.80   -0.05 (VIOLATED)
                               finish: slew over its limit

The same cut of 0.15 and 0.05 routed the 0.55 layout without the range with
no edge over or full (1,803 to 0 in 6 iterations), and with it from 23,667.

Outcome
-------

Three cuts were tried (0.6 and 0.45, 0.3 and 0.2, 0.2 and 0.1), and none
reached a finished layout at all three densities, so none is kept. Global
routing keeps every layer whole, as in release 1.4. The best figure of the cut is 0.2 on met1 and
0.1 on met2 with the layer range: no edge over at 0.50 to 0.60 after global
routing, but 0.76 and 0.80 ns at a clock pin at 0.55 and 0.60. Without the
range the same cut routes 0.50 and 0.55 and leaves two edges over at 0.60.

The 0.50 layout with the cut and the range passed sign-off's slack and
electrical steps (``--only slack,electrical``) and the own checks of flat
timing, budgets, clock skew and clock slew on that run's extraction:

.. list-table:: 0.50 layout, whole layers (run 1004) and the cut with the layer range
   :header-rows: 1

   * - figure
     - whole layers
     - cut and range
   * - setup slack at ss (sign-off)
     - +0.478
     - +0.829
   * - hold slack at ff (sign-off)
     - +0.090
     - +0.084
   * - worst clock pin slew at the core level (limit 0.75)
     - 0.622
     - 0.665
   * - least share kept of any partition budget
     - 0.137
     - 0.143
   * - skew across the partitions' edges (target 0.25)
     - +0.176
     - +0.188

Not run: sign-off and the own checks on the 0.55 and 0.60 layouts with the
cut, which stopped at finish; their sign-off figures remain those of runs
1004 and 1005. A layer range for the clock branches next to the channel's
mouth, and repeaters placed so that the chains through the channel run over
the partitions on met5, were not tried.

With the HCAL port-0 branches of run 1008
-----------------------------------------

The 0.55 failure above came from the 1.9 mm port-0 branch of HCAL table 0,
which run 1008 repeats. The same cut of 0.2 and 0.1 with the layer range was
therefore built once more from the scripts of run 1008 at the three
densities, as whole layouts (``make calo_core-gds THREADS=4
PLACE_DENSITY=...``, trial commit 9a7eb3f in an integration clone, not on
main). The 0.50 layout reached the finish stage and passed sign-off's slack
and electrical steps (setup +0.685 ns at ss, hold +0.083 ns at ff) and the
own checks. At 0.55 and 0.60 the route stage stopped after global routing
with one edge and two edges over, each one track short, and now inside the
strip's own logic, where the long nets' repeaters and the ECAL lookups share
the met1 rows (0.55 at x = 393 and 545 um, y = 1,000 to 1,028 um, 0.60 at x
= 524 to 538 um, y = 966 to 1,000 um)::

    route: 1 gcell edges over their capacity after global routing, 1 full
    comment: capacity:18 usage:19 congestion:1
    bbox = (545.1000, 1021.2000) - (552.0000, 1028.1000) on Layer -

The mouths were clear in both. The cut therefore moves the one-track
shortfall from the mouths into the strip, whose pins are nearly as dense as
the partition's, and it is not kept. The base keeps every layer whole, as in
release 1.4. This fourth trial is not counted among the three attempts above.
