First placement of both levels
==============================

Both levels were taken from synthesis through floorplan, scan flop swap,
global placement, scan stitching, placement repair and detailed placement
(``make place``), at commit 3a85d95, with the reset synchronizer's kit mux and the
partition without ``scan_mode``. Timing is at ss with placement parasitics,
ideal clocks, 5% derates (10% on the SRAMs), 375 ps of setup and 50 ps of
hold uncertainty.

.. list-table::
   :header-rows: 1

   * - level
     - cells placed
     - setup WNS (ns)
     - hold WNS at ss (ns)
     - utilization
   * - ``ecal_part``
     - 10,544 and repair buffers, 8 chains of 214 to 215
     - +0.232
     - +0.277
     - 62% of the core
   * - ``calo_core``
     - 19,010 and 26,228 taps
     - +0.700
     - +0.313
     - 40% of the die, SRAMs included

The partition's worst paths run from the highest search's result register
(``u_highest.sum_2q``) through the anchor mask into the pair search's first
stage. The core level's worst paths are in the HCAL clustering adders, then
the partition outputs into the sorter.

The half-cycle SRAM reads (design-review finding R2) keep 4.15 to 5.00 ns of
slack at ss on all six tables, dout0 and dout1. These figures rest on the
macro's typical-only Liberty with a 10% derate and are estimates. The
``s_axi_*`` port paths (finding R6) keep over 11.5 ns. Every pin was placed by
script, with no error on the dense edges (finding R9).

An earlier placement of the core level had pulled the lookup registers of
tables 0 and 3 about 400 um into the control strip, away from the read-data
edges. Each read port's registers now sit in a region 30 um deep along the
macro edge that carries its data.

Not run: the fast corner, the clock tree, routing.
