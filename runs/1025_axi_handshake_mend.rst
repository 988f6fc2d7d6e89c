AXI slave: handshake with the valids at the completing edge
============================================================

The interface specification's Resets section (AXI reset) has a reset of the
AXI domain alone drop any transfer in flight, with a dropped table write done
whole or not at all, and a dropped CTRL write leaving CTRL at its old value
or the written one. AXI has a master drive its valids low during reset and
leaves its other lines free, and a transfer takes place only where a valid
and its ready are both high.

Cause
-----

The slave took the handshake as the edge after its ready
(``handshake = write_ready | read_ready``), on the assumption that a valid
stays up until then. With ``axi_aresetn`` falling between the ready's edge A0
and the next edge A1 (so G is A1), a master that drops its valids at once and
drives another word's address and data on its lines made the slave raise
``request`` at A1 and load ``request_address``, ``request_data`` and
``request_strobe`` from the bus. The AXI reset reaches the slave's registers
only at G+2 and the control registers one ``clk`` edge after G+1, so the core
side performed that request in the cycles between: a table word that no
transfer addressed was written, and with 0 on the address lines CTRL was
written, or STATUS cleared the saturation flag. A read's address came from
``s_axi_araddr`` in the same way.

Mend
----

``rtl/calo_core/axi_port.sv``: a write's handshake is ``write_ready`` with
``s_axi_awvalid`` and ``s_axi_wvalid`` at the same edge, a read's is
``read_ready`` with ``s_axi_arvalid``. The address register and the data and
strobe registers are clocked only at that handshake, and ``request`` rises
only then; a ready cycle that ends with a valid low completes nothing, gives
no response, and the ready falls, so the slave is idle again. Neither late
change's patch touches the slave, so the block as it ships takes the same
RTL.

Runs
----

The locked testbench's AXI master drops its valids when ``axi_aresetn``
falls and drives a word 252 of a table that no reset trial addresses, with
strobes 1111, on its lines.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - result
   * - ``make bench-resets`` (Verilator)
     - before the mend
     - BENCH FAIL, 4 errors at the table read-back: table 1 word 252 reads
       786d6676, expected c5367418, and likewise tables 2, 3 and 5
       (``1025/resets_before.txt``)
   * - ``make bench`` (all eight runs)
     - mended
     - BENCH PASS in each; resets reads back 222 words, each old or whole
       new (``1025/resets_after.txt``)
   * - ``signoff run signoff/calo_core.toml --only lock,design,bench``
     - mended
     - lock 3 of 3, design 14 of 14, bench 12 of 12 passed
   * - ``make sim`` (the simulator of ``tools/``, random start states)
     - mended
     - BENCH PASS in every run
   * - ``make flag-eco-bench`` (both late changes applied)
     - mended
     - BENCH PASS in all ten runs (the eight above and saturation with two
       seeds)
   * - ``make proof``
     - mended
     - ``prove``, ``margin``, ``held_valids`` and
       ``held_valids_two_samples`` proved, ``held_valids_short_reset`` ends
       with its expected counterexample (``1025/proof.txt``). Its trace
       now moves ``CTRL.page`` off page 3 and writes word 192 of table 0,
       which reaches the check six ``clk`` cycles after the cycle in which
       the control registers take the CTRL write (page 2 and word 128
       before), so the formal README's Bad
       input section gives these; the crossing's stage in the trace was
       not read

The testbench's pending row for ``test=resets`` was dropped after these
runs. The layout of the core level was built again from the mended RTL
(run 1027).
