Releases
========

Release 1.8
-----------

Release 1.8 of ``calo_core`` is the tree of commit c6ac77f. Later commits
change only documents, run records and pictures; none changes a layout. It
keeps the partition with its outline, pins, budgets, layout and ECO, both
late changes and their patches, every target, the die's outline, the
block's pins, the planned trunk and branch drivers, the 40 um channels, the
decoupling rules, the layout scripts and their settings, and the ECO
stages' goals of release 1.7. What changed:

* The AXI slave completes a transfer only at an edge where its ready and all
  its valids are high, and takes nothing from the bus otherwise (interface
  specification, AXI4-Lite). A master that drops its valids in reset, as
  AXI requires, no longer gets the address and data on its lines written
  after an AXI reset that falls between a ready and its handshake (run
  1025). Neither late change's patch touches the slave.
* The locked testbench's master drops its valids when ``axi_aresetn`` falls
  and drives another table word on its lines; its resets run failed on
  release 1.7's RTL and passes now. The open-items list is
  ``tb/pending``, and it holds no row.
* The interface specification states the response edges, which write counts
  as waiting, when a CTRL write takes effect, when a read samples
  ``STATUS.switching``, a CTRL write without ``s_axi_wstrb[0]``, the edges
  at which ``nbr_north_data`` is 0 in a core reset, and the window of a
  broken crossing pattern; the integration notes refer to it.
* CI runs the core level's early sign-off on the layout that it places, with
  the scan chains stitched (run 1026), and the testbench on the block as it
  ships, with both late changes applied (``make flag-eco-bench``).
* The core level is built again from the mended RTL at 0.55. One pass of
  ``make clock-plan-trims`` mended the stage table to the new placement,
  which had taken eight ends over a tenth of their branch (run 1027).

One ``make signoff`` from a clean checkout of c6ac77f with an empty build
folder (run 1028) gave SIGNOFF PASS for ``ecal_part``, ``ecal_part_eco``,
``calo_core``, ``calo_core_eco`` and ``calo_core_flag_eco``, and every own
check passed, electromigration at 100 C included; ``make handoff`` proved
the flat netlists equal to the RTL of each change. The core level closes at
+1.354 ns setup and +0.082 ns hold with 19,504 placed cells, and the
saturation flag's ECO changes 0.62% of them.

Open in release 1.8: the placement range was not built again with the
mended RTL and its stage table (release 1.7's scripts built it, run 1023);
trims over a tenth at 0.50 and 0.60 with release 1.7's table (M4); five data
pins at 0.60 over the routed stage's limit (N5); the corridor trunk's first
met2 piece at 0.93 of its limit at 100 C (N3); ``axi_aclk`` after the mean
(M7); the skew across the partitions' edges at +0.199 ns at ss (+0.208 ns
with both late changes), within the 0.25 ns limit and not traced; and the items of release 1.7 that stand.

Release 1.7
-----------

Release 1.7 of ``calo_core`` is the tree of commit 71b5a8f. Later commits
change only documents, run records, pictures and a planted case of ``make
clock-plan-cases``; none changes a layout. It keeps the RTL
of the base design and its function, both late changes and their patches,
every target, the partition with its outline, pins, budgets, layout and ECO,
the die's outline, the block's pins, the planned trunk, the 40 um channels,
the decoupling rules, the locked testbench and the ECO stages' goals of
release 1.6. What changed:

* Electromigration is judged at the slow corner's 100 C. The technology
  LEF's limits, given at 90 C, are derated by 0.680 (Black's equation with
  n = 2 and Ea = 0.9 eV, the least favourable of the published values,
  since the kit gives no rule), and every table states its temperature and
  factor (plan, Electromigration).
* The core level's floorplan stage widens the met5 straps over the six
  tables to 3.2 um and gives each via4 on a table's supply pins two cuts
  (plan, Power grid, run 1019). ECAL table 0's busiest via carries 2.14 mA
  against 3.39 mA (0.63 of its limit at 100 C; a single cut was 1.26 over
  it). ``make em-cases`` puts that via back to one cut and fails, and two
  new cases plant a slanted grid row and a factor that does not fit its
  temperature.
