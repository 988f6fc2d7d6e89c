Hand-off set of release 1.2
===========================

``make handoff`` was run on the build folder of run 803, in the same clean
clone of commit 5e5dba4. It took 41 s of wall time and wrote 41 files and
``MANIFEST`` (299 MB) into ``build/handoff/``.

The flat netlist was proved equal to the ECO's RTL (``EQUIVALENT (exit 0)``,
scan_en held at 0, the six SRAM macros compared at their pins). The netlist
with supply pins was proved against it and the final layouts::

    PASS: the netlist with supply pins is the proved netlist with every supply pin on its rail, and holds every placed instance but the taps and fill cells

The 15 stand-alone constraint files were timed again without the sign-off
command's procedures::

    largest difference: 0.000008 ns (ecal_part_ss.shift eg_sum[4])
    largest credit that only a reference pin earns: 0.434130 ns (calo_core_ss.shift s_axi_rdata[4])
    PASS: 15 files

The credit that the stand-alone files cannot carry grew from 0.276 ns
(release 1.1) to 0.434 ns at the core level at ss, so they are that much
more pessimistic on the AXI outputs. Its cause in the new clock tree was not
traced.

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
     - 13,014 (15,024)
     - 16 (14)
     - 2,362 (2,362)
     - 5,314 (4,469)
     - 5,549 (4,670)
   * - ``calo_core``
     - 18,645 (20,090)
     - 66 (41)
     - 27,026 (27,016)
     - 125,180 (121,568)
     - 38,659 (45,324)

Release 1.1's figures (run 702) are in parentheses. ``make
handoff-bad-cases`` on the same build failed each of its 13 cases as it must.
