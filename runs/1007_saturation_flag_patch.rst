Saturation flag patch
=====================

The saturation flag of STATUS is written as a second patch,
``eco/saturation_flag.patch``, over the electron rule's. ``make
flag-eco-bench`` applies both, in that order, to one copy of the committed
project in ``build/flag_eco/src``, runs the copy's unit tests, generates its
cases from its own model and runs every testbench run that
``designs/calo_core_flag_eco.json`` lists. The base design and its testbench
are unchanged.

The patch touches three files of the core level's RTL and adds one register,
``u_control_regs.saturated``. The result formatter marks the beat that the
next edge registers when one of its four words has a full-width E_T above
1023 (sum bits [12:10] not 0), and the control registers set the flag from
that mark, clear it on a STATUS write with ``s_axi_wstrb[0]`` and
``s_axi_wdata[1]`` set in the cycle that starts the access (edge C), and read
it in bit 1. A set wins over a clear at the same edge, and the core reset
wins over both. No port of ``calo_core`` changes. The patch also carries the
model's flag and its six unit tests, five directed crossings (the first
electron, photon, pi0 and hadron each saturated alone, and words of exactly
1023), the testbench's case folder of the copy, and the saturation run with
the AXI monitor's model of the flag. The directed stream of the copy grows
from 35 to 112 crossings, and every other generated case is the same as the
electron rule's copy gives.

Testbench of the copy
---------------------

Before the bench change, the copy's bench still held the locked check that
STATUS bits 31:1 read 0, which the flag legitimately breaks::

    random.1: ERROR at 43930.712 ns, clk cycle 3520: STATUS reads 00000002; only bit 0 may be set
    pages: ERROR at 18132.412 ns, clk cycle 1452: STATUS reads 00000003; only bit 0 may be set
    axi: ERROR at 43681.212 ns, clk cycle 3500: STATUS reads 00000003; only bit 0 may be set

The bench change replaces it with a check of bits 31:2 and with the
monitor's bounds on bit 1, and adds the saturation run.

.. list-table:: Runs of the copy's bench in Verilator
   :header-rows: 1

   * - run
     - patched RTL, locked bench
     - patched RTL, bench with the flag
   * - ``directed``, ``highest``, ``resets``
     - pass
     - pass
   * - ``random +seed=1``, ``+seed=2``
     - fail, 1 error each
     - pass
   * - ``pages``
     - fail, 12 errors
     - pass
   * - ``axi``
     - fail, 2 errors
     - pass
   * - ``workload``
     - pass, 8 cards a crossing, 12 cycles
     - pass, 8 cards a crossing, 12 cycles
   * - ``saturation``
     - not present
     - pass, 18 checks

The sign-off command's function checks ran on the copy, from a configuration
written into the build folder as ``signoff/calo_core.toml`` with its design
description replaced by the copy's, with ``--only lock,design,bench``::

    PASS  bench        13 of 13 items passed, 525 s
    figures: bench_cards_per_crossing=8 bench_latency_cycles=12
    SIGNOFF PARTIAL calo_core_flag_eco (not signed off): 3 passed

Bad cases
---------

``make flag-eco-bench-bad`` runs the saturation test on the copy with the
core level's RTL as committed, so without the flag. It passes only when the
test runs and fails, and it did, with 54 errors and 15 of its 18 checks
failed (log in ``build/flag_eco/unpatched/saturation.log``)::

    ERROR at 4958.812 ns, clk cycle 396: STATUS.saturated reads 0 at the read taken at axi_aclk edge 197, although a beat with a saturated word left before clk edge 395 and nothing cleared it
    ERROR at 4972.287 ns, clk cycle 398: beat 0 word 0, an electron of 1024, 16 crossings later: STATUS reads 00000000 answered OKAY, expected saturated 1
    CHECK saturation flag: set by beat 1 word 2, a hadron of 1024, cleared by a write of 2 with wstrb 0001: FAILED
    CHECK saturation flag: kept through an AXI reset alone: FAILED
    BENCH FAIL (54 errors)

The three checks that passed there expect the flag at 0 throughout (reset
value, exact 1023, run clear). The bad-case target itself failed on its own
bad inputs: with ``FLAG_TEST=directed``, a run that passes on that RTL
(``directed: passed on the core level's RTL without the flag``), and with a
test name that the bench does not know (``the test did not run``). A patch
that names a file in ``tests/cases`` was refused by the copy's recipe.

Checks of the RTL
-----------------

The patched core-level RTL lints without a new warning in Verilator
(``-Wall``), and synthesis read it with the partition as a black box and kept
the flag register under its RTL name, one register more than the electron
rule's copy. A whole synthesis of the level is not a measure of the ECO's
size, since the cell count moved by 140 between the two runs. Every row of
the specification's table "Edges of the saturation flag" is exercised by the
saturation run and held.

One case is open in the specification. A clearing write to STATUS whose
handshake completes at G+1 of an AXI reset is dropped without a response, but
its edge C still clears the flag, because the core side sees the AXI reset
one ``clk`` edge later. The section "ECO: saturation flag" says only that
``axi_aresetn`` leaves the flag as it is, while the Resets section states the
outcome of a dropped write for the tables and CTRL alone. The bench allows
both outcomes after such a write.

Not run: the synthesis, layout and equivalence stages of the core level's
ECO, the sign-off command's coverage and mutants checks on the copy, and the
simulator of ``tools/`` on the copy (``make sim``, four-state run).