* Every branch end drives its net as ``buf_16`` while the leaf trees are
  built and takes its cell back after, so a change of an end's cell no
  longer moves a leaf tree (plan, Leaf trees, run 1020, design review M4).
  ``make clock-plan-trims`` writes the route stage's trims back into the
  stage table, and after three passes every trim of the 0.55 layout lies
  within 6.3% of its branch (run 1022). The port-0 ends of ECAL tables 1
  and 3 gain a planned delay cell (design review N2).
* The request registers of ECAL tables 0 and 3 stand beside their port-0
  pins in global placement, so table 3's port-0 registers see their clock
  within 0.011 ns of the core registers' mean (0.24 ns late before, M9).
* The tree stage's setup repair keeps a tenth of the period in hand, which
  restores the rebuilt adder cones that release 1.6 lost (M6, run 1021):
  the core level's setup slack is +1.544 ns (+0.601 ns). The routed stage's
  repair rounds mend slew a tenth under its limit, and the limit is
  0.62 ns, since sign-off read a scan enable net at 1.19 times the flow's
  slew (M8, runs 1019 and 1021). Budget delay cells are always legalized
  (N1).
* The own flat budget check stops on a time of no clock and fails a port
  with a time of another clock than the budget's, with two planted cases
  (M5).

One ``make signoff`` from a clean checkout of 71b5a8f with an empty build
folder (run 1024) gave SIGNOFF PASS for ``ecal_part``, ``ecal_part_eco``,
``calo_core``, ``calo_core_eco`` and ``calo_core_flag_eco``, and every own
check passed, electromigration at 100 C included; ``make handoff`` proved
the flat netlists equal to the RTL of each change. The core level closes at
+1.544 ns setup and +0.100 ns hold with 19,369 placed cells. The placement
range was built again at 0.50, 0.55 and 0.60 (run 1023).

Open in release 1.7: trims over a tenth at 0.50 and 0.60, where the leaf
trees follow the placement (M4); five data pins at 0.60 over the routed
stage's limit (N5); the corridor trunk's first met2 piece at 0.94 of its
limit at 100 C (N3); ``axi_aclk`` after the mean (M7); and the items of
release 1.6 that stand (no pin-access cut, the router's moves around the
ECO's wires, the notch port cells' far moves, the extraction gap,
decoupling assumptions, ECO dead logic in the partition, two mutants, the
AXI reset residue, SRAM typical-only views).

Release 1.6
-----------

Release 1.6 of ``calo_core`` is the tree of commit c5daf46. It keeps the RTL
of the base design and its function, both late changes and their patches,
every target, the partition with its outline, pins, budgets and ECO, the
die's outline, the block's pins, the places of the planned trunk and branch
drivers, the 40 um channels, the decoupling rules, the locked testbench and
the ECO stages' goals of release 1.5. What changed:

* Both levels are checked for electromigration (plan, Electromigration,
  ``make em-checks``, run 1013). The supply grid is judged from the sign-off
  runs' own current files at 1.95/1.80 times their currents, and every
  routed wire and via piece by piece from the charge beyond it, the
  workload's toggle rates and the driver's edge at ff, against the
  technology LEF's limits at 90 C. Eight planted faults fail the checks
  (``make em-cases``). Release 1.5's layouts passed, so no layout script
  changed for it. The hand-off gains the tables.
* The partition feeds, the four ECAL port-1 ends, the strip's east end and
  table 2's port-0 end have a second planned cell beside their delay cell,
  and the trims choose it with the delay cell and the driver, in steps of
  0.01 to 0.03 ns, by a predicted search (plan, Trim, run 1015). The stage
  table holds the cells that the trims chose. At 0.55 the partitions lead by
  0.109 to 0.119 ns (release 1.5: up to 0.195 ns), every trim stays within
  8.1% of its branch (up to 16.7%), and the edge skew is +0.092 ns (+0.231).
  The own skew check holds the plan's 0.25 ns, now derived in the plan.
* The routed stage legalizes two changed cells that overlap each other,
  which it had left in place (design review M3).
* The partition budget measure counts only the budget clock's times. The
  ECO stage's -0.358 ns at ``scan_en`` was a time of no clock (run 1014,
  design review L19). The ECO stage measures with ``scan_en`` held and holds
  every budget to the lower of its base's figure and 0.10 ns, the routed
  stage puts a delay cell on any port under 0.10 ns and stops below it, and
  ``make flag-eco-budget-cases`` plants a broken budget.
