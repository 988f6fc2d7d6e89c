Testbench on the netlists of both levels
========================================

``signoff run signoff/calo_core.toml --only gatesim`` and the same for
``ecal_part`` ran all eight testbench runs on the synthesized netlist of each
level from three random starts and from all ones. At the core level the
partitions are taken from their RTL; for the partition the netlist replaces
``u_part0`` inside the core level's RTL.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized netlist
     - final netlist
   * - ``calo_core``
     - 8 of 8 runs pass from every start
     - not run: no routed layout (``build/calo_core/5_finish.def``)
   * - ``ecal_part``
     - 8 of 8 runs pass from every start
     - 8 of 8 runs pass from every start, on the routed partition

No run judged an output before reset had acted, and no netlist fault was
found. Each run takes under half a second on a netlist.

A first version of the four-state bench sampled the AXI handshakes at the
rising edge of ``axi_aclk``, where it raced the registers that drive them: the
RTL answered every read one ``axi_aclk`` cycle sooner than the netlist. The
bench now samples while the clock is low and drives after the rising edge, and
both take the same number of cycles.

The core level's final netlist remains to be run once its layout is routed.
