Release 1.0
===========

Release 1.0 of ``calo_core`` is the tree of commit dc7b164. One ``make
signoff`` from a clean checkout of that commit, with an empty build folder
and four threads a tool, rebuilt both levels and the electron-rule ECO from
the RTL to GDS and ran the sign-off command and the project's own checks
(run 600). ``make handoff`` then built the hand-off set from the same build
folder (run 601). Commits after dc7b164 change only documents, run records and
``signoff/pending``, whose last row (the partition budgets) run 600 closed.

.. list-table:: Verdicts of run 600
   :header-rows: 1

   * - level
     - configuration
     - verdict
   * - ``ecal_part``
     - ``signoff/ecal_part.toml``
     - SIGNOFF PASS
   * - ``ecal_part`` with the ECO
     - ``signoff/ecal_part_eco.toml``
     - SIGNOFF PASS
   * - ``calo_core``
     - ``signoff/calo_core.toml``
     - SIGNOFF PASS
   * - ``calo_core`` on the ECO partition
     - generated from ``signoff/calo_core.toml`` by ``make calo_core-eco``
     - SIGNOFF PASS

The project's own checks of run 600 all passed: flat timing, partition
budgets, clock skew across the partitions' edges and partition output loads
with and without the ECO, the outline and channel targets, the scan flush of
both levels' routed netlists at ss and ff with and without the ECO, the
four-state run, the workload figures and the check for asynchronous resets.
``signoff/pending`` is empty.

The delivered partition is the one with the ECO. The hand-off set, listed
file by file in the integration notes' Hand-off views section, holds the GDS
of both levels, the partition's LEF and Liberty at ss, tt and ff, the flat
netlist proved equal to the ECO's RTL, SPEF of both levels at three corners,
SDC by mode, the partition budgets and the ECO database with its patch and
stage scripts.

Open at this release are the items of the README's Open items section: the
unread index logic that the ECO leaves in the partition, the two mutants of
the table read select that no port shows, and the figures that rest on the
SRAMs' typical-only views.

To rebuild, check out the commit, make ``build`` a link to an empty folder
outside the checkout, and run ``make signoff`` and then ``make handoff``.
The tools and the kit that this needs are named in the README.