* The saturation flag's ECO was made again on the new base at 0.50, 0.55
  and 0.60 (0.60, 0.56 and 0.65% of the cells changed, run 1016).

One ``make signoff`` from a clean checkout of c5daf46 with an empty build
folder (run 1017) gave SIGNOFF PASS for ``ecal_part``, ``ecal_part_eco``,
``calo_core``, ``calo_core_eco`` and ``calo_core_flag_eco``, and every own
check passed, electromigration included; ``make handoff`` proved the flat
netlists equal to the RTL of each change. The core level closes at
+0.601 ns setup and +0.111 ns hold with 18,309 placed cells.

Open in release 1.6: the electromigration limits at 100 C (the tables'
single-cut via4, design review M1); trims over a tenth at 0.50 and 0.60 and
the leaf trees' level flips below the ECAL table ends (M4); the setup slack
of the core level down to +0.601 ns, not traced (M6); ``se_north``, table
3's port-0 end and ``axi_aclk`` after the mean (M7, M9); four data pins over
the routed stage's slew limit at 0.50 (M8); ``scan_en`` untimed at the core
level (M5); and the items of release 1.5 that stand (no pin-access cut,
table 1's port-0 branch at 0.50 and 0.60, the router's moves around the
ECO's wires, the notch port cells' far moves, the extraction gap,
decoupling assumptions, ECO dead logic in the partition, two mutants, the
AXI reset residue, SRAM typical-only views).

Release 1.5
-----------

Release 1.5 of ``calo_core`` is the tree of commit 5dd5e33. It keeps the RTL
of the base design and its function, every target, the partition with its
outline, pins, budgets and ECO, the die's outline, the block's pins, the
places of the planned trunk and branch drivers other than the HCAL port-0
branches, the 40 um channels, the decoupling rules and the locked testbench
of release 1.4. What changed:

* The port-0 branches of the HCAL tables are planned again from where their
  registers stand (plan, Clock distribution). Table 0's branch leaves the
  distribution point on a ``clkbuf_16``, is repeated by a ``buf_16`` at the
  corridor's north end and ends beside the table's port-0 pins; table 1's
  ends in the middle of its registers behind a delay cell. Every planned
  clock net lies within a reach that the plan derives from the kit's
  Liberty at the clock slew less the long nets' margin, and ``make
  clock-plan`` fails on a net beyond it. At 0.55 both branches land with
  trims of 0.2 and 0.3% (release 1.4: 6.5 and 42.2%), and the worst clock
  pin slew of the core level fell from 0.709 to 0.439 ns (runs 1008 and
  1010).
* Global routing keeps every layer whole. The cause of the one-track
  overflows at the two mouths was measured (``make calo_core-mouths``,
  run 1009): about 100 repeated nets cross the channel between partitions 1
  and 2, the only way below met5 at the strip's height. Three cuts for pin
  access were tried, with and without those nets held on met3 to met5, and
  none finished at all three densities. The best, 0.2 of met1 and 0.1 of
  met2 with the layer range, cleared the mouths and moved the shortfall into
  the strip.
* The 0.55 layout's extra 1,300 cells come from the tree stage's setup
  repair, which keeps its buffering step where sizing leaves an end short
  (run 1006). The flow stays as it is.
* The interface specification gains the section ECO: saturation flag
  (STATUS bit 1, set by a beat with a saturated word, write one to clear).
  The change is one patch, ``eco/saturation_flag.patch``, over the RTL, the
  model, the test cases and the testbench of the copy with the electron
  rule, and make applies both patches to one copy with its own design
  description (run 1007). Its directed run fails on that copy with the core
  level's RTL unpatched (``make flag-eco-bench-bad``, also in CI).
* A scripted ECO stage at the core level (``make flag-eco``, plan, ECO
  stage) brings the changed registers' cones from the synthesized new RTL
  into the routed stage's database, adds the new register by its loads on
  the leaf net of its branch and in scan chain 5, keeps every base cell in
  place, repairs the touched nets with the routed stage's limits and ends at
  finish. It reaches finish on the three layouts of the placement range
  (run 1011). ``make handoff`` adds its GDS, netlist, SPEF and stand-alone
  constraints.
