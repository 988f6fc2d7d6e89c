Extraction correlation of release 1.3
=====================================

``make extraction-correlation`` compared the flow's extraction of the release
1.3 core layout (``5_finish.ss.spef`` and ``5_finish.ff.spef`` of run 914's
build) with the sign-off command's extraction of the same layout, net by net,
and timed the layout with each in one timer session per corner. Of 23,442
nets, 23,438 are in both files; the four others are unread AXI address bits
with no wire.

.. list-table:: Flow over sign-off, per net (median, 5th to 95th percentile)
   :header-rows: 1

   * - figure
     - ss
     - ff
   * - capacitance, signal nets
     - 1.159 (0.963 to 1.535)
     - 1.123 (0.933 to 1.488)
   * - capacitance, clock nets (394)
     - 1.184 (0.900 to 1.374)
     - 1.122 (0.851 to 1.300)
   * - coupling capacitance, signal nets
     - 0.855 (0.517 to 1.048)
     - 0.839 (0.493 to 1.024)
   * - resistance, signal nets
     - 0.969 (0.893 to 0.997)
     - 0.977 (0.880 to 0.997)
   * - slew, signal nets
     - 1.035 (0.966 to 1.098)
     - 1.022
   * - wire delay, signal nets
     - 0.956 (0.709 to 1.113)
     - 0.916

By length the flow reads 1.286 times sign-off's capacitance on signal nets
under 20 um, 1.115 from 20 to 100 um, 1.036 from 100 to 500 um and 1.003 over
500 um. The excess on short nets is ground capacitance at the pins (about
0.18 fF a load pin). On long nets the flow finds less coupling to wires on
other layers: ``net48236`` (394 um of met3 over a bus of met1 repeater nets)
carries 30 fF of coupling in sign-off and 5 fF in the flow, 0.669 of its
capacitance. Resistance is 3% low in the flow, because its vias keep the
platform's estimate values (mcon 9.25, via3 0.377, via4 0.0058 ohm) where
sign-off sets the kit's (9.30, 3.41 and 0.38 ohm); setting the kit's values
takes long nets from 0.973 to 0.992. No setting of the flow's extraction
(context depth, coupling reach and threshold, exact pricing, the extraction
engine's versions) closed the capacitance gap; the closest halved it and moved
the partitions' clock pins 0.03 to 0.04 ns away from sign-off's, so the flow
keeps its extraction.

.. list-table:: Timing of the same layout
   :header-rows: 1

   * - figure
     - flow ss
     - sign-off ss
     - flow ff
     - sign-off ff
   * - setup WNS (ns)
     - 0.775
     - 0.826
     - 3.835
     - 3.845
   * - hold WNS (ns)
     - 0.421
     - 0.395
     - 0.060
     - 0.095
   * - core registers' mean clock arrival (ns)
     - 2.910
     - 2.919
     - 1.064
     - 1.080
   * - worst slew (ns)
     - 0.656
     - 0.671
     - 0.272
     - 0.280

The partitions' leads ahead of the core registers' mean differ by 0.003 to
0.009 ns between the two extractions at ss (0.148 against 0.151 for
``u_part0``, 0.169 against 0.176 for ``u_part1``) and by 0.006 to 0.010 ns at
ff. The 0.02 to 0.11 ns by which the leads moved in earlier runs was the step
from global routes to extraction, not a gap between extractions.

Slew is what sets the routed stage's limits. Over signal nets that sign-off
times above 0.3 ns, the flow's slew over sign-off's has these low tails:

.. list-table:: Slew ratio, flow over sign-off, nets above 0.3 ns in sign-off
   :header-rows: 1

   * - net length
     - nets
     - lowest
     - 1st percentile
     - 5th percentile
     - median
   * - under 100 um
     - 2,310
     - 0.874
     - 0.974
     - 1.004
     - 1.041
   * - 100 to 300 um
     - 1,710
     - 0.808
     - 0.877
     - 0.922
     - 1.020
   * - 300 to 600 um
     - 1,019
     - 0.760
     - 0.852
     - 0.901
     - 0.989
   * - 600 um and over
     - 310
     - 0.863
     - 0.883
     - 0.918
     - 0.978

The routed stage therefore repairs to 0.64 ns of slew on the flow's
extraction, 0.75 ns times 0.852, the first percentile of the nets of 300 to
600 um. The long nets' rule (Long nets in the plan) keeps those nets well
under that, so the lowest ratio (0.760) is met too. The partition trim needs
no allowance for extraction.

The report is ``build/calo_core/reports/extraction_correlation.txt``; the
table of slew ratios by length was read from its per-net timing tables.
``make extraction-correlation-cases`` fails on a missing sign-off SPEF and on
a SPEF whose net total disagrees with its header, as it must.
