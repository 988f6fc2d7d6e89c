Placement range and the routed stage
====================================

The core level was built at placement densities of 0.50, 0.55 and 0.60 from
the same scripts, one checkout and build folder each, at four threads
(``make calo_core-gds THREADS=4 PLACE_DENSITY=...``), then timed by the
sign-off command's slack and electrical steps and the own checks of flat
timing, budgets, clock skew and clock slew on that run's extraction. The
series below led to the scripts of release 1.4; each row names what changed
before it.

.. list-table:: Development layouts (overflow is the route stage's last global route)
   :header-rows: 1

   * - series
     - change before it
     - 0.50
     - 0.55
     - 0.60
   * - f
     - routed stage, long nets' rule, crossing tags held in a region in
       global placement, routing cuts 0.2 and 0.1 on met1 and met2
     - finish, sign-off slack and electrical pass
     - finish stopped: ``scan_out[3]`` and ``[5]`` at 0.77 ns
     - 5 edges over
   * - g
     - output port buffers locked before the placement's improvement, the
       strip's mouth beside the tables filled to half density
     - 6,752 edges over
     - 6,707 edges over
     - pass
   * - j, n
     - the mouth's east half blocked in place of the density limit, port
       buffers on their rows' sites
     - 6,115 and 6,333 edges over
     - pass
     - pass
   * - m
     - no blockage over the mouth
     - pass
     - 1 edge over, at the mouth
     - pass
   * - q
     - every port buffer locked on free sites by its pin
     - 171 edges over
     - 79 edges over
     - 161 edges over
   * - r
     - only the buffers of the notch's west edge locked
     - pass
     - pass
     - pass
   * - s, u
     - the clock plan mended (second and third time), then cuts of 0.15 and
       0.05
     - pass
     - 3 and 5 edges over, at the west mouth of the channel between
       partitions 1 and 2
     - pass
   * - v, w
     - cuts of 0.1 on met1 and none on met2
     - pass, leads 0.143 to 0.164
     - pass
     - pass, but skew across the partitions' edges +0.283 ns
   * - y
     - the routed trim also takes the core ends whose registers take
       partition outputs, core ends first
     - pass, leads 0.143 to 0.165
     - pass
     - pass, skew +0.122 ns
   * - z
     - HCAL table 0's request registers beside its port-0 pins in global
       placement (the first release run had failed sign-off's 0.5 ns for
       port registers with 0.79 ns)
     - pass
     - pass
     - 2 edges over, in the strip above table 1's read registers
   * - b, a
     - global routing takes every layer whole
     - pass
     - pass
     - pass

The thousands of edges of series g, j and n came from the card inputs' port
cells of partitions 2 and 3: their in-line places stood 0.44 um past the
rows' end in the 30 um margin east of the partition column, and in some
placements legalization carried about 490 of them 80 um west and 160 um north
onto the rows above the column, from a margin that was two thirds empty.
Locking those cells on free sites of their rows before legalization cured it;
locking every port buffer that way crowded the rows under the notch's south
edge with partition 1's card buffers (series q). Why legalization carried the
cells so far in some placements and not in others was not traced.

In series f the placement's own improvement drew the output port buffers of
``scan_out[3]`` and ``[5]``, fed by a repeater chain, 400 um from their pins, so
those buffers are locked before it. The last overflows lay on met1 and met2,
one track short each with free tracks beneath the cut (``GRT-9010``), mostly
at the west mouth of the channel between partitions 1 and 2, which the
repeated nets from the strip to the corridor cross. Global routing now keeps
a tenth of met1 for pin access and all of the other layers, and the detailed
router still left no violation.

At 0.60 (series w) the ECAL port-1 ends, trimmed on global routes only, came
0.15 ns after the core registers' mean on the extraction, and the capture
registers of the partitions' ``eg_sum`` outputs (``u_ecal_lookup0`` and ``1``
``label_delay1``) stood 0.283 ns after the launching partition registers. The
routed trim now takes those ends, the strip's east end and the sorter too,
each against its aim 0.04 ns ahead of the mean, before the partitions, which
brought the skew to +0.122 ns. With the partitions aimed before the core ends
the mean moved 0.02 ns under them, so the core ends go first.

At 0.50 ``u_part1``'s registers stood 0.044 ns early after the trim. A trial
on that layout's extraction timed every pair of its delay cell
(``clkdlybuf4s25_1``, ``_2``, ``clkdlybuf4s50_1``, ``_2``) with drivers from
``buf_6`` to ``buf_16``, ``clkbuf_8`` and ``clkbuf_16``: the latest pair below
``clkdlybuf4s50`` is ``clkdlybuf4s25_1`` with ``buf_16``, whose large input
slows the delay cell's edge, at 2.943 ns, and the earliest with
``clkdlybuf4s50_1`` is 3.206 ns, against an aim of 2.984 ns.