* The placement range is built with ``CORE_PLACE_DENSITY``, since a
  ``PLACE_DENSITY`` on the command line also reached the partition.

One ``make signoff`` from a clean checkout of 5dd5e33 with an empty build
folder (run 1012) gave SIGNOFF PASS for ``ecal_part``, ``ecal_part_eco``,
``calo_core``, ``calo_core_eco`` and ``calo_core_flag_eco``, and every own
check passed, in each of the three passes; ``make handoff`` proved the flat
netlists equal to the RTL of each change. The core level closes at +1.568 ns
setup and +0.095 ns hold with 19,217 placed cells, and with the saturation
flag at +1.571 ns and +0.094 ns with 0.55% of its cells changed.

Open in release 1.5: seven trims of the release layout other than the HCAL
port-0 branches pass a tenth of their branch; ``u_part1`` and ``u_part2``
lead 0.045 and 0.031 ns past their window; table 1's port-0 branch at 0.50
and 0.60 (design review L11); global routing without a pin-access cut; the
router's moves of about 800 untouched nets around the ECO's wires; the ECO
stage's budget measure on the ECO partition's ``scan_en`` (design review
L19); and the items of release 1.4 that stand (the cause of the notch port
cells' far moves, the extraction gap, decoupling assumptions, ECO dead logic
in the partition, two mutants, the AXI reset residue, SRAM typical-only
views).

Release 1.4
-----------

Release 1.4 of ``calo_core`` is the tree of commit 7ac708a. It keeps the RTL,
the function, every target, the partition with its outline, pins, budgets and
ECO, the die's outline, the block's pins, the places of the planned trunk and
branch drivers, the 40 um channels and the decoupling rules of release 1.3,
and closes the core level on its routed and extracted layout:

* A routed stage between route and finish works on the flow's extraction at
  ss and ff. It trims the core ends whose registers take partition outputs
  and then the partitions' ends in place, until every lead lies within
  0.03 ns of its aim, moves the delay of a hold cell on a long net to the
  net's loads, and repairs slew, load, setup and hold to a slew limit of
  0.64 ns in rounds that are taken back when they cost a partition budget or
  setup. Only the nets of changed cells are routed again (plan, Routed
  stage). The global-route trim no longer aims 0.07 ns further ahead for
  extraction.
* The cause of run 908's broken nets was traced: decap placed after the last
  legalization stood in the read register regions, and legalization on the
  routed layout pushed it out with everything in its way (run 1001). Decap is
  now held in place once placed.
* The flow's extraction was measured against the sign-off command's on the
  release 1.3 layout (run 1000, ``make extraction-correlation``); its slew
  tails set the routed stage's limit.
* Long nets and the partitions' outputs are repeated by ``buf_12`` every
  1000 um by a rule derived from the kit's Liberty (plan, Long nets; ``make
  long-nets``), and the own budgets check asks every port for 0.10 ns of its
  budget.
* The core level builds at placement densities of 0.50, 0.55 and 0.60 with
  no global route overflow (run 1004): the crossing tags are held in a
  region in global placement, the strip's mouth beside the tables is kept
  half free, the notch's port buffers are locked on free sites, and global
  routing takes every layer whole. HCAL table 0's request registers stand
  beside its port-0 pins in global placement.
* The plan's stage table was mended on the 0.55 layout where trims passed a
  tenth of their branch.
* ``make cell-kinds`` counts the core level's cells by kind against another
  release (runs 1002 and 1005).

One ``make signoff`` from a clean checkout of 7ac708a with an empty build
folder (run 1005) gave SIGNOFF PASS for ``ecal_part``, ``ecal_part_eco``,
``calo_core`` and ``calo_core_eco``, and every own check passed, the
decoupling against its need included; ``make handoff`` proved the flat netlist
equal to the ECO's RTL. The core level closes at +0.863 ns setup and +0.101 ns
hold, with 18,889 placed cells (1,081 fewer than release 1.3) and 131.9 mW
(1.2 mW more). A first clean run of a06d674 failed sign-off's 0.5 ns for port
registers on HCAL table 0's request registers (0.79 ns), which now stand
beside the table in global placement.

