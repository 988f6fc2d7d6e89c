Why the routed repair of run 908 broke nets
===========================================

Run 908 added the partition's routed repair loop to the end of the core
level's route stage. Its first round changed no cell, yet the routing after it
left slews of 1.53 ns and sign-off failed hold. The round was reproduced on
run 907's scripts at placement densities of 0.50 and 0.55, with a dump of
every instance and net before and after each step.

The cause is the legalization in the round. The route stage places decap
after its own last legalization, and some decap lands inside the twelve read
register regions, whose members it is not. ``check_placement`` does not flag
that, but ``detailed_placement`` on the routed layout pushes each such decap
out of its region and moves every cell in its way::

    [INFO DPL-0007] Movable instances area: 1685975.73 um^2      (the stage's own calls: 176729.50)
    [WARNING DPL-9537] On the routed layout 12464 cell(s) moved over 12 rows, DECAP_122079 by 1250.3 um, since no place was free nearer.
    [INFO GRT-0752] Incremental routing of 4862 nets left an overflow of 353.
    [INFO DRT-9862] 1932 nets go on from parts of the wires that an incremental global route took off.

At 0.50 the legalization moved 26,519 instances, 24,224 decap and 2,295
others (120 hold buffers and 74 clock tree buffers among them) by up to
524 um. With the 11,715 decap cells inside the regions taken out first, or
with every decap cell held, the same call moved nothing. The incremental
global route then took the wires off the 4,862 nets on moved cells, the
router drew them again at the new places, and extraction read the longer
wires faithfully. No net was left open, partial or doubled (no wiring
fault before or after), and the one cell that the repair resized touches
none of the bad nets.

.. list-table:: Worst nets at 0.50, before and after the round
   :header-rows: 1

   * - net
     - length (um)
     - vias
     - capacitance at ss (fF)
     - slew at ss (ns)
     - moved cell
   * - ``u_ecal_table3.lookup_data[20]``
     - 33 to 491
     - 5 to 27
     - 5.6 to 93.8
     - 0.153 to 1.423
     - a hold buffer, 446 um
   * - ``net40059``
     - 67 to 436
     - 4 to 16
     - 11.1 to 72.4
     - 0.254 to 1.365
     - ``u_ecal_lookup3.latest[33]``, 337 um
   * - ``u_ecal_table3.lookup_data[3]``
     - 29 to 506
     - 7 to 19
     - 5.6 to 76.2
     - 0.153 to 1.168
     - a hold buffer, 380 um
   * - ``net43235``
     - 199 to 643
     - 4 to 40
     - 35.2 to 123.3
     - 0.292 to 0.961
     - ``u_ecal_lookup2.latest[20]``, 412 um

At 0.55 the round moved 28,471 instances and gave hold at ff of -0.152 ns:
the capture branch of ``label_delay1[6]`` to ``label_delay1[8]`` lost its place
(two leaf buffers of ``clk_branch_ecal2_port1`` moved about 500 um), and its
latency rose from 1.117 to 1.401 ns. The SRAM outputs of
``u_ecal_table3`` also went over their load limit, because their buffers moved
200 to 380 um.

A round written as an ECO, with every unchanged cell locked around the
legalization and only the nets of changed cells routed again, moved nothing
at 0.50 (two nets routed again, hold +0.100 ns) and at 0.55 moved only the
four new hold buffers (48 nets changed capacitance, hold +0.105 ns). The
fixes in the flow: decap is held in place (``FIRM``) once the route stage has
placed it, and the routed stage changes cells in place with everything else
held (Routed stage in the plan). Sign-off was not run on the reproduction.
