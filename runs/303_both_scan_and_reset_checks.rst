Scan flush, four-state run and workload figures
===============================================

The project's own checks of function were run at commit 8ecac2d on the placed
netlists of both levels and on the routed partition.

.. list-table::
   :header-rows: 1

   * - check
     - netlist
     - result
     - time
   * - ``make scan-flush``
     - ``ecal_part`` ``2_place`` and ``5_finish``
     - 8 chains of 214 to 215 flops, 1,715 of 1,715 scan flops on chains,
       flushed length equal to the traced one, 264 bits or more intact
     - 10 s
   * - ``make scan-flush``
     - ``calo_core`` ``2_place``
     - 8 own chains of 315 to 316 flops (2,521 scan flops, one lockup latch on
       chain 7); chains 8 to 39 pass partition pins 0 to 7 of partitions 0 to 3
       in order
     - 8 s
   * - ``make four-state``
     - RTL, and ``calo_core`` synthesized with the partitions as RTL
     - no control output unknown at 278 falling edges from the fourth reset
       cycle on; 91 result crossings
     - 1 s
   * - ``make bench-figures``
     - workload run
     - 8 cards a crossing (at least 8), 12 cycles (at most 14)
     - 2 s
   * - ``make netlist-resets``
     - synthesized, placed and routed netlists
     - no flop or latch with an asynchronous set or reset
     - 1 s

Each check failed once on its bad input in ``tests/cases``: a crossed scan
input (chain 1 reaches nothing, chain 0 forks), an AXI write response valid
kept through reset (``bvalid`` unknown from the ninth clk edge on), a
workload log with a latency of 15 and one without the latency figure, and a
netlist with a ``dfrtp`` flop.

The first trace of the core level reported chains 16 and 38 as inverted. The
router had put a ``bufinv`` and an ``inv`` in series behind partitions 1 and 3,
and the trace had taken the ``bufinv`` for a buffer. It now counts both as
inverters, and the flush agrees that the pattern arrives intact.

Not run: the core level's routed netlist, which does not exist yet.
