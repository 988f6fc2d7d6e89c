Hand-off set of release 1.1
===========================

``make handoff`` was run on the build folder of run 701, in the same clean
clone of commit 18363cb. It took 40 s of wall time and wrote 41 files and
``MANIFEST`` (308 MB) into ``build/handoff/``.

The flat netlist was proved equal to the ECO's RTL (``EQUIVALENT (exit 0)``,
scan_en held at 0, the six SRAM macros compared at their pins). The netlist
with supply pins was proved against it and the final layouts::

    PASS: the netlist with supply pins is the proved netlist with every supply pin on its rail, and holds every placed instance but the taps and fill cells

The 15 stand-alone constraint files were timed again without the sign-off
command's procedures::

    largest difference: 0.000004 ns (calo_core_tt.shift card_data_p0[115])
    largest credit that only a reference pin earns: 0.275579 ns (calo_core_ss.shift s_axi_bresp[0])
    PASS: 15 files

The manifest counts the placed cells of each level by kind:

.. list-table::
   :header-rows: 1

   * - level
     - logic
     - antenna diodes
     - taps
     - decap
     - fill
   * - ``ecal_part`` with the ECO
     - 15,024
     - 14
     - 2,362
     - 4,469
     - 4,670
   * - ``calo_core``
     - 20,090
     - 41
     - 27,016
     - 121,568
     - 45,324

``make handoff-bad-cases`` on the same build failed each of its 13 cases as
it must.