Open in release 1.4: seven trims of the release layout pass a tenth of their
branch; ``u_part1``'s lead lands 0.036 ns past its 0.03 ns window (the
step between ``clkdlybuf4s25`` and ``clkdlybuf4s50`` allows no closer
pair); HCAL table 0's port-0 branch comes 0.31 ns before the mean and
carries the worst clock slew (0.709 ns); the cause of the far moves of the
notch's port cells in legalization was not traced; the extraction gap stays
covered by margins; the earlier releases' items (decoupling assumptions, ECO
dead logic, two mutants, the AXI reset residue, SRAM typical-only views) stand.

Release 1.3
-----------

Release 1.3 of ``calo_core`` is the tree of commit b66436e. It keeps the
RTL, the function, every target, the partition and its ECO, the die's
outline, the block's pins, the channels and the decoupling rules of release
1.2, and gives the core level a clock distribution designed from the
floorplan:

* The plan's Clock distribution section fixes a trunk from the west ``clk``
  pin to a distribution point at the mouth of the channel between partitions
  1 and 2, and 22 branch ends of placed drivers (the four partitions, the
  southeast arm and corridor, each table port with its read registers, the
  strip and the sorter), each stage with its cell, place, wire and delay at
  ss, tt and ff from the kit's Liberty (``make clock-plan``). The section was
  read before its first layout by readers who had only the specification and
  the plan, and their eleven findings (K1 to K11) were fixed in it. The
  first layout's deeper leaf trees (K12) mended it again.
* The tree stage places the planned drivers and lets the tree builder build
  only the leaf trees, behind the gates first. The route stage trims each
  branch end once on global routes, in place of the delay stages and feeds
  of release 1.2, and aims the partitions 0.12 ns ahead of the core
  registers' mean. The south neighbor inputs take ``clkdlybuf4s15_1`` as
  port cell, and repair on global routes keeps a quarter of the slew limit
  in hand.
* The mean clock arrival at the core registers fell from 4.455 to 2.919 ns
  at ss, the skew across the partitions' edges from +0.316 to +0.191 ns, and
  the tree from 10 to 13 levels to 7 to 10. A second placement (run 912)
  gives 2.929 ns and 6 to 10 levels.
* The decoupling need takes each cell's charge at 1.71 V, the supply less
  its 5% tolerance, where it took 1.60 V. ``u_part2``, the tightest
  partition, holds 339.2 of 311.8 pF.
* The hand-off's output credit is traced to the clock path that a port's
  register shares with the reference pin (``make handoff-credit``), and
  ``make chip-spread`` gives the difference in insertion delay between two
  chips at one supply and temperature.

One ``make signoff`` from a clean checkout of commit b66436e, with an
empty build folder and four threads a tool, rebuilt both levels and the ECO
from the RTL to GDS and ran the sign-off command and the project's own checks
(run 914, 43 min 19 s of wall time). ``make handoff`` then built the
hand-off set from the same build folder (run 915).

.. list-table:: Verdicts of run 914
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

Every own check passed, ``decap-placed`` included. Commits after b66436e
change only documents, run records and the plan's generated stage table. The
items open at this release are those of the README's Open items section,
among them the HCAL table 0 port-0 branch that comes after the mean, the
second placement's data slew, the partition ``scan_out`` budget that two
development layouts nearly used up, and the trim of ``ecal1_port1``, 13% of
its branch in run 914, over the tenth at which the plan needs mending.

``signoff lock`` passes on all four releases. Releases 1.0 to 1.2 build from
their own commits (dc7b164, 18363cb and 5e5dba4) as before.

Release 1.2
-----------

Release 1.2 of ``calo_core`` is the tree of commit 5e5dba4. It keeps the
RTL, the function, every target, the partition's outline, pins and budgets,
the die's outline, the channels and the ECO of release 1.1, and closes the
decoupling that release 1.1 left open:

