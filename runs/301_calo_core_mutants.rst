Mutant survivors of the core level's testbench
==============================================

``signoff run signoff/calo_core.toml --only coverage,mutants -j 4`` had left
four survivors of the 50 drawn mutants. Two sat in the partition's choice of a
cluster's highest cell, in partition 0:

.. code-block:: text

   survivor 0 (all): rtl/ecal_part/ecal_cluster_sums.sv:48: u_part0.u_sums.energy[236] inverted in
     'right_wins[y][x] ? energy[y][x+1] : energy[y][x]' (Yosys's $mux, pin B, bit 6 of 10)
   survivor 21 (all): rtl/ecal_part/ecal_cluster_sums.sv:61: u_part0.u_sums.pair_max[273] stuck at 0 in
     'pair_max[y+1][x] >= pair_max[y][x]' (Yosys's $ge, pin A, bit 3 of 10)
   survivor 2 (all): rtl/calo_core/ecal_lookup.sv:41: '~lookup_run' stuck at 0, in the logic of
     u_ecal_lookup3.lookup_select_n
   survivor 96 (control): rtl/lib/sram_table.sv:61: u_ecal_lookup3.lookup_select_n stuck at 0 in
     '~lookup_select_n', in the logic of u_ecal_table3.lookup_taken

The random runs carry many clusters a card and only two candidates of a kind
leave the chip, so a label that changes with the highest cell is seldom seen at
the ports. A new run, ``+test=highest``, streams 400 crossings chosen against a
model of the highest-cell logic: in each, every card's cluster has equal or
nearly equal cells with PS and SPD on the winning cell alone or on every other
cell, and all labels of a crossing are alike, so any other choice of cell moves
a candidate to the other kind. The crossings alter the beats under 34,411 of
35,328 one-bit changes of that logic over the four partitions. In the model,
survivor 0 is first caught by a cluster of four cells of 1 at (2,2) of card 1,
and survivor 21 by cells of 153, 25, 153, 25 at (4,0) of card 0, a tie between
the rows.

The other two change no port. They select table 3's read port, or load its
lookup register, in cycles that belong only to crossings taken with run clear,
whose beats never leave the chip. The reasoning stands in the testbench's notes
as a known weakness.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught, all
     - 27 of 30
     - 29 of 30
   * - mutants caught, control
     - 19 of 20
     - 19 of 20
   * - lines, branches covered
     - 100%, 100%
     - 100%, 100% (404 lines, 104 branches)
   * - bench runs
     - 7
     - 8, 1.0 s together in Verilator

Both checks pass. The resets run also gained 180 trials near ``axi_aclk``
edges and a read-back of every known table word; the pages run reads back each
refused write. All eight runs pass in Verilator and in the simulator of
``tools/`` with three random start states.
