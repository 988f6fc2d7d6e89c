Validation core
===============

These documents describe the calorimeter trigger's electron, photon and
neutral-pion validation core, ``calo_core``, and its hardened partition,
``ecal_part``. The layout runs and their records are kept in the repository's
``runs`` folder.

.. list-table::
   :header-rows: 1

   * - document
     - contents
   * - `Interface <interface.html>`_
     - ports, clusters, tables, results, AXI4-Lite register map and resets,
       as seen by the testbench and the reference model
   * - `Plan <plan.html>`_
     - design and data flow, units, pipeline, memories, clocks, resets and
       scan, floorplan as built, port timing, the RTL freeze and the sizes
       measured at it
   * - `Design review <design_review.html>`_
     - failing cases found in the plan, their fixes and the bench runs, CI
       checks and layout runs that cover them
   * - `Integration <integration.html>`_
     - the block's pins, what the chip must provide around it (clocks,
       resets, receiver, board edges, supplies and their feed points),
       software procedures, power, the partition's pins and budgets, hand-off
       views, the ECO and make targets
   * - `Release <release.html>`_
     - release 1.0: the signed-off commit, each level's verdict, the hand-off
       set, what is open and how to rebuild
