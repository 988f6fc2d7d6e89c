Design review
=============

Before design work the plan was worked through case by case against the
specification, to find cases that break it. Rows R1 to R11 come from the
review of the architecture and rows C1 to C4 from a second reading of the
plan. Rows A1 to A6 come from a reading of the plan and the integration notes
as built, after layout had changed the partition outline, the die height, the
table channels, the corridor card pins and the budgets; each of their cases
was then run as a test on the design as it stood. Rows A8 to A15 come from a
second such reading after those fixes, of the documents alone, with the
budgets recomputed by hand. Rows D1 to D3 come from a reading of release 1.0
as a block that goes to masks. Rows K1 to K11 come from a reading of the core
level's planned clock distribution (plan, Clock distribution) by readers who
had only the specification and the plan, before its first layout, with every
stage delay recomputed from the kit's Liberty, and rows K12 to K18 from the
layouts of that plan (runs 900 to 914). Rows L1 to L19 come from the work on
closing the core level on its routed layout across placements and on the
saturation flag's change (runs 1000 to 1011), and rows M1 to M9 from
release 1.6's work on electromigration, the partition leads, the trims and
the ECO stage's budget measure (runs 1013 to 1017), and rows N1 to N5 from
release 1.7's work on electromigration at 100 C, the leaf trees and the
setup loss (runs 1019 to 1024). Each gives the failing case, its severity, the fix now in the plan or
the reason for none, and the bench run, CI check or layout run that covers
it. No target of the specification was eased by a fix. Layout figures are at
ss from the routed layouts and their whole sign-off runs unless the row says
otherwise. Those that rest on the macros' typical-only Liberty are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 36 8 32 24

   * - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R1. One shower of 400 lies in four overlapping clusters. The highest
       and the second cluster were both 400 and formed a pi0 of 800 from one
       photon, which outranked a real pair of 150 and 120.
     - high
     - The pair is the highest cluster whose anchor lies outside the 3x3 block
       of anchors around the highest, found by a second, masked search while
       the 32 sums are held. The latency was recounted at 12 cycles.
     - Bench run directed (isolated and shared showers, two separated
       photons, the overlap rule at card and partition edges, ties) passes.
   * - R2. Port 1 was to face the partition and port 0 the strip, which no
       orientation gives, because port 0's data is on the macro's bottom edge
       and port 1's on its top edge. Tables 0 and 3 also put a data edge 20 um
       from the die edge.
     - medium
     - Orientations follow the LEF. Tables 0 and 2 are in R0 and tables 1 and
       3 in MX, with read-data edges facing across read gaps of 94.82 um that
       hold the read registers, and bands of 78.88 and 81.22 um at the die
       edges for port 0 of tables 0 and 3.
     - The CI floorplan check of the core level (orientations, read gaps,
       bands) passes. At placement every ``dout0`` and ``dout1`` path kept
       4.15 to 5.00 ns (run 002). Routed, the macro clock pins stand within
       -0.237 to +0.029 ns of the mean register latency (run 200), and the
       core level's whole sign-off run meets setup on every path by at least
       +0.843 ns, the read paths included (run 201). These are estimates.
   * - R3. After a page switch two crossings still read the old page for
       about 8 cycles. A write to the old page taken just after the switch
       could land while port 1 still read it, and one crossing could read two
       pages.
     - medium
     - The page travels with each crossing from its first cycle. A write to a
       page in use is refused with SLVERR, checked in the cycle that loads
       the port-0 registers, and STATUS shows a switch in flight.
     - Bench run pages (a switch every few crossings with back-to-back writes
       to the old page) and the SLVERR checks of bench run axi pass.
   * - R4. ``rst_n`` falling 50 ps before the edge that latches a table write
       cleared address bit 7 ahead of the write enable, and entry 5 of the
       live page 0 was written in place of page 2. An AXI ready could also
       fall after the master had seen it high.
     - medium
     - The select, write enable and AXI handshake flops take their reset
       synchronously. C1 extends this to every register that a reset clears.
     - Bench run resets passes. Every flop of both synthesized netlists is a
       plain D flop (``sky130_fd_sc_hd__dfxtp``) without asynchronous reset.
   * - R5. A read taken on the AXI side was lost when ``rst_n`` fell before
       its response. The bus hung, or a stale completion answered the next
       write after ``axi_aresetn``.
     - medium
     - A transfer taken when the core domain enters reset is answered with
       SLVERR. A reset of the AXI domain alone clears the core side's request
       and completion flags.
     - Bench run resets (each reset alone and both, in every cycle of a
       table write, a table read and a CTRL write, and an access in the first
       cycle after each release) passes.
   * - R6. AXI inputs captured straight into ``clk`` logic had under 1 ns left
       for buffer, wire, decode and setup after the 11.2 ns input delay.
     - medium
     - Every ``s_axi_*`` input is registered, and every output driven, by
       ``axi_aclk`` registers beside the west pins, and the step into ``clk``
       logic gets a whole ``clk`` period.
     - At placement every ``s_axi_*`` port path kept more than 11 ns
       (run 002). The core level's whole sign-off run times these ports in
       both modes and meets setup by at least +0.843 ns and hold by +0.053 ns
       at ff on every path (run 201). Flat timing of both levels meets setup
       at +0.208 ns, its worst path from ``pi0_sum`` into the sorter (run
       300).
   * - R7. Results were valid from the first crossing after reset, while the
       tables were still unwritten.
     - low
     - The run bit of CTRL gates ``res_valid``. CTRL is cleared by the core
       reset (``rst_n``) alone, and a reset of the AXI domain alone leaves it
       and the crossings running.
     - Bench run resets passes.
   * - R8. An invalid card of all ones still fed its top row and right column
       to its neighbors, where it formed a saturated false electron.
     - low
     - The input stage clears the E_T, PS and SPD bits of an invalid card
       before its edge registers are loaded.
     - Bench run directed (invalid card A, card B and HCAL card) passes.
   * - R9. 386 card pins on the 513 um partition edge and 770 notch pins over
       the 400 um corridor did not fit the pin placer's default spacing of two
       tracks (377 and 651 places).
     - low
     - Pins are placed by script. The partition's east, north and west pins
       are spread evenly over the tracks of their side, and each south pin
       stands in line with the north pin that drives it from the placement
       below. The 386 east pins take 738 met3 tracks, 33 steps of them a
       single track. The card pins of partitions 0 and 1 stand over
       the corridor alone on adjacent tracks, alternating between met2 and
       met4, partition 1's nearest the corner.
     - Pin placement at both levels runs without error, and the CI floorplan
       checks of both levels pass. At global route the corridor spread leaves
       no edge over capacity, where the whole-edge spread left 84 (run 200).
   * - R10. Spare gates placed for a metal-only ECO would serve no function.
     - low
     - No spare cells are placed. The ECO puts its new gates in the
       partition's free rows.
     - The ECO on the rebudgeted partition adds 12 cells and removes 17,
       which is 0.23% of the placed cells against 3%, and its whole sign-off
       run passes (run 401, after run 400 on the earlier layout).
   * - R11. A synthesis at ``POSITIONS`` = 16 would be a reduced stand-in, and
       16 misses the throughput target in any case.
     - low
     - Only 32 is built, and the plan gives the reason for rejecting 16.
     - The run record First synthesis at full size counts 10,549 cells in
       the partition and 9,757 in the core level at 32. No other value was
       built.
   * - C1. A core reset falling between edges during a table write cleared
       the address and data flops at once, while select and write enable
       waited for the edge, and the macro could write zero into entry 0 of
       page 0. Port 1's address also came from asynchronously reset flops.
     - high
     - Both resets are synchronized into their clock at assertion as well as
       at release, and every register that a reset clears takes it
       synchronously. Every macro input changes only at clock edges.
     - Bench run resets (resets asserted between clock edges during table
       writes, the word holding its old or its complete new value) passes.
       Both synthesized netlists hold no flop with an asynchronous reset.
   * - C2. The adder added the facing card's best E_T even when that cluster
       did not lie in front of the hadron cluster. With card A of partition 0
       best at 300 on ECAL x 0-1, y 0-1 (facing HCAL cell (0,0)) and a hadron
       cluster of 100 on HCAL x 2-3, y 0-1, it gave 400 instead of 100.
     - medium
     - The facing HCAL cell from the ECAL table is compared with the four
       cells of the hadron cluster, and the E_T is added only on a match.
       The adder waits until both cards of every partition have been looked
       up.
     - Bench run directed (a match on each of the four cells, no match east
       of the cluster and across x = 0, a facing card without a cluster)
       passes.
   * - C3. Synchronously reset AXI handshake flops sampled an asynchronous
       assertion at different edges. ``awready`` could stay high while the
       state flop beside it was reset, and an accepted write got no response.
     - medium
     - Each reset is synchronized into its own clock, and the other clock
       takes one registered copy of it, which all its flops share. A transfer
       accepted before the core reset reaches the AXI side is answered with
       SLVERR. The delay counts in the minimum reset lengths of the interface
       specification's Resets section.
     - Bench run resets (resets asserted near ``axi_aclk`` edges in every
       cycle of a transfer, at their shortest length) passes.
   * - C4. The core-level IR analysis counted only the six macros' 36 mW as
       macro power and left out the four partitions, whose current also
       flows in the core level's met5 straps.
     - medium
     - Each partition's power from its own workload run is applied at its
       supply pins in the core-level analysis, which is the sign-off
       command's default for a hardened block. The check does not pass while
       any macro has no power.
     - The core level's whole sign-off run counts each partition at its own
       run's power and each macro at 6 mW. Fed at the die edges, the drop is
       0.27% against 2% (run 201).
   * - A1. The ``eg_*`` minimum budget was missed in ``u_part2``, while the
       integration notes' budget table said it held: flat timing read -0.137
       ns at ss on ``eg_sum`` and ``eg_position`` into the port-1 address of
       ECAL table 2 against a budget of 0 ns. A partition rebuilt to its own
       budget would hold these outputs only 0.05 ns past its clock and fail
       hold into that address.
     - medium
     - Every early budget was set again from the worst share of ss and ff in
       the four placements, with at least 0.1 ns in hand: ``eg_*`` -0.4 ns
       (the share moved by 0.27 ns between two builds of the core level),
       ``pi0_sum`` -0.2 ns, and the neighbor outputs -0.55 ns for the
       board-edge hold of A3, with their late budget at 8.6 ns so that the
       hold delay fits. The budget table gives the shares of run 600.
     - ``make own-budgets`` (ss and ff, every placement, both modes) failed
       on runs 102 and 202 and passes on run 600.
   * - A2. Partition outputs were budgeted at 10 fF, about a quarter of what
       they drive. At ss a ``buf_1`` output takes 0.31 ns at 10 fF and 0.70
       ns at 40 fF, so a partition that met a late budget at 10 fF could miss
       it by up to 0.4 ns in a placement, and its slew limit said nothing
       about the core level's.
     - medium
     - Each output is constrained at the worst load of run 202's core level
       plus 20% (50 to 135 fF) and keeps its 0.25 ns slew limit there. The
       partition's timing view then allowed about 1 pF a pin, and the
       rebuilt core level left nets of up to 184 fF on the outputs, so its
       repair now holds every partition output pin to 70% of that load.
     - ``make own-loads`` (extracted load of every partition output in the
       four placements against its constraint) failed with 60 pins over on
       the first rebuilt core level and passes on run 600. The partition's
       sign-off run checks the slew at these loads, the core level's its own
       limit on every net.
   * - A3. The board-edge exchange had no hold rule. With a 0.2 ns trace and
       the receiving chip's clock 0.5 ns behind the sender's, data that
       changed 0.05 ns after the sender's edge reached the receiver 0.25 ns
       before its own edge.
     - medium
     - The plan and the integration notes now hold neighboring chips' clocks
       within 0.5 ns either way and the trace to at most 0.625 ns.
       ``nbr_north_data`` has an output minimum of -0.5 ns, so the data is
       held 0.5 ns past the clock, and ``nbr_south_data`` keeps its input
       minimum of 0.0 ns, which covers the window with a trace of no delay.
     - The core level's sign-off run times output hold on
       ``nbr_north_data`` at ss and ff with the new minimum (+0.30 ns at ff
       before the change, -0.20 ns with it before repair), and flat hold at
       ff passes on run 600.
   * - A4. A core reset could leave a crossing's beat 0 without its beat 1.
       With ``rst_n`` falling in cycle 9 of a crossing whose beats were due
       in cycles 11 and 12, beat 0 left and the result registers cleared
       before beat 1.
     - medium
     - The formatter sends beat 1 whenever beat 0 has left, and starts no
       beat 0 while the reset is asserted, so the beats come in pairs. The
       interface specification's Resets section gives the exact edges.
     - Bench run resets, with ``rst_n`` falling at four points in each of
       cycles 8 to 12 of a crossing with run set, checks every beat 0 for its
       beat 1. On the RTL before the fix it failed with 284 errors; it
       passes now.
   * - A5. The AXI port could take a transfer after the core side had
       entered reset, since its registered copy of the core reset lagged the
       core side by one ``axi_aclk`` edge.
     - medium
     - The take reads the synchronized core reset on ``clk`` directly, a
       timed path of one ``clk`` period. A ready raised at the last edge
       before the reset still completes its handshake one edge later, and
       that transfer is answered SLVERR, as the specification's Resets
       section states.
     - Bench run resets, with ``rst_n`` falling near both clocks' edges in
       each of the nine ``clk`` cycles before a table write, a table read
       and a CTRL write, asserts that no ready rises once the core reset is
       asserted. It found 18 such readies on the RTL before the fix and
       passes now.
   * - A6. Text did not match the design as built: partition 0's outputs do
       not settle to zero during reset, the south pins stand under the north
       pins, the channel between partitions 1 and 2 below the corner is 19.04
       um (28 met3 tracks), R7 had either reset clearing ``run``, and the
       Memories section had a table read every cycle.
     - low
     - The documents were corrected to the design. Partition 0's candidate
       outputs follow ``nbr_south_data`` during reset because the neighbor
       stage has no reset. Port 1 reads only for crossings taken with run
       set.
     - Checked against the RTL, the pin scripts and the routed DEF. A
       simulation of the partition in reset showed ``eg_sum`` at 2046 with a
       row below of all ones.
   * - A7. The refusal of a table write to a page that a switch has just
       left, while only crossings in flight still carry it, was never reached
       by the bench, so nothing showed whether it could happen.
     - low
     - None needed: the CTRL write's round trip outlasts the drain by at
       least one cycle, so the refusal cannot be reached from the ports. The
       interface specification's Register map says so, and the check stays
       as a guard.
     - Proved by a property check on the RTL for any AXI4-Lite master and
       resets of any length (``make proof``; a master that breaks the reset
       rule gives the expected counterexample). Bench run pages presents the
       earliest write to the old page after each of 8 switches, and each is
       done and answered OKAY.
   * - A8. The board-edge window was stated at the mean clock arrival of each
       chip's registers, which a board cannot see. With the same edge at both
       clock pins, a sender at ff and a receiver at ss clock their registers
       2.1 ns apart, and hold fails by 1.6 ns.
     - medium
     - The integration notes now say that the window is at the registers,
       give the insertion delay from the clock pin (1.32 ns at ff to 3.56 ns
       at ss, run 600), and require the board or the chip's clock
       distribution to absorb the difference between two chips, which on one
       board is that of process alone.
     - A document correction; no run.
   * - A9. The 1.125 ns left between the two blocks' port delays was given
       to the clock offset and the board trace alone, with nothing for the
       chips' pads and routes.
     - medium
     - The plan and the integration notes now give the 0.625 ns left after
       the clock window to everything between the two blocks' pins: both
       chips' routes and pads and the board trace.
     - A document correction; no run.
   * - A10. Integration figures (mean clock arrival, power, IR drop, the
       ``axi_aclk`` offset) were those of run 202, not of the hand-off
       layout.
     - medium
     - Restated from run 600 on the ECO partition: ``clk`` arrives at 3.560,
       1.987 and 1.321 ns at ss, tt and ff, 130.2 mW, 0.28%, and the
       ``axi_aclk`` registers 0.16 ns before the core registers at ss.
     - Run 600 and the sign-off command's mean clock arrival on its layout.
   * - A11. The partition's input early budgets keep 0.087 ns (card
       inputs), 0.098 ns (``scan_in``) and 0.116 ns (row below and corner)
       over their worst share, under the 0.1 ns that the rebudget aimed at,
       and the text said otherwise.
     - low
     - The text now gives each margin. The budgets were left as they are,
       since every check passes and a change would rebuild both levels;
       a core level whose clock moves by more than that against the
       partitions would break them, and the budget check would show it.
     - ``make own-budgets`` in run 600.
   * - A12. Nothing required neighboring chips to take the same crossing in
       the same cycle. A board below one cycle late would give card B of
       the upper chip card A's top row as its row below.
     - low
     - The integration notes now require card A of a crossing in the same
       ``clk`` cycle in every chip, with ``card_first`` in the same phase.
     - A document correction; no run.
   * - A13. "After either reset is released, the slave takes a transfer
       within 8 cycles" failed while the other reset was still held: with
       ``rst_n`` released 8 ``axi_aclk`` cycles after ``axi_aresetn``, the
       first ready rose 10 cycles after the AXI release.
     - low
     - The interface specification now counts the 8 cycles from the later
       of the two releases.
     - Bench run resets (an access in the first cycle after each release,
       each reset alone and both together) passes; it has no trial with one
       reset held long after the other is released.
   * - A14. A reset of the AXI domain alone was said to keep CTRL, while a
       dropped CTRL write may already have been done.
     - low
     - The interface specification now says that a dropped CTRL write has
       been done whole or not at all, as for a table write.
     - Bench run resets (the AXI reset in each cycle of a CTRL write).
   * - A15. Partition inputs are timed inside the partition with a
       ``buf_4`` drive, while the core level delivers them with slews of up
       to 0.46 ns at ss (``card_data`` and ``scan_in``, run 600), so a
       partition that just met an input budget could miss it in place.
     - low
     - None in the partition's constraints: the locked limits fix the drive
       of every port at ``buf_4``. Flat timing, which uses the real slews,
       keeps +0.384 ns of setup, and the smallest input late margin is
       0.658 ns.
     - Flat timing and ``make own-budgets`` in run 600.
   * - D1. Neither level had a decoupling cell. The partition's empty rows
       held 11,440 plain fill cells and the core level's about 227,000, so
       nothing but the cells themselves stored the charge drawn at each
       clock edge.
     - medium
     - Decap cells fill the empty rows of both levels before detailed
       routing, near the clock tree's leaves, the read registers, the
       neighbor stage and the card corridor first, with a reserve of plain
       fill for repeaters and ECO cells. The plan's Decoupling section
       derives the need from the charge per edge of the sign-off runs of the
       same build and a droop of 99.9 mV at most. The partition repairs only
       what sign-off checks and holds 121.1 pF of its own, and the ECAL tables
       stand 205 um west of the partitions, so that every partition holds its
       need with the core decap within 150 um (``u_part2`` 339.2 of 311.8 pF,
       each cell's charge taken at 1.71 V) and every table with the core
       decap within 150 um that no partition takes (``u_ecal_table0`` 362.2
       of 299.8 pF), run 914.
     - ``make decap-placed``; the four sign-off runs and the ECO pass with the
       decap in place (runs 803 and 914).
   * - D2. The partition had no data slew limit of its own, so Liberty's
       1.5 ns bound. The worst setup path of run 600 started at an
       ``sdfxtp_1`` that drove 68 fF with a 1.0 ns slew and 1.40 ns from
       clock to output.
     - low
     - The partition's constraints hold every net to the core level's
       0.75 ns, and the repair of every stage takes it. A routed repair round
       now also runs where extraction shows a slew over its limit. The worst
       setup path of release 1.1 started at an ``sdfxtp_1`` that drove 20 fF
       with a 0.30 ns slew and 0.88 ns from clock to output, at +0.290 ns.
       The partition grew from 12,810 to 15,047 placed cells, most of them
       buffers and logic that timing repair rebuilt for margins that
       sign-off did not need. Repaired for what sign-off checks alone, it
       places 13,037 cells with the same limit, at +0.180 ns (run 803).
     - Partition sign-off (electrical and slack), flat timing, and the worst
       paths before and after in ``runs/``.
   * - D3. The hand-off constraints sourced the sign-off command's SDC
       procedures for the clock arrival, so a chip team without that command
       could not read them, and the flat netlist with supply pins was not
       proved.
     - low
     - The hand-off holds one SDC for each level, mode and corner with the
       arrivals as numbers, timed again without the procedures against the
       project's constraints. The netlist with supply pins is proved in
       structure against the proved netlist and the final layouts. The
       hand-off parasitics are those that the sign-off runs extracted.
     - ``make handoff`` and ``make handoff-bad-cases``.
   * - K1. ``u_part0``'s lead was 0.148 ns at ss on a ``clkbuf_16``, the
       largest cell that the trim could take, so the trim could only make it
       later. Extraction sets the pins 0.05 to 0.09 ns later than global
       routes, against the 0.03 ns that the trim allowed, which would leave
       0.058 to 0.098 ns against the window's 0.119 ns and the
       ``row_below_in`` early margin at 0.04 to 0.08 ns.
     - high
     - The partitions' drivers are ``buf_16`` (0.51 ns where ``clkbuf_16``
       takes 0.58 at ss), which leaves 0.22 to 0.27 ns of lead on global
       routes in the plan and room to trim either way. The trim allows 0.07 ns
       for extraction, the middle of the measured 0.05 to 0.09.
     - The trim report of the first layout with the plan (run 900) and the
       partition budgets after extraction.
   * - K2. ``u_part1``'s lead was 0.018 ns, under its window's 0.038 ns at
       ss, and the trim's steps at a partition driver (0.13 to 0.26 ns)
       were coarser than the windows (0.09 ns at ss for ``u_part0``, 0.045 ns
       at ff), so no trim could land in them.
     - high
     - Every partition driver is sized in the plan to 0.22 to 0.27 ns of lead
       on global routes, and the trim list holds the ``buf`` and ``clkbuf``
       families, whose delays on these loads lie 0.02 to 0.1 ns apart.
     - Run 900, trim report and budgets.
   * - K3. The trim chose a cell by arrival alone. ``strip_west``, 0.113 ns
       early, would take ``clkbuf_2``, whose slew at ss on that load is
       0.778 ns, over the 0.75 ns limit.
     - medium
     - The trim takes only cells that keep the slew at every pin of the
       branch end's net within 0.70 ns at ss, and ``clkbuf_2`` left the list.
     - Run 900, trim report; the clock slew check at every clock pin.
   * - K4. A gate was counted as one 0.36 ns leaf level. ``sdlclkp_4`` takes
       0.39 to 0.72 ns at ss with its load, and the sorter's gate feeds 231
       registers, which the second pass would balance with all 567 of
       ``strip_east``, putting that branch 0.3 to 0.5 ns late, and the skew
       across the partitions' edges over 0.25 ns.
     - medium
     - A gate counts at its Liberty delay driving 35 fF, with its own tree's
       levels. The sorter's gate has a branch end of its own, and so has the
       corridor, whose registers would have lengthened the southeast ends'
       leaf nets.
     - Run 900, branch arrivals and boundary skew.
   * - K5. The lead windows took every input as launched at the core
       registers' mean, but the neighbor inputs of partitions 1 to 3 are
       launched in the partition below. With leads of 0.018 and 0.192 ns,
       ``u_part1`` to ``u_part2`` would have captured 0.174 ns early.
     - medium
     - All four partitions take one lead, 0.16 ns at ss, so the neighbor
       exchange sees only the partitions' own spread.
     - Run 900, budgets of the neighbor ports in every placement.
   * - K6. ``clk_branch_hcal1_port1`` stood at (1700, 620), inside HCAL table
       1's halo (x from 1695.16 um) and on the far side of the table from its
       port-1 clock pin.
     - medium
     - It stands at (1690, 555) in the read gap beside the pin.
     - The tree stage's placement check, run 900.
   * - K7. The branches counted 2,519 registers where the level has 2,521
       flops.
     - low
     - The counts were taken again from run 803's placement. They weigh the
       mean estimate only; every register goes to a branch by name or area
       in the tree stage, which stops if a clock pin keeps a sink.
     - The tree stage's sink count, run 900.
   * - K8. The plan said a branch of delay cells came 4 ps per ns earlier at
       ff than one of buffers; the stage tables give about 40. ``axi_aclk``
       then stood 0.074 ns before ``clk`` at ff, not within 0.07 ns, and the
       tt mean, the partitions' pin slews and the distribution point's place
       were misstated.
     - low
     - Figures corrected from the generated tables: delay cells speed up
       2.5 to 2.9 times from ss to ff and buffers 2.1 to 2.9 times, so
       branches that meet at ss can stand up to 0.08 ns apart at ff, which
       the transfers between the clocks, a whole ``clk`` period each, do not
       feel.
     - Plan, Clock distribution.
   * - K9. The trim aims at ss alone, and at ff the branch ends stand up to
       0.125 ns apart, so chain hops and other short paths between branches
       need hold cells at ff that the trim cannot give.
     - medium
     - None in the tree: hold at ff is repaired as before, with ``scan_en``
       free so that the shift paths are repaired too. The trim report gives
       each branch's arrival at ff as well. A lockup latch serves only where
       a chain changes clock.
     - Sign-off hold at ff in both modes (run 900 and the release run).
   * - K10. Two chips on one board share supply and temperature, so their
       insertion delays differ by process alone, and a slow die's registers
       can stand more than the board-edge window's 0.5 ns behind a fast
       die's when the board aligns their clock pins.
     - medium
     - None in the design: the specification sets the window at the
       registers, and the integration notes give the chips' difference at one
       supply and temperature (``make chip-spread``), which the chip's clock
       distribution must take up, for example by aligning a point inside
       each tree.
     - ``make chip-spread`` on the release layout.
   * - K11. The plan called a 1 mm met3 run's 160 ohm under a tenth of a
       ``clkbuf_16``'s output resistance; it is about a fifth.
     - low
     - Corrected; the conclusion that a wider wire would mostly add
       capacitance stands.
     - Plan, Clock distribution.
   * - K12. The first layout of the plan (run 900) built leaf trees deeper
       than the plan's two or three levels, so the core registers' mean came
       to 3.07 ns at ss against the 2.70 ns estimated, the HCAL port-0
       branches to 3.45 ns, and the trim of every partition moved it by more
       than a tenth of its branch.
     - high
     - The plan was mended: the leaf latency below each end is that of run
       900's global routes (run 906 for five ends whose drivers changed), the
       HCAL port-0 ends start at the root, the corridor and the sorter have
       feeds of their own, and each partition takes a delay cell in front of
       a ``buf_16``, which the trim chooses together. The estimate is now
       3.06 ns, and run 907 gave 2.936 ns.
     - Runs 901 to 907, the trim report of each.
   * - K13. Extraction moved the partitions' pins against the core
       registers by 0.03 ns in run 901, 0.07 to 0.11 ns in run 903 and 0.02
       to 0.10 ns in run 910, so a lead aimed on global routes landed
       anywhere in a window of about 0.1 ns, and with a lead of 0.15 ns the
       skew across the edges reached +0.30 ns (run 910).
     - medium
     - The routed stage trims the partitions' ends on the flow's
       extraction, whose partition registers stand within 0.01 to 0.023 ns
       of the sign-off extraction's (runs 1000 and 1005), so no allowance is
       aimed. Leads on that extraction 0.136 to 0.156 ns in the release
       layout, ``u_part1`` 0.036 ns past the 0.03 ns window, which no pair of
       cells below ``clkdlybuf4s50`` closes; within it at 0.50 and 0.60 (run
       1004). Kept open for ``u_part1``.
     - Runs 1000, 1004 and 1005, ``4_repair_trim.txt``.
   * - K14. Nets that global routes held under the 0.75 ns slew limit came
       out at 0.76 to 0.79 ns after extraction (runs 902 and 904) and at
       0.7508 ns in sign-off after a margin of a tenth (run 906).
     - medium
     - Closed in release 1.4. The routed stage repairs slew, load, setup and
       hold on the flow's extraction to 0.64 ns, below 0.75 ns by the first
       percentile of the extractions' slew ratio on nets of 300 to 600 um
       (run 1000), and the long nets' rule keeps long nets under that.
       Repair on global routes keeps its quarter of the limit.
     - Sign-off electrical of runs 1004 and 1005.
   * - K15. In two layouts (runs 902 and 906) ``u_part1``'s ``scan_out``
       kept 0.015 and 0.038 ns of its functional late budget, behind a string
       of ``buf_1`` that repair put on the 800 um wire to the core's scan
       pins. The other layouts kept 0.4 ns and more there.
     - low
     - Closed in release 1.4: every partition output with loads beyond 100 um
       is driven by ``buf_12`` beside its pin and repeated every 1000 um, and
       the chains are kept through repair. ``scan_out`` keeps 1.19 ns or more
       of its late budget at 0.50 and 0.55.
     - ``make own-budgets`` with the 0.10 ns margin on the layouts of runs 1004 and 1005.
   * - K16. The port-0 request registers of HCAL table 0 stand along 1.5 mm
       of the south band, so the tree behind its port gate takes 1.4 to
       1.5 ns and the branch comes 0.33 ns after the core registers' mean
       (run 907; 0.09 ns in run 911), although it starts at the root.
     - low
     - In release 1.4 the 45 registers behind the table's port gate stand
       beside its port-0 pins in global placement (row L10), and the branch
       came 0.31 ns before the mean in the release layout, on one 1.9 mm net
       that carried the core level's worst clock slew, 0.709 ns at ss.
       Closed in run 1008: the branch starts at the distribution point, is
       repeated once at the corridor's north end, and ends beside the
       table's port-0 pins, every net within its cell's reach (plan, Clock
       distribution). At 0.55 its registers come 0.017 ns after the mean
       with a trim of 0.2% of the branch, and its longest net (1,412 um)
       reaches 0.439 ns at ss.
     - Run 1008 (sign-off slack and electrical, clock slew), ``make
       clock-plan-cases``.
   * - K17. The second layout of the plan, at a placement density of 0.52
       in place of 0.55 (run 912), met every clock, budget and skew target,
       but its finish stage stopped on two data pins at 0.80 ns of slew, on
       a 1.5 mm net from the strip to the corridor.
     - low
     - Closed in release 1.4: layouts at 0.50, 0.55 and 0.60 reach the
       finish stage and pass sign-off's slack and electrical steps (run
       1004).
     - Run 1004.
   * - K18. In the release layout the trim moved ``ecal1_port1`` by
       0.217 ns, 13.1% of its branch end's arrival, over the tenth at which
       the plan needs mending: its leaf tree took 3.03 levels where the plan
       takes 3.53 from run 900.
     - low
     - The plan's stage table was mended three times on the 0.55 layout
       (runs 1003 and 1005). The ECAL port-1 ends lie between
       ``clkdlybuf4s25`` and ``clkdlybuf4s50``, 0.27 ns or about 13% of
       their branch apart, so a trim there moves them by more than a tenth
       whichever cell the plan names. In release 1.5 seven ends other than
       the HCAL port-0 branches passed a tenth, ``ecal1_port1`` by 14.3% and
       ``strip_east`` by 16.7%. Closed for the release density: a second
       cell beside the delay cell of the port-1 ends, the strip's east end
       and table 2's port-0 end, chosen with it, and the table mended to the
       trims' cells, keep every trim of the 0.55 layout within a tenth (at
       most 8.1%). At 0.50 and 0.60 five and four ends still pass a tenth
       (``hcal1_port0`` as in L11, ``strip_west`` on its single delay cell,
       the AXI end, and a leaf tree that took a level more, M4).
     - The trim reports of runs 1005, 1012, 1015 and 1016.
   * - L1. The routed repair of run 908 broke nets it had not changed. The
       route stage places decap after its last legalization, some of it in
       the read register regions, and legalization on the routed layout
       pushed it out of the regions and moved 26,519 cells by up to 524 um.
     - high
     - Decap is held in place once placed, and the routed stage changes
       cells in place with every other cell held, routing only the nets of
       changed cells.
     - Run 1001.
   * - L2. The flow's extraction reads 1.16 times sign-off's capacitance per
       net (1.29 on nets under 20 um) and less coupling to other layers on
       long nets, where sign-off's slew came out up to 1/0.760 of the
       flow's.
     - medium
     - The routed stage's slew limit of 0.64 ns covers the first percentile,
       and the long nets' rule the rest. No setting of the flow's extraction
       closed the gap.
     - Run 1000, ``make extraction-correlation``.
   * - L3. Without a rule for long nets, ``u_part0``'s card inputs kept only
       0.052 ns of their late budget at a placement density of 0.50.
     - medium
     - The long nets' rule (plan, Long nets), and the own budgets check now
       fails under a margin of 0.10 ns.
     - ``make own-budgets``, run 1004.
   * - L4. At densities of 0.58 and 0.60 timing-driven placement drew the
       crossing tags with about 250 cells of their logic into the receiver's
       corner, where met1 and met2 overflowed.
     - medium
     - The tags' registers stand in a region at the tables' east edge
       during global placement.
     - Run 1003.
   * - L5. With the long nets' rule, the strip's mouth on the channel beside
       the tables and the west mouth of the channel between partitions 1 and
       2 ran one track short on met1 or met2 at 0.55 and 0.60.
     - low
     - The mouth's east half is kept free in global placement, and global
       routing takes every layer whole. A cut of 0.2 and 0.1 with the
       repeated nets held to met3 to met5 cleared both mouths, but pushed a
       clock branch onto met1 past the slew limit.
     - Runs 1003, 1004 and 1009, ``make calo_core-mouths``.
   * - L6. The placement's own improvement drew the port buffers of outputs
       fed by a repeater chain up to 400 um from their pins, and
       ``scan_out[3]`` left 0.77 ns of slew.
     - medium
     - Port buffers are locked before the improvement.
     - Run 1003.
   * - L7. In some placements legalization carried about 490 card port cells
       of partitions 2 and 3 off the nearly empty margin east of the column,
       from places 0.44 um past their rows' end (over 6,000 gcell edges
       overflowed).
     - high
     - The buffers of the notch's west edge are locked on free sites of
       their rows before legalization. Why legalization moved them so far
       in some placements only was not traced.
     - Runs 1003 and 1004.
   * - L8. Hold repair on global routes left delay cells driving nets of 570
       and 630 um at 0.50.
     - low
     - The routed stage hands such a cell's delay to a cell by the loads and
       makes it a buffer, and stops if any delay cell drives a net over
       300 um after it.
     - Run 1003, ``4_repair_delay_cells.txt``.
   * - L9. At 0.60 the ECAL port-1 ends, trimmed on global routes only, came
       0.15 ns after the mean on the extraction, and the skew across the
       partitions' edges reached +0.283 ns.
     - medium
     - The routed trim takes those ends, the strip's east end and the sorter
       as well, core ends first: +0.122 ns.
     - Runs 1003 and 1004, ``make own-clock-skew``.
   * - L10. In the first release run of these scripts, the 45 request
       registers behind HCAL table 0's port gate, spread over 1.4 mm of the
       south band, took an eight-level leaf tree and saw their clock 0.79 ns
       after the core registers' mean, and the sign-off clocks step failed
       its 0.5 ns for port registers.
     - high
     - They stand beside the table's port-0 pins in global placement
       (plan, Placement range).
     - Sign-off clocks of run 1005.
   * - L11. At placement densities of 0.50 and 0.60 the 45 request
       registers behind HCAL table 1's port gate spread along the band below
       the notch (from x = 702 to 1650 um at 0.50), so table 1's port-0
       branch came 0.41 and 0.37 ns after the core registers' mean with trims
       of 13.9 and 13.6% of its branch (run 1008). At 0.50 its latest
       register stood 0.46 ns after the mean, against the sign-off command's
       0.5 ns for port registers.
     - medium
     - Open. Held beside the table's port-0 pins in global placement, as
       table 0's are, 28 of them still stood west of x = 1600 um after
       placement at 0.50, and the branch came 0.21 ns after the mean with a
       trim of 13.4%. At 0.60 that placement stopped in the routed stage on
       a delay cell with no pin access, so the region was not kept. The
       0.55 layout keeps a trim of 0.3%.
     - Run 1008.
   * - L12. A cut of the lower layers for pin access in global routing
       (0.2 of met1 and 0.1 of met2), with the long nets that cross the
       mouths held on met3 to met5, cleared both mouths but left one and two
       edges one track short inside the strip at 0.55 and 0.60, and the
       layer range started the detailed router with 12 to 18 times the
       violations.
     - low
     - Not kept: global routing takes every layer whole, as in release 1.4,
       and the room at the mouths is measured on every layout (``make
       calo_core-mouths``: 19 to 26 of met1's 112 tracks free at the west
       mouth of the channel between partitions 1 and 2).
     - Runs 1009 and 1010.
   * - L13. The 0.55 layout held about 1,300 cells more than the 0.50 and
       0.60 layouts. The tree stage's setup repair kept its buffering step
       and rebuilt 318 cones after sizing left two HCAL pair sums short
       behind a leaf 0.50 ns late.
     - low
     - None. Held to failing paths, the repair left 620 cells fewer in the
       end but 616 slew buffers more and 0.34 ns less setup slack.
     - Runs 1006 and 1010.
   * - L14. With the HCAL port-0 branches repeated, the core registers'
       mean moved 0.05 ns later at 0.55, and ``u_part1`` and ``u_part2`` lead
       by 0.195 and 0.181 ns on the flow's extraction, 0.045 and 0.031 ns
       past the plan's window.
     - medium
     - Closed. Each partition's feed has a second planned cell beside its
       delay cell, chosen with it and the driver in steps of 0.01 to
       0.03 ns. The leads are 0.112, 0.119, 0.109 and 0.118 ns on the flow's
       extraction at 0.55, and the skew across the edges +0.092 ns.
     - Runs 1010, 1015 and 1016.
   * - L15. The locked testbench checks that STATUS bits 31:1 read 0, which
       the saturation flag breaks in four runs of the changed copy.
     - high
     - The saturation flag's patch replaces that check in the copy by a
       model of the flag, stepped on every ``clk`` edge, and a check of bits
       31:2. The base testbench is unchanged.
     - Run 1007, ``make flag-eco-bench``.
   * - L16. A clearing write to STATUS that an AXI reset drops at G+1 still
       clears the flag at its edge C, which the flag's section did not
       state.
     - low
     - The interface specification's ECO: saturation flag section now
       allows either outcome, as the Resets section does for a dropped CTRL
       write. The testbench accepts either, and no run exercises the case.
     - Run 1007.
   * - L17. Words 1 and 3 of a beat can saturate only with words 0 and 2 of
       the same kind, which rank at least as high, so a flag that ignored
       them could not be told at the ports.
     - low
     - None needed at the ports. The changed netlists are proved equal to
       the RTL with both patches.
     - Run 1007, sign-off equivalence of run 1011.
   * - L18. The core level's ECO stage routes only the nets it touched (156
       at 0.55), but the detailed router moved the wires of about 800 other
       nets around the new ones (976 nets rerouted in sign-off's frozen
       count).
     - low
     - None. Holding the wires of untouched nets left the new cells' pins
       without access. The frozen check keeps the outline, the pins and the
       placement of every cell of the base layout.
     - Run 1011.
   * - L19. The ECO stage's budget measure at the core level, on the ECO
       partition's views, reads -0.358 ns on the release layout, all of it
       at the ``scan_en`` input of the partitions early at ff, where the
       routed stage reads 0.099 ns on the plain partition's views, whose
       ``scan_en`` hold arcs are the same to 0.01 ps, and the own budgets
       check of flat timing keeps at least 0.124 ns of every budget.
     - medium
     - Closed. The measure counted a time of no clock. The ECO stage freed
       ``scan_en``, which has no input delay at this level, so its buffer
       tree's delay from time zero (0.75 ns early at ff) was set against the
       partition's clock mean (1.08 to 1.11 ns). The views played no part:
       on one layout both read -0.359 ns with ``scan_en`` free and 0.099 ns
       with it held, and the routed stage's 0.099 ns lies at ``u_part1``'s
       ``scan_out[0]``. The measure now takes only the budget clock's times
       and stops on any other, the ECO stage measures with ``scan_en`` held
       as the routed stage does, the routed stage puts a delay cell on any
       port under 0.10 ns, and both stages fail under the floor, the ECO
       stage under the lower of the floor and its base's figure.
     - Runs 1014 and 1016, ``make flag-eco-budget-cases``.
   * - M1. The technology LEF gives its current limits at 90 C, and the
       sign-off corner runs at 100 C. Derated by Black's equation with
       n = 2 and Ea = 0.9 eV (0.680), the single-cut via4 over ECAL table
       0's west supply pin (2.13 mA at 1.95 V) and table 1's (2.07 mA) exceed
       1.69 mA. On release 1.5's layouts the corridor trunk's first met2
       piece kept 0.1% of its RMS limit there, on release 1.6's 11%.
     - medium
     - Closed. The limits are applied at 100 C, derated by 0.680, since the
       kit gives no rule for another temperature (plan, Electromigration).
       The core level's floorplan stage widens the met5 straps over every
       table to 3.2 um and gives each via4 on a table's supply pins two
       cuts, so table 0's busiest via carries 2.14 mA against 3.39 mA
       (0.63). Six vias at the pins' ends, which the grid clips to the pin,
       keep one cut and carry less. ``make em-cases`` puts the busiest via
       back to one cut and fails.
     - Runs 1013, 1018, 1019 and 1024, ``make em-checks``,
       ``make em-cases``.
   * - M2. The own skew check held the paths across the partitions' edges
       to the specification's 0.375 ns setup uncertainty, while the plan
       stated 0.25 ns, so release 1.5 passed at +0.231 ns with two leads out
       of their window.
     - low
     - The plan derives 0.25 ns from the lead window, the extraction gap,
       the partitions' spread and the capturing branches' aim (Partition
       lead), and the check holds it.
     - Runs 1015 and 1016, ``make own-clock-skew``.
   * - M3. The routed stage's cell swap tested a changed cell's overlap
       against unchanged cells only. At 0.60 a ``clkbuf_16`` widened into
       the step cell beside it, also changed, and the router left 1,560
       violations; at 0.55 ``clk_pad_part2`` stood 1.4 um inside its step
       cell with no error before DRC.
     - high
     - Two changed cells that overlap are both legalized, with every other
       cell held.
     - Run 1015.
   * - M4. The tree builder does not always build the same leaf tree below
       an ECAL table's end: table 0's port-0 tree took five levels in one
       run and six in the next with the same placement, cells and driver
       place, and table 1's port-1 tree takes a level more under ``buf_12``
       than under ``buf_16``. A level is about 0.25 ns at ss, 11 to 15% of
       those ends' arrival.
     - low
     - Closed for a change of cells. The tree builder fitted each leaf tree
       to the cell that drives its net, and the trees of all branch ends in
       one call to each other. Every end now drives its net as ``buf_16``
       while the trees are built and takes the table's cell back after. With
       table 1's port-1 end on ``buf_12`` or ``buf_16``, or table 0's port-1
       feed changed, every end keeps its levels at 0.55 and at 0.50, and the
       0.55 layout's trims all lie within a tenth (at most 6.4% after
       one pass of ``make clock-plan-trims`` on the release layout,
       run 1027). Open for the placement: with release 1.7's table, five
       ends passed a tenth at 0.50 (up to 26.3%) and six at 0.60 (up to
       16.5%), most of them with trees a level or two off those at 0.55,
       and the corridor's end with the same levels (run 1023); the core
       level placed again from changed RTL took eight ends over a tenth
       (up to 33.5%) until the table was mended to it (run 1027).
     - Runs 1015, 1016, 1020, 1022, 1023 and 1027, the tree stage's branch
       report (levels).
   * - M5. ``scan_en`` has no input delay at the core level and is held in
       both of the specification's modes, so its feed to the partitions is
       timed by no check there and its partition budget has no figure.
     - low
     - Closed for the check. The two modes hold it still, and a core-level
       input delay for it would be a constraint of a capture mode, which the
       specification does not have. The own flat budget check now reads
       each printed time with its clock, stops on a time of no clock and
       fails a port that has a time of another clock than the budget's, as
       the stages' measure does. Planted cases give ``scan_en`` an input
       delay of no clock and a port a time of ``axi_aclk``.
     - Run 1014, ``make own-checks-cases`` (``flat_no_clock``,
       ``budgets_other_clock``).
   * - M6. With the second cells and the mended stage table, the core
       level's setup slack at sign-off fell from +1.568 to +0.601 ns. The
       worst path, ``u_hcal_cluster.row_below[0][0]`` to
       ``pair_sum[0][10]``, runs within ``se_south``'s own leaf tree.
     - low
     - Closed. The clock side moved the path by 0.001 ns; the loss is
       1.23 ns of adder delay (ten ``fa_2`` in release 1.5, four ``fa_2``
       and six ``fa_1`` in 1.6). With release 1.6's ends the tree stage's
       first timing missed by only 0.251 ns, so its repair met its 0.05 ns
       margin by sizing and took its rebuild of the adder cones back, and
       the route stage then sized four of those adders down. The tree
       stage's setup repair now keeps a tenth of the period (1.25 ns) in
       hand, and the path is back at +1.717 ns (run 1021).
     - Runs 1015, 1016 and 1021.
   * - M7. ``axi_aclk``'s registers see their clock 0.104 ns after the
       ``clk`` registers' mean on the flow's extraction (0.073 ns on
       sign-off's), over the plan's 0.1 ns, since the routed stage does not
       trim the AXI end.
     - low
     - None. Every transfer between the clocks gets a whole ``clk`` period.
     - Run 1015.
   * - M8. At 0.50 four data pins end the routed stage at 0.65 to 0.68 ns
       against its 0.64 ns limit, and its repair round found no change;
       release 1.5's scripts cleared them on the same placement.
     - low
     - Closed. The round did mend them, but it aimed at the limit itself,
       its new buffers came out of their routes about 0.02 ns over it, and
       the round was taken back for that. The rounds now mend slew a tenth
       under the limit (run 1021). Sign-off read a scan enable net of the
       strip at 1.19 times the flow's slew (0.762 ns, run 1019), so the
       routed stage's limit is now 0.62 ns.
     - Runs 1015, 1016, 1019 and 1021.
   * - M9. Table 3's 43 port-0 request registers stand about 1 mm from its
       read registers, so its port-0 branch takes a six- or seven-level leaf
       tree and comes 0.24 ns after the core registers' mean with the
       strongest cell.
     - low
     - Closed. The request registers of ECAL tables 0 and 3 stand beside
       their port-0 pins in global placement, as HCAL table 0's do. Table
       3's port-0 registers then see their clock 0.011 ns from the core
       registers' mean on the routed stage's extraction at 0.55. The port-0
       ends of ECAL tables 1 and 3 take a planned delay cell in front, since
       their trees became shallower and the weak end cells that their trims
       chose lie beyond the planned reach (N2).
     - Runs 1019 and 1022.
   * - N1. The routed stage puts a budget delay cell at its port and
       legalized it only where it overlapped another cell. At 0.60 four
       such cells on ``u_part3``'s ``right_col_out`` stood off the rows'
       sites with nothing beneath them, and the finish stage's placement
       check stopped.
     - high
     - Every inserted budget delay cell is legalized with every other cell
       held.
     - Run 1023.
   * - N2. The trims keep the slew of a built branch net within 0.70 ns, and
       the plan holds every planned net within its cell's reach on its
       planned length. Mended to the trims, the stage table put
       ``clkbuf_1`` on table 1's port-0 end and ``buf_4`` on table 3's, which
       the plan's estimate reads at 1.705 and 0.955 ns.
     - low
     - Both ends have a planned delay cell in front and keep a strong cell.
       The HCAL port-1 ends, which the trims take to ``buf_2`` (0.857 ns in
       the estimate), are held at ``clkbuf_4`` in the table
       (``CLOCK_PLAN_HELD``), and their trims stay at 6.2 and 6.3%.
     - Run 1022, ``make clock-plan``.
   * - N3. At 100 C the corridor trunk's first met2 piece, 0.14 um wide and
       0.17 um long at its ``buf_16`` driver, carries 0.539 mA RMS against
       0.581 mA (0.928) on the 0.55 layout. All the trunk's charge passes
       through it.
     - medium
     - None. It passes on every signed layout. A wider rule for the
       trunks' met2 was not tried.
     - Runs 1019, 1024 and 1028, ``make em-checks``.
   * - N4. Six via4 on the tables' supply pins stand at a pin's end, where
       the grid clipped them to the pin, and keep one cut.
     - low
     - None. They carry less than the pins' middle vias and pass at 100 C.
     - Run 1019.
   * - N5. At 0.60 five data pins end the routed stage at 0.66 to 0.69 ns
       against its 0.62 ns limit, among them a long net's repeater input
       and a ``load_slew`` buffer's output. The repair round inserted 15
       buffers and resized 5 cells, left five pins over the limit, and was
       taken back.
     - low
     - Open, not traced. Sign-off's electrical step passes at the 0.75 ns
       limit on that layout, and 0.50 and 0.55 end the routed stage with no
       pin over the limit.
     - Run 1023.
