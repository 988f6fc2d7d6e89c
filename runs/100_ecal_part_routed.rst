Partition routed to GDS
=======================

The partition was taken from its placement through the clock tree, routing
and finish stages to a merged GDS (``make ecal_part-gds``, flow of commit
330bc17 before the padding of run 101), and the whole sign-off run of
``signoff/ecal_part.toml`` was made on it. Flow timing below is the flow's own:
placement and global-route estimates, then extraction with the kit's maximum
RC rules at ss and minimum at ff, with 5% derates and the specification's
uncertainties.

The clock tree was built with a skew bound of 0.15 ns from ``clkbuf_4`` to
``clkbuf_16`` cells: 68 buffers in three levels over 1,715 registers, 1.40 to
1.42 ns of latency at ss and 14.5 ps of skew by the tree builder's count. Setup
and hold were then repaired at ss and ff with the scan enable freed and a hold
margin of 0.10 ns, which added 273 hold buffers. Nearly all of them stand
between the card ports and the input stage's registers, where data that
leaves the port 0 ns after the mean clock arrival meets a capture clock taken
5% late. Global routing with adjustments of 0.6, 0.45,
0.2 and 0.15 on met1 to met4 left no edge over its real capacity. The edges
above the adjusted capacity lie along the north and south pin rows, where the
neighbor buses enter on adjacent tracks. The detailed router reached zero
violations in its fifth pass, in 8.5 s for the whole routing stage.

.. list-table:: Flow figures
   :header-rows: 1

   * - stage
     - setup WNS at ss (ns)
     - worst setup slack at ss (ns)
     - worst hold slack at ff (ns)
     - cell area (um2)
     - utilization
   * - 3_cts
     - 0
     - +0.419
     - +0.101
     - 112,773
     - 64%
   * - 4_route, global routes
     - 0
     - +0.290
     - +0.100
     - 114,521
     - 65%
   * - 4_route, extracted
     - 0
     - +0.078
     - +0.094
     - 114,544
     - 65%

The worst setup path at ss runs from a neighbor register through the 2x2
adders (four full-adder carries) into the highest search's first stage. No
routed repair was needed.

The whole sign-off run failed on two checks::

    FAIL  drc          3 of 4 items passed, 302 s
            fail rule/npc.2: 2 of 'npc.2 : min. npc spacing, should be manually
            merged if less than : 0.27um' at (290.64, 9.65) in ecal_part,
            (131.64, 401.46) in ecal_part
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ecal_part

Every other check passed: setup slack +0.358 ns (func, ss), hold +0.090 ns (ff,
both modes), clock skew 47 ps, port skew 22 ps, clock slew 117 ps at typical,
no router marker, 13.1 mW. The record check only wants the first recorded run.
Run 101 gives the cause and fix of the npc.2 markers.