* The decoupling need is derived again from the sign-off runs of the same
  build whose layouts ``make decap-placed`` counts, plain and with the ECO
  partition, and a need of another layout fails. A register's falling-clock
  energy, by the kit's Liberty view, falls at the falling clock, and the
  charge is taken at the slow corner, 1.60 V. The need of a partition at
  150 um fell from 538 to 546 pF (run 600's tables) to 278 pF.
* The partition repairs only what sign-off checks: placement keeps none of
  the placer's trial buffers, setup is repaired in the functional mode on the
  cells of failing paths alone, with no margin. It places 13,037 cells
  against 15,047 and holds 121.1 pF of its own decap against 98.4 pF
  (run 801). The ECO's frozen table follows its new change report.
* The ECAL tables stand 205 um west of their partitions, so that the core
  rows within 150 um of partitions 2 and 3 hold 219 and 265 pF against 100
  and 132 pF, and a table counts the core decap within 150 um of it that no
  partition's reach holds. Every partition and table holds its need.
* The core level keeps none of the placer's trial buffers either, sets the
  partitions' clock pins ahead of its registers' mean on global routes by a
  delay stage or a feed from up their branch, gives the short partition
  inputs slower port cells, reads the last global route's own congestion
  markers, buffers a table pin whose wire the diodes cannot mend, and stops
  on a slew over its limit at the finish stage.

One ``make signoff`` from a clean checkout of commit 5e5dba4, with an
empty build folder and four threads a tool, rebuilt both levels and the ECO
from the RTL to GDS and ran the sign-off command and the project's own checks
(run 803, 40 min 22 s of wall time). ``make handoff`` then built the hand-off
set from the same build folder (run 804).

.. list-table:: Verdicts of run 803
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

Every own check passed, ``decap-placed`` included. Commits after 5e5dba4
change only documents, run records, one comment of the core level's settings
and ``signoff/pending``, whose one row (``decap-placed``) run 803 closed. The
items open at this release are those of the README's Open items section.

``signoff lock`` passes on all three releases. Releases 1.0 and 1.1 build
from their own commits (dc7b164 and 18363cb) as before.

Release 1.1
-----------

Release 1.1 of ``calo_core`` is the tree of commit 18363cb. It keeps the
RTL, the function, the partition's outline, pins and budgets and the ECO of
release 1.0, and changes the layouts and the hand-off:

* Decap cells fill the empty rows of both levels before detailed routing,
  near the clock tree's leaves, the read registers, the neighbor stage and
  the card corridor first, with a reserve of plain fill for repeaters and ECO
  cells. The plan's Decoupling section derives the need and compares it with
  what is placed (``make decap-placed``).
* The partition holds every net to the core level's 0.75 ns slew limit,
  through the repair of every stage, and repairs on its extracted layout
  whatever extraction shows missed.
* The core level's clock tree is bound to 0.2 ns of skew, and the
  partitions' clock pins are balanced again on global routes.
* Every clock pin of both levels is measured against its slew limit at each
  corner and mode (``make own-clock-slew``).
* The hand-off constraints stand alone, one file a level, mode and corner
  with the clock arrivals as numbers, checked against the project's; the
  netlist with supply pins is proved against the proved netlist; the
  parasitics are those of the sign-off runs; the manifest counts decap and
  fill cells apart from logic.

One ``make signoff`` from a clean checkout of commit 18363cb, with an
empty build folder and four threads a tool, rebuilt both levels and the ECO
from the RTL to GDS and ran the sign-off command and the project's own checks
(run 701, 43 min 0 s of wall time). ``make handoff`` then built the hand-off set from the
same build folder (run 702).

.. list-table:: Verdicts of run 701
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

Every own check passed but ``decap-placed``: no partition holds its
decoupling need with its own decap and the core decap within 150 um, which
``signoff/pending`` lists with each placement's figure. Release 1.1 is
therefore signed off by the sign-off command at every level with that item
open, and ``make signoff`` ends with it as the one failed step. The other
items open at this release are those of the README's Open items section.

The lock now holds the testbench at its release 1.0 content, and
``signoff lock`` passes on both releases.

Release 1.0
-----------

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

To rebuild either release, check out its commit, make ``build`` a link to an
empty folder outside the checkout, and run ``make signoff`` and then ``make
handoff``. The tools and the kit that this needs are named in the README.
Release 1.0's locked limits and testbench are those that the lock holds now,
and a checkout of dc7b164 passes ``signoff lock``; its whole build was not run
again for release 1.1.
