Hand-off set of release 1.0
===========================

``make handoff`` was run on the build folder of run 600, in the same clean
clone of commit dc7b164. Every view was current, so it only copied, wrote the
netlists and the budget table, and ran the equivalence of the flat netlist:
9 s of wall time. It wrote 29 files and ``MANIFEST`` (306 MB) into
``build/handoff/``, with the checkout's commit in the manifest's head.

The flat netlist (the core level's final netlist with the ECO partition's as
module ``ecal_part``) was proved equal to the ECO's RTL::

    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants:
    scan_en=0 ... control_rule: off ... boxes, compared at their pins alone: 6

The six boxes are the SRAM macros. The proof does not cover the scan chains
(run 600's scan flush does), pulses on clocks and resets, or the netlist with
supply pins, which is written from the same routed databases but not proved.
